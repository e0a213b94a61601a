#!/usr/bin/env python3
"""Scan chain order by clock branch"""

import argparse
import os
import re
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SPARE = re.compile(r"spare_g")
CLOCK_PORT = "clk_core"


def gate_branch(design, net):
    """The clock gate or clock port at the root of a flop's clock net."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            if net == design.net(CLOCK_PORT):
                return CLOCK_PORT
            raise netlist.NetlistError(f"clock net {net} has no driver and is not {CLOCK_PORT}")
        instance, _ = driver
        cell = design.cells[instance]
        if cell == netlist.CLOCK_GATE:
            return instance
        if netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell):
            net = design.pin_net(instance, "A")
            continue
        raise netlist.NetlistError(f"clock net {net} is driven by {instance} ({cell}), not a buffer or clock gate")
    raise netlist.NetlistError(f"clock net {net} loops through buffers")


def leaf_branch(design, net):
    driver = design.drivers.get(net)
    return driver[0] if driver else net


def port_buffer(design, port, buffer):
    """Whether the port is driven by the buffer, through the router's buffers."""
    net = design.net(port)
    for _ in range(len(design.cells)):
        driver = design.drivers.get(net)
        if driver is None:
            return False
        if driver == (buffer, "X"):
            return True
        if not netlist.BUFFER.match(design.cells[driver[0]]):
            return False
        net = design.pin_net(driver[0], "A")
    return False


def trace_chain(design, chain, fails):
    """Chain flops from scan_in[chain] to scan_out[chain]."""
    flops = []
    port = f"scan_out[{chain}]"
    buffer = f"scan_out_buffer_{chain}"
    buffer_input = design.pin_net(buffer, "A") if buffer in design.cells else None
    if buffer_input is None:
        fails.append(f"chain {chain}: no {buffer} drives {port}")
    elif not port_buffer(design, port, buffer):
        fails.append(f"chain {chain}: {port} is not driven by {buffer}")
        buffer_input = None

    net = design.net(f"scan_in[{chain}]")
    while True:
        pins, nets = netlist.fanout(design, net)
        scan_inputs = [instance for instance, pin, _ in pins if pin == "SCD"]
        following = [instance for instance in scan_inputs if not SPARE.match(instance)]

        # A spare flop may listen on a chain net, and is then followed only
        # where the chain goes on through it
        if not following:
            following = scan_inputs
        if buffer_input in nets:
            if following:
                fails.append(f"chain {chain}: {buffer} taps the chain after {len(flops)} flops")
            return flops
        if len(following) > 1:
            fails.append(f"chain {chain}: forks after {len(flops)} flops into {', '.join(following[:3])}")
            return flops
        if not following:
            fails.append(f"chain {chain}: breaks after {len(flops)} flops at net {net}, short of {port}")
            return flops
        flop = following[0]
        if flop in flops:
            fails.append(f"chain {chain}: loops back to {flop}")
            return flops
        flops.append(flop)
        outputs = [design.pin_net(flop, pin) for pin in ("Q", "Q_N") if design.pin_net(flop, pin)]
        if len(outputs) != 1:
            fails.append(f"chain {chain}: flop {flop} drives {len(outputs)} outputs")
            return flops
        net = outputs[0]


def main():
    parser = argparse.ArgumentParser(description="Follow the scan chains and count the links between clock branches.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()
    start = time.time()
    fails = []

    # Read the netlist
    print(f"scan order: reading {args.netlist}", flush=True)
    try:
        design = netlist.Netlist(args.netlist)
    except (OSError, netlist.NetlistError, ValueError) as error:
        print(f"scan order: FAIL cannot read the netlist: {error}")
        return 1
    except IndexError:
        print("scan order: FAIL cannot read the netlist: it ends inside a statement")
        return 1

    # Check the chain ports
    for port in ("scan_in", "scan_out"):
        if port not in design.ports:
            print(f"scan order: FAIL no port {port}")
            return 1
        width = len(design.port_bits(port))
        if width != args.chains:
            fails.append(f"{port} has {width} bits, not {args.chains} chains")
    chain_count = min(len(design.port_bits("scan_in")), len(design.port_bits("scan_out")))

    # Follow every chain
    chains = []
    for chain in range(chain_count):
        flops = trace_chain(design, chain, fails)
        chains.append(flops)
        print(f"scan order: chain {chain} has {len(flops)} flops", flush=True)

    lengths = [len(flops) for flops in chains]
    if not lengths:
        print("scan order: FAIL the netlist has no chain")
        return 1
    if max(lengths) - min(lengths) > 1:
        fails.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")

    # Every scan flop but the spares sits on one chain
    scan_flops = {instance for instance, cell in design.cells.items()
                  if "SCD" in design.pins.get(cell, {}) and not SPARE.match(instance)}
    stitched = Counter(flop for flops in chains for flop in flops)
    twice = sorted(flop for flop, count in stitched.items() if count > 1)
    missing = sorted(scan_flops - set(stitched))
    if twice:
        fails.append(f"{len(twice)} flops sit on two chains, such as {twice[0]}")
    if missing:
        fails.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    spares = sum(1 for flop in stitched if SPARE.match(flop))
    print(f"scan order: {len(stitched)} flops on chains, {spares} of them spares, "
          f"{len(scan_flops & set(stitched))} of {len(scan_flops)} other scan flops", flush=True)

    # Find each chain flop's clock branch
    gate = {}
    leaf = {}
    try:
        for flop in stitched:
            clock = design.pin_net(flop, "CLK")
            if clock is None:
                raise netlist.NetlistError(f"flop {flop} has no clock")
            gate[flop] = gate_branch(design, clock)
            leaf[flop] = leaf_branch(design, clock)
    except netlist.NetlistError as error:
        print(f"scan order: FAIL {error}")
        return 1

    # Count the links between branches
    links = sum(max(len(flops) - 1, 0) for flops in chains)
    gate_cross = sum(gate[first] != gate[second] for flops in chains for first, second in zip(flops, flops[1:]))
    leaf_cross = sum(leaf[first] != leaf[second] for flops in chains for first, second in zip(flops, flops[1:]))
    branches = len(set(gate.values()))
    bound = branches - 1 + args.chains + 2
    print(f"scan order: {links} links, {gate_cross} between clock gate branches, {branches} branches hold chain flops")
    print(f"scan order: bound on links between branches is {bound} ({branches} - 1 + {args.chains} + 2)")
    print(f"scan order: {leaf_cross} links between leaf branches (for information), "
          f"{len(set(leaf.values()))} leaf branches")
    if gate_cross > bound:
        fails.append(f"{gate_cross} links between clock gate branches are over the bound of {bound}")

    # Report
    print(f"scan order: {time.time() - start:.1f} s")
    for fail in fails:
        print(f"scan order: FAIL {fail}")
    if fails:
        return 1
    print(f"scan order: PASS {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{gate_cross} of {links} links between branches, bound {bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
