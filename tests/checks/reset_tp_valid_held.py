#!/usr/bin/env python3
"""Netlist whose tp_valid register has lost its reset"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Tie off the reset of the tp_valid flop and make it hold its value.")
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()

# Walk back from the port through its output buffers to the flop
design = netlist.Netlist(args.good)
net = design.net("tp_valid")
while True:
    instance, pin = design.drivers[net]
    cell = design.cells[instance]
    if netlist.BUFFER.match(cell):
        net = design.pin_net(instance, "A")
    elif netlist.FLOP.match(cell) and pin == "Q":
        break
    else:
        sys.exit(f"tp_valid is driven by {cell} {instance}, not by a flop through buffers")

design.reconnect(instance, "RESET_B", "1'b1")
design.reconnect(instance, "D", design.pin_net(instance, "Q"))
design.write(args.bad)
print(f"bad input: {instance} holds its value and has no reset in {args.bad}")
