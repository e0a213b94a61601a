#!/usr/bin/env python3
"""Layout with one clock leaf driver moved across the die"""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Move the driver of the largest register clock net to the far corner.")
parser.add_argument("good")
parser.add_argument("bad")
args = parser.parse_args()

text = open(args.good).read()
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = dict(re.findall(r"^\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")], re.M))

# Count the flop clock pins on each net and find its driver
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
best = None
for block in nets.split(";"):
    pins = re.findall(r"\( (\S+) (\S+) \)", block)
    clocks = [instance for instance, pin in pins if pin == "CLK" and re.match(r"sg13g2_s?df", components.get(instance, ""))]
    drivers = [instance for instance, pin in pins if pin in ("X", "GCLK")]
    if clocks and len(drivers) == 1 and (best is None or len(clocks) > best[1]):
        best = (drivers[0], len(clocks))
if best is None:
    sys.exit("no net drives flop clock pins from a buffer or clock gate")
driver, sinks = best

# Place it in the corner farthest from where it stands
pattern = re.compile(r"(^\s*- " + re.escape(driver) + r" \S+ .*?PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
match = pattern.search(text)
x, y = int(match.group(2)), int(match.group(3))
far_x = die[0] if x > (die[0] + die[2]) // 2 else die[2] - 20000
far_y = die[1] if y > (die[1] + die[3]) // 2 else die[3] - 20000
text = text[:match.start()] + f"{match.group(1)}{far_x} {far_y}{match.group(4)}" + text[match.end():]
open(args.bad, "w").write(text)
print(f"bad input: {driver} (driving {sinks} clock pins) moved from ({x}, {y}) to ({far_x}, {far_y}) in {args.bad}")
