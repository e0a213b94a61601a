#!/usr/bin/env python3
"""Layout with one clock leaf buffer made the weakest"""

import argparse
import re
import sys

WEAK = "sg13g2_buf_1"

parser = argparse.ArgumentParser(description=f"Swap the clock leaf buffer with the widest fan-out for {WEAK}.")
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--pins", help="file to list the pins of the weakened net in, one a line")
args = parser.parse_args()

text = open(args.good).read()
micron = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
components = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
    components[name] = (master, int(x), int(y))

# Find the nets from one buffer output to flop clock pins only
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
best = None
for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", nets, re.M):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    drivers = [instance for instance, pin in pins if pin == "X"]
    flops = [instance for instance, pin in pins
             if pin == "CLK" and re.match(r"sg13g2_s?df", components.get(instance, ("",))[0])]
    if len(drivers) != 1 or not flops or len(flops) != len(pins) - 1:
        continue
    if not re.match(r"sg13g2_buf_\d+$", components.get(drivers[0], ("",))[0]):
        continue

    # Rank by sink count, then by the span of driver and sinks
    xs = [components[instance][1] for instance in drivers + flops]
    ys = [components[instance][2] for instance in drivers + flops]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / micron
    if best is None or (len(flops), span) > best[1:3]:
        best = (drivers[0], len(flops), span, flops)
if best is None:
    sys.exit("no net drives only flop clock pins from a buffer")
buffer, sinks, span, flops = best

# Swap its master in the component list
pattern = re.compile(r"(^\s*- " + re.escape(buffer) + r" )(\S+)( )", re.M)
match = pattern.search(text, start, end)
strong = match.group(2)
text = text[:match.start()] + match.group(1) + WEAK + match.group(3) + text[match.end():]
open(args.bad, "w").write(text)

# List the net's pins as the timer names them
if args.pins:
    names = [f"{buffer}/X"] + [f"{flop}/CLK" for flop in flops]
    open(args.pins, "w").write("".join(name.replace("\\", "") + "\n" for name in names))
print(f"bad input: {buffer} ({strong} driving {sinks} flop clock pins over {span:.0f} um) is now {WEAK} in {args.bad}")
