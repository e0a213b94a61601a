#!/usr/bin/env python3
"""Masks that differ between two GDS files"""

import argparse
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                           "sg13g2.lyp")
WIRING = re.compile(r"(Metal\d|Via\d|TopMetal\d|TopVia\d)$")
SOURCE = re.compile(r"(\d+)/(\d+)$")

# The layout writer keeps each instance's DEF name in GDS property 1
NAME_PROPERTY = 1


class MaskDiffError(Exception):
    pass


def log(text):
    print(f"mask_diff: {text}", flush=True)


def read_layer_table(path):
    """Kit names of the layer/datatype pairs, such as (8, 0): Metal1.drawing."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskDiffError(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = SOURCE.match((entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise MaskDiffError(f"the kit's layer table {path} names no layer")
    return names


def mask_of(name):
    return name.split(".")[0]


def purpose_of(name):
    return name.partition(".")[2] or name


def read_gds(path):
    if not os.path.isfile(path):
        raise MaskDiffError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        reason = str(error).strip().splitlines()[0] if str(error).strip() else "unknown error"
        raise MaskDiffError(f"cannot read {path}: {reason}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskDiffError(f"{path} has {len(tops)} top cells, not one")
    return layout


def layers_of(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def xor_layers(first, second, keys, threads, tile):
    """Flat XOR of every layer over the top cells, by tiles on threads."""
    processor = db.TilingProcessor()
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.dbu = first.dbu
    outputs = {}
    script = []
    for number, (layer, datatype) in enumerate(keys):
        processor.input(f"a{number}", first, first.top_cell().cell_index(), first.layer(layer, datatype))
        processor.input(f"b{number}", second, second.top_cell().cell_index(), second.layer(layer, datatype))
        outputs[(layer, datatype)] = db.Region()
        processor.output(f"o{number}", outputs[(layer, datatype)])
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask_diff XOR")
    results = {}
    for key, region in outputs.items():
        merged = region.merged()
        results[key] = (merged.count(), merged.area() * first.dbu ** 2)
    return results


def flat_texts(layout, keys):
    """A one-cell copy of the texts of the given layers, flattened."""
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell("texts")
    for layer, datatype in keys:
        index = layout.layer(layer, datatype)
        target = flat.layer(layer, datatype)
        if not any(next(child.shapes(index).each(db.Shapes.STexts), None) for child in layout.each_cell()):
            continue
        shapes = layout.top_cell().begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        db.Texts(shapes).insert_into(flat, cell.cell_index(), target)
    return flat


def compare_texts(first, second, keys):
    """Flat texts by layer: how many the first file holds, and how many
    differ by string or placement."""
    flat_a = flat_texts(first, keys)
    flat_b = flat_texts(second, keys)
    differ = Counter()
    current = [None]

    def begin_layer(info, index_a, index_b):
        current[0] = (info.layer, info.datatype)

    def count(text, property_id):
        differ[current[0]] += 1

    diff = db.LayoutDiff()
    diff.on_begin_layer = begin_layer
    diff.on_text_in_a_only = count
    diff.on_text_in_b_only = count
    diff.compare(flat_a.top_cell(), flat_b.top_cell(), db.LayoutDiff.Verbose | db.LayoutDiff.NoTextDetails)
    top = flat_a.top_cell()
    return {key: (top.shapes(flat_a.layer(*key)).size(), differ[key]) for key in keys}


def wiring_cells(layout, names):
    """Leaf cells that hold only metal and via shapes, which the XOR covers."""
    found = set()
    for cell in layout.each_cell():
        if cell.child_cells() > 0:
            continue
        drawn = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if drawn and all(WIRING.match(mask_of(names.get((info.layer, info.datatype), ""))) for info in drawn):
            found.add(cell.cell_index())
    return found


def placements(layout, names):
    """Top instances of cells other than vias: by name where they carry one,
    else as a count of equal placements."""
    vias = wiring_cells(layout, names)
    named = {}
    unnamed = Counter()
    for instance in layout.top_cell().each_inst():
        if instance.cell_index in vias:
            continue
        place = (instance.cell.name, str(instance.cplx_trans))
        if instance.is_regular_array():
            place += (str(instance.a), str(instance.b), instance.na, instance.nb)
        name = instance.property(NAME_PROPERTY)
        if name is None:
            unnamed[place] += 1
        else:
            named[str(name)] = place
    return named, unnamed


def compare_placements(first, second, names):
    named_a, unnamed_a = placements(first, names)
    named_b, unnamed_b = placements(second, names)
    changed = sorted(name for name in set(named_a) | set(named_b) if named_a.get(name) != named_b.get(name))
    loose = sum(((unnamed_a - unnamed_b) + (unnamed_b - unnamed_a)).values())
    return len(set(named_a) | set(named_b)) + sum((unnamed_a | unnamed_b).values()), changed, loose


def parse_masks(text, known, option):
    if text is None:
        return None
    masks = [name.strip() for name in text.split(",") if name.strip()]
    unknown = [name for name in masks if name not in known]
    if unknown:
        raise MaskDiffError(f"{option} names {', '.join(unknown)}, which the kit's layer table does not")
    return set(masks)


def compare(args):
    started = time.time()
    names = read_layer_table(args.layer_table)
    known_masks = {mask_of(name) for name in names.values()}
    allowed = parse_masks(args.allowed, known_masks, "--allowed")
    expected = parse_masks(args.expect, known_masks, "--expect")

    # Read both files and hold them to the same top cell, units and layer table
    log(f"reading {args.first} and {args.second}")
    first = read_gds(args.first)
    second = read_gds(args.second)
    if first.top_cell().name != second.top_cell().name:
        raise MaskDiffError(f"top cells differ: {first.top_cell().name} in {args.first}, "
                            f"{second.top_cell().name} in {args.second}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise MaskDiffError(f"database units differ: {first.dbu} um in {args.first}, {second.dbu} um in {args.second}")
    layers_a = layers_of(first)
    layers_b = layers_of(second)
    for path, layers in ((args.first, layers_a), (args.second, layers_b)):
        unknown = sorted(key for key in layers if key not in names)
        if unknown:
            pairs = ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown)
            raise MaskDiffError(f"{path} holds {pairs}, which the kit's layer table does not name")
    keys = sorted(set(layers_a) | set(layers_b))
    log(f"top cell {first.top_cell().name}, {len(keys)} layers, read in {time.time() - started:.0f} s")

    # Flat XOR of every layer
    step = time.time()
    box = first.top_cell().dbbox() + second.top_cell().dbbox()
    tiles = math.ceil(box.width() / args.tile) * math.ceil(box.height() / args.tile)
    log(f"XOR of {len(keys)} layers over {box.width():.0f} x {box.height():.0f} um in {tiles} tiles of "
        f"{args.tile:.0f} um on {args.threads} threads")
    xor = xor_layers(first, second, keys, args.threads, args.tile)
    log(f"XOR done in {time.time() - step:.0f} s")

    # Texts, which the XOR does not see
    step = time.time()
    texts = compare_texts(first, second, keys)
    log(f"texts compared in {time.time() - step:.0f} s")

    # Instance placements of the top cell
    step = time.time()
    compared, moved, loose = compare_placements(first, second, names)
    log(f"placements compared in {time.time() - step:.0f} s")

    # Table by layer, then by mask
    lines = [f"{args.first} against {args.second}",
             f"{'layer':8s} {'name':22s} {'XOR shapes':>10s} {'XOR area um2':>13s} {'texts':>7s} "
             f"{'texts differ':>12s}  result"]
    by_mask = defaultdict(list)
    for key in keys:
        name = names[key]
        shapes, area = xor[key]
        count, differ = texts[key]
        changed = shapes > 0 or differ > 0
        if changed:
            by_mask[mask_of(name)].append(key)
        lines.append(f"{key[0]:>3d}/{key[1]:<4d} {name:22s} {shapes:10d} {area:13.3f} {count:7d} {differ:12d}  "
                     f"{'changed' if changed else 'same'}")
    masks = sorted(by_mask, key=lambda mask: min(by_mask[mask]))
    for mask in masks:
        datatypes = ", ".join(f"{purpose_of(names[key])} {key[0]}/{key[1]}" for key in by_mask[mask])
        lines.append(f"mask {mask} differs on {datatypes}")
    lines.append(f"instance placements: {compared} compared, {len(moved) + loose} changed")
    for name in moved[:10]:
        lines.append(f"  placement of {name} changed")
    if len(moved) > 10:
        lines.append(f"  and {len(moved) - 10} more")
    if loose:
        lines.append(f"  {loose} unnamed placements without an equal one in the other file")
    lines.append(f"masks changed: {', '.join(masks) if masks else 'none'}")
    for line in lines:
        log(line)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        log(f"wrote {args.report}")

    # Verdict
    problems = []
    if allowed is not None:
        outside = [mask for mask in masks if mask not in allowed]
        if outside:
            problems.append(f"masks outside --allowed changed: {', '.join(outside)}")
        if moved or loose:
            problems.append(f"instance placements changed: {len(moved) + loose}")
    if expected is not None and set(masks) != expected:
        problems.append(f"masks changed are {', '.join(masks) or 'none'}, not the expected "
                        f"{', '.join(sorted(expected))}")
    log(f"done in {time.time() - started:.0f} s")
    for problem in problems:
        log(f"FAIL, {problem}")
    if not problems and (allowed is not None or expected is not None):
        log("PASS")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one design layer by layer and name the "
                                     "masks that differ.")
    parser.add_argument("first", help="GDS of the earlier release")
    parser.add_argument("second", help="GDS to compare with it")
    parser.add_argument("--allowed", help="masks that may change, such as Metal1,Via1,Metal2; fail on any other "
                        "and on a changed instance placement")
    parser.add_argument("--expect", help="masks that must change, exactly")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layer-table", default=LAYER_TABLE, help="the kit's KLayout layer properties")
    args = parser.parse_args()
    try:
        return compare(args)
    except MaskDiffError as error:
        log(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
