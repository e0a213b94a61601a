#!/usr/bin/env python3
"""Spare pin access on Metal1 to Metal3"""

import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import netlist  # noqa: E402
import spares  # noqa: E402
from spares import AccessError, Layout  # noqa: E402

LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
METALS = ("Metal1", "Metal2", "Metal3")
TIES = {spares.TIE_LOW: "L_LO", spares.TIE_HIGH: "L_HI"}
MARGIN = 1000
BUCKET = 5000


def log(message):
    print(f"spare_access: {message}", flush=True)


def um(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return "(" + " ".join(um(value, units) for value in box) + ")"


def ceil_sqrt(value):
    root = math.isqrt(value)
    return root if root * root == value else root + 1


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Rules of the tech LEF

def cut_spacing(text, layer):
    body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not body or not re.search(r"^\s*TYPE\s+CUT\s*;", body.group(1), re.M):
        raise AccessError(f"the tech LEF has no cut layer {layer}")
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
    if not spacing:
        raise AccessError(f"the tech LEF gives no plain SPACING for {layer}")
    return float(spacing.group(1))


def via_geometry(tech, def_text, units):
    """Shapes of every via of the tech LEF and the DEF, cuts included. The
    DEF's rule vias carry no cut rectangles, so their cut arrays are laid
    out here from the cut size, spacing and rows and columns."""
    vias = spares.via_shapes(tech, def_text, units)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", Layout.section(def_text, "VIAS"), re.M | re.S):
        if "+ VIARULE" not in body:
            continue
        cut_x, cut_y = (int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups())
        space_x, space_y = (int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups())
        cut_layer = re.search(r"\+ LAYERS \S+ (\S+) \S+", body).group(1)
        found = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        rows, columns = (int(value) for value in found.groups()) if found else (1, 1)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        if width % 2 or height % 2:
            raise AccessError(f"via {name}: its cut array is not centred on the database grid")
        cuts = []
        for row in range(rows):
            for column in range(columns):
                x1 = -width // 2 + column * (cut_x + space_x)
                y1 = -height // 2 + row * (cut_y + space_y)
                cuts.append((x1, y1, x1 + cut_x, y1 + cut_y))
        vias[name][cut_layer] = cuts
    return vias


def single_cuts(vias, below, cut, above):
    """Vias of the tech LEF with exactly one cut between two metals, the
    smallest upper landing first."""
    found = []
    for name, shapes in vias.items():
        if set(shapes) == {below, cut, above} and len(shapes[cut]) == 1 and all(
                len(shapes[layer]) == 1 for layer in (below, above)):
            box = shapes[above][0]
            found.append(((box[2] - box[0]) * (box[3] - box[1]), name))
    return [name for _, name in sorted(found)]


# DEF sections beyond the shared reader

def read_tracks(def_text):
    tracks = defaultdict(list)
    for line in re.findall(r"^TRACKS\b.*$", def_text, re.M):
        match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ((?:\S+ )+);",
                             line.strip())
        if not match:
            raise AccessError(f"cannot read the DEF line '{line.strip()}'")
        axis, start, count, step, layers = match.groups()
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start), int(count), int(step)))
    return tracks


def on_tracks(tracks, low, high):
    """Track coordinates between two values, both included."""
    found = []
    for start, count, step in tracks:
        first = max(0, -((start - low) // step))
        last = min(count - 1, (high - start) // step)
        found += [start + index * step for index in range(first, last + 1)]
    return sorted(set(found))


def read_blockages(def_text):
    """Routing blockages as (layer, box). Placement blockages are left out,
    and any other form stops the check."""
    section = Layout.section(def_text, "BLOCKAGES")
    found = []
    for statement in re.findall(r"-\s[^;]*;", section):
        words = " ".join(statement.split())
        if words.startswith("- PLACEMENT"):
            continue
        match = re.fullmatch(r"- LAYER (\S+)((?: \+ (?:COMPONENT \S+|PUSHDOWN|EXCEPTPGNET|MASK \d+))*)"
                             r"((?: RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+) ;", words)
        if not match:
            raise AccessError(f"cannot read the blockage '{words}'")
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3)):
            x1, y1, x2, y2 = (int(value) for value in rect)
            found.append((match.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    if len(re.findall(r"^\s*-\s", section, re.M)) != len(re.findall(r"-\s[^;]*;", section)):
        raise AccessError("a blockage statement is not closed")
    return found


# Cell shapes of the LEFs

def cell_shapes(paths, units):
    """Shapes of every cell on Metal1 to Metal3 and their cuts, pins and
    obstructions alike, {cell: (size, [(layer, box, pin or None)])}, in
    database units from the cell's origin."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for cell, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise AccessError(f"{path}: {cell} has no size")
            shapes = []
            parts = [(pin, pin_body) for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$",
                                                                     body, re.M | re.S)]
            parts += [(None, obstruction) for obstruction in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body,
                                                                        re.M | re.S)]
            for pin, part in parts:
                for layer, rects in re.findall(r"^\s*LAYER (\S+)\s*;(.*?)(?=^\s*LAYER|^\s*END|\Z)", part,
                                               re.M | re.S):
                    if layer not in LAYERS:
                        continue
                    statements = [item.strip() for item in rects.split(";") if item.strip()]
                    for statement in statements:
                        words = statement.split()
                        if words[0] != "RECT" or len(words) != 5:
                            raise AccessError(f"{path}: {cell} has '{statement}' on {layer}, which this check "
                                              f"does not read")
                        x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:])
                        shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), pin))
            cells[cell] = ((round(float(size.group(1)) * units), round(float(size.group(2)) * units)), shapes)
    return cells


def place(box, origin, orientation, size):
    width, height = size
    x1, y1, x2, y2 = box
    placed = {"N": (x1, y1, x2, y2), "S": (width - x2, height - y2, width - x1, height - y1),
              "FN": (width - x2, y1, width - x1, y2), "FS": (x1, height - y2, x2, height - y1)}
    if orientation not in placed:
        raise AccessError(f"orientation {orientation} is not read by this check")
    x1, y1, x2, y2 = placed[orientation]
    return origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2


# Pins to reach

def spare_pins(layout, directions, cells):
    """Tied inputs and open outputs of the spare cells and revision ties,
    as (instance, pin, kind, net)."""
    pin_net = {}
    for net, members in layout.nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
    tie_nets = set()
    for net, members in layout.nets.items():
        if any(layout.components.get(instance, ("",))[0] in TIES and TIES[layout.components[instance][0]] == pin
               for instance, pin in members):
            tie_nets.add(net)
    found = []
    for name in sorted(layout.components):
        if not (name.startswith("spare_") or spares.REVISION.match(name)):
            continue
        master = layout.components[name][0]
        if master not in cells or master not in directions:
            raise AccessError(f"{name} is a {master}, which the cell LEF does not hold")
        for pin, direction in sorted(directions[master].items()):
            if pin in ("VDD", "VSS"):
                continue
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and (net is None or len(layout.nets[net]) == 1):
                found.append((name, pin, "open", net))
            elif direction == "INPUT" and net in tie_nets:
                found.append((name, pin, "tied", net))
    return found


class Windows:
    """Areas round the cells under test, found by bucket."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.buckets = defaultdict(list)
        for number, box in enumerate(boxes):
            for key in self.keys(box):
                self.buckets[key].append(number)

    @staticmethod
    def keys(box):
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                yield column, row

    def hits(self, box):
        found = set()
        for key in self.keys(box):
            for number in self.buckets.get(key, ()):
                if number not in found and overlaps(box, self.boxes[number]):
                    found.add(number)
        return found


def gather(windows, layout, def_text, cells, vias, widths, rule_widths, units):
    """Every shape on Metal1 to Metal3 and their cuts that lies in a window,
    by window, as (layer, box, owner)."""
    near = defaultdict(list)

    # Add the cells' own shapes
    count = 0
    for name, (master, status, x, y, orientation) in layout.components.items():
        if master not in cells:
            raise AccessError(f"{name} is a {master}, which no cell LEF holds")
        if status == "UNPLACED":
            raise AccessError(f"{name} has no place in the DEF")
        size, shapes = cells[master]
        origin = (round(x * units), round(y * units))
        outline = place((0, 0, size[0], size[1]), origin, "N", size)
        found = windows.hits(outline)
        if not found:
            continue
        for layer, box, pin in shapes:
            placed = place(box, origin, orientation, size)
            for number in found:
                if overlaps(placed, windows.boxes[number]):
                    near[number].append((layer, placed, ("cell", name, pin)))
                    count += 1
    log(f"{count} cell shapes near the pins")

    # Add the routed and special nets
    for section, kind in (("NETS", "net"), ("SPECIALNETS", "power")):
        count = 0
        text = Layout.section(def_text, section)
        if not text.strip():
            raise AccessError(f"the DEF has no {section} section")
        for net, layer, box, _ in spares.routed_shapes(text, vias, widths, set(LAYERS),
                                                        rule_widths if kind == "net" else None):
            for number in windows.hits(box):
                near[number].append((layer, box, (kind, net)))
                count += 1
        log(f"{count} shapes of {section} near the pins")

    # Add the routing blockages
    count = 0
    for layer, box in read_blockages(def_text):
        if layer not in LAYERS:
            continue
        for number in windows.hits(box):
            near[number].append((layer, box, ("blockage", box)))
            count += 1
    log(f"{count} blockages near the pins")
    return near


def owner_text(layer, owner, units):
    if owner[0] == "net":
        return f"{layer} of net {owner[1]}"
    if owner[0] == "power":
        return f"{layer} of power net {owner[1]}"
    if owner[0] == "blockage":
        return f"{layer} blockage {box_text(owner[1], units)}"
    if owner[2] is None:
        return f"{layer} obstruction of {owner[1]}"
    return f"{layer} of {owner[1]}/{owner[2]}"


class Rules:
    def __init__(self, spacing, landings1, landings2, wire_half):
        self.spacing = spacing
        self.landings1 = landings1
        self.landings2 = landings2
        self.wire_half = wire_half


def forbidden(shape, x, obstacle, spacing):
    """Open interval of y at which a shape moved to (x, y) comes nearer an
    obstacle than the spacing, corner to corner measured straight, or None."""
    gap_x = max(0, obstacle[0] - (x + shape[2]), (x + shape[0]) - obstacle[2])
    if gap_x >= spacing:
        return None
    need = spacing if gap_x == 0 else ceil_sqrt(spacing * spacing - gap_x * gap_x)
    return obstacle[1] - shape[3] - need, obstacle[3] - shape[1] + need


def free_spans(low, high, intervals, grid):
    """Closed spans of grid points in [low, high] outside open intervals."""
    spans = []
    start = low
    for lower, upper in sorted(intervals):
        if upper <= start:
            continue
        if lower >= high:
            break
        if lower >= start:
            spans.append((start, lower))
        start = max(start, upper)
    if start <= high:
        spans.append((start, high))
    snapped = []
    for first, last in spans:
        first = -(-first // grid) * grid
        last = last // grid * grid
        if first <= last:
            snapped.append((first, last))
    return snapped


def subtract(spans, intervals, grid):
    """Closed spans less some open intervals, snapped to the grid."""
    found = []
    for first, last in spans:
        found += free_spans(first, last, intervals, grid)
    return found


def reach_pin(pin_boxes, cell_box, obstacles, rules, vias, tracks, grid):
    """A way from the pin up to Metal2 or Metal3, or the obstacles in the
    way of every way tried. The Via1 sits on a Metal2 track. The Metal2
    may jog along the Via1's row to another track over the cell, then runs
    along that track past the top or bottom edge of the cell or to a Via2
    on a Metal3 track within the cell."""
    bottom, top = cell_box[1], cell_box[3]
    half = rules.wire_half
    metal2 = [(box, owner) for layer, box, owner in obstacles if layer == "Metal2"]
    landing_blockers = set()
    route_blockers = set()
    landed = False
    columns = on_tracks(tracks[("Metal2", "X")], cell_box[0], cell_box[2])
    rows = on_tracks(tracks[("Metal3", "Y")], bottom, top)
    via2_clear = {}
    for pin_box in pin_boxes:
        for via in rules.landings1:
            shapes = vias[via]
            cut = shapes["Via1"][0]
            low = pin_box[1] - cut[1]
            high = pin_box[3] - cut[3]
            if low > high:
                continue
            parts = [(layer, shapes[layer][0]) for layer in ("Metal1", "Via1", "Metal2")]
            for x in on_tracks(tracks[("Metal2", "X")], pin_box[0] - cut[0], pin_box[2] - cut[2]):

                # Find where the Via1 lands
                intervals = []
                for layer, shape in parts:
                    for obstacle_layer, box, owner in obstacles:
                        if obstacle_layer != layer:
                            continue
                        interval = forbidden(shape, x, box, rules.spacing[layer])
                        if interval:
                            intervals.append(interval)
                            if interval[0] < high and interval[1] > low:
                                landing_blockers.add((layer, owner))
                spans = free_spans(low, high, intervals, grid)
                if not spans:
                    continue
                landed = True

                for column in sorted(columns, key=lambda value: (abs(value - x), value)):

                    # Jog along the Via1's row to the track
                    reachable = spans
                    if column != x:
                        jog = (min(column, x) - x - half, -half, max(column, x) - x + half, half)
                        blocking = []
                        for box, owner in metal2:
                            interval = forbidden(jog, x, box, rules.spacing["Metal2"])
                            if interval:
                                blocking.append(interval)
                                if any(interval[0] < last and interval[1] > first for first, last in spans):
                                    route_blockers.add(("Metal2", owner))
                        reachable = subtract(spans, blocking, grid)
                        if not reachable:
                            continue

                    # Run along the track to an edge of the cell or a Via2
                    wire = (-half, 0, half, 0)
                    runs = []
                    for box, owner in metal2:
                        interval = forbidden(wire, column, box, rules.spacing["Metal2"])
                        if interval:
                            runs.append((interval, owner))
                    targets = [(top, "Metal2 to the top edge", None), (bottom, "Metal2 to the bottom edge", None)]
                    targets += [(y, "Via2", via2) for y in rows for via2 in rules.landings2]
                    for target, kind, via2 in targets:
                        if via2:
                            key = (column, target, via2)
                            if key not in via2_clear:
                                parts2 = [(layer, vias[via2][layer][0]) for layer in ("Metal2", "Via2", "Metal3")]
                                found = set()
                                for layer, shape in parts2:
                                    for obstacle_layer, box, owner in obstacles:
                                        interval = forbidden(shape, column, box, rules.spacing[layer]) \
                                            if obstacle_layer == layer else None
                                        if interval and interval[0] < target < interval[1]:
                                            found.add((layer, owner))
                                via2_clear[key] = found
                            if via2_clear[key]:
                                route_blockers |= via2_clear[key]
                                continue
                        lowest = max([interval[1] for interval, _ in runs if interval[0] < target], default=low)
                        highest = min([interval[0] for interval, _ in runs if interval[1] > target], default=high)
                        for first, last in reachable:
                            for start, end in ((max(first, lowest), min(last, target)),
                                               (max(first, target), min(last, highest))):
                                start = -(-start // grid) * grid
                                if start <= end:
                                    return {"via": via, "x": x, "y": start, "column": column, "to": target,
                                            "kind": kind, "via2": via2}, set()

                        # Name what stands between the nearest landing and the target
                        nearest = min((min(max(target, first), last) for first, last in reachable),
                                      key=lambda value: abs(value - target))
                        for (lower, upper), owner in runs:
                            if lower < max(nearest, target) and upper > min(nearest, target):
                                route_blockers.add(("Metal2", owner))
    if not landed:
        return None, landing_blockers or {("none", None)}
    return None, route_blockers


def describe(route, units):
    text = f"{route['via']} at {um(route['x'], units)} {um(route['y'], units)}"
    if route["column"] != route["x"]:
        text += f", Metal2 over to {um(route['column'], units)}"
    if route["via2"]:
        return text + f", Metal2 to {route['via2']} at {um(route['column'], units)} {um(route['to'], units)}"
    return text + f", {route['kind']} at {um(route['to'], units)}"


def main():
    lef_folder = netlist.PLATFORM_LEF
    parser = argparse.ArgumentParser(description="Check that every tied input and open output of the spare "
                                                 "cells and revision ties can be reached on Metal1 to Metal3.")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout, such as the final DEF")
    parser.add_argument("--tech-lef", default=os.path.join(lef_folder, "sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", action="append", help="cell LEF, repeated (default: the standard cells "
                                                            "and the SRAM)")
    args = parser.parse_args()
    cell_lefs = args.cell_lef or netlist.CELL_LEFS
    started = time.time()

    try:
        for path in [args.layout, args.tech_lef] + cell_lefs:
            if not os.path.isfile(path):
                raise AccessError(f"{path} does not exist")

        # Read the kit's rules
        log(f"reading {args.tech_lef}")
        tech_text = open(args.tech_lef).read()
        rules = spares.layer_rules(args.tech_lef, METALS)
        log(f"reading {args.layout}")
        def_text = open(args.layout).read()
        layout = Layout(args.layout)
        units = round(layout.units)
        grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", tech_text, re.M)
        grid = max(1, round(float(grid.group(1)) * units)) if grid else 1
        spacing = {layer: round(rules[layer][1] * units) for layer in METALS}
        spacing["Via1"] = round(cut_spacing(tech_text, "Via1") * units)
        spacing["Via2"] = round(cut_spacing(tech_text, "Via2") * units)
        widths = {layer: round(rules[layer][0] * units) for layer in METALS}
        vias = via_geometry(args.tech_lef, def_text, units)
        kit_vias = spares.via_shapes(args.tech_lef, "", units)
        landings1 = single_cuts(kit_vias, "Metal1", "Via1", "Metal2")
        landings2 = single_cuts(kit_vias, "Metal2", "Via2", "Metal3")
        if not landings1 or not landings2:
            raise AccessError("the tech LEF has no single-cut Via1 or Via2")
        log("spacing " + ", ".join(f"{layer} {um(value, units)}" for layer, value in spacing.items())
            + f" um, Via1 {', '.join(landings1)}, Via2 {', '.join(landings2)}")
        rule_widths = {}
        for rule, body in re.findall(r"^\s*- (\S+)(.*?);", Layout.section(def_text, "NONDEFAULTRULES"),
                                     re.M | re.S):
            for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body):
                rule_widths[(rule, layer)] = int(width)
        tracks = read_tracks(def_text)
        for key in (("Metal2", "X"), ("Metal3", "Y")):
            if not tracks.get(key):
                raise AccessError(f"the DEF has no {key[0]} tracks along {key[1]}")

        # List the pins
        log(f"reading {', '.join(cell_lefs)}")
        cells = cell_shapes(cell_lefs, units)
        directions = netlist.lef_pins(cell_lefs)
        pins = spare_pins(layout, directions, cells)
        tied = sum(1 for _, _, kind, _ in pins if kind == "tied")
        log(f"{len(pins)} pins to reach: {tied} tied inputs, {len(pins) - tied} open outputs")
        if not pins:
            raise AccessError("the layout has no spare or revision pins")

        # Gather the shapes round each cell
        names = sorted({name for name, _, _, _ in pins})
        outlines = {}
        for name in names:
            master, _, x, y, orientation = layout.components[name]
            size = cells[master][0]
            outlines[name] = place((0, 0, size[0], size[1]), (round(x * units), round(y * units)), "N", size)
        windows = Windows([(box[0] - MARGIN, box[1] - MARGIN, box[2] + MARGIN, box[3] + MARGIN)
                           for box in (outlines[name] for name in names)])
        near = gather(windows, layout, def_text, cells, vias, widths, rule_widths, units)
    except (OSError, AccessError, AttributeError, KeyError, IndexError, ValueError) as error:
        log(f"FAIL, cannot read the inputs: {error!r}")
        return 1
    read = time.time()
    log(f"read in {read - started:.1f} s")

    # Judge each pin
    rules = Rules(spacing, landings1, landings2, widths["Metal2"] // 2)
    window_of = {name: number for number, name in enumerate(names)}
    failures = []
    owned = 0
    for name, pin, kind, net in pins:
        master, _, x, y, orientation = layout.components[name]
        size, shapes = cells[master]
        origin = (round(x * units), round(y * units))
        boxes = [place(box, origin, orientation, size) for layer, box, owner in shapes
                 if layer == "Metal1" and owner == pin]
        obstacles = []
        for layer, box, owner in near.get(window_of[name], []):
            if owner[0] == "cell" and owner[1:] == (name, pin):
                continue
            if owner[0] in ("net", "power") and net is not None and owner[1] == net:
                continue

            # The flow obstructs Metal2 over an open pin with copies of the
            # pin's Metal1 boxes, and takes them away when the pin is used
            if owner[0] == "blockage" and layer == "Metal2" and box in boxes:
                owned += 1
                continue
            obstacles.append((layer, box, owner))
        route, blockers = reach_pin(boxes, outlines[name], obstacles, rules, vias, tracks, grid)
        if route:
            log(f"  {name}  {pin}  {kind}  yes  {describe(route, units)}")
            continue
        if ("none", None) in blockers:
            reason = "no Via1 cut fits inside the pin on a Metal2 track"
        else:
            reason = ", ".join(sorted(owner_text(layer, owner, units) for layer, owner in blockers))
        log(f"  {name}  {pin}  {kind}  no  blocked by {reason}")
        failures.append((name, pin, kind, reason))

    log(f"{owned} Metal2 blockages lie exactly on the Metal1 of the pin under test and were set aside for it")
    log(f"judged in {time.time() - read:.1f} s, {time.time() - started:.1f} s in all")
    log(f"{len(pins) - len(failures)} of {len(pins)} pins reached")
    for name, pin, kind, reason in failures:
        log(f"FAIL {name}/{pin} ({kind}) cannot be reached: blocked by {reason}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
