#!/usr/bin/env python3
# Hold cells by what they protect

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from netlist import Netlist, NetlistError  # noqa: E402

SRAM = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_s?dfr")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")


def endpoint_kind(netlist, instance, pin):
    cell = netlist.cells[instance]
    if SRAM.match(cell):
        return "SRAM input"
    if FLOP.match(cell):
        if pin == "SCD":
            return "scan input of a flop"
        if pin == "RESET_B":
            return "reset of a flop"
        return "data input of a flop"
    if CLOCK_GATE.match(cell):
        return "clock-gate enable"
    return f"other ({cell}/{pin})"


def start_kind(netlist, net, ports):
    if net in ports:
        return "input port"
    driver = netlist.drivers.get(net)
    if driver is None:
        return "undriven"
    cell = netlist.cells[driver[0]]
    if SRAM.match(cell):
        return "SRAM output"
    if FLOP.match(cell):
        return "flop output"
    return "logic"


def unit_of(instance):
    first = instance.split(".")[0]
    return re.sub(r"\[\d+\]$", "", first)


def chain_ends(netlist, hold, ports, first):
    """Cells of the hold chain that starts at first, and the (kind, instance) ends it reaches."""
    members = []
    ends = []
    passed = []
    frontier = [first]
    while frontier:
        cell = frontier.pop()
        members.append(cell)
        output = next((netlist.pin_net(cell, pin) for pin in ("X", "Y") if netlist.pin_net(cell, pin)), None)
        if output is None:
            ends.append(("open", cell))
            continue
        loads = netlist.loads.get(output, [])
        if output in ports:
            ends.append(("output port", output))
        for load, pin in loads:
            if load in hold:
                frontier.append(load)
            elif REPEATER.match(netlist.cells[load]):
                passed.append(load)
            else:
                ends.append((endpoint_kind(netlist, load, pin), load))
        # Follow repair and port buffers to the pins behind them
        while passed:
            repeater = passed.pop()
            net = next((netlist.pin_net(repeater, pin) for pin in ("X", "Y") if netlist.pin_net(repeater, pin)), None)
            if net is None:
                continue
            if net in ports:
                ends.append(("output port", net))
            for load, pin in netlist.loads.get(net, []):
                if load in hold:
                    ends.append(("hold chain behind a buffer", load))
                elif REPEATER.match(netlist.cells[load]):
                    passed.append(load)
                else:
                    ends.append((endpoint_kind(netlist, load, pin), load))
    return members, ends


def main():
    parser = argparse.ArgumentParser(description="Count the hold cells of a routed netlist by the endpoints they delay.")
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold cells that the repair inserts")
    args = parser.parse_args()

    print(f"hold cells: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        sys.exit(f"hold cells: {error}")
    hold = {name for name in netlist.cells if name.startswith(args.prefix) and name[len(args.prefix):].isdigit()}
    if not hold:
        sys.exit(f"hold cells: no cell named {args.prefix}<number> in {args.netlist}")
    ports = set()
    for port in netlist.ports:
        ports.update(netlist.port_bits(port))

    # Walk each chain from its first cell to the endpoints it reaches
    by_end = collections.Counter()
    by_start = collections.Counter()
    by_unit = collections.Counter()
    cells_by_master = collections.Counter(netlist.cells[name] for name in hold)
    chains = 0
    for name in sorted(hold):
        input_net = netlist.pin_net(name, "A")
        driver = netlist.drivers.get(input_net)
        if driver is not None and driver[0] in hold:
            continue
        chains += 1
        members, ends = chain_ends(netlist, hold, ports, name)
        kinds = sorted({kind for kind, _ in ends})
        key = " + ".join(kinds) if kinds else "nothing"
        by_end[key] += len(members)
        by_start[start_kind(netlist, input_net, ports)] += len(members)
        units = sorted({unit_of(instance) for kind, instance in ends if kind != "output port"})
        by_unit[units[0] if len(units) == 1 else "several units"] += len(members)

    total = len(hold)
    print(f"hold cells: {total} in {chains} chains")
    for title, counter in (("by endpoint", by_end), ("by start", by_start), ("by unit of the endpoints", by_unit),
                           ("by cell", cells_by_master)):
        print(f"hold cells {title}:")
        for key, count in counter.most_common():
            print(f"  {count:6d}  {100.0 * count / total:5.1f}%  {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
