#!/usr/bin/env python3
"""Control outputs after reset from an unknown start"""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from shift_sim import kit_models  # noqa: E402


def simulate(name, sources, folder, simulator):
    os.makedirs(folder, exist_ok=True)
    files = kit_models() + sources + [os.path.join(HERE, "reset_bench.sv")]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        print(f"reset: {name} FAIL, no file {missing[0]}")
        return False
    command = simulator.format(top="reset_bench", files=" ".join(files), args="")
    log_path = os.path.join(folder, "reset.log")
    print(f"reset: simulating {name}, log in {log_path}", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, timeout=900)
        except subprocess.TimeoutExpired:
            print(f"reset: {name} FAIL, the simulation timed out")
            return False
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("reset:"):
            print(line)
    passed = result.returncode == 0 and "RESET PASS" in lines and not any("RESET FAIL" in line for line in lines)
    print(f"reset: {name} {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s, exit {result.returncode}",
          flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the control outputs for X and Z after a minimum reset.")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL that the design file lists")
    parser.add_argument("--design", default="design.json", help="design file, default design.json")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command for the RTL, with {top}, {files} and {args}")
    parser.add_argument("--netlist-simulator", help="simulator command for netlists, default --simulator")
    args = parser.parse_args()

    runs = []
    if args.rtl:
        with open(args.design) as stream:
            config = json.load(stream)
        runs.append(("RTL", config["files"], args.simulator))
    for path in args.netlist:
        runs.append((path, [path], args.netlist_simulator or args.simulator))
    if not runs:
        print("reset: FAIL, nothing to simulate")
        return 1

    failed = []
    for index, (name, sources, simulator) in enumerate(runs):
        folder = os.path.join(args.folder, "rtl" if name == "RTL" else f"netlist{index}")
        if not simulate(name, sources, folder, simulator):
            failed.append(name)
    if failed:
        print(f"reset: FAIL on {', '.join(failed)}")
        return 1
    print(f"reset: PASS on {len(runs)} designs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
