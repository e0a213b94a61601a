#!/usr/bin/env python3
"""Scan netlist with one flop out of shift"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402
import shift_sim  # noqa: E402

parser = argparse.ArgumentParser(description="Tie the shift enable of one flop in the middle of chain 2 low.")
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()

# Pick a flop by its place on the chain, so the edit is the same on every netlist
design = netlist.Netlist(args.good)
flops, _ = shift_sim.trace_chain(design, 2, {f"scan_out[{chain}]": design.net(f"scan_out[{chain}]")
                                             for chain in range(shift_sim.CHAINS)})
flop = flops[len(flops) // 2]
design.reconnect(flop, "SCE", "1'b0")
design.write(args.bad)
print(f"bad input: {flop} on chain 2 has SCE tied low in {args.bad}")
