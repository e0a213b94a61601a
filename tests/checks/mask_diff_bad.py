#!/usr/bin/env python3
"""Mask comparison on small copies of a GDS with a planted fault"""

import argparse
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "mask_diff.py")
ALLOWED = "Metal1,Via1,Metal2,Via2,Metal3"
NAME_PROPERTY = 1
FILLER = "sg13g2_fill_"

# GDS layer 255 is not in the kit's layer table
UNKNOWN_LAYER = (255, 255)


def report(text):
    print(f"mask_diff_bad: {text}", flush=True)


def small_copy(source, window, path):
    """The top instances and top shapes of source that touch window (um)."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = db.DBox(*window).to_itype(layout.dbu)

    # Keep the instances that touch the window, with their names
    kept = [(instance.cell_inst, instance.prop_id) for instance in top.each_overlapping_inst(box)]
    top.clear_insts()
    for array, property_id in kept:
        top.insert(array, property_id)

    # Keep the top shapes that touch it
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        near = db.Shapes()
        for shape in shapes.each_overlapping(box):
            near.insert(shape)
        shapes.clear()
        shapes.insert(near)

    # Drop the cells that no kept instance uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(path)
    return len(kept)


def named_instances(layout):
    """Top instances of logic cells, by name."""
    found = {}
    for instance in layout.top_cell().each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is not None and instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(FILLER):
            found[str(name)] = instance
    return found


def changed_copy(base, path, change):
    layout = db.Layout()
    layout.read(base)
    change(layout)
    layout.write(path)
    return path


def add_box(layer, window):
    def change(layout):
        x = (window[0] + window[2]) / 2
        y = (window[1] + window[3]) / 2
        layout.top_cell().shapes(layout.layer(*layer)).insert(db.DBox(x, y, x + 2.0, y + 0.4))
    return change


def move_instance(layout):
    instances = named_instances(layout)
    name = sorted(instances)[0]
    instance = instances[name]
    instance.dcplx_trans = db.DCplxTrans(0.48, 0) * instance.dcplx_trans
    report(f"moved {name} by 0.48 um")


def swap_instances(layout):
    by_cell = {}
    for name, instance in sorted(named_instances(layout).items()):
        by_cell.setdefault(instance.cell.name, []).append((name, instance))
    cell, pair = next((cell, pair) for cell, pair in sorted(by_cell.items()) if len(pair) >= 2)
    (first_name, first), (second_name, second) = pair[:2]
    first_place = first.cplx_trans
    first.cplx_trans = second.cplx_trans
    second.cplx_trans = first_place
    report(f"swapped {first_name} and {second_name}, both {cell}")


def move_text(layer):
    def change(layout):
        shapes = layout.top_cell().shapes(layout.layer(*layer))
        text = next(shapes.each(db.Shapes.STexts))
        text.text_dtrans = db.DTrans(text.text_dtrans.disp + db.DVector(1.0, 0))
        report(f"moved text {text.text_string} on {layer[0]}/{layer[1]} by 1 um")
    return change


def rename_top(layout):
    layout.top_cell().name = layout.top_cell().name + "_other"


def halve_unit(layout):
    layout.dbu = layout.dbu / 2


def run(folder, name, arguments):
    log_path = os.path.join(folder, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run([sys.executable, SCRIPT] + arguments, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, open(log_path).read()


def main():
    parser = argparse.ArgumentParser(description="Require the mask comparison to refuse planted faults in small "
                                     "copies of a GDS.")
    parser.add_argument("--gds", required=True, help="GDS of a release")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--window", default="0,450,160,610", help="x0,y0,x1,y1 in um of the copies")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    folder = args.folder
    os.makedirs(folder, exist_ok=True)
    window = [float(value) for value in args.window.split(",")]

    def path(name):
        return os.path.join(folder, name)

    # Cut the small copy that every case starts from
    base = path("base.gds")
    count = small_copy(args.gds, window, base)
    report(f"{base}: {count} instances of {args.gds} around {args.window} um")

    def compare(name, second, extra=("--allowed", ALLOWED), first=base):
        return run(folder, name, [first, second, "--threads", args.threads, "--report", path(f"{name}.txt")]
                   + list(extra))

    # Planted faults
    metal2 = changed_copy(base, path("metal2.gds"), add_box((10, 0), window))
    metal5 = changed_copy(base, path("metal5.gds"), add_box((67, 0), window))
    moved = changed_copy(base, path("moved.gds"), move_instance)
    swapped = changed_copy(base, path("swapped.gds"), swap_instances)
    text = changed_copy(base, path("text.gds"), move_text((30, 25)))
    unknown = changed_copy(base, path("unknown.gds"), add_box(UNKNOWN_LAYER, window))
    renamed = changed_copy(base, path("renamed.gds"), rename_top)
    halved = changed_copy(base, path("halved.gds"), halve_unit)
    with open(path("garbage.gds"), "wb") as stream:
        stream.write(b"not a GDS file\n" * 16)

    # The control and an allowed change must pass
    failures = []
    code, output = compare("control", base, ("--allowed", ALLOWED, "--expect", ""))
    if code != 0 or "masks changed: none" not in output or ", 0 changed" not in output:
        failures.append("control")
        report(f"FAIL, the control ended with {code}, see {folder}/control.log")
    else:
        report("the control passes: no mask and no placement changed")
    code, output = compare("allowed", metal2, ("--allowed", ALLOWED, "--expect", "Metal2"))
    if code != 0 or "masks changed: Metal2\n" not in output:
        failures.append("allowed change")
        report(f"FAIL, a box on Metal2 ended with {code}, see {folder}/allowed.log")
    else:
        report("a box on Metal2 passes, and Metal2 alone is named")

    # Each bad input must fail with its own message
    cases = [
        ("shape on Metal5", "masks outside --allowed changed: Metal5", lambda: compare("metal5", metal5)),
        ("moved instance", "instance placements changed: 1", lambda: compare("moved", moved)),
        ("swapped instances", "instance placements changed: 2", lambda: compare("swapped", swapped)),
        ("text moved on Metal3", "masks outside --allowed changed: Metal3",
         lambda: compare("text", text, ("--allowed", "Metal1,Via1,Metal2,Via2"))),
        ("expected mask unchanged", "not the expected Metal3",
         lambda: compare("expect", metal2, ("--expect", "Metal3"))),
        ("layer unknown to the kit", f"holds {UNKNOWN_LAYER[0]}/{UNKNOWN_LAYER[1]}, which the kit's layer table",
         lambda: compare("unknown", unknown)),
        ("mask unknown to the kit", "--allowed names Metall2",
         lambda: compare("unknown_mask", base, ("--allowed", "Metal1,Metall2"))),
        ("other top cell", "top cells differ", lambda: compare("renamed", renamed)),
        ("other database unit", "database units differ", lambda: compare("halved", halved)),
        ("unreadable file", "cannot read", lambda: compare("garbage", path("garbage.gds"))),
        ("missing file", "does not exist", lambda: compare("missing", path("missing.gds"))),
    ]
    for name, expected, action in cases:
        code, output = action()
        if code == 0 or expected not in output:
            failures.append(name)
            report(f"FAIL, bad input '{name}' ended with {code} without '{expected}'")
        else:
            report(f"bad input '{name}' refused: {expected}")

    # The swap leaves every mask as it was, so only the placements catch it
    if "masks changed: none" not in open(path("swapped.log")).read():
        failures.append("swap seen by the XOR")
        report("FAIL, the swapped instances changed a mask, so the placement check was not shown alone")

    total = len(cases) + 3
    report(f"{total - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
