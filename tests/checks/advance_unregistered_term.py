#!/usr/bin/env python3
"""Netlist whose lane 2 entry gates take a second, unregistered term"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="AND the enable of each entry gate of lane 2 with the afe_valid input.")
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()

design = netlist.Netlist(args.good)
term = design.net("afe_valid")
gates = [name for name, cell in design.cells.items()
         if cell == netlist.CLOCK_GATE and name.startswith("g_lane[2].u_lane.g_entry[")]
if not gates:
    sys.exit("no entry gate of lane 2 found")
for index, gate in enumerate(sorted(gates)):
    enable = design.pin_net(gate, "GATE")
    qualified = f"entry_enable_unregistered_{index}"
    design.add(f" wire {qualified};\n")
    design.add(f" sg13g2_and2_1 entry_and_{index} (.A({netlist.verilog_name(enable)}), "
               f".B({netlist.verilog_name(term)}), .X({qualified}));\n")
    design.reconnect(gate, "GATE", qualified)
design.write(args.bad)
print(f"bad input: {len(gates)} entry gates of lane 2 also enabled by afe_valid in {args.bad}")
