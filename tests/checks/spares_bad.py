#!/usr/bin/env python3
"""Bad copies of a layout's spare cells and revision ties"""

import argparse
import functools
import os
import re
import sys

from def_edit import moved, net_with, unpinned, write

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist  # noqa: E402
import spares  # noqa: E402

parser = argparse.ArgumentParser(description="Write bad copies of a DEF with spare cells, one fault each, and of "
                                             "the revision plan where a fault is in the placement itself.")
parser.add_argument("good")
parser.add_argument("revision_plan")
parser.add_argument("folder")
args = parser.parse_args()

good = open(args.good).read()
revision_plan = open(args.revision_plan).read()
write = functools.partial(write, args.folder)


def component(text, name):
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \w+ ;\n)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"bad input: no fixed component {name}")
    return match


def shifted(text, name, dx):
    match = component(text, name)
    return text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + dx} {match.group(3)}{match.group(4)}" \
        + text[match.end():]


# Move a spare gate ten sites east, inside its group's box
write("spares_moved.def", shifted(good, "spare_g05_nand2_1_0", 4800), "spare_g05_nand2_1_0 moved 4.8 um east")

# Tie a spare input to another group's tie
pin = "( spare_g07_nor2_1_0 A )"
write("spares_retied.def", moved(good, pin, "spare_g08_low_0", args.good), "spare_g07_nor2_1_0/A tied by spare_g08_low_0")

# Remove a spare tie cell and its pin
match = component(good, "spare_g11_tielo_2")
removed = good[:match.start()] + good[match.end():]
count = re.search(r"^COMPONENTS (\d+) ;", removed, re.M)
removed = removed[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + removed[count.end():]
pin = "( spare_g11_tielo_2 L_LO )"
removed = unpinned(removed, pin, args.good)
write("spares_tie_removed.def", removed, "spare_g11_tielo_2 removed")

# Part a revision pair by one site, in the layout and in the plan alike
name = r"u_config.u_revision.g_bit\[3\].u_low"
write("spares_revision_parted.def", shifted(good, name, 480), "revision bit 3's tie-low cell moved one site east")
write("spares_revision_parted.plan.def", shifted(revision_plan, name, 480), "the same move")

# Move a revision pair 100 um toward the middle of the die, away from its
# reader, in the layout and in the plan alike
die_width = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+)", good).group(1))
far = good
far_plan = revision_plan
for side in ("high", "low"):
    name = rf"u_config.u_revision.g_bit\[5\].u_{side}"
    dx = 100000 if int(component(good, name).group(2)) < die_width // 2 else -100000
    far = shifted(far, name, dx)
    far_plan = shifted(far_plan, name, dx)
write("spares_revision_far.def", far, "revision bit 5's pair moved 100 um from its reader")
write("spares_revision_far.plan.def", far_plan, "the same move")

# Add one Metal4 wire to the routed net of revision bit 2
wired = None
for pin in (r"( u_config.u_revision.g_bit\[2\].u_high L_HI )", r"( u_config.u_revision.g_bit\[2\].u_low L_LO )"):
    if good.find(f" {pin} ", good.index("\nNETS ")) < 0:
        continue
    begin, end = net_with(good, pin, args.good)
    if len(re.findall(r"\( \S+ \S+ \)", good[begin:end].split("+")[0])) > 1:
        wired = begin, end
if wired is None:
    sys.exit(f"bad input: no net of revision bit 2 reaches a reader in {args.good}")
begin, end = wired
start = re.search(r"\+ ROUTED \S+ \( (\d+) (\d+) \)", good[begin:end])
if not start:
    sys.exit(f"bad input: the net of revision bit 2 has no wire in {args.good}")
x, y = int(start.group(1)), int(start.group(2))
raised = good[:end - 1] + f"\n      NEW Metal4 ( {x} {y} ) ( {x} {y + 4000} ) ;" + good[end:]
write("spares_revision_metal4.def", raised, "revision bit 2's net given a 4 um Metal4 wire")

# Run one other net's Metal2 over an open spare output, from end to end of
# its tallest Metal1 box
layout = spares.Layout(args.good)
pins = spares.open_pins(layout, netlist.lef_pins(netlist.CELL_LEFS), spares.pin_shapes(netlist.CELL_LEFS),
                        spares.read_lef_sizes(netlist.CELL_LEFS))
target = [boxes for name, pin, boxes, _ in pins if (name, pin) == ("spare_g09_inv_1_0", "Y")]
if not target:
    sys.exit(f"bad input: spare_g09_inv_1_0/Y is not an open pin in {args.good}")
x1, y1, x2, y2 = (round(value * layout.units) for value in max(target[0], key=lambda box: box[3] - box[1]))
x = (x1 + x2) // 2
start = good.index("\nNETS ")
net = re.compile(r"^    - (\S+) [^;]*?\+ ROUTED [^;]*;", re.M).search(good, start)
if not net:
    sys.exit(f"bad input: no routed net in {args.good}")
covered = good[:net.end() - 1] + f"\n      NEW Metal2 ( {x} {y1} ) ( {x} {y2} ) ;" + good[net.end():]
write("spares_pin_covered.def", covered, f"Metal2 of {spares.Layout.unescape(net.group(1))} over spare_g09_inv_1_0/Y")
