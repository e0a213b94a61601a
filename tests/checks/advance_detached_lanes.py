#!/usr/bin/env python3
"""Netlist with two lanes gated through logic"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Feed the clock gates of lanes 0 and 1 through an AND with step_data.")
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()

design = netlist.Netlist(args.good)
step = [name for name in design.instances(netlist.FLOP) if name.startswith("u_demod_ctrl.step_data")]
if len(step) != 1:
    sys.exit(f"{len(step)} step_data flops found, expected one")
qualifier = design.pin_net(step[0], "Q")

# Give each gate of the two lanes its own AND on the enable
gates = [name for name, cell in design.cells.items()
         if cell == netlist.CLOCK_GATE and name.startswith(("g_lane[0].", "g_lane[1]."))]
for index, gate in enumerate(sorted(gates)):
    enable = design.pin_net(gate, "GATE")
    qualified = f"advance_qualified_{index}"
    design.add(f" wire {qualified};\n")
    design.add(f" sg13g2_and2_1 advance_and_{index} (.A({netlist.verilog_name(enable)}), "
               f".B({netlist.verilog_name(qualifier)}), .X({qualified}));\n")
    design.reconnect(gate, "GATE", qualified)
design.write(args.bad)
print(f"bad input: {len(gates)} clock gates of lanes 0 and 1 enabled through an AND in {args.bad}")
