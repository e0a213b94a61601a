#!/usr/bin/env python3
"""ECO plans on released netlists with a planted fault"""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
sys.path.insert(0, os.path.join(SCRIPTS, "checks"))
import netlist  # noqa: E402

SWAPS = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1",
         "sg13g2_and2_1": "sg13g2_or2_1", "sg13g2_or2_1": "sg13g2_and2_1"}


def report(text):
    print(f"eco_plan_bad: {text}", flush=True)


def plan(args, released, name, expect=None):
    output = os.path.join(args.folder, f"{name}.json")
    command = [sys.executable, os.path.join(SCRIPTS, "eco_plan.py"), "--released", released,
               "--reference", args.reference, "-o", output, "--report", os.path.join(args.folder, f"{name}.txt")]
    if args.def_file:
        command += ["--def", args.def_file]
    for point in expect or []:
        command += ["--expect", point]
    if os.path.exists(output):
        os.remove(output)
    log_path = os.path.join(args.folder, f"{name}.log")
    report(f"planning {name}, log in {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    text = open(log_path).read()
    result_plan = json.load(open(output)) if os.path.exists(output) else None
    return result.returncode, text, result_plan


def point_names(result_plan):
    return [f"{point['name']}/{point['pin']}" if point["kind"] == "changed" else point["name"]
            for point in result_plan["points"]]


def main():
    parser = argparse.ArgumentParser(description="Plant an unrelated change and a missing register in a released "
                                     "netlist, and require the ECO plan to catch each.")
    parser.add_argument("--released", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    failures = []

    # Plan the real change
    code, text, good = plan(args, args.released, "eco_plan_good")
    if code != 0 or good is None:
        report(f"FAIL, the plan on the good netlist ended with {code}, see {args.folder}/eco_plan_good.log")
        return 1
    expected = point_names(good)
    report(f"good netlist: {len(expected)} points ({', '.join(expected)}), {len(good['cells'])} cells added")

    design = netlist.Netlist(args.released)
    touched = {point["name"] for point in good["points"]}

    # Swap one gate in front of an unrelated register
    candidates = []
    for name in sorted(design.instances(netlist.FLOP)):
        if name in touched or not name.startswith("u_config."):
            continue
        net = design.pin_net(name, "D")
        driver = design.drivers.get(net)
        if driver and design.cells[driver[0]] in SWAPS and len(design.loads[net]) == 1:
            candidates.append((name, driver[0]))
    if not candidates:
        report("FAIL, no register of u_config has a swappable gate in front of it")
        return 1
    victim, gate = candidates[0]
    design.swap_cell(gate, SWAPS[design.cells[gate]])
    swapped = os.path.join(args.folder, "eco_plan_swapped.v")
    design.write(swapped)
    report(f"bad input 1: {gate} in front of {victim}/D is now {SWAPS[design.cells[gate]]}, in {swapped}")
    code, text, result = plan(args, swapped, "eco_plan_swapped", expected)
    reported = result is not None and f"{victim}/D" in point_names(result)
    if code == 0 or not reported:
        failures.append("swapped gate")
        report(f"FAIL, the plan ended with {code} and {'lists' if reported else 'does not list'} {victim}/D")
    else:
        report(f"bad input 1 caught: {victim}/D reported as changed and the plan fails on the unexpected point")

    # Remove a register that the new logic reads
    design = netlist.Netlist(args.released)
    read = sorted({source["net"] for cell in good["cells"] for source in cell["pins"].values() if "net" in source})
    registers = [design.drivers[net][0] for net in read
                 if net in design.drivers and netlist.FLOP.match(design.cells[design.drivers[net][0]])]
    if not registers:
        report("FAIL, the good plan reads no register output")
        return 1
    missing = registers[0]
    q = design.pin_net(missing, "Q")
    design.remove(missing)
    removed = os.path.join(args.folder, "eco_plan_missing.v")
    design.write(removed)
    report(f"bad input 2: register {missing} removed, in {removed}")
    code, text, result = plan(args, removed, "eco_plan_missing")
    named = f"net {q} " in text and "has no driver" in text
    if code == 0 or not named:
        failures.append("missing register")
        report(f"FAIL, the plan ended with {code} and {'names' if named else 'does not name'} net {q}")
    else:
        report(f"bad input 2 caught: net {q} has no driver, and the plan fails")

    report("PASS" if not failures else f"FAIL on {', '.join(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
