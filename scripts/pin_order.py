#!/usr/bin/env python3
"""Pin order of the tsp block."""
import argparse
import re
import sys

EDGES = ["west", "north", "east", "south"]
EDGE_TOLERANCE = 0.01

PIN_PATTERN = re.compile(
    r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", re.S)
RECT_PATTERN = re.compile(
    r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE_PATTERN = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def orient(x, y, orientation):
    """A point of a pin's shape turned and flipped as the DEF places it."""
    turned = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    return turned[orientation]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    declared = int(section.group(1))
    entries = PIN_PATTERN.findall(section.group(2))
    if len(entries) != declared:
        sys.exit(f"pin_order: FAIL, read {len(entries)} of the {declared} pins that the DEF declares")
    pins = []
    for name, body in entries:
        if "+ SPECIAL" in body or re.search(r"\+\s+USE\s+(POWER|GROUND)", body):
            continue
        rect = RECT_PATTERN.search(body)
        place = PLACE_PATTERN.search(body)
        if not rect or not place:
            sys.exit(f"pin_order: FAIL, pin {name} has no placed shape")
        layer = rect.group(1)
        low = orient(int(rect.group(2)), int(rect.group(3)), place.group(3))
        high = orient(int(rect.group(4)), int(rect.group(5)), place.group(3))
        x = (int(place.group(1)) + (low[0] + high[0]) / 2) / units
        y = (int(place.group(2)) + (low[1] + high[1]) / 2) / units
        half_width = abs(high[0] - low[0]) / units / 2
        half_height = abs(high[1] - low[1]) / units / 2
        pins.append((name, layer, x, y, half_width, half_height))
    return die, pins


def read_directions(path):
    """Each pin's direction in a DEF, in lower case."""
    text = open(path).read()
    return {name: direction.lower()
            for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+\s+\+ DIRECTION (\w+)", text, re.M)}


def edge_of(pin, die):
    """The die edge that a pin's shape touches, with its offset along it."""
    name, layer, x, y, half_width, half_height = pin
    left, bottom, right, top = die
    if abs(x - half_width - left) < EDGE_TOLERANCE:
        return "west", y - bottom
    if abs(y + half_height - top) < EDGE_TOLERANCE:
        return "north", x - left
    if abs(x + half_width - right) < EDGE_TOLERANCE:
        return "east", y - bottom
    if abs(y - half_height - bottom) < EDGE_TOLERANCE:
        return "south", x - left
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the pins
    die, pins = read_def(args.def_file)
    print(f"pin_order: {len(pins)} signal pins in {args.def_file}")

    # Sort them by edge and offset
    edges = {edge: [] for edge in EDGES}
    failures = 0
    for pin in pins:
        edge, offset = edge_of(pin, die)
        if edge is None:
            print(f"pin_order: FAIL, {pin[0]} at ({pin[2]:.3f}, {pin[3]:.3f}) touches no edge")
            failures += 1
            continue
        edges[edge].append((offset, pin[0], pin[1]))
    if failures:
        sys.exit(f"pin_order: {failures} pins FAILED")

    # Write them edge by edge
    with open(args.output, "w") as out:
        out.write(f"# tsp pin order, written by scripts/pin_order.py from {args.def_file.split('/')[-1]}\n")
        out.write("# Offsets are pin centres in um, from the south end of the west and east edges\n")
        out.write("# and from the west end of the north and south edges.\n")
        for edge in EDGES:
            out.write(f"\n{edge}\n")
            for offset, name, layer in sorted(edges[edge]):
                out.write(f"  {name} {layer} {offset:.3f}\n")
            print(f"pin_order: {edge} edge, {len(edges[edge])} pins")
    print(f"pin_order: wrote {args.output}")


if __name__ == "__main__":
    main()
