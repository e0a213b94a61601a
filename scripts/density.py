#!/usr/bin/env python3
"""Layer density of the final layout"""

import argparse
import csv
import json
import math
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
LAYER_PROPERTIES = os.path.join(KLAYOUT_TECH, "tech", "sg13g2.lyp")
RULE_VALUES = os.path.join(KLAYOUT_TECH, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
PROCESS_VALUES = os.path.join(KLAYOUT_TECH, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")


class DensityError(Exception):
    pass


# Layers of the kit's density rules, built as its deck builds them: the
# purposes joined, less the slits, then the rule keys of the global and window
# limits and of the window size. The deck sets no window rule on GatPoly and
# the top metals, so their windows are measured for the chip's fill and
# judged against nothing. LBE has only a global maximum.
LAYERS = [
    ("Activ", ["drawing", "filler", "mask"], None, "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w"),
    ("GatPoly", ["drawing", "filler"], None, "GFil_g", None, None, None, "AFil_g_w"),
    ("Metal1", ["drawing", "filler"], "slit", "M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal2", ["drawing", "filler"], "slit", "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal3", ["drawing", "filler"], "slit", "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal4", ["drawing", "filler"], "slit", "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("Metal5", ["drawing", "filler"], "slit", "Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w"),
    ("TopMetal1", ["drawing", "filler"], "slit", "TM1_c", "TM1_d", None, None, "MFil_h_w"),
    ("TopMetal2", ["drawing", "filler"], "slit", "TM2_c", "TM2_d", None, None, "MFil_h_w"),
    ("LBE", ["drawing"], None, None, "LBE_i", None, None, None),
]

# Table columns and their headings, densities and limits in percent
COLUMNS = [
    ("layer", "layer"),
    ("global_pct", "global"),
    ("min_window_pct", "min window"),
    ("max_window_pct", "max window"),
    ("global_min_pct", "global min"),
    ("global_max_pct", "global max"),
    ("window_min_pct", "window min"),
    ("window_max_pct", "window max"),
    ("global_fill_um2", "global fill um2"),
    ("window_fill_um2", "window fill um2"),
]


def read_layer_numbers(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise DensityError(f"cannot read the kit's layer properties {path}: {error}")
    numbers = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            numbers[name.strip()] = (int(layer), int(datatype))
    return numbers


def layer_number(numbers, name):
    if name not in numbers:
        raise DensityError(f"the kit's layer properties define no layer {name}")
    return numbers[name]


def read_rule_values(path):
    try:
        return json.load(open(path))["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise DensityError(f"cannot read the kit's rule values {path}: {error}")


def rule_value(rules, key):
    if key is None:
        return None
    try:
        return float(rules[key])
    except KeyError:
        raise DensityError(f"the kit's rule values hold no {key}")
    except (TypeError, ValueError):
        raise DensityError(f"the kit's rule value {key} is not a number: {rules[key]!r}")


def shapes(layout, top, store, number):
    return db.Region(top.begin_shapes_rec(layout.layer(*number)), store)


def find_die(layout, top, store, numbers):
    # Take the die as the kit's deck does: prBoundary, else the seal ring's
    # boundary, else the layout's extent
    for name in ("prBoundary.drawing", "EdgeSeal.boundary"):
        region = shapes(layout, top, store, layer_number(numbers, name))
        if not region.is_empty():
            return db.Region(list(region.merged().each())), name
    return db.Region(top.bbox()), "bounding box"


def deck_windows(die_box, size, step):
    """Windows of the kit's deck: its grid from the lower left, then the backup
    rows that end on the top and right edges. Windows that leave the die are
    dropped, as the deck drops their markers."""
    width = die_box.width()
    height = die_box.height()
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)

    # Start on the lower left corner. On a die narrower than the window the
    # deck's grid overhangs it, and those windows are dropped below.
    start_x = die_box.left if width >= size else die_box.left - (size - step) // 2
    start_y = die_box.bottom if height >= size else die_box.bottom - (size - step) // 2
    top_y = start_y + max(height - size, 0)
    right_x = start_x + max(width - size, 0)

    corners = [(start_x + i * step, start_y + j * step) for j in range(count_y) for i in range(count_x)]
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    if need_top:
        corners += [(start_x + i * step, top_y) for i in range(max(2, count_x))]
    if need_right:
        corners += [(right_x, start_y + j * step) for j in range(max(2, count_y))]
    if (need_top and width > size) or (need_right and height > size):
        corners += [(right_x, top_y + j * step) for j in range(2)]

    windows = []
    for x, y in corners:
        window = db.Box(x, y, x + size, y + size)
        if die_box.contains(window.p1) and die_box.contains(window.p2) and window not in windows:
            windows.append(window)
    return windows


def percent(value, digits=3):
    return "-" if value is None else f"{100 * value:.{digits}f}"


def measure(args):
    numbers = read_layer_numbers(LAYER_PROPERTIES)
    rules = read_rule_values(RULE_VALUES)
    print(f"density: layers from {LAYER_PROPERTIES}, limits from {RULE_VALUES}", flush=True)

    # Warn where the kit's process values would override a limit in its deck
    if os.path.exists(PROCESS_VALUES):
        process = read_rule_values(PROCESS_VALUES)
        keys = {key for row in LAYERS for key in row[3:] if key}
        for key in sorted(keys):
            if key in process and key in rules and process[key] != rules[key]:
                print(f"density: warning, the deck would take {key} = {process[key]} from {PROCESS_VALUES}, "
                      f"not {rules[key]}")

    if not os.path.isfile(args.gds):
        raise DensityError(f"no file {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise DensityError(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise DensityError(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise DensityError(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    unit = layout.dbu

    store = db.DeepShapeStore()
    store.threads = args.threads
    die, die_source = find_die(layout, top, store, numbers)
    die_area = die.area() * unit * unit
    die_box = die.bbox()
    if die_area <= 0:
        raise DensityError(f"{args.gds} has an empty die")
    print(f"density: {top.name} in {args.gds}, die {die_box.to_dtype(unit)} from the {die_source}, "
          f"{die_area:.2f} um2", flush=True)

    rows = []
    window_rows = []
    over = []
    needs = []
    for name, purposes, cut, global_min_key, global_max_key, window_min_key, window_max_key, window_key in LAYERS:
        started = time.time()
        global_min = rule_value(rules, global_min_key)
        global_max = rule_value(rules, global_max_key)
        window_min = rule_value(rules, window_min_key)
        window_max = rule_value(rules, window_max_key)
        window_size = rule_value(rules, window_key)

        # Join the purposes and take out the slits
        material = shapes(layout, top, store, layer_number(numbers, f"{name}.{purposes[0]}"))
        for purpose in purposes[1:]:
            material += shapes(layout, top, store, layer_number(numbers, f"{name}.{purpose}"))
        if cut:
            material -= shapes(layout, top, store, layer_number(numbers, f"{name}.{cut}"))
        material = material.merged()
        density = material.area() * unit * unit / die_area
        if global_max is not None and density > global_max:
            over.append(f"{name} global density {percent(density)}% is above its maximum {percent(global_max)}%")
        global_fill = None
        if global_min is not None and density < global_min:
            global_fill = (global_min - density) * die_area
            needs.append(f"{name} needs {global_fill:.0f} um2 of fill over the die to reach "
                         f"{percent(global_min, 0)}% globally")

        # Measure the deck's windows, at a step of half the window as in its deck
        windows = []
        if window_size is not None:
            size = round(window_size / unit)
            for window in deck_windows(die_box, size, size // 2):
                inside = db.Region(window) & die
                covered = material.area(window) if inside.is_box() else (material & inside).area()
                windows.append((covered / inside.area(), window, inside.area() * unit * unit))
        for value, window, _ in windows:
            window_rows.append({"layer": name, "window_um": str(window.to_dtype(unit)), "density_pct": percent(value)})
            if window_max is not None and value > window_max:
                over.append(f"{name} window {window.to_dtype(unit)} is at {percent(value)}%, "
                            f"above its maximum {percent(window_max)}%")
        lowest = min(windows, key=lambda entry: entry[0], default=None)
        highest = max(windows, key=lambda entry: entry[0], default=None)
        window_fill = None
        if lowest and window_min is not None and lowest[0] < window_min:
            window_fill = (window_min - lowest[0]) * lowest[2]
            needs.append(f"{name} needs {window_fill:.0f} um2 of fill in its emptiest window "
                         f"{lowest[1].to_dtype(unit)} to reach {percent(window_min, 0)}%")

        rows.append({
            "layer": name,
            "global_pct": percent(density),
            "min_window_pct": percent(lowest[0] if lowest else None),
            "max_window_pct": percent(highest[0] if highest else None),
            "global_min_pct": percent(global_min),
            "global_max_pct": percent(global_max),
            "window_min_pct": percent(window_min),
            "window_max_pct": percent(window_max),
            "global_fill_um2": "-" if global_fill is None else f"{global_fill:.0f}",
            "window_fill_um2": "-" if window_fill is None else f"{window_fill:.0f}",
        })
        if window_size is None:
            measured = "no window rule"
        elif not windows:
            measured = f"no {window_size:g} um window fits the die"
        else:
            measured = f"{len(windows)} windows of {window_size:g} um"
        print(f"density: {name} global {percent(density)}%, {measured}, {time.time() - started:.1f} s", flush=True)

    if all(row["global_pct"] == percent(0) for row in rows):
        raise DensityError(f"{top.name} in {args.gds} holds none of the density layers")
    return rows, window_rows, over, needs


def write_csv(path, rows, columns):
    with open(path, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Measure each layer's density against the kit's density rules.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, if the GDS holds more than one")
    parser.add_argument("--folder", required=True, help="folder for density.csv and windows.csv")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    try:
        rows, window_rows, over, needs = measure(args)
        os.makedirs(args.folder, exist_ok=True)
        table = os.path.join(args.folder, "density.csv")
        write_csv(table, rows, [key for key, _ in COLUMNS])
        write_csv(os.path.join(args.folder, "windows.csv"), window_rows, ["layer", "window_um", "density_pct"])
    except (OSError, DensityError) as error:
        print(f"density: FAIL, {error}")
        return 2

    # Print the table in percent
    print()
    widths = [max(len(heading), 9) for _, heading in COLUMNS]
    print("  ".join(heading.ljust(width) if key == "layer" else heading.rjust(width)
                    for (key, heading), width in zip(COLUMNS, widths)))
    for row in rows:
        print("  ".join(row[key].ljust(width) if key == "layer" else row[key].rjust(width)
                        for (key, _), width in zip(COLUMNS, widths)))
    print()
    print(f"density: table in {table}, windows in {os.path.join(args.folder, 'windows.csv')}, "
          f"{time.time() - started:.0f} s")

    # Report the fill to add, then any density that fill cannot bring down
    for message in needs:
        print(f"density: {message}")
    for message in over:
        print(f"density: {message}")
    print(f"density: {'FAIL, over a maximum' if over else 'PASS, no density over a maximum'}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
