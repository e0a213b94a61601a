#!/usr/bin/env python3
"""Outline, pin sides and TopMetal2 of the final layout"""

import argparse
import os
import re
import sys

LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                         "sg13g2.map")
RATIO = (1.8, 2.2)
PIN_TOLERANCE = 5.0


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Required edge of every port
SIDES = dict.fromkeys(["clk_core", "rst_core_n", "afe_valid", "afe_cfg", "afe_ready", "scan_en", "test_mode"]
                      + bus("afe_data", 96) + bus("scan_in", 8), "west")
SIDES.update(dict.fromkeys(["tp_valid", "tp_kind"] + bus("tp_tag", 12) + bus("tp_data", 64) + bus("scan_out", 8),
                           "east"))

# TopMetal2 rule for wide lines side by side: space, width and parallel run in um
WIDE_SPACE = 5.0
WIDE_WIDTH = 5.0
WIDE_RUN = 50.0


class CheckError(Exception):
    pass


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise CheckError(f"{path} has no rectangular DIEAREA")
    die = [int(value) / units for value in die.groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise CheckError(f"{path} has no PINS section")
    pins = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0].replace("\\", "")
        if "+ SPECIAL" in block:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            raise CheckError(f"pin {name} is not placed")
        pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return die, pins


def side(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= PIN_TOLERANCE else "inside"


def check_def(path):
    print(f"layout: reading {path}", flush=True)
    die, pins = read_def(path)
    failures = []

    # Outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    print(f"layout: outline {width:.2f} x {height:.2f} um, width over height {ratio:.3f}, "
          f"required {RATIO[0]} to {RATIO[1]}")
    if not RATIO[0] <= ratio <= RATIO[1]:
        failures.append(f"outline ratio {ratio:.3f}")

    # Pin sides
    wrong = []
    for name, (x, y) in sorted(pins.items()):
        if name not in SIDES:
            failures.append(f"pin {name} is not a port of the block")
            continue
        found = side(die, x, y)
        if found != SIDES[name]:
            wrong.append(name)
            failures.append(f"pin {name} is on the {found} side, required {SIDES[name]}")
    missing = sorted(set(SIDES) - set(pins))
    if missing:
        failures.append(f"{len(missing)} ports have no pin, such as {missing[0]}")
    west = sum(1 for name in pins if SIDES.get(name) == "west")
    east = sum(1 for name in pins if SIDES.get(name) == "east")
    print(f"layout: {len(pins)} signal pins, {west} required west and {east} east, "
          f"{len(wrong)} on the wrong side")
    return failures


def topmetal2_layer():
    for line in open(LAYER_MAP):
        words = line.split()
        if len(words) >= 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
            return int(words[2])
    raise CheckError(f"no TopMetal2 line in {LAYER_MAP}")


def check_gds(path):
    import klayout.db as db

    number = topmetal2_layer()
    print(f"layout: reading {path}, TopMetal2 is layer {number} in the kit's map", flush=True)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    top = tops[0]

    # Every datatype of the layer, through the whole hierarchy
    shapes = 0
    texts = 0
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_text():
                texts += 1
            else:
                shapes += 1
            iterator.next()
        region.insert(top.begin_shapes_rec(index))
    print(f"layout: TopMetal2 holds {shapes} shapes and {texts} labels in {top.name}")

    # Space next to lines wider than 5 um over a run of more than 50 um
    unit = layout.dbu
    wide = region.merged().sized(-round(WIDE_WIDTH / 2 / unit)).sized(round(WIDE_WIDTH / 2 / unit))
    # Shielding is off because the wide parts lie on the lines that they are measured against.
    pairs = region.merged().separation_check(wide, round(WIDE_SPACE / unit), min_projection=round(WIDE_RUN / unit) + 1,
                                             shielded=False)
    print(f"layout: TopMetal2 wide-line spacing, {pairs.count()} places under {WIDE_SPACE} um "
          f"({'passes only because the layer is empty' if shapes == 0 else f'{shapes} shapes measured'})")

    failures = []
    if shapes or texts:
        failures.append(f"TopMetal2 is not empty ({shapes} shapes, {texts} labels)")
    if pairs.count():
        failures.append(f"{pairs.count()} TopMetal2 wide-line spacing errors")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check outline, pin sides and an empty TopMetal2.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    failures = []
    try:
        failures += check_def(args.def_file)
        if not os.path.exists(args.gds):
            raise CheckError(f"no file {args.gds}")
        failures += check_gds(args.gds)
    except (OSError, CheckError) as error:
        print(f"layout: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"layout: {failure}")
    print(f"layout: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
