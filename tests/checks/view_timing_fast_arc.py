#!/usr/bin/env python3
"""Timing view with one output's clock-to-output arcs made faster"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Scale the clock-to-output delay tables of one output pin.")
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--pin", default="afe_ready")
parser.add_argument("--scale", type=float, default=0.8)
args = parser.parse_args()

text = open(args.good).read()


def group_end(text, start):
    """Index just after the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces in " + args.good)


# Find the pin's group
match = re.search(r'\bpin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text)
if not match:
    sys.exit(f"no pin {args.pin} in {args.good}")
pin_start, pin_end = match.start(), group_end(text, match.start())

# Scale the delay tables of its clock-edge arcs, early and late
pieces = []
at = 0
scaled = 0
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[pin_start:pin_end]):
    start = pin_start + timing.start()
    end = group_end(text, start)
    if not re.search(r"timing_type\s*:\s*rising_edge\s*;", text[start:end]):
        continue
    for table in re.finditer(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{", text[start:end]):
        table_start = start + table.start()
        table_end = group_end(text, table_start)
        values = re.search(r"values\s*\(([^)]*)\)", text[table_start:table_end])
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                         lambda number: f"{float(number.group(0)) * args.scale:.5f}", values.group(1))
        pieces.append(text[at:table_start + values.start(1)])
        pieces.append(numbers)
        at = table_start + values.end(1)
        scaled += 1
pieces.append(text[at:])
if not scaled:
    sys.exit(f"no clock-to-output table at {args.pin} in {args.good}")
open(args.bad, "w").write("".join(pieces))
print(f"bad input: {scaled} clock-to-output tables of {args.pin} scaled by {args.scale} in {args.bad}")
