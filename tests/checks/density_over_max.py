#!/usr/bin/env python3
"""Layout with one Metal3 window over its maximum"""

import argparse
import math
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import density  # noqa: E402

parser = argparse.ArgumentParser(description="Write a GDS whose lower left Metal3 window is over the kit's maximum.")
parser.add_argument("bad_gds")
args = parser.parse_args()

numbers = density.read_layer_numbers(density.LAYER_PROPERTIES)
rules = density.read_rule_values(density.RULE_VALUES)
window = density.rule_value(rules, "MFil_h_w")
maximum = density.rule_value(rules, "MFil_k")

# Draw a die of three by two windows on prBoundary
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsp")
top.shapes(layout.layer(*density.layer_number(numbers, "prBoundary.drawing"))).insert(
    db.DBox(0, 0, 3 * window, 2 * window))

# Cover the lower left window halfway between the maximum and full
side = round(window * math.sqrt((1 + maximum) / 2), 3)
top.shapes(layout.layer(*density.layer_number(numbers, "Metal3.drawing"))).insert(db.DBox(0, 0, side, side))
layout.write(args.bad_gds)
print(f"bad input: Metal3 square of {side} um in the window (0,0;{window:g},{window:g}), "
      f"{100 * side * side / window / window:.1f}% against a maximum of {100 * maximum:.0f}%, in {args.bad_gds}")
