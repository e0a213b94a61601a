#!/usr/bin/env python3
# Testbench build and runs

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


def design():
    with open("design.json") as stream:
        return json.load(stream)


def kit_models():
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                        "sg13g2_sram", "verilog")
    return [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
            "tb/models/sg13g2_slgcp_1.sv", "tb/models/sg13g2_tiehi.sv", "tb/models/sg13g2_tielo.sv"]


def build(folder, defines, threads):
    config = design()
    bench = config["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", bench["top"], "-j", str(threads),
               "--Mdir", folder, "-o", "Vbench", "+define+FUNCTIONAL"]
    command += [f"+define+{define}" for define in defines]
    for include in config["inc"] + bench["inc"]:
        command.append(f"+incdir+{include}")
    command += kit_models() + config["files"] + bench["files"]
    print(f"build: {folder}", flush=True)
    started = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build failed, see {folder}/build.log")
        sys.exit(1)
    print(f"build: done in {time.time() - started:.0f} s", flush=True)
    return os.path.join(folder, "Vbench")


def run(binary, folder, plusargs, period):
    name = ",".join(arg.lstrip("+") for arg in plusargs.split())
    log_path = os.path.join(folder, re.sub(r"[^\w,=.-]", "_", name) + ".log")
    command = [binary] + shlex.split(plusargs) + [f"+period_ns={period}"]
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    seconds = time.time() - started
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Drop the simulator's own report, which follows the bench's last line
    while lines and lines[-1].startswith("- "):
        lines.pop()
    last = lines[-1] if lines else ""
    passed = (result.returncode == 0 and last == "BENCH PASS"
              and not any("BENCH FAIL" in line for line in lines))
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE "))
    return name, passed, seconds, figures, log_path


def has_error(log_path, message):
    with open(log_path) as log:
        return any(line.startswith("ERROR") and message in line for line in log)


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run its runs.")
    parser.add_argument("--folder", default="build/bench/lanes8")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--runs", nargs="*", help="plusargs entries, default design.json's")
    parser.add_argument("--latency", type=int, help="required row latency of every run")
    parser.add_argument("--lanes", type=int, help="required lanes figure")
    parser.add_argument("--expect-fail", action="store_true",
                        help="every run must fail, for a case with wrong expected results")
    parser.add_argument("--expect-message",
                        help="with --expect-fail, the text that each run's ERROR lines must hold")
    args = parser.parse_args()
    if args.expect_message and not args.expect_fail:
        parser.error("--expect-message needs --expect-fail")

    os.makedirs(args.folder, exist_ok=True)
    binary = build(args.folder, args.define, args.threads)
    period = design()["clocks"][0]["period_ns"]
    runs = args.runs or design()["bench"]["plusargs"]
    failures = 0
    total = 0.0
    for plusargs in runs:
        name, passed, seconds, figures, log_path = run(binary, args.folder, plusargs, period)
        total += seconds
        problems = []
        if args.expect_fail:
            if passed:
                problems.append("passed, but its expected results are wrong")
            elif args.expect_message and not has_error(log_path, args.expect_message):
                problems.append(f"failed without an ERROR line holding '{args.expect_message}', "
                                f"see {log_path}")
        elif not passed:
            problems.append(f"failed, see {log_path}")
        if args.latency is not None and not args.expect_fail:
            for key in ("row_latency_max", "row_latency_min"):
                if key in figures and int(figures[key]) != args.latency:
                    problems.append(f"{key} {figures[key]}, required {args.latency}")
        if args.lanes is not None and "lanes" in figures and int(figures["lanes"]) != args.lanes:
            problems.append(f"lanes {figures['lanes']}, required {args.lanes}")
        shown = " ".join(f"{key}={value}" for key, value in sorted(figures.items()))
        if problems:
            verdict = "FAIL " + "; ".join(problems)
        else:
            verdict = "failed as required" if args.expect_fail else "ok"
        print(f"{name:28s} {seconds:6.1f} s  {shown}  {verdict}", flush=True)
        failures += bool(problems)
    print(f"{len(runs) - failures} passed, {failures} failed ({total:.1f} s of runs)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
