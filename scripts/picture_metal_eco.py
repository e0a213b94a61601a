#!/usr/bin/env python3
"""Spare cells and wiring of a metal-only ECO"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "checks"))
import netlist  # noqa: E402
from check_floorplan import read_lef_sizes  # noqa: E402
from def_splice import Def, lef_widths, split_net, statement_shapes  # noqa: E402
from picture_spares import FRAME, SPARE, frame  # noqa: E402
from picture_units import SKIPPED, Layout, cell_box, save_picture  # noqa: E402

TIE_NET = re.compile(r"spare_g(\d+)_(high|low_\d+)$")
KINDS = [
    ("cells", "#e3e3e3"),
    ("outlines", "#c2c2c2"),
    ("memories", "#a4a4a4"),
    ("spare groups", "#1f4fd6"),
    ("frames", "#000000"),
    ("used spare cells", "#d62728"),
    ("new wiring", "#ff00ff"),
    ("vias", "#7a007a"),
    ("text", "#000000"),
]
LEGEND = ["memories", "spare groups", "used spare cells", "new wiring"]
TO_DBU = 1000
TEXT = 22.0
MARK = 8.0
WIRE = 2.5
LISTED = 30


def log(text):
    print(f"metal eco picture: {text}", flush=True)


def box_of(values):
    return db.Box(*[round(value * TO_DBU) for value in values])


def widened(box, minimum):
    """Box grown about its centre to at least minimum um on each side."""
    left, bottom, right, top = box
    grow_x = max(0.0, (minimum - (right - left)) / 2)
    grow_y = max(0.0, (minimum - (top - bottom)) / 2)
    return left - grow_x, bottom - grow_y, right + grow_x, top + grow_y


def connections(layout):
    """Net of every pin, by instance."""
    found = defaultdict(dict)
    for net, members in layout.nets.items():
        for instance, pin in members:
            found[instance][pin] = net
    return found


def pin_view(layout, directions, net, instance, pin):
    """What one pin meets on its net: the loads of an output, the drivers of an input."""
    master = layout.components[instance][0]
    output = directions.get(master, {}).get(pin) == "OUTPUT"
    view = set()
    for member, member_pin in layout.nets.get(net, []):
        if (member, member_pin) == (instance, pin):
            continue
        member_output = member == "PIN" or directions.get(
            layout.components.get(member, ("",))[0], {}).get(member_pin) == "OUTPUT"
        if output != member_output:
            view.add((member, member_pin))
    return view


def used_spares(start, eco, directions):
    """Spare cells whose pins meet other cells than in the start, outside
    their group's own tie nets."""
    before = connections(start)
    after = connections(eco)
    used = {}
    for name in sorted(eco.components):
        match = SPARE.match(name)
        if not match:
            continue
        if name not in start.components:
            used[name] = ["not in the start"]
            continue
        changed = []
        for pin in sorted(set(before.get(name, {})) | set(after.get(name, {}))):
            net = after.get(name, {}).get(pin)
            old_net = before.get(name, {}).get(pin)
            if net != old_net:
                changed.append(f"{pin} {old_net or 'open'} to {net or 'open'}")
                continue
            tie = TIE_NET.match(net or "")
            if net is None or (tie and tie.group(1) == match.group(1)):
                continue
            if pin_view(start, directions, net, name, pin) != pin_view(eco, directions, net, name, pin):
                changed.append(f"{pin} on {net} meets other cells")
        if changed:
            used[name] = changed
    return used


def rerouted_nets(start, eco):
    """Nets whose wiring statements differ, with the ECO's new wiring of each."""
    old = start.entries("NETS")
    new = eco.entries("NETS")
    rerouted = {}
    for name in sorted(set(old) | set(new)):
        before = start.text("NETS", name) if name in old else ""
        after = eco.text("NETS", name) if name in new else ""
        if before.split() == after.split():
            continue
        old_wiring = split_net(before)[2] if before else []
        new_wiring = split_net(after)[2] if after else []
        if Counter(old_wiring) != Counter(new_wiring):
            rerouted[name.replace("\\", "")] = list((Counter(new_wiring) - Counter(old_wiring)).elements())
    return rerouted


def wiring_shapes(rerouted, widths, units):
    """Wire rectangles and via points of each net, in um."""
    shapes = {}
    for name, statements in rerouted.items():
        wires = []
        vias = []
        for statement in statements:
            layer = statement.split()[0]
            rects, via = statement_shapes(statement, widths.get(layer, 0), widths.get(layer, 0))
            wires += [tuple(value / units for value in rect) for _, rect in rects]
            if via is not None:
                vias.append((via[1] / units, via[2] / units))
        shapes[name] = (wires, vias)
    return shapes


def label(text, height, x, y):
    region = db.TextGenerator.default_generator().text(text, 1 / TO_DBU, height)
    return region.moved(round(x * TO_DBU), round(y * TO_DBU))


def short(name):
    return name[len("spare_"):]


def scene(start, sizes, groups, used, wiring, minimum, window=None):
    """Shapes of the picture by kind, in um of the design. Marks and wires
    are drawn at least minimum um wide, so that they stay visible at the
    scale of the view."""
    regions = {name: db.Region() for name, _ in KINDS}
    for name, (master, x, y, orientation) in start.components.items():
        if SKIPPED.match(master):
            continue
        box = cell_box(sizes, master, x, y, orientation)
        if window is not None and not box_of(box).overlaps(window):
            continue
        regions["memories" if master == netlist.SRAM else "cells"].insert(box_of(box))
        if window is not None:
            outer = db.Region(box_of(box))
            regions["outlines"].insert(outer - outer.sized(-round(minimum * TO_DBU / 4)))
    for members in groups.values():
        if window is None:
            regions["spare groups"].insert(frame(members, TO_DBU))
        else:
            outer = db.Region(box_of(members).enlarged(round(FRAME * TO_DBU)))
            regions["spare groups"].insert(outer - outer.sized(-round(minimum * TO_DBU)))
    for name in used:
        master, x, y, orientation = start.components[name]
        regions["used spare cells"].insert(box_of(widened(cell_box(sizes, master, x, y, orientation), minimum * 3)))
    for wires, vias in wiring.values():
        for wire in wires:
            regions["new wiring"].insert(box_of(widened(wire, minimum)))
        for x, y in vias:
            regions["vias"].insert(box_of((x - minimum * 0.6, y - minimum * 0.6, x + minimum * 0.6, y + minimum * 0.6)))
    if window is not None:
        for name in regions:
            regions[name] &= db.Region(window)
    return regions


def inset_window(start, sizes, used, wiring, aspect):
    """Box around the used cells, else around the rerouted wiring, at the inset's aspect."""
    if used:
        boxes = [cell_box(sizes, *start.components[name]) for name in used]
    else:
        boxes = [wire for wires, _ in wiring.values() for wire in wires]
    if not boxes:
        return None
    margin = 12.0
    left = min(box[0] for box in boxes) - margin
    bottom = min(box[1] for box in boxes) - margin
    right = max(box[2] for box in boxes) + margin
    top = max(box[3] for box in boxes) + margin
    width = max(right - left, (top - bottom) * aspect, 30.0 * aspect)
    height = width / aspect
    centre_x = (left + right) / 2
    centre_y = (bottom + top) / 2
    return db.DBox(centre_x - width / 2, centre_y - height / 2, centre_x + width / 2, centre_y + height / 2)


def listed(names, per_line=3):
    shown = names[:LISTED] + ([f"and {len(names) - LISTED} more"] if len(names) > LISTED else [])
    return [", ".join(shown[first:first + per_line]) for first in range(0, len(shown), per_line)]


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells that a metal-only ECO used and the nets that "
                                     "it rerouted, on the start layout.")
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    lefs = netlist.CELL_LEFS
    sizes = read_lef_sizes(lefs)
    directions = netlist.lef_pins(lefs)
    log(f"reading {args.start} and {args.def_file}")
    start = Layout(args.start)
    eco = Layout(args.def_file)
    unknown = sorted({master for master, _, _, _ in start.components.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"metal eco picture: FAIL, no LEF size for {', '.join(unknown[:5])}")

    # Spare cells that the ECO connected
    used = used_spares(start, eco, directions)
    log(f"used spare cells: {len(used)}")
    for name, changes in used.items():
        log(f"  {name} ({eco.components[name][0]}): {'; '.join(changes)}")

    # Nets whose wiring changed, as drawn in the ECO
    start_def = Def(args.start)
    eco_def = Def(args.def_file)
    rerouted = rerouted_nets(start_def, eco_def)
    widths = lef_widths(os.path.join(netlist.PLATFORM_LEF, "sg13g2_tech.lef"), eco_def.units)
    wiring = wiring_shapes(rerouted, widths, eco_def.units)
    log(f"rerouted nets: {len(rerouted)}")
    for name, statements in rerouted.items():
        layers = sorted({statement.split()[0] for statement in statements})
        log(f"  {name}: {len(statements)} new paths on {' '.join(layers) or 'no layer'}")

    # Spare groups of the start
    groups = defaultdict(list)
    for name, (master, x, y, orientation) in start.components.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(cell_box(sizes, master, x, y, orientation))
    groups = {group: (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                      max(b[3] for b in boxes)) for group, boxes in groups.items()}
    log(f"{len(groups)} spare groups")

    # Whole die, with marks and wires a few pixels wide
    die_width, die_height = start.die[2], start.die[3]
    scale = (die_width + 20) / args.width
    regions = scene(start, sizes, groups, used, wiring, 2 * scale)
    outline = db.Region(box_of((0, 0, die_width, die_height)))
    regions["frames"].insert(outline - outline.sized(-round(2 * TO_DBU)))
    by_group = defaultdict(list)
    for name in used:
        by_group[SPARE.match(name).group(1)].append(name)
    for group, names in by_group.items():
        left, _, _, top = groups[group]
        text = label(f"g{group}: {', '.join(SPARE.sub('', name, 1) for name in names)}", TEXT, left, top + 30)
        overhang = text.bbox().right - round((die_width - 10) * TO_DBU)
        regions["text"].insert(text.moved(-max(0, overhang), 0))

    # Inset below the die, around the used cells or else the wiring
    inset_height = 0.5 * die_height
    inset_width = 0.6 * die_width
    inset_top = -70.0
    window = inset_window(start, sizes, used, wiring, inset_width / inset_height)
    bottom = inset_top
    if window is not None:
        magnify = inset_height / window.height()
        shift = db.DVector(-window.left * magnify, inset_top - inset_height - window.bottom * magnify)
        to_inset = db.ICplxTrans(magnify, 0, False, shift.x * TO_DBU, shift.y * TO_DBU)
        inset = scene(start, sizes, groups, used, wiring, 3 * scale / magnify, box_of(
            (window.left, window.bottom, window.right, window.top)))
        for name, region in inset.items():
            regions[name] += region.transformed(to_inset)

        # Name each used cell in a column right of its group, with a leader
        def to_picture(x, y):
            return x * magnify + shift.x, y * magnify + shift.y

        for group, names in by_group.items():
            frame_left, frame_top = to_picture(groups[group][0] - FRAME, groups[group][3])
            frame_right, _ = to_picture(groups[group][2] + FRAME, groups[group][3])
            boxes = sorted(((cell_box(sizes, *start.components[name]), name) for name in names),
                           key=lambda item: (-item[0][3], item[0][0]))
            for row, (box, name) in enumerate(boxes):
                text_y = frame_top - row * TEXT * 1.2
                text = label(short(name), TEXT * 0.8, frame_right + 30, text_y)
                cell_x, cell_y = to_picture(box[2], (box[1] + box[3]) / 2)
                end_x = frame_right + 24

                # Put the column left of the group where it would leave the inset
                if text.bbox().right > round(inset_width * TO_DBU):
                    text = text.moved(round((frame_left - 30 - frame_right - 30) * TO_DBU) - text.bbox().width(), 0)
                    cell_x, cell_y = to_picture(box[0], (box[1] + box[3]) / 2)
                    end_x = frame_left - 24
                leader = db.DPath([db.DPoint(cell_x, cell_y), db.DPoint(end_x, text_y + TEXT * 0.4)], 1.5 * scale)
                regions["frames"].insert(leader.to_itype(1 / TO_DBU))
                regions["text"].insert(text)
        for name, (wires, _) in wiring.items():
            if wires and len(wiring) <= LISTED and window.contains(db.DPoint(wires[0][0], wires[0][3])):
                left, _, _, top = wires[0]
                regions["text"].insert(label(name, TEXT * 0.8, left * magnify + shift.x + 8,
                                             top * magnify + shift.y + 8))
        for box in (box_of((window.left, window.bottom, window.right, window.top)),
                    box_of((0, inset_top - inset_height, inset_width, inset_top))):
            ring = db.Region(box)
            regions["frames"].insert(ring - ring.sized(-round(2 * scale * TO_DBU)))
        regions["text"].insert(label(f"inset, {magnify:.1f} times, x {window.left:.0f} to {window.right:.0f} um, "
                                     f"y {window.bottom:.0f} to {window.top:.0f} um", TEXT, 0, inset_top + 12))
        bottom = inset_top - inset_height
        log(f"inset x {window.left:.1f} to {window.right:.1f} um, y {window.bottom:.1f} to {window.top:.1f} um, "
            f"{magnify:.1f} times")

    # Legend and lists beside the inset
    column = inset_width + 60 if window is not None else 20
    line = inset_top - TEXT
    for name in LEGEND:
        regions[name].insert(box_of((column, line, column + 40, line + TEXT)))
        regions["text"].insert(label(name, TEXT, column + 52, line))
        line -= TEXT * 1.8
    line -= TEXT
    used_names = [short(name) for name in used]
    for text in ([f"used spare cells ({len(used)}):"] + (listed(used_names) or ["none"]) + [""]
                 + [f"rerouted nets ({len(rerouted)}):"] + (listed(list(rerouted)) or ["none"])):
        if text:
            regions["text"].insert(label(text, TEXT, column, line))
        line -= TEXT * 1.5
    bottom = min(bottom, line)

    picture = db.Layout()
    picture.dbu = 1 / TO_DBU
    cell = picture.create_cell("metal_eco")
    shown = []
    for index, (name, color) in enumerate(KINDS):
        layer = picture.layer(index + 1, 0)
        cell.shapes(layer).insert(regions[name])
        shown.append((layer, color))
    target = db.DBox(-10, bottom - 10, die_width + 10, die_height + 10)
    height = save_picture(picture, shown, args.out, args.width, target)
    log(f"wrote {args.out}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
