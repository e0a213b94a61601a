#!/usr/bin/env python3
"""Global advance: gating share, exceptions and slack"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import netlist  # noqa: E402
import sdc_exceptions  # noqa: E402
from clocks import CheckError, check_annotation, timer_inputs  # noqa: E402

SOURCE = re.compile(r"u_demod_ctrl\.demod_advance(\$|_reg|$)")
DEMODULATOR = re.compile(r"(g_lane\[\d+\]\.u_lane|u_edge_lane|u_differencer)\.")
REQUIRED_SHARE = 0.85


def advance_gates(design, flop):
    """Clock gates whose enable the flop drives through buffers and inverter pairs, and what lies on the way."""
    gates = []
    others = []
    inverted_gates = []
    path_nets = set()
    path_cells = set()
    pending = [(design.pin_net(flop, "Q"), False)]
    while pending:
        net, inverted = pending.pop()
        if net in path_nets:
            continue
        path_nets.add(net)
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            if netlist.BUFFER.match(cell):
                path_cells.add(instance)
                pending.append((design.pin_net(instance, "X"), inverted))
            elif netlist.INVERTER.match(cell):
                path_cells.add(instance)
                pending.append((design.pin_net(instance, "Y"), not inverted))
            elif cell == netlist.CLOCK_GATE and pin == "GATE":
                (inverted_gates if inverted else gates).append(instance)
            else:
                others.append((instance, pin))
    return gates, inverted_gates, others, path_nets, path_cells


def clocked_flops(design, gate):
    """Flops that a gate clocks, through the clock buffers after it."""
    flops = []
    pending = [(design.pin_net(gate, "GCLK"), False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            if netlist.BUFFER.match(cell):
                pending.append((design.pin_net(instance, "X"), inverted))
            elif netlist.INVERTER.match(cell):
                pending.append((design.pin_net(instance, "Y"), not inverted))
            elif netlist.FLOP.match(cell) and pin == "CLK" and not inverted:
                flops.append(instance)
    return flops


def group_name(instance):
    match = DEMODULATOR.match(instance)
    return match.group(1) if match else None


def structure(design):
    sources = [name for name in design.instances(netlist.FLOP) if SOURCE.match(name)]
    if len(sources) != 1:
        raise netlist.NetlistError(f"{len(sources)} flops match the demod_advance register, expected one")
    flop = sources[0]
    print(f"advance: source flop {flop}", flush=True)

    gates, inverted_gates, others, path_nets, path_cells = advance_gates(design, flop)
    print(f"advance: {len(gates)} clock gate enables reached through {len(path_cells)} buffers and inverters, "
          f"{len(inverted_gates)} reached inverted, {len(others)} other loads", flush=True)
    if not gates:
        raise netlist.NetlistError("demod_advance reaches no clock gate enable")

    gated = set()
    for gate in gates:
        gated.update(clocked_flops(design, gate))
    demodulator = [name for name in design.instances(netlist.FLOP) if group_name(name)]
    if not demodulator:
        raise netlist.NetlistError("no demodulator or accumulator flop found by instance name")

    totals = Counter(group_name(name) for name in demodulator)
    behind = Counter(group_name(name) for name in demodulator if name in gated)
    print("advance: group                 flops  behind advance gates")
    for group in sorted(totals):
        print(f"advance: {group:20s} {totals[group]:6d} {behind[group]:6d}")
    share = sum(behind.values()) / len(demodulator)
    print(f"advance: {sum(behind.values())} of {len(demodulator)} demodulator and accumulator flops "
          f"({100 * share:.1f}%) sit behind gates enabled by demod_advance, {100 * REQUIRED_SHARE:.0f}% required",
          flush=True)
    return flop, gates, share, path_nets, path_cells


def exceptions(paths, design, flop, gates, path_nets, path_cells):
    pins = {f"{flop}/CLK", f"{flop}/Q"} | {f"{gate}/GATE" for gate in gates}
    for cell in path_cells:
        pins |= {f"{cell}/{pin}" for pin in design.connections[cell]}
    roles = {
        "from": sdc_exceptions.Objects(pins={f"{flop}/CLK"}, cells={flop}, clocks={"clk_core"}, ports={"clk_core"}),
        "through": sdc_exceptions.Objects(pins=pins, cells=path_cells | {flop} | set(gates), nets=path_nets),
        "to": sdc_exceptions.Objects(pins={f"{gate}/GATE" for gate in gates}, cells=set(gates),
                                     clocks={"clk_core"}),
    }
    failed = False
    results = sdc_exceptions.scan(paths, roles)
    for path, command, verdict in results:
        if verdict is None:
            print(f"advance: cannot tell whether {path} covers the advance paths: {command}")
            failed = True
        elif verdict:
            print(f"advance: {path} covers the advance paths: {command}")
            failed = True
    print(f"advance: {len(results)} multicycle and false paths in {len(paths)} SDC files, "
          f"{'some cover' if failed else 'none covers'} the advance paths", flush=True)
    return not failed


def timing(args, flop, gates):
    os.makedirs(args.folder, exist_ok=True)
    gate_list = os.path.join(args.folder, "gates.txt")
    with open(gate_list, "w") as stream:
        stream.write("\n".join(gates) + "\n")
    report = os.path.join(args.folder, "advance.tsv")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_FLOP=flop, CHECK_GATES=gate_list, CHECK_OUT=report,
                       CHECK_SDC=args.timing_sdc)
    environment.update(timer_inputs(args.def_file, args.spef_dir, "slow"))
    log_path = os.path.join(args.folder, "advance_timing.log")
    command = shlex.split(args.timer) + [os.path.join(HERE, "advance_timing.tcl")]
    print(f"advance: timing {len(gates)} enables at the slow corner, log in {log_path}", flush=True)
    if environment["CHECK_SPEF"] == "":
        print("advance: note, no SPEF, so parasitics are estimated from placement")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except subprocess.TimeoutExpired:
            print("advance: FAIL, the timing session timed out")
            return False
    if result.returncode != 0 or not os.path.exists(report):
        print(f"advance: FAIL, the timing session ended with {result.returncode}, see {log_path}")
        return False
    check_annotation(log_path, environment["CHECK_SPEF"])

    rows = [line.rstrip("\n").split("\t") for line in open(report) if line.strip()]
    period = float(rows[0][1])
    results = {row[0]: row[1:] for row in rows[1:]}
    missing = [gate for gate in gates if gate not in results]
    if missing:
        print(f"advance: FAIL, no result for {len(missing)} enables, such as {missing[0]}")
        return False
    worst = None
    problems = []
    for gate in gates:
        status, slack, capture = results[gate][0], results[gate][1], results[gate][2]
        if status != "timed":
            problems.append(f"{gate}/GATE is {status}")
            continue
        slack = float(slack)
        capture = float(capture)
        if worst is None or slack < worst[1]:
            worst = (gate, slack)
        if slack < 0:
            problems.append(f"{gate}/GATE misses setup by {-slack:.3f} ns")
        if abs(capture - period) > 0.5 * period:
            problems.append(f"{gate}/GATE is captured {capture:.3f} ns after launch, not one period of {period} ns")
    for problem in problems[:5]:
        print(f"advance: {problem}")
    if len(problems) > 5:
        print(f"advance: and {len(problems) - 5} more")
    if worst:
        print(f"advance: worst setup slack {worst[1]:.3f} ns at {worst[0]}/GATE (period {period} ns)")
    passed = not problems
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that demod_advance gates the demodulator within one cycle.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="every constraint file of the block")
    parser.add_argument("--def", dest="def_file", help="layout for the timing part")
    parser.add_argument("--spef-dir", default="", help="folder of extracted parasitics, by corner")
    parser.add_argument("--timing-sdc", default="constraints/tsp_func.sdc")
    parser.add_argument("--timer", help="timing tool command that runs a Tcl file")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    print(f"advance: reading {args.netlist}", flush=True)
    try:
        design = netlist.Netlist(args.netlist)
        flop, gates, share, path_nets, path_cells = structure(design)
    except (OSError, netlist.NetlistError) as error:
        print(f"advance: FAIL, {error}")
        return 1
    passed = share >= REQUIRED_SHARE
    if not passed:
        print(f"advance: share {100 * share:.1f}% is under {100 * REQUIRED_SHARE:.0f}%")

    sdc_files = sorted(set(path for pattern in args.sdc for path in glob.glob(pattern)))
    if not sdc_files:
        print("advance: FAIL, no SDC file found")
        return 1
    passed &= exceptions(sdc_files, design, flop, gates, path_nets, path_cells)

    if args.def_file:
        if not args.timer:
            print("advance: FAIL, a layout was given but no timer command")
            return 1
        try:
            passed &= timing(args, flop, gates)
        except CheckError as error:
            print(f"advance: FAIL, {error}")
            return 1
    else:
        print("advance: timing not run, since no layout was given")

    print(f"advance: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
