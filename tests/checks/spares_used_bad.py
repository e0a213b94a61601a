#!/usr/bin/env python3
"""Bad copies of a metal-only change's spare wiring"""

import argparse
import functools
import re
import sys

from def_edit import moved, net_with, write

parser = argparse.ArgumentParser(description="Write bad copies of the DEF of a metal-only change, one fault each, "
                                             "and of its connection list.")
parser.add_argument("good")
parser.add_argument("connections")
parser.add_argument("folder")
args = parser.parse_args()

good = open(args.good).read()
connections = open(args.connections).read()
write = functools.partial(write, args.folder)
nets_at = good.index("\nNETS ")


def net_name(text, pin):
    begin, _ = net_with(text, pin, args.good)
    return text[begin:].split()[1]


# Move an input of an unlisted spare gate to a design net that neither the
# spares nor the change touch
pin = "( spare_g20_nand2_1_0 A )"
tie = net_name(good, pin)
if not tie.startswith("spare_g20_"):
    sys.exit(f"bad input: {pin} is on {tie}, not on a tie of group 20, in {args.good}")
design_net = None
for match in re.finditer(r"^    - (_\d+_) (.*)$", good[nets_at:], re.M):
    if "spare_" not in match.group(2) and not re.search(rf"\b{match.group(1)}\b", connections):
        design_net = match.group(1)
        break
if design_net is None:
    sys.exit(f"bad input: no design net to take a spare pin in {args.good}")
write("spares_used_unlisted.def", moved(good, pin, design_net, args.good),
      f"spare_g20_nand2_1_0/A moved from {tie} to {design_net}")

# Leave the first listed gate input on a tie of its group
listed = re.search(r"^\s*eco_connect (spare_g(\d+)_(?!sdfrbpq)\S+) (A\d?|B\d?|C|D|S|A_N|B_N) \S+", connections, re.M)
if not listed:
    sys.exit(f"bad input: {args.connections} lists no input of a spare gate")
cell, group, input_pin = listed.group(1), listed.group(2), listed.group(3)
tie = f"spare_g{group}_low_0"
write("spares_used_tied.def", moved(good, f"( {cell} {input_pin} )", tie, args.good), f"{cell}/{input_pin} left on {tie}")

# Leave the first listed register reset on its tie-high
listed = re.search(r"^\s*eco_connect (spare_g(\d+)_sdfrbpq_1_0) RESET_B \S+", connections, re.M)
if not listed:
    sys.exit(f"bad input: {args.connections} lists no spare register reset")
cell, group = listed.group(1), listed.group(2)
write("spares_used_reset.def", moved(good, f"( {cell} RESET_B )", f"spare_g{group}_high", args.good),
      f"{cell}/RESET_B left on spare_g{group}_high")

# Drop the net from one line of the list
lines = connections.splitlines(keepends=True)
for index, line in enumerate(lines):
    if re.match(r"\s*eco_connect spare_\S+ \S+ \S+\s*$", line):
        lines[index] = line.rsplit(None, 1)[0] + "\n"
        break
else:
    sys.exit(f"bad input: {args.connections} has no eco_connect line on a spare cell")
write("spares_used_unreadable.tcl", "".join(lines), f"line {index + 1} of the list without its net")
