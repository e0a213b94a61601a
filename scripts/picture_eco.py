#!/usr/bin/env python3
"""Cells that an ECO added, on its layout"""

import argparse
import os
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "checks"))
import netlist  # noqa: E402
from check_floorplan import read_lef_sizes  # noqa: E402
from picture_units import Layout, SKIPPED, cell_box, save_picture  # noqa: E402

COLORS = {"cells": "#d0d0d0", "memories": "#a0a0a0", "added": "#e6194b", "register": "#800000",
          "clock": "#4363d8", "links": "#f58231", "lines": "#000000", "text": "#000000"}
MARK = 6.0


def main():
    parser = argparse.ArgumentParser(description="Draw the cells that an ECO added and what they connect to.")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    lefs = netlist.CELL_LEFS
    sizes = read_lef_sizes(lefs)
    print(f"eco picture: reading {args.start} and {args.def_file}", flush=True)
    start = Layout(args.start)
    layout = Layout(args.def_file)
    added = sorted(name for name, (master, _, _, _) in layout.components.items()
                   if name not in start.components and not SKIPPED.match(master))
    removed = sorted(name for name, (master, _, _, _) in start.components.items()
                     if name not in layout.components and not SKIPPED.match(master))
    if not added:
        raise SystemExit("eco picture: FAIL, the layout adds no cell to the start")
    print(f"eco picture: {len(added)} cells added, {len(removed)} removed", flush=True)

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("eco")
    layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(COLORS)}
    to_dbu = 1 / picture.dbu

    def box(values):
        return db.Box(*[round(value * to_dbu) for value in values])

    # Start cells in grey, memories darker
    for name, (master, x, y, orientation) in layout.components.items():
        if name in added or SKIPPED.match(master):
            continue
        kind = "memories" if master == netlist.SRAM else "cells"
        cell.shapes(layers[kind]).insert(box(cell_box(sizes, master, x, y, orientation)))

    # Added cells as marks, with a line to every cell on their nets
    centres = {}
    for name, (master, x, y, orientation) in layout.components.items():
        left, bottom, right, top = cell_box(sizes, master, x, y, orientation)
        centres[name] = ((left + right) / 2, (bottom + top) / 2)
    directions = netlist.lef_pins(lefs)

    def drives(member, pin):
        return directions.get(layout.components[member][0], {}).get(pin) == "OUTPUT"

    for net, members in layout.nets.items():
        members = [(member, pin) for member, pin in members if member in centres]
        for name, pin in members:
            if name not in added:
                continue
            # An output reaches its loads, an input its driver
            ends = [other for other, other_pin in members
                    if other != name and drives(other, other_pin) != drives(name, pin)]
            for other in ends:
                path = db.DPath([db.DPoint(*centres[name]), db.DPoint(*centres[other])], 1.2)
                cell.shapes(layers["links"]).insert(path.to_itype(picture.dbu))
    for name in added:
        master = layout.components[name][0]
        kind = "register" if "sdfrbp" in master else "clock" if name.startswith("eco_clock") else "added"
        x, y = centres[name]
        cell.shapes(layers[kind]).insert(box((x - MARK, y - MARK, x + MARK, y + MARK)))
        print(f"eco picture: {name} ({master}) at {x:.1f} {y:.1f}", flush=True)

    # Die outline
    die_width, die_height = layout.die[2], layout.die[3]
    outline = db.Region(box((0, 0, die_width, die_height)))
    cell.shapes(layers["lines"]).insert(outline - outline.sized(-round(2 * to_dbu)))

    # Window around the added cells, with a label
    xs = [centres[name][0] for name in added]
    ys = [centres[name][1] for name in added]
    margin = 120.0
    target = db.DBox(max(min(xs) - margin, -10), max(min(ys) - margin, -10),
                     min(max(xs) + margin, die_width + 10), min(max(ys) + margin, die_height + 10))
    generator = db.TextGenerator.default_generator()
    label = generator.text(f"{len(added)} cells added (red, register dark red, leaf buffer blue), "
                           f"{len(removed)} removed; lines from each to its inputs' drivers and its loads",
                           picture.dbu, 9.0)
    label.move(round((target.left + 6) * to_dbu), round((target.top - 14) * to_dbu))
    cell.shapes(layers["text"]).insert(label)
    height = save_picture(picture, [(layer, COLORS[name]) for name, layer in layers.items()], args.out, args.width,
                          target)
    print(f"eco picture: wrote {args.out}, {args.width} x {height} px", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
