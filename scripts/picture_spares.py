#!/usr/bin/env python3
"""Spare groups and revision ties on the layout"""

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "checks"))
import netlist  # noqa: E402
from check_floorplan import read_lef_sizes  # noqa: E402
from picture_units import SKIPPED, Layout, cell_box, save_picture  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_")
REVISION = re.compile(r"u_config\.u_revision\.g_bit\[\d+\]\.u_(high|low)$")
KINDS = [
    ("other cells", "#d4d4d4"),
    ("SRAMs", "#a9bccf"),
    ("spare gates and ties", "#d62728"),
    ("spare registers", "#1f4fd6"),
    ("revision ties", "#1a9e3a"),
]
FRAME = 5.0
FRAME_WIDTH = 2.0


def kind_of(name, master):
    if REVISION.match(name):
        return "revision ties"
    if SPARE.match(name):
        return "spare registers" if netlist.FLOP.match(master) else "spare gates and ties"
    if master == netlist.SRAM:
        return "SRAMs"
    return "other cells"


def frame(box, to_dbu):
    outer = db.Box(*[round(value * to_dbu) for value in (box[0] - FRAME, box[1] - FRAME, box[2] + FRAME,
                                                          box[3] + FRAME)])
    region = db.Region(outer)
    return region - region.sized(-round(FRAME_WIDTH * to_dbu))


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups and revision ties over the placed cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_lef_sizes(netlist.CELL_LEFS)
    print(f"spares-picture: reading {args.def_file}", flush=True)
    layout = Layout(args.def_file)
    unknown = sorted({master for master, _, _, _ in layout.components.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"spares-picture: FAIL, no LEF size for {', '.join(unknown[:5])}")

    picture = db.Layout()
    picture.dbu = 0.001
    to_dbu = 1 / picture.dbu
    cell = picture.create_cell("spares")
    layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(KINDS)}
    lines = picture.layer(100, 0)
    text = picture.layer(101, 0)

    # Cells by kind, and the box of each spare group and of the revision ties
    counts = defaultdict(int)
    boxes = defaultdict(list)
    for name, (master, x, y, orientation) in layout.components.items():
        if SKIPPED.match(master):
            continue
        kind = kind_of(name, master)
        box = cell_box(sizes, master, x, y, orientation)
        cell.shapes(layers[kind]).insert(db.Box(*[round(value * to_dbu) for value in box]))
        counts[kind] += 1
        match = SPARE.match(name)
        if match:
            boxes[f"g{match.group(1)}"].append(box)
        elif kind == "revision ties":
            boxes["revision"].append(box)
    if not boxes or "revision" not in boxes:
        raise SystemExit(f"spares-picture: FAIL, {args.def_file} holds {len(boxes)} spare groups and no revision ties")
    print(f"spares-picture: {counts['spare gates and ties']} spare gates and ties, {counts['spare registers']} "
          f"spare registers in {len(boxes) - 1} groups, {counts['revision ties']} revision ties", flush=True)

    # Frame and name each group
    generator = db.TextGenerator.default_generator()
    for name, members in sorted(boxes.items()):
        box = (min(b[0] for b in members), min(b[1] for b in members), max(b[2] for b in members),
               max(b[3] for b in members))
        cell.shapes(lines).insert(frame(box, to_dbu))
        label = generator.text(name, picture.dbu, 16.0)
        label.move(round((box[0] - FRAME) * to_dbu), round((box[3] + FRAME + 3) * to_dbu))
        cell.shapes(text).insert(label)

    # Die outline
    die_width, die_height = layout.die[2], layout.die[3]
    outline = db.Region(db.Box(0, 0, round(die_width * to_dbu), round(die_height * to_dbu)))
    cell.shapes(lines).insert(outline - outline.sized(-round(2 * to_dbu)))

    # Legend below the die
    entry_width = die_width / len(KINDS)
    for index, (name, _) in enumerate(KINDS):
        left = index * entry_width + 20
        cell.shapes(layers[name]).insert(db.Box(round(left * to_dbu), round(-52 * to_dbu), round((left + 40) * to_dbu),
                                                round(-30 * to_dbu)))
        label = generator.text(name, picture.dbu, 24.0)
        label.move(round((left + 52) * to_dbu), round(-51 * to_dbu))
        cell.shapes(text).insert(label)

    target = db.DBox(-10, -70, die_width + 10, die_height + 10)
    colors = dict(KINDS)
    shown = [(layer, colors[name]) for name, layer in layers.items()] + [(lines, "#000000"), (text, "#000000")]
    height = save_picture(picture, shown, args.out, args.width, target)
    print(f"spares-picture: wrote {args.out}, {args.width} x {height} px", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
