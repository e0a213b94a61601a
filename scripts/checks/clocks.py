#!/usr/bin/env python3
"""Clock arrival, skew, insertion delay and utilization"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MAX_SKEW = 0.6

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
    counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", text)
    if len(counts) != 2 or any(int(count) for count in counts):
        raise CheckError(f"{spef} does not annotate every driver of the layout, see {log_path}")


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


def session(args, mode, role):
    folder = os.path.join(args.folder, f"{mode}_{role}")
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "arrivals.tsv")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_SDC=MODES[mode], CHECK_OUT=report)
    environment.update(timer_inputs(args.def_file, args.spef_dir, role))
    log_path = os.path.join(folder, "clocks.log")
    command = shlex.split(args.timer) + [os.path.join(HERE, "clock_arrivals.tcl")]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{mode} {role}: the timing session timed out")
    if result.returncode != 0 or not os.path.exists(report):
        raise CheckError(f"{mode} {role}: the timing session ended with {result.returncode}, see {log_path}")
    check_annotation(log_path, environment["CHECK_SPEF"])
    return read_report(report, mode, role, environment["CHECK_SPEF"])


def read_report(path, mode, role, spef):
    areas = {}
    flops = []
    memories = []
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "area":
            areas[words[1]] = float(words[2])
        elif words[0] == "pin":
            try:
                arrival = float(words[2])
            except ValueError:
                raise CheckError(f"{mode} {role}: no clock arrival at {words[1]}")
            (memories if words[3] == SRAM else flops).append((words[1], arrival))
        else:
            raise CheckError(f"{mode} {role}: unread line in {path}: {line.strip()}")
    if not flops or len(memories) != 4 or set(areas) != {"core", "cells", "macros"}:
        raise CheckError(f"{mode} {role}: {len(flops)} register and {len(memories)} SRAM clock pins in {path}")
    return {"mode": mode, "role": role, "flops": flops, "memories": memories, "areas": areas, "spef": spef}


def main():
    parser = argparse.ArgumentParser(description="Measure clock arrival at every register and SRAM clock pin.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-dir", default="", help="folder of extracted parasitics, by corner")
    parser.add_argument("--timer", required=True, help="timing tool command that runs a Tcl file")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--jobs", type=int, default=3)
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

    # Table of arrivals, one row a mode and corner
    print("clocks: mode   corner  pins  min ns  max ns  spread ns  flop spread ns  mean ins ns  max ins ns  "
          "SRAM lead ns")
    for result in results:
        arrivals = [arrival for _, arrival in result["flops"] + result["memories"]]
        flop_arrivals = [arrival for _, arrival in result["flops"]]
        flop_mean = sum(flop_arrivals) / len(flop_arrivals)
        lead = flop_mean - min(arrival for _, arrival in result["memories"])
        spread = max(arrivals) - min(arrivals)
        result["spread"] = spread
        print(f"clocks: {result['mode']:6s} {result['role']:6s} {len(arrivals):5d} {min(arrivals):7.3f} "
              f"{max(arrivals):7.3f} {spread:10.3f} {max(flop_arrivals) - min(flop_arrivals):15.3f} "
              f"{sum(arrivals) / len(arrivals):12.3f} {max(arrivals):11.3f} {lead:13.3f}")

    worst = max(results, key=lambda result: result["spread"])
    ordered = sorted(worst["flops"] + worst["memories"], key=lambda item: item[1])
    for label, (name, arrival) in (("earliest", ordered[0]), ("latest", ordered[-1])):
        print(f"clocks: {worst['mode']} {worst['role']} {label} arrival {arrival:.3f} ns at {name}")

    areas = results[0]["areas"]
    utilization = 100 * (areas["cells"] + areas["macros"]) / areas["core"]
    print(f"clocks: utilization {utilization:.1f}% ({areas['cells']:.0f} um2 of cells and {areas['macros']:.0f} um2 "
          f"of macros over a core of {areas['core']:.0f} um2)")

    over = [result for result in results if result["spread"] > MAX_SKEW]
    for result in over:
        print(f"clocks: {result['mode']} {result['role']} spread {result['spread']:.3f} ns is over {MAX_SKEW} ns")
    print(f"clocks: {'FAIL' if over else 'PASS'}, worst spread {worst['spread']:.3f} ns "
          f"({worst['mode']} {worst['role']}), limit {MAX_SKEW} ns")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
