#!/usr/bin/env python3
"""Scan netlist with a memory enable left on in test mode"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="Drive the image memory's A_MEN from its write enable.")
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()

# The write enable comes from scan flops, so shift data turns writes on
design = netlist.Netlist(args.good)
memory = "u_mem_image.u_ram"
design.reconnect(memory, "A_MEN", design.pin_net(memory, "A_WEN"))
design.write(args.bad)
print(f"bad input: {memory} A_MEN joined to its A_WEN in {args.bad}")
