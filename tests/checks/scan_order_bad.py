#!/usr/bin/env python3
"""Scan chains that alternate between clock branches"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402
import scan_order  # noqa: E402


def interleave(flops, branch):
    """The flops taken from each branch in turn, largest branch first."""
    groups = {}
    for flop in flops:
        groups.setdefault(branch[flop], []).append(flop)
    queues = sorted(groups.values(), key=len, reverse=True)
    order = []
    while queues:
        order += [queue.pop(0) for queue in queues]
        queues = [queue for queue in queues if queue]
    return order


def crossings(flops, branch):
    return sum(branch[first] != branch[second] for first, second in zip(flops, flops[1:]))


parser = argparse.ArgumentParser(description="Relink the scan chains of a good netlist so that neighbours on a chain "
                                             "sit on different clock gates, keeping every chain's flops and length.")
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--chains", type=int, default=8)
args = parser.parse_args()

# Trace the good chains
design = netlist.Netlist(args.good)
fails = []
chains = [scan_order.trace_chain(design, chain, fails) for chain in range(args.chains)]
if fails:
    sys.exit(f"bad input: the good netlist fails: {fails[0]}")
branch = {flop: scan_order.gate_branch(design, design.pin_net(flop, "CLK")) for flops in chains for flop in flops}
bound = len(set(branch.values())) - 1 + args.chains + 2
total = sum(crossings(flops, branch) for flops in chains)
print(f"bad input: {total} links between branches in the good netlist, bound {bound}")

# Relink chains until the links between branches are over the bound. Each
# chain keeps its last flop, which reset clears.
for chain in sorted(range(args.chains), key=lambda chain: -len({branch[flop] for flop in chains[chain]})):
    if total > bound:
        break
    flops = chains[chain]
    order = interleave(flops[:-1], branch) + flops[-1:]
    total += crossings(order, branch) - crossings(flops, branch)
    source = design.net(f"scan_in[{chain}]")
    for flop in order:
        design.reconnect(flop, "SCD", source)
        source = design.pin_net(flop, "Q")
    print(f"bad input: chain {chain} relinked across {len({branch[flop] for flop in flops})} branches")
if total <= bound:
    sys.exit(f"bad input: only {total} links between branches can be made, not over the bound of {bound}")

design.write(args.bad)
print(f"bad input: {total} links between branches in {args.bad}")
