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
CONE_LIMIT = 16

# What "driven by demod_advance" admits (specification, Demodulator
# pipeline): a clock gate's enable is demod_advance itself, through buffers
# and inverter pairs, or the AND of demod_advance with the output of one
# register of the gate's own unit that sits behind a gate of the first kind
# and takes its next state from such step registers alone. No other term,
# registered or not, may take part in the enable.


def enable_cone(design, functions, net):
    """The logic in front of an enable: (leaves {net: (kind, instance)}, cells in evaluation order)."""
    leaves = {}
    order = []
    seen = set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("constant", net)
            return
        driver = design.drivers.get(net)
        if driver is None:
            leaves[net] = ("input or undriven net", net)
            return
        instance, pin = driver
        cell = design.cells[instance]
        if netlist.FLOP.match(cell):
            leaves[net] = ("flop", instance)
            return
        if cell not in functions or functions[cell][0] != pin:
            leaves[net] = ("cell", instance)
            return
        if len(order) >= CONE_LIMIT:
            raise netlist.NetlistError(f"the logic in front of {net} has over {CONE_LIMIT} cells")
        for input_pin in functions[cell][1]:
            visit(design.pin_net(instance, input_pin))
        order.append(instance)

    visit(net)
    return leaves, order


def evaluate(design, functions, order, net, values):
    """Value of net with the cone's leaves set as in values {net: bool}."""
    values = dict(values)
    values.setdefault("1'b0", False)
    values.setdefault("1'b1", True)
    for instance in order:
        output, inputs, code = functions[design.cells[instance]]
        scope = {pin: values[design.pin_net(instance, pin)] for pin in inputs}
        values[design.pin_net(instance, output)] = bool(eval(code, {}, scope))
    return values[net]


def reached_gates(design, flop):
    """Clock gates whose enable the flop reaches through any logic, and the other loads it reaches."""
    gates = set()
    others = []
    pending = [design.pin_net(flop, "Q")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            if cell == netlist.CLOCK_GATE and pin == "GATE":
                gates.add(instance)
            elif netlist.FLOP.match(cell) or cell == netlist.CLOCK_GATE or cell == netlist.SRAM:
                others.append((instance, pin))
            else:
                for output, direction in design.pins[cell].items():
                    if direction == "OUTPUT":
                        pending.append(design.pin_net(instance, output))
    return sorted(gates), others


def judge_enable(design, functions, gate, flop, local_flops):
    """Why a gate's enable is not one that demod_advance drives, or None, and the cone's cells."""
    enable = design.pin_net(gate, "GATE")
    leaves, order = enable_cone(design, functions, enable)
    advance = design.pin_net(flop, "Q")
    if advance not in leaves:
        return "demod_advance does not reach it", order, None
    others = {net: leaf for net, leaf in leaves.items() if net != advance}
    unregistered = [f"{kind} {name}" for kind, name in others.values() if kind != "flop"]
    if unregistered:
        return f"a term that is not a register output: {unregistered[0]}", order, None
    if len(others) > 1:
        return f"{len(others)} register terms besides demod_advance", order, None
    if not others:
        if evaluate(design, functions, order, enable, {advance: True}) and \
           not evaluate(design, functions, order, enable, {advance: False}):
            return None, order, None
        return "enable is demod_advance inverted", order, None
    (local_net, (_, local)), = others.items()
    if group_name(local) != group_name(gate):
        return f"register term {local} is not of the gate's unit", order, None
    if local not in local_flops:
        return f"register term {local} does not move on demod_advance alone", order, None
    inputs, _ = enable_cone(design, functions, design.pin_net(local, "D"))
    foreign = [f"{kind} {name}" for kind, name in inputs.values()
               if kind != "constant" and not (kind == "flop" and name in local_flops)]
    if foreign:
        return f"register term {local} takes its next state from {foreign[0]}, not from step registers", order, None
    table = {(a, b): evaluate(design, functions, order, enable, {advance: a, local_net: b})
             for a in (False, True) for b in (False, True)}
    if table[(False, False)] or table[(False, True)]:
        return "enable is open with demod_advance low", order, None
    if table[(True, False)] == table[(True, True)]:
        return f"register term {local} does not change the enable", order, None
    return None, order, local


def advance_gates(design, flop, functions):
    """Gates driven by demod_advance as the specification admits them, in two rounds: plain
    enables first, then ANDs with a register behind one of those gates."""
    reached, others = reached_gates(design, flop)
    plain = []
    qualified = []
    refused = []
    path_cells = set()
    judged = {}
    for gate in reached:
        judged[gate] = judge_enable(design, functions, gate, flop, set())
        if judged[gate][0] is None:
            plain.append(gate)
            path_cells.update(judged[gate][1])
    local_flops = set()
    for gate in plain:
        local_flops.update(clocked_flops(design, gate))
    for gate in reached:
        if gate in plain:
            continue
        reason, order, local = judge_enable(design, functions, gate, flop, local_flops)
        if reason is None:
            qualified.append(gate)
            path_cells.update(order)
        else:
            refused.append((gate, reason))
    path_nets = {design.pin_net(flop, "Q")} | {design.pin_net(cell, pin) for cell in path_cells
                                                for pin in design.connections[cell]}
    return plain, qualified, refused, others, path_nets, path_cells


def clocked_flops(design, gate):
    """Flops that a gate clocks, through the clock buffers after it."""
    reached, _ = netlist.fanout(design, design.pin_net(gate, "GCLK"))
    return [instance for instance, pin, inverted in reached
            if netlist.FLOP.match(design.cells[instance]) and pin == "CLK" and not inverted]


def group_name(instance):
    match = DEMODULATOR.match(instance)
    return match.group(1) if match else None


def structure(design):
    sources = [name for name in design.instances(netlist.FLOP) if SOURCE.match(name)]
    if len(sources) != 1:
        raise netlist.NetlistError(f"{len(sources)} flops match the demod_advance register, expected one")
    flop = sources[0]
    print(f"advance: source flop {flop}", flush=True)

    functions = netlist.liberty_functions()
    plain, qualified, refused, others, path_nets, path_cells = advance_gates(design, flop, functions)
    gates = plain + qualified
    print(f"advance: {len(plain)} clock gates enabled by demod_advance through buffers, {len(qualified)} by "
          f"demod_advance AND a local register, {len(refused)} reached with another enable, "
          f"{len(others)} other loads reached", flush=True)
    for gate, reason in refused[:5]:
        print(f"advance: {gate}/GATE is not driven as admitted: {reason}")
    if len(refused) > 5:
        print(f"advance: and {len(refused) - 5} more gates not driven as admitted")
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
    plain_gated = set()
    for gate in plain:
        plain_gated.update(clocked_flops(design, gate))
    plain_share = sum(1 for name in demodulator if name in plain_gated) / len(demodulator)
    print(f"advance: {100 * plain_share:.1f}% of them behind gates enabled by demod_advance alone")
    share = sum(behind.values()) / len(demodulator)
    print(f"advance: {sum(behind.values())} of {len(demodulator)} demodulator and accumulator flops "
          f"({100 * share:.1f}%) sit behind gates driven by demod_advance, {100 * REQUIRED_SHARE:.0f}% required",
          flush=True)
    return flop, gates, share, path_nets, path_cells, refused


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
        flop, gates, share, path_nets, path_cells, refused = structure(design)
    except (OSError, netlist.NetlistError) as error:
        print(f"advance: FAIL, {error}")
        return 1
    passed = share >= REQUIRED_SHARE and not refused
    if refused:
        print(f"advance: {len(refused)} clock gates that demod_advance reaches have an enable that the "
              f"specification does not admit")
    if share < REQUIRED_SHARE:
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
