#!/usr/bin/env python3
"""Clock arrival, skew, slew, insertion delay and utilization"""

import argparse
import glob
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import sdc_exceptions

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
GATE = "sg13g2_slgcp_1"
MAX_SKEW = 0.6
# Planned SRAM clock advance at the slow corner, ahead of the earliest of
# each SRAM's read-capture flops (specification, Speed grades)
SRAM_LEAD = (0.55, 0.80)
ROLES = ("buffer", "inverter", "gate", "sink")
LISTED_OVER = 10

# Liberty corners: standard cells and SRAM
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = {"func": "constraints/tsp_func.sdc", "shift": "constraints/tsp_shift.sdc"}


class CheckError(Exception):
    pass


def find_spef(spef_dir, role):
    """The SPEF of a corner, named by its corner or its role."""
    if not spef_dir:
        return ""
    files = sorted(glob.glob(os.path.join(spef_dir, "*.spef")))
    for key in (CORNERS[role][0], role):
        matches = [path for path in files if key in os.path.basename(path)]
        if len(matches) == 1:
            return matches[0]
    raise CheckError(f"no single SPEF for the {role} corner in {spef_dir} ({len(files)} files)")


def check_annotation(log_path, spef):
    """A SPEF of another layout leaves drivers without parasitics, which the session reports."""
    if not spef:
        return
    text = open(log_path).read()
    counts = re.findall(r"^annotation: (\d+) drivers without parasitics, (\d+) partially annotated", text, re.M)
    if len(counts) != 1 or any(int(count) for count in counts[0]):
        raise CheckError(f"{spef} does not annotate every driver of the layout, see {log_path}")


def run_timer(timer, script, environment, log_path, report, label):
    """Run one timing session of a Tcl script of this folder, which must write its report."""
    command = shlex.split(timer) + [os.path.join(HERE, script)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label}: the timing session timed out")
        except OSError as error:
            raise CheckError(f"{label}: the timer does not start: {error}")
    if result.returncode != 0 or not os.path.exists(report):
        raise CheckError(f"{label}: the timing session ended with {result.returncode}, see {log_path}")


def timer_inputs(def_file, spef_dir, role):
    cells, sram = CORNERS[role]
    libs = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{cells}.lib"),
            os.path.join(PLATFORM, "lib", f"{SRAM}_{sram}.lib")]
    lefs = [os.path.join(PLATFORM, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")]
    for path in libs + lefs + [def_file]:
        if not os.path.exists(path):
            raise CheckError(f"no file {path}")
    return {"CHECK_LIBS": " ".join(libs), "CHECK_LEFS": " ".join(lefs), "CHECK_DEF": def_file,
            "CHECK_SPEF": find_spef(spef_dir, role), "CHECK_RC": os.path.join(PLATFORM, "setRC.tcl")}


def slew_limits(sdc):
    """Transition limits in an SDC and the files it sources, with the variables that they set."""
    limits = []
    variables = {}
    pending = [sdc]
    while pending:
        path = pending.pop(0)
        if not os.path.exists(path):
            raise CheckError(f"no file {path} for the constraints of {sdc}")
        for words in sdc_exceptions.commands(open(path).read()):
            if words[0] == "set" and len(words) == 3:
                variables[words[1]] = words[2]
            elif words[0] == "source":
                if len(words) != 2 or "$" in words[1] or "[" in words[1]:
                    raise CheckError(f"cannot follow '{' '.join(words)}' in {path}")
                pending.append(sdc_exceptions.unwrap(words[1]))
            elif words[0] == "set_max_transition" and "-data_path" not in words:
                values = [word for word in words[1:] if not word.startswith("-")]
                if len(values) != 2:
                    raise CheckError(f"cannot read '{' '.join(words)}' in {path}")
                value = sdc_exceptions.unwrap(values[0])
                if value.startswith("$"):
                    value = sdc_exceptions.unwrap(variables.get(value[1:].strip("{}"), value))
                try:
                    limit = float(value)
                except ValueError:
                    raise CheckError(f"cannot read the limit of '{' '.join(words)}' in {path}")
                edges = [edge for edge in ("rise", "fall") if f"-{edge}" in words] or ["rise", "fall"]
                limits.append({"objects": values[1], "edges": edges, "limit": limit, "file": path,
                               "clock path": "-clock_path" in words})
    return limits, variables


def clock_limit(sdc, clock):
    """The tightest limit on the clock paths of one clock, rising and falling, and the file that sets it."""
    limits, variables = slew_limits(sdc)
    found = {}
    for item in limits:
        named = sdc_exceptions.Objects(clocks={clock}).named_by(item["objects"], variables)
        if named is None and item["clock path"]:
            raise CheckError(f"cannot tell the clocks of set_max_transition -clock_path {item['objects']} "
                             f"in {item['file']}")
        for edge in item["edges"] if named else ():
            found[edge] = min(found.get(edge, (item["limit"], item["file"])), (item["limit"], item["file"]))
    if set(found) != {"rise", "fall"}:
        raise CheckError(f"no set_max_transition -clock_path for {clock} in {sdc} and the files it sources")
    return found["rise"][0], found["fall"][0], found["rise"][1]


def judge_slews(result, limits):
    """Worst slew of a session, and every pin over its limit, worst first, also written to its folder."""
    pins = []
    for (clock, pin), (kind, cell, rise, fall) in result["slews"].items():
        rise_limit, fall_limit = limits[clock]
        limit = f"{rise_limit} ns" if rise_limit == fall_limit else f"{rise_limit} ns rising, {fall_limit} ns falling"
        pins.append({"slew": max(rise, fall), "over": rise > rise_limit or fall > fall_limit, "pin": pin,
                     "kind": kind, "cell": cell, "rise": rise, "fall": fall, "limit": limit})
    pins.sort(key=lambda item: item["slew"], reverse=True)
    result["worst slew"] = pins[0]
    result["over slew"] = [item for item in pins if item["over"]]
    result["over file"] = os.path.join(result["folder"], "slew_over.tsv")
    with open(result["over file"], "w") as stream:
        for item in result["over slew"]:
            stream.write(f"{item['pin']}\t{item['kind']}\t{item['cell']}\t{item['rise']}\t{item['fall']}\t"
                         f"{item['limit']}\n")


def session(args, mode, role):
    folder = os.path.join(args.folder, f"{mode}_{role}")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "arrivals.tsv")
    if args.reuse:
        # Judge the arrivals that an earlier run of the same layout wrote
        environment = dict(os.environ)
        environment.update(timer_inputs(args.def_file, args.spef_dir, role))
        if not os.path.exists(report):
            raise CheckError(f"{mode} {role}: no {report} to reuse")
        result = read_report(report, mode, role, environment["CHECK_SPEF"])
        check_network(result, report)
        result["folder"] = folder
        return result
    for old in (report, os.path.join(folder, "slew_over.tsv")):
        if os.path.exists(old):
            os.remove(old)
    environment = dict(os.environ, CHECK_SDC=MODES[mode], CHECK_OUT=report)
    environment.update(timer_inputs(args.def_file, args.spef_dir, role))
    log_path = os.path.join(folder, "clocks.log")
    run_timer(args.timer, "clock_arrivals.tcl", environment, log_path, report, f"{mode} {role}")
    check_annotation(log_path, environment["CHECK_SPEF"])
    result = read_report(report, mode, role, environment["CHECK_SPEF"])
    check_network(result, report)
    result["folder"] = folder
    return result


def read_report(path, mode, role, spef):
    areas = {}
    flops = []
    memories = []
    gates = None
    clocks = []
    slews = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "area" and len(words) == 3:
            areas[words[1]] = float(words[2])
        elif words[0] == "pin" and len(words) == 4:
            try:
                arrival = float(words[2])
            except ValueError:
                raise CheckError(f"{mode} {role}: no clock arrival at {words[1]}")
            (memories if words[3] == SRAM else flops).append((words[1], arrival))
        elif words[0] == "gates" and len(words) == 2 and words[1].isdigit():
            gates = int(words[1])
        elif words[0] == "clock" and len(words) == 2:
            clocks.append(words[1])
        elif words[0] == "slew" and len(words) == 7 and words[1] in clocks:
            clock, pin, kind, cell = words[1:5]
            if kind not in ROLES:
                raise CheckError(f"{mode} {role}: {clock} reaches {pin} of {cell}, which is no buffer, inverter, "
                                 f"clock gate or register clock pin")
            try:
                rise, fall = float(words[5]), float(words[6])
            except ValueError:
                rise = fall = math.nan
            if not (math.isfinite(rise) and math.isfinite(fall)):
                raise CheckError(f"{mode} {role}: no slew at {pin}")
            slews[(clock, pin)] = (kind, cell, rise, fall)
        else:
            raise CheckError(f"{mode} {role}: unread line in {path}: {line.strip()}")
    if not flops or len(memories) != 4 or set(areas) != {"core", "cells", "macros"}:
        raise CheckError(f"{mode} {role}: {len(flops)} register and {len(memories)} SRAM clock pins in {path}")
    return {"mode": mode, "role": role, "flops": flops, "memories": memories, "areas": areas, "spef": spef,
            "gates": gates, "clocks": clocks, "slews": slews}


def check_network(result, path):
    """The traced clock network must reach every register clock pin and every clock gate."""
    label = f"{result['mode']} {result['role']}"
    if not result["clocks"] or result["gates"] is None:
        raise CheckError(f"{label}: no clock network in {path}")
    sinks = {pin for (_, pin), (kind, _, _, _) in result["slews"].items() if kind == "sink"}
    registers = {pin for pin, _ in result["flops"] + result["memories"]}
    for missing, where in ((registers - sinks, "off the traced clock network"), (sinks - registers, "not registers")):
        if missing:
            raise CheckError(f"{label}: {len(missing)} clock pins {where}, such as {sorted(missing)[0]}")
    gate_pins = [pin for (_, pin), (kind, cell, _, _) in result["slews"].items() if kind == "gate" and cell == GATE]
    gate_cells = {pin.rsplit("/", 1)[0] for pin in gate_pins}
    if len(gate_cells) != result["gates"] or len(gate_pins) != 2 * result["gates"]:
        raise CheckError(f"{label}: {len(gate_pins)} pins of {len(gate_cells)} clock gates on the network, "
                         f"{result['gates']} {GATE} in the layout")


def sram_leads(result):
    """Each SRAM's lead: the earliest arrival at its read-capture flops
    (u_mem_X.read_data[*] for u_mem_X.u_ram) less its own clock arrival."""
    leads = {}
    for pin, arrival in result["memories"]:
        prefix = pin.split("/")[0].rsplit(".", 1)[0] + ".read_data["
        capture = [value for name, value in result["flops"] if name.startswith(prefix)]
        if not capture:
            raise CheckError(f"{result['mode']} {result['role']}: no read-capture flops {prefix}*] for {pin}")
        leads[pin.split("/")[0]] = min(capture) - arrival
    return leads


def lead_bounds(text):
    low, high = (float(value) for value in text.split(","))
    if not 0 <= low <= high:
        raise argparse.ArgumentTypeError(f"bad SRAM lead bounds {text}")
    return low, high


def main():
    parser = argparse.ArgumentParser(description="Measure clock arrival at every register and SRAM clock pin.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-dir", default="", help="folder of extracted parasitics, by corner")
    parser.add_argument("--timer", required=True, help="timing tool command that runs a Tcl file")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="judge the arrivals that the folder holds")
    parser.add_argument("--sram-lead", type=lead_bounds, default=SRAM_LEAD, metavar="LOW,HIGH",
                        help="planned SRAM clock advance at the slow corner, in ns")
    args = parser.parse_args()

    runs = [(mode, role) for mode in MODES for role in CORNERS]
    print(f"clocks: {len(runs)} timing sessions on {args.def_file}, {args.jobs} at a time", flush=True)
    if not args.spef_dir:
        print("clocks: note, no SPEF folder, so parasitics are estimated from placement")
    results = []
    failed = False
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, args, mode, role): (mode, role) for mode, role in runs}
        for future, (mode, role) in futures.items():
            try:
                results.append(future.result())
                print(f"clocks: {mode} {role} done", flush=True)
            except CheckError as error:
                print(f"clocks: FAIL, {error}", flush=True)
                failed = True
    if failed:
        print("clocks: FAIL")
        return 1

    # Table of arrivals, one row a mode and corner. The spread is the
    # registers'; the SRAMs lead by plan, each measured against the earliest
    # of its own read-capture flops.
    print("clocks: mode   corner  pins  min ns  max ns  all spread ns  register spread ns  mean ins ns  "
          "SRAM lead ns (least, most)")
    for result in results:
        arrivals = [arrival for _, arrival in result["flops"] + result["memories"]]
        flop_arrivals = [arrival for _, arrival in result["flops"]]
        result["spread"] = max(flop_arrivals) - min(flop_arrivals)
        result["leads"] = sram_leads(result)
        leads = list(result["leads"].values())
        print(f"clocks: {result['mode']:6s} {result['role']:6s} {len(arrivals):5d} {min(arrivals):7.3f} "
              f"{max(arrivals):7.3f} {max(arrivals) - min(arrivals):14.3f} {result['spread']:19.3f} "
              f"{sum(arrivals) / len(arrivals):12.3f} {min(leads):9.3f} {max(leads):6.3f}")

    # The planned SRAM clock advance, at the slow corner
    low, high = args.sram_lead
    off_plan = []
    for result in results:
        if result["role"] != "slow":
            continue
        for sram, lead in sorted(result["leads"].items()):
            inside = low <= lead <= high
            print(f"clocks: {result['mode']} slow {sram} leads its read-capture flops by {lead:.3f} ns, "
                  f"planned {low} to {high} ns{'' if inside else ', FAIL'}")
            if not inside:
                off_plan.append(sram)
    print(f"clocks: SRAM lead {'FAIL' if off_plan else 'PASS'}, {len(off_plan)} SRAM clock pins off the plan at slow")

    worst = max(results, key=lambda result: result["spread"])
    ordered = sorted(worst["flops"], key=lambda item: item[1])
    for label, (name, arrival) in (("earliest", ordered[0]), ("latest", ordered[-1])):
        print(f"clocks: {worst['mode']} {worst['role']} {label} arrival {arrival:.3f} ns at {name}")

    areas = results[0]["areas"]
    utilization = 100 * (areas["cells"] + areas["macros"]) / areas["core"]
    print(f"clocks: utilization {utilization:.1f}% ({areas['cells']:.0f} um2 of cells and {areas['macros']:.0f} um2 "
          f"of macros over a core of {areas['core']:.0f} um2)")

    # Clock path transition limits of the SDC that each session read
    limits = {}
    for mode, sdc in MODES.items():
        for clock in sorted({clock for result in results if result["mode"] == mode for clock in result["clocks"]}):
            try:
                rise, fall, source = clock_limit(sdc, clock)
            except CheckError as error:
                print(f"clocks: FAIL, {mode}: {error}")
                return 1
            limits.setdefault(mode, {})[clock] = (rise, fall)
            values = f"{rise} ns" if rise == fall else f"{rise} ns rising, {fall} ns falling"
            print(f"clocks: {mode} slew limit on the {clock} clock network {values}, set in {source}")

    # Table of slews, one row a mode and corner
    print("clocks: mode   corner   pins  worst ns  over  worst at")
    for result in results:
        judge_slews(result, limits[result["mode"]])
        top = result["worst slew"]
        print(f"clocks: {result['mode']:6s} {result['role']:6s} {len(result['slews']):6d} {top['slew']:9.3f} "
              f"{len(result['over slew']):5d}  {top['pin']} ({top['cell']})")
    for result in results:
        label = f"{result['mode']} {result['role']}"
        for item in result["over slew"][:LISTED_OVER]:
            print(f"clocks: {label} slew {item['slew']:.3f} ns is over {item['limit']} at {item['pin']} "
                  f"({item['cell']})")
        if len(result["over slew"]) > LISTED_OVER:
            print(f"clocks: {label} and {len(result['over slew']) - LISTED_OVER} more pins over the limit, "
                  f"all in {result['over file']}")

    over = [result for result in results if result["spread"] > MAX_SKEW]
    for result in over:
        print(f"clocks: {result['mode']} {result['role']} register spread {result['spread']:.3f} ns is over "
              f"{MAX_SKEW} ns")
    print(f"clocks: spread {'FAIL' if over else 'PASS'}, worst {worst['spread']:.3f} ns over the registers "
          f"({worst['mode']} {worst['role']}), limit {MAX_SKEW} ns")
    slowest = max(results, key=lambda result: result["worst slew"]["slew"])
    over_slew = sum(len(result["over slew"]) for result in results)
    print(f"clocks: slew {'FAIL' if over_slew else 'PASS'}, worst {slowest['worst slew']['slew']:.3f} ns at "
          f"{slowest['worst slew']['pin']} ({slowest['mode']} {slowest['role']}), {over_slew} pins over the limit "
          f"in all modes and corners")
    failed = bool(over) or bool(over_slew) or bool(off_plan)
    print(f"clocks: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
