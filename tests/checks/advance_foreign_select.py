#!/usr/bin/env python3
"""Netlist whose lane 3 write select follows a configuration register"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Feed the write select flops of lane 3 from CONTROL.AVERAGE.")
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()

design = netlist.Netlist(args.good)
flops = [name for name in design.instances(netlist.FLOP) if name.startswith("g_lane[3].u_lane.position[")]
source = [name for name in design.instances(netlist.FLOP) if name.startswith("u_config.average_enable")]
if len(flops) < 2 or len(source) != 1:
    sys.exit(f"{len(flops)} write select flops of lane 3 and {len(source)} CONTROL.AVERAGE flops found")
for flop in flops:
    design.reconnect(flop, "D", design.pin_net(source[0], "Q"))
design.write(args.bad)
print(f"bad input: {len(flops)} write select flops of lane 3 load CONTROL.AVERAGE in {args.bad}")
