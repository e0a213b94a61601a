#!/usr/bin/env python3
# Standard-cell area by class

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from check_floorplan import read_lef_sizes  # noqa: E402
from hold_cells import chain_ends  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

STDCELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                           "sg13g2_stdcell.lef")
STAGES = ["2_floorplan", "4_global", "5_place", "6_cts", "7_route", "8_eco", "final"]
SETUP_STAGES = {"5_place", "6_cts", "7_route", "8_eco"}
FILL = re.compile(r"^sg13g2_(fill|decap)_")
SRAM = re.compile(r"^RM_IHPSG13_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate")
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clkinv)")
CLOCK_TRUNK = re.compile(r"^clock_(trunk|input)\d*$")
CLOCK_GATE_DRIVE = re.compile(r"^clock_gate_drive\d*$")
HOLD = re.compile(r"^hold\d+$")
REVISION_TIE = re.compile(r"^u_config\.u_revision\.g_bit\[\d+\]\.u_(high|low)$")
COUNTER = re.compile(r"(\d+)$")

# Rows in print order: key, class, title
ROWS = [
    ("synth", "1", "synthesized logic at its synthesized size"),
    ("scan_swap", "2", "scan swap (scan twin less the flop)"),
    ("clock_tree", "3", "clock tree buffers (clkbuf_*)"),
    ("clock_trunk", "3", "clock trunk and input buffers"),
    ("clock_gate_drive", "3", "clock gate drive buffers"),
    ("clock_gate", "3", "clock gates (sg13g2_slgcp_1)"),
    ("clock_resize", "3", "clock buffer resizing"),
    ("setup_buffer", "4", "setup repair: added buffers and inverters"),
    ("setup_remap", "4", "setup repair: rebuilt logic (remap*)"),
    ("setup_up", "4", "setup repair: upsizing"),
    ("setup_down", "4", "setup repair: downsizing"),
    ("placement_buffer", "5", "timing-driven global placement: buffers"),
    ("placement_up", "5", "timing-driven global placement: upsizing"),
    ("placement_down", "5", "timing-driven global placement: downsizing"),
    ("design_buffer", "5", "repair_design: buffers"),
    ("tie_fanout", "5", "repair_tie_fanout: split and shared ties"),
    ("hold_scan", "6", "hold cells: scan input"),
    ("hold_sram", "6", "hold cells: SRAM input"),
    ("hold_data", "6", "hold cells: flop data input"),
    ("hold_data_scan", "6", "hold cells: flop data + scan input"),
    ("hold_resize", "6", "hold repair: resizing to delay cells"),
    ("port_buffer", "7", "port buffers (input*, output*)"),
    ("scan_out_buffer", "7", "scan-out buffers"),
    ("spare", "7", "spares (spare_g*)"),
    ("revision_tie", "7", "revision ties"),
    ("other_tie", "7", "other ties"),
]
ENDPOINT_NAMES = {
    "scan input of a flop": "scan input",
    "SRAM input": "SRAM input",
    "data input of a flop": "flop data input",
    "reset of a flop": "flop reset",
    "clock-gate enable": "clock gate enable",
    "hold chain behind a buffer": "another hold chain",
    "output port": "output port",
    "open": "nothing",
}
HOLD_KINDS = {
    ("scan input",): "hold_scan",
    ("SRAM input",): "hold_sram",
    ("flop data input",): "hold_data",
    ("flop data input", "scan input"): "hold_data_scan",
}


class AreaError(Exception):
    pass


def cell_areas(path):
    """Area of each cell in nm2, so that sums stay exact."""
    areas = {cell: round(width * 1000) * round(height * 1000)
             for cell, (width, height) in read_lef_sizes([path]).items()}
    if not areas:
        raise AreaError(f"no cell size read from {path}")
    return areas


def components(path):
    """{instance: master} of a DEF's COMPONENTS section."""
    placed = {}
    inside = False
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    placed[match.group(1).replace("\\", "")] = match.group(2)
    if declared is None or len(placed) != declared:
        raise AreaError(f"{path}: read {len(placed)} components of {declared}")
    return placed


def counter(name):
    match = COUNTER.search(name)
    return int(match.group(1)) if match else None


def um2(area):
    return area / 1e6


def main():
    parser = argparse.ArgumentParser(description="Break the standard-cell area of a routed layout down by class.")
    parser.add_argument("build", help="build folder with synth/tsp.v, the stage DEFs, final.v and logs/")
    parser.add_argument("--csv", help="write the rows to this file as well")
    args = parser.parse_args()
    try:
        return report(args)
    except (AreaError, NetlistError, OSError) as error:
        print(f"area classes: FAIL: {error}", file=sys.stderr)
        return 1


def report(args):
    build = args.build
    areas = cell_areas(STDCELL_LEF)
    print(f"area classes: {len(areas)} cell sizes from {STDCELL_LEF}", flush=True)

    # Read the synthesis netlist and every stage
    path = os.path.join(build, "synth", "tsp.v")
    print(f"area classes: reading {path}", flush=True)
    synth = dict(Netlist(path).cells)
    stages = {}
    for stage in STAGES:
        path = os.path.join(build, f"{stage}.def")
        print(f"area classes: reading {path}", flush=True)
        placed = components(path)
        stages[stage] = {name: master for name, master in placed.items()
                         if not FILL.match(master) and not SRAM.match(master)}
        print(f"area classes:   {len(stages[stage])} standard cells", flush=True)
    final = stages["final"]
    for name, master in final.items():
        if master not in areas:
            raise AreaError(f"final.def: no size for {master} ({name})")

    # Note where each instance first appears
    origin = {}
    for name in final:
        if name in synth:
            origin[name] = "synth"
            continue
        origin[name] = next(stage for stage in STAGES if name in stages[stage])

    # Split the ties that repair_tie_fanout made from the cells that
    # repair_design and setup repair added at 5_place. Instance counters are
    # shared by every insertion, so the ties' numbers part the two repairs.
    tie_numbers = [counter(name) for name in stages["5_place"]
                   if name not in stages["4_global"] and TIE.match(stages["5_place"][name])]
    tie_numbers = [number for number in tie_numbers if number is not None]
    if not tie_numbers:
        raise AreaError("5_place.def: no tie cell added, so repair_design and setup repair cannot be told apart")
    first_tie, last_tie = min(tie_numbers), max(tie_numbers)
    print(f"area classes: 5_place ties numbered {first_tie} to {last_tie}", flush=True)

    # Follow the hold chains to their endpoints
    path = os.path.join(build, "final.v")
    print(f"area classes: reading {path} for the hold chains", flush=True)
    netlist = Netlist(path)
    hold = {name for name in netlist.cells if HOLD.match(name)}
    ports = set()
    for port in netlist.ports:
        ports.update(netlist.port_bits(port))
    hold_row = {}
    for name in sorted(hold):
        driver = netlist.drivers.get(netlist.pin_net(name, "A"))
        if driver is not None and driver[0] in hold:
            continue
        members, ends = chain_ends(netlist, hold, ports, name)
        kinds = tuple(sorted({ENDPOINT_NAMES.get(kind, "logic input") for kind, _ in ends})) or ("nothing",)
        row = HOLD_KINDS.get(kinds, "hold cells: " + " + ".join(kinds))
        for member in members:
            hold_row[member] = row
    missing = {name for name in final if HOLD.match(name)} ^ set(hold_row)
    if missing:
        raise AreaError(f"hold cells of final.def and final.v differ: {sorted(missing)[:5]}")

    totals = collections.defaultdict(lambda: [0, 0])
    extra_titles = {}

    def add(row, area, count=1):
        totals[row][0] += count
        totals[row][1] += area

    # Class each instance by where it came from
    for name, master in final.items():
        start = origin[name]
        if start == "synth":
            base_master = synth[name]
            if REVISION_TIE.match(name):
                row = "revision_tie"
            elif TIE.match(base_master):
                row = "other_tie"
            elif base_master == CLOCK_GATE:
                row = "clock_gate"
            else:
                row = "synth"
        else:
            base_master = stages[start][name]
            number = counter(name)
            if name.startswith("spare_g"):
                row = "spare"
            elif name.startswith("scan_out_buffer_"):
                row = "scan_out_buffer"
            elif CLOCK_TREE.match(name):
                row = "clock_tree"
            elif CLOCK_TRUNK.match(name):
                row = "clock_trunk"
            elif CLOCK_GATE_DRIVE.match(name):
                row = "clock_gate_drive"
            elif HOLD.match(name):
                row = hold_row[name]
            elif start == "4_global" and re.match(r"^rebuffer\d+$", name):
                row = "placement_buffer"
            elif start == "5_place" and re.match(r"^(input|output)\d+$", name):
                row = "port_buffer"
            elif start == "5_place" and TIE.match(base_master):
                row = "tie_fanout"
            elif start == "5_place" and number is not None and number < first_tie:
                row = "design_buffer"
            elif start in SETUP_STAGES and name.startswith("remap"):
                row = "setup_remap"
            elif start in SETUP_STAGES and number is not None and number > first_tie:
                row = "setup_buffer"
            else:
                row = f"other_{start}_{re.sub(r'[0-9]+', 'N', name)}"
                extra_titles[row] = f"unclassified: {name} ({master}) added at {start}"
        add(row, areas[base_master])

        # Take the size changes stage by stage
        previous = base_master
        if start == "synth" and stages["2_floorplan"][name] != base_master:
            twin = stages["2_floorplan"][name]
            if not re.match(r"^sg13g2_s" + base_master[len("sg13g2_"):] + "$", twin):
                row = f"other_floorplan_{base_master}_{twin}"
                extra_titles[row] = f"unclassified: {base_master} to {twin} at 2_floorplan"
                add(row, areas[twin] - areas[base_master])
            else:
                add("scan_swap", areas[twin] - areas[base_master])
            previous = twin
        first = STAGES.index(start) + 1 if start != "synth" else 1
        for stage in STAGES[first:]:
            now = stages[stage][name]
            if now == previous:
                continue
            delta = areas[now] - areas[previous]
            if row.startswith("clock_"):
                change = "clock_resize"
            elif row.startswith("hold"):
                change = row
            elif DELAY.match(now):
                change = "hold_resize"
            elif stage == "4_global":
                change = "placement_up" if delta >= 0 else "placement_down"
            elif stage in SETUP_STAGES:
                change = "setup_up" if delta >= 0 else "setup_down"
            else:
                change = f"other_resize_{stage}"
                extra_titles[change] = f"unclassified: resizing at {stage}"
            add(change, delta, 0 if change == row else 1)
            previous = now
    # Removed synthesized cells
    removed = collections.defaultdict(lambda: [0, 0])
    for stage, before in zip(STAGES[1:], STAGES[:-1]):
        for name, master in stages[before].items():
            if name in synth and name not in stages[stage]:
                kind = "buffers" if BUFFER.match(synth[name]) else "other cells"
                removed[(stage, kind)][0] += 1
                removed[(stage, kind)][1] += areas[synth[name]]

    # Reconcile with the layout
    placed_area = sum(areas[master] for master in final.values())
    spare_area = sum(areas[master] for name, master in final.items() if name.startswith("spare_"))
    classed_area = sum(area for _, area in totals.values())
    log_path = os.path.join(build, "logs", "final.log")
    logged = None
    with open(log_path) as stream:
        for line in stream:
            match = re.search(r"final: utilization .*\(cells (\d+) um2, spares (\d+) um2", line)
            if match:
                logged = (int(match.group(1)), int(match.group(2)))
    if logged is None:
        raise AreaError(f"{log_path}: no 'final: utilization' line")
    swap_path = os.path.join(build, "logs", "2_floorplan.log")
    with open(swap_path) as stream:
        swapped = re.findall(r"^scan: (\d+) flops swapped for scan flops", stream.read(), re.M)
    if len(swapped) != 1:
        raise AreaError(f"{swap_path}: no single 'scan: N flops swapped' line")
    swapped = int(swapped[0])

    # Print the table
    titles = {key: (group, title) for key, group, title in ROWS}
    for key in extra_titles:
        titles[key] = ("?", extra_titles[key])
    for key in sorted(totals):
        if key not in titles:
            titles[key] = ("6", key)
    table = []
    for key in sorted(titles, key=lambda key: titles[key][0]):
        count, area = totals.get(key, (0, 0))
        table.append((titles[key][0], titles[key][1], count, um2(area)))

    print()
    print(f"{'class':5s}  {'row':52s} {'count':>7s} {'area um2':>12s} {'share':>7s}")
    for group, title, count, area in table:
        print(f"{group:5s}  {title:52s} {count:7d} {area:12.1f} {100.0 * area / um2(classed_area):6.2f}%")
    print(f"{'':5s}  {'total':52s} {len(final):7d} {um2(classed_area):12.1f} 100.00%")
    without = classed_area - totals.get("spare", (0, 0))[1]
    print(f"{'':5s}  {'total without spares':52s} {len(final) - totals.get('spare', (0, 0))[0]:7d} "
          f"{um2(without):12.1f} {100.0 * without / classed_area:6.2f}%")
    print()

    # Notes on the split
    for (stage, kind), (count, area) in sorted(removed.items()):
        print(f"removed at {stage}: {count} synthesized {kind}, {um2(area):.1f} um2")
    hold_scan = totals.get("hold_scan", (0, 0))
    print(f"hold cells whose endpoints are scan inputs only: {hold_scan[0]}, {um2(hold_scan[1]):.1f} um2")
    hold_total = sum(area for key, (count, area) in totals.items() if key.startswith("hold") and key != "hold_resize")
    print(f"hold cells in all: {len(hold_row)}, {um2(hold_total):.1f} um2")
    print(f"repair_design and setup repair at 5_place are told apart by instance number: "
          f"repair_design's buffers come before the split ties ({first_tie} to {last_tie}), setup's after.")
    print("Resizing at 5_place to 8_eco counts as setup repair, except resizing to a delay cell (hold repair) "
          "and of a clock cell (clock repair).")
    print()

    print(f"placed standard cells: {um2(placed_area):.1f} um2, spares {um2(spare_area):.1f} um2, "
          f"without spares {um2(placed_area - spare_area):.1f} um2")
    print(f"final.log: cells {logged[0]} um2, spares {logged[1]} um2")
    print(f"2_floorplan.log: {swapped} flops swapped for scan flops")
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["class", "row", "count", "area_um2", "share_percent"])
            for group, title, count, area in table:
                writer.writerow([group, title, count, f"{area:.2f}", f"{100.0 * area / um2(classed_area):.3f}"])
            writer.writerow(["", "total", len(final), f"{um2(classed_area):.2f}", "100.000"])
        print(f"area classes: wrote {args.csv}")

    # Fail on anything left over
    failures = []
    if extra_titles:
        failures.append(f"{len(extra_titles)} unclassified rows: " + "; ".join(sorted(extra_titles.values())[:5]))
    if classed_area != placed_area:
        failures.append(f"classes sum to {um2(classed_area):.3f} um2, the placed cells to {um2(placed_area):.3f} um2")
    if abs(um2(placed_area) - logged[0]) > 0.5 or abs(um2(spare_area) - logged[1]) > 0.5:
        failures.append(f"placed {um2(placed_area):.1f} um2 and spares {um2(spare_area):.1f} um2 differ from "
                        f"final.log's {logged[0]} and {logged[1]} um2")
    if totals.get("scan_swap", (0, 0))[0] != swapped:
        failures.append(f"{totals.get('scan_swap', (0, 0))[0]} flops found swapped, 2_floorplan.log gives {swapped}")
    spare_row = totals.get("spare", (0, 0))[1]
    if spare_row != spare_area:
        failures.append(f"spare row {um2(spare_row):.1f} um2 differs from the spare_* cells' {um2(spare_area):.1f} um2")
    if failures:
        raise AreaError("; ".join(failures))
    print("area classes: PASS, every cell classified and the totals reconcile")
    return 0


if __name__ == "__main__":
    sys.exit(main())
