#!/usr/bin/env python3
"""Layout with a square outline, a stray pin and TopMetal2 lines"""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import layout  # noqa: E402

parser = argparse.ArgumentParser(description="Write a bad DEF from a good one, and a GDS with TopMetal2 lines.")
parser.add_argument("good_def")
parser.add_argument("bad_def")
parser.add_argument("bad_gds")
args = parser.parse_args()

# Square the outline and move tp_valid to the west edge
text = open(args.good_def).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
x0, y0, x1, y1 = (int(value) for value in die.groups())
text = text[:die.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y0 + x1 - x0} )" + text[die.end():]
pin = re.compile(r"(\n\s*- tp_valid \+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", re.S)
match = pin.search(text)
if not match:
    sys.exit("no placed pin tp_valid in the good DEF")
text = text[:match.start()] + match.group(1) + str(x0) + match.group(3) + text[match.end():]
open(args.bad_def, "w").write(text)

# Two 10 um TopMetal2 lines 4 um apart over 100 um
gds = db.Layout()
gds.dbu = 0.001
top = gds.create_cell("tsp")
metal = gds.layer(layout.topmetal2_layer(), 0)
top.shapes(metal).insert(db.DBox(0, 0, 100, 10))
top.shapes(metal).insert(db.DBox(0, 14, 100, 24))
gds.write(args.bad_gds)
print(f"bad input: square outline and tp_valid on the west edge in {args.bad_def}, "
      f"two TopMetal2 lines 4 um apart in {args.bad_gds}")
