#!/usr/bin/env python3
"""Power of a sign-off run summed by part, by class and by unit.

Reads the per-instance power table of sign-off's power check and the final
netlist of the same run. The clock tree is traced in the netlist: every
buffer and inverter reached from the clock port through buffers, inverters
and clock gates. Every instance of the power table falls in exactly one
class; the totals are checked against the sum of the table.

    power_table.py --signoff build/signoff/tsp [--tsv out.tsv]
"""

import argparse
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "checks"))
import netlist  # noqa: E402

CLOCK_PORT = "clk_core"
SRAM = re.compile(r"RM_IHPSG13_")
NO_POWER = re.compile(r"sg13g2_(fill_\d+|decap_\d+)$")
UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|u_\w+)\.")
ENTRY = re.compile(r"^g_lane\[\d+\]\.u_lane\.g_entry\[")
LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.")
SPARE_PREFIX = "spare_"

GATED = set()
CLASSES = ["flops", "clock gates", "clock tree", "combinational", "SRAMs", "fill"]
PARTS = [
    ("spare cells and their ties", lambda name, kind: name.startswith(SPARE_PREFIX)),
    ("lane accumulator entry flops", lambda name, kind: kind == "flops" and ENTRY.match(name)),
    ("lane product, copy and tag flops", lambda name, kind: kind == "flops" and LANE.match(name)),
    ("configuration flops", lambda name, kind: kind == "flops" and name.startswith("u_config.")),
    ("snapshot flops", lambda name, kind: kind == "flops" and name.startswith("u_snapshot.")),
    ("all other flops", lambda name, kind: kind == "flops"),
    ("clock tree ahead of the gates", lambda name, kind: kind == "clock tree" and name not in GATED),
    ("clock tree behind the gates", lambda name, kind: kind == "clock tree"),
    ("clock gates", lambda name, kind: kind == "clock gates"),
    ("logic cells, data buffers and inverters", lambda name, kind: kind == "combinational"),
    ("SRAMs", lambda name, kind: kind == "SRAMs"),
    ("fill cells", lambda name, kind: kind == "fill"),
]


class TableError(Exception):
    pass


def read_power(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise TableError(f"{path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                rows[fields[0]] = (fields[1], float(fields[total_column]))
            except ValueError:
                raise TableError(f"{path}:{number}: unreadable power '{fields[total_column]}'")
    if not rows:
        raise TableError(f"{path}: no instance")
    return rows


def clock_tree(design):
    """Buffers and inverters of the clock network, those behind a gate, and its gates."""
    port_net = design.net(CLOCK_PORT)
    tree = set()
    gated = set()
    gates = set()
    pending = [(port_net, False)]
    seen = set()
    while pending:
        net, behind = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            if netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell):
                tree.add(instance)
                if behind:
                    gated.add(instance)
                pending.append((design.pin_net(instance, "X" if netlist.BUFFER.match(cell) else "Y"), behind))
            elif cell == netlist.CLOCK_GATE and pin == "CLK":
                gates.add(instance)
                pending.append((design.pin_net(instance, "GCLK"), True))
    return tree, gated, gates


def classify(name, cell, tree, gates):
    if name in tree:
        return "clock tree"
    if name in gates or cell == netlist.CLOCK_GATE:
        return "clock gates"
    if netlist.FLOP.match(cell):
        return "flops"
    if SRAM.match(cell):
        return "SRAMs"
    if NO_POWER.match(cell):
        return "fill"
    return "combinational"


def unit_of(name):
    if name.startswith(SPARE_PREFIX):
        return "spare cells"
    match = UNIT.match(name)
    return match.group(1) if match else "(flat: repair, tree, synthesis)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the design")
    parser.add_argument("--tsv", help="also write the part table here")
    args = parser.parse_args()

    power_path = os.path.join(args.signoff, "power", "instances.tsv")
    netlist_path = os.path.join(args.signoff, "layout", "final.v")
    try:
        rows = read_power(power_path)
        design = netlist.Netlist(netlist_path)
    except (OSError, TableError, netlist.NetlistError) as error:
        print(f"power-table: FAIL, {error}")
        return 1
    tree, gated, gates = clock_tree(design)
    if not tree or not gates:
        print(f"power-table: FAIL, traced {len(tree)} clock buffers and {len(gates)} gates from {CLOCK_PORT}")
        return 1
    GATED.update(gated)
    missing = [name for name in tree | gates if name not in rows]
    if missing:
        print(f"power-table: FAIL, {len(missing)} clock cells have no power row, such as {missing[0]}")
        return 1

    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    by_part = {part: [0, 0.0] for part, _ in PARTS}
    for name, (cell, watts) in rows.items():
        kind = classify(name, cell, tree, gates)
        by_class[kind][0] += 1
        by_class[kind][1] += watts
        by_unit[unit_of(name)][kind][0] += 1
        by_unit[unit_of(name)][kind][1] += watts
        for part, test in PARTS:
            if test(name, kind):
                by_part[part][0] += 1
                by_part[part][1] += watts
                break
        else:
            print(f"power-table: FAIL, {name} ({cell}) falls in no part")
            return 1

    total = sum(watts for _, watts in rows.values())
    if abs(sum(value[1] for value in by_part.values()) - total) > 1e-9 * max(total, 1.0):
        print("power-table: FAIL, the parts do not add up to the table's total")
        return 1

    print(f"power-table: {power_path}, {len(rows)} instances, {1e3 * total:.2f} mW")
    print()
    print(f"{'part':42s} {'instances':>9s} {'mW':>8s} {'uW each':>8s}")
    for part, _ in PARTS:
        count, watts = by_part[part]
        each = f"{1e6 * watts / count:8.2f}" if count else f"{'-':>8s}"
        print(f"{part:42s} {count:9d} {1e3 * watts:8.2f} {each}")
    print(f"{'total':42s} {len(rows):9d} {1e3 * total:8.2f}")
    print()
    print(f"{'unit':34s}" + "".join(f" {kind:>13s}" for kind in CLASSES[:5]) + f" {'mW':>8s}")
    for unit in sorted(by_unit, key=lambda name: -sum(value[1] for value in by_unit[name].values())):
        cells = by_unit[unit]
        line = f"{unit:34s}"
        for kind in CLASSES[:5]:
            line += f" {1e3 * cells[kind][1]:13.3f}" if cells[kind][0] else f" {'-':>13s}"
        print(line + f" {1e3 * sum(value[1] for value in cells.values()):8.3f}")
    line = f"{'all units':34s}"
    for kind in CLASSES[:5]:
        line += f" {1e3 * by_class[kind][1]:13.3f}"
    print(line + f" {1e3 * total:8.3f}")
    print(f"clock tree: {by_class['clock tree'][0]} buffers and inverters, {len(gated)} of them behind "
          f"{by_class['clock gates'][0]} gates")

    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("part\tinstances\tpower_mw\n")
            for part, _ in PARTS:
                stream.write(f"{part}\t{by_part[part][0]}\t{1e3 * by_part[part][1]:.4f}\n")
            stream.write(f"total\t{len(rows)}\t{1e3 * total:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
