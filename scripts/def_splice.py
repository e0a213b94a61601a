#!/usr/bin/env python3
"""Net wiring cut from a DEF, spliced into it and compared"""

import argparse
import os
import re
import sys
from collections import Counter

ENTRY = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
CUT_LAYER = re.compile(r"(Cont|Via|TopVia)")
BLOCKED = ("Metal4", "Metal5")
BLOCKED_CUTS = ("Via3", "Via4")


class SpliceError(Exception):
    pass


def log(text):
    print(f"def_splice: {text}", flush=True)


class Def:
    """A DEF file as text, with its nets and components as entries by name."""

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        units = [line for line in self.lines[:200] if line.startswith("UNITS DISTANCE MICRONS")]
        self.units = int(units[0].split()[3]) if units else 1000
        self.sections = {}
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES"):
            self.sections[name] = self._section(name)
        if self.sections["NETS"] is None:
            raise SpliceError(f"{path} has no NETS section")

    def _section(self, name):
        start = None
        for number, line in enumerate(self.lines):
            if start is None and re.match(rf"{name} \d+ ;", line):
                start = number + 1
            elif start is not None and line.strip() == f"END {name}":
                return start, number, self._entries(start, number)
        return None

    def _entries(self, start, end):
        entries = {}
        name = None
        for number in range(start, end):
            match = ENTRY.match(self.lines[number])
            if name is None and match:
                name = match.group(1)
                first = number
            if name is not None and self.lines[number].rstrip().endswith(";"):
                if name in entries:
                    raise SpliceError(f"{self.path} has {name} twice")
                entries[name] = (first, number + 1)
                name = None
        if name is not None:
            raise SpliceError(f"{self.path}: the entry of {name} has no end")
        return entries

    def die_area(self):
        for line in self.lines[:200]:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                return tuple(int(value) for value in match.groups())
        raise SpliceError(f"{self.path} has no rectangular DIEAREA")

    def entries(self, section):
        return self.sections[section][2] if self.sections[section] else {}

    def text(self, section, name):
        first, last = self.entries(section)[name]
        return "\n".join(self.lines[first:last])

    def rule_widths(self):
        """Wire widths of the non-default rules, by rule and layer."""
        widths = {}
        for name in self.entries("NONDEFAULTRULES"):
            text = self.text("NONDEFAULTRULES", name)
            widths[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        return widths

    def via_layers(self):
        """Layers of the vias that the DEF defines."""
        layers = {}
        for name in self.entries("VIAS"):
            text = self.text("VIAS", name)
            found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            found = [layer for group in found for layer in group]
            found += re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
            layers[name] = set(found)
        return layers


def split_net(text):
    """Pins of a net entry, and its wiring as statements, one a path."""
    words = text.replace("\n", " ").split()
    name = words[1]
    body = " ".join(words[2:])
    head, _, rest = body.partition(" + ")
    pins = sorted(PIN.findall(head))
    statements = []
    if rest:
        parts = ("+ " + rest).rstrip(" ;").split(" + ")
        for part in parts:
            part = part.lstrip("+ ").strip()
            keyword = part.split()[0] if part else ""
            if keyword not in WIRING:
                continue
            for path in re.split(r"\s+NEW\s+", part[len(keyword):].strip()):
                if path:
                    statements.append(" ".join(path.split()))
    return name, pins, statements


def lef_via_layers(path):
    layers = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "VIA" and len(words) >= 2 and name is None:
                name = words[1]
                layers[name] = set()
            elif name is not None and keyword == "LAYER" and len(words) >= 2:
                layers[name].add(words[1])
            elif name is not None and keyword == "END" and len(words) >= 2 and words[1] == name:
                name = None
    return layers


def lef_widths(path, units):
    """Default wire width of each routing layer, in database units."""
    widths = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif layer is not None and len(words) == 3 and words[0].upper() == "WIDTH" and words[2] == ";" \
                    and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif len(words) >= 2 and words[0].upper() == "END" and words[1] == layer:
                layer = None
    return widths


def statement_shapes(statement, width, default_width):
    """Rectangles and via of one path of a net's wiring, as drawn."""
    layer, points, via, rect, keywords = read_path(statement)
    for word in ("STYLE", "TAPERRULE"):
        if word in keywords:
            raise SpliceError(f"{word} in '{statement}' is not read")
    if "TAPER" in keywords:
        width = default_width
    rects = []
    if rect is not None:
        (x, y), (dx1, dy1, dx2, dy2) = rect
        rects.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    half = width // 2
    points = [(x, y, half if extension is None else extension) for x, y, extension in points]
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if (x1, y1) > (x2, y2):
            (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
        if y1 == y2:
            rects.append((layer, (x1 - e1, y1 - half, x2 + e2, y1 + half)))
        elif x1 == x2:
            rects.append((layer, (x1 - half, y1 - e1, x1 + half, y2 + e2)))
        else:
            raise SpliceError(f"'{statement}' is not drawn along x or y")
    return rects, via


def statement_layers(statement, vias):
    """Layers that one path of a net's wiring draws on."""
    layer, points, via, rect = parse_statement(statement)
    layers = {layer} if len(points) > 1 or rect is not None else set()
    if via is not None:
        if via not in vias:
            raise SpliceError(f"via {via} is not defined in the LEF or the DEF")
        layers |= vias[via]
    return layers


def read_path(statement):
    """Layer, points with their extensions, via at its point, patch at its
    point and the keywords of one path of a net's wiring."""
    words = statement.split()
    layer = words[0]
    points = []
    via = None
    rect = None
    keywords = set()
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y, int(values[2]) if len(values) > 2 else None))
            index = end + 1
        elif word in ("RECT", "VIRTUAL"):
            end = words.index(")", index)
            if word == "RECT":
                rect = (points[-1][:2], tuple(int(value) for value in words[index + 2:end]))
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            keywords.add(word)
            index += 2
        elif word == "TAPER":
            keywords.add(word)
            index += 1
        else:
            via = (word, points[-1][0], points[-1][1])
            index += 1
    return layer, points, via, rect, keywords


def parse_statement(statement):
    """Layer, points, via and patch of one path of a net's wiring."""
    layer, points, via, rect, _ = read_path(statement)
    return layer, [(x, y) for x, y, _ in points], via and via[0], rect and rect[1]


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def statement_box(points, rect, half_width):
    """Outline of a path, or of a patch, in database units."""
    if rect is not None:
        x, y = points[-1]
        return x + rect[0], y + rect[1], x + rect[2], y + rect[3]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs) - half_width, min(ys) - half_width, max(xs) + half_width, max(ys) + half_width


def ends(statement, vias):
    """Points where a path can meet others: its ends on its layer, and its via
    on each metal layer of the via."""
    layer, points, via, rect = parse_statement(statement)
    if rect is not None:
        return []
    found = [(layer, points[0]), (layer, points[-1])] if len(points) > 1 else []
    if via is not None:
        found += [(via_layer, points[-1]) for via_layer in sorted(vias[via]) if not CUT_LAYER.match(via_layer)]
    return found


def touches(statement, layer, point, vias):
    """Whether a path of the wiring reaches a point on a layer."""
    own_layer, points, via, rect = parse_statement(statement)
    if rect is not None:
        return False
    if via is not None and points[-1] == point and layer in vias[via]:
        return True
    if own_layer != layer:
        return False
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2):
            return True
    return False


def net_parts(head):
    """Pins, use and non-default rule of a net entry's head."""
    body = head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""
    pins, _, properties = body.partition(" + ")
    use = re.search(r"\bUSE (\S+)", properties)
    rule = re.search(r"\bNONDEFAULTRULE (\S+)", properties)
    return pins.strip(), use.group(1) if use else "SIGNAL", rule.group(1) if rule else None


def special_entry(name, pins, use, rects, vias_at):
    """A net as special wiring that holds its shapes as drawn."""
    lines = [f"    - {name} {pins}".rstrip()]
    for number, (via, layer, x, y) in enumerate(vias_at):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    for layer, box in rects:
        for x1, y1, x2, y2 in even_sided(box):
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines.append(f"      + USE {use} ;")
    return "\n".join(lines)


def even_sided(box):
    """A rectangle as overlapping parts with one side of even length each,
    which the router's DEF reader wants of a special wire."""
    x1, y1, x2, y2 = box
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [box]
    if x2 - x1 >= 3:
        return [(x1, y1, x2 - 1, y2), (x2 - 2, y1, x2, y2)]
    if y2 - y1 >= 3:
        return [(x1, y1, x2, y2 - 1), (x1, y2 - 2, x2, y2)]
    return [(x1, y1, x1 + 2, y2)]


def clipped(box, gap):
    """Parts of a rectangle outside a gap, cut along its long side."""
    if not overlaps(box, gap):
        return [box]
    x1, y1, x2, y2 = box
    parts = []
    if x2 - x1 >= y2 - y1:
        if x1 < gap[0]:
            parts.append((x1, y1, gap[0], y2))
        if x2 > gap[2]:
            parts.append((gap[2], y1, x2, y2))
    else:
        if y1 < gap[1]:
            parts.append((x1, y1, x2, gap[1]))
        if y2 > gap[3]:
            parts.append((x1, gap[3], x2, y2))
    return parts


def blocked_area(die, holes, margin):
    """The die less the holes grown by a margin, as rectangles in bands."""
    grown = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in holes]
    edges = sorted({die[1], die[3]} | {y for box in grown for y in (box[1], box[3]) if die[1] < y < die[3]})
    boxes = []
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((box[0], box[2]) for box in grown if box[1] <= bottom and box[3] >= top)
        x = die[0]
        for left, right in covered + [(die[2], die[2])]:
            if left > x:
                boxes.append((x, bottom, min(left, die[2]), top))
            x = max(x, right)
    return boxes


def hold(args):
    """Take each moved net's wiring away, and cut any freed net off the new
    pins that it covers, then write the scratch DEF in which every other net
    is special wiring, each moved net keeps its pins, and each freed net a pin
    at each of its joins, with a stand-in net for the rest of its wiring."""
    start = Def(args.into)
    vias = lef_via_layers(args.lef)
    vias.update(start.via_layers())
    widths = lef_widths(args.lef, start.units)
    rules = start.rule_widths()
    free = set(args.free.split()) if args.free else set()

    def shapes(name, statements):
        _, _, rule = net_parts(net_head(start.text("NETS", name))[0])
        rects = []
        vias_at = []
        for statement in statements:
            layer = statement.split()[0]
            width = rules.get(rule, {}).get(layer, widths.get(layer))
            if width is None:
                raise SpliceError(f"layer {layer} of net {name} has no width")
            found, via = statement_shapes(statement, width, widths[layer])
            rects += found
            if via is not None:
                if via[0] not in vias:
                    raise SpliceError(f"via {via[0]} is not defined in the LEF or the DEF")
                vias_at.append((via[0], layer, via[1], via[2]))
        return rects, vias_at

    # The moves: each net's old pin, to cut it off, and its new pin. A moved
    # net is routed again whole, since a join between its kept wiring and the
    # new wiring can leave a notch that the router, seeing the kept part as
    # another net's, does not mend.
    cuts = []
    new_pins = {}
    whole = set()
    with open(args.moves) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            name = words[0]
            whole.add(name)
            cuts.append((name, {"Metal1", "Via1"}, tuple(int(value) for value in words[1:5])))
            new_pins.setdefault(name, []).append((words[5], tuple(int(value) for value in words[6:10])))
    if not cuts:
        raise SpliceError(f"{args.moves} names no net")

    # The rewired nets: each new or cut one is routed again whole, and each
    # that only gained pins keeps its wiring and gets branches to them
    branch = set()
    renewed = set()
    if args.changes:
        with open(args.changes) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("whole", "branch") and len(words) == 2:
                    (renewed if words[0] == "whole" else branch).add(words[1])
                elif words[0] == "pin" and len(words) == 7:
                    new_pins.setdefault(words[1], []).append((words[2], tuple(int(value) for value in words[3:7])))
                else:
                    raise SpliceError(f"{args.changes}: cannot read '{line.strip()}'")
        for name in sorted(renewed | branch):
            if name not in start.entries("NETS"):
                raise SpliceError(f"net {name} is not in {args.into}")
        for name in new_pins:
            if name not in renewed | branch | whole:
                raise SpliceError(f"{args.changes} gives net {name} a new pin but does not route it")
        if (renewed | branch) & whole:
            raise SpliceError(f"nets {' '.join(sorted((renewed | branch) & whole))} are both moved and rewired")

    # Find the held Metal2 that covers a new pin, which only a freed net may
    problems = []
    net_shapes = {}
    for name in start.entries("NETS"):
        head, statements = net_head(start.text("NETS", name))
        if not statements:
            continue
        net_shapes[name] = shapes(name, statements)
        rects, _ = net_shapes[name]
        if name in renewed:
            continue
        for owner, pins in new_pins.items():
            for pin, area in pins:
                if owner == name or not any(layer == "Metal2" and overlaps(box, area) for layer, box in rects):
                    continue
                label = pin.replace("\\", "")
                if name in free:
                    log(f"Metal2 of {name} covers pin {label}, and gives way")
                    cuts.append((name, {"Metal2"}, (area[0] - args.margin, area[1] - args.margin,
                                                     area[2] + args.margin, area[3] + args.margin)))
                else:
                    problems.append(f"Metal2 of {name} covers pin {label}, and the net is held")
    for problem in problems:
        log(problem)
    if problems:
        raise SpliceError(f"{len(problems)} new pins lie under held wiring, which a freed net can clear")

    # Cut, and find where the rest must be joined again
    kept_by_net = {}
    joins = []
    for name, layers, area in cuts:
        if name not in start.entries("NETS"):
            raise SpliceError(f"net {name} is not in {args.into}")
        head, statements = net_head(start.text("NETS", name))
        statements = kept_by_net.get(name, statements)
        removed = []
        kept = []
        for statement in statements:
            layer, points, via, rect = parse_statement(statement)
            if via is not None and via not in vias:
                raise SpliceError(f"via {via} is not defined in the LEF or the DEF")
            drawn = vias[via] if via is not None else set()
            if len(points) > 1 or rect is not None:
                drawn = drawn | {layer}
            box = statement_box(points, rect, 0 if rect is not None else args.reach)
            (removed if drawn & layers and overlaps(box, area) else kept).append(statement)
        if not removed:
            raise SpliceError(f"net {name} has no wiring on {','.join(sorted(layers))} in {area}")
        if name in whole:
            removed, kept = removed + kept, []
        found = []
        for gone in removed:
            for other in kept:
                for contact in [point for point in ends(gone, vias) if touches(other, *point, vias)] + \
                        [point for point in ends(other, vias) if touches(gone, *point, vias)]:
                    if contact not in found:
                        found.append(contact)
        joins += [(name, layer, x, y) for layer, (x, y) in found]
        kept_by_net[name] = kept
        log(f"{name}: {len(removed)} paths cut, {len(kept)} kept, joined again at "
            + (", ".join(f"{layer} ( {x} {y} )" for layer, (x, y) in found) or "no point"))

    allowed = set(args.layers.split(",")) if args.layers else None
    for name in sorted(renewed):
        _, statements = net_head(start.text("NETS", name))
        wired = set()
        for statement in statements:
            wired |= statement_layers(statement, vias)
        if allowed is not None and wired - allowed:
            raise SpliceError(f"net {name} would be routed again whole, but has wiring on "
                              f"{', '.join(sorted(wired - allowed))}, outside {args.layers}")
        kept_by_net[name] = []
        log(f"{name}: {len(statements)} paths cut, routed again whole")

    # Metal4, Metal5 and their vias are blocked in the routing session but
    # round the kept wiring of the nets that get branches. A kept via's hole
    # leaves no room for a second cut, so a branch cannot climb to Metal4.
    holes = {layer: [] for layer in BLOCKED + BLOCKED_CUTS}
    for name in sorted(branch):
        rects, vias_at = net_shapes.get(name, ([], []))
        for layer, box in rects:
            if layer in BLOCKED:
                holes[layer].append(box)
        for via, _, x, y in vias_at:
            for layer in vias[via] & set(holes):
                holes[layer].append((x - args.via_reach, y - args.via_reach, x + args.via_reach, y + args.via_reach))
    blockages = []
    for layer, boxes in holes.items():
        margin = args.hole if layer in BLOCKED else 0
        for box in blocked_area(start.die_area(), boxes, margin):
            blockages.append(f"{layer} {' '.join(str(value) for value in box)}")
    with open(args.blockages, "w") as stream:
        stream.write("\n".join(blockages) + "\n")
    log(f"{len(branch)} nets keep their wiring for branches; {len(blockages)} blockages on "
        f"{', '.join(BLOCKED + BLOCKED_CUTS)} leave {sum(len(boxes) for boxes in holes.values())} holes")

    # The cut DEF, into which the new wiring is spliced later
    replaced = {name: net_text(net_head(start.text("NETS", name))[0], kept) for name, kept in kept_by_net.items()}
    write_replaced(start, replaced, args.output)

    # The scratch DEF: held nets and stand-ins as special wiring, cut nets
    # with their new pins and joins
    special = []
    nets = []
    for name in sorted(branch):
        head, statements = net_head(start.text("NETS", name))
        nets.append(net_text(head, statements))
    for name in start.entries("NETS"):
        if name in kept_by_net or name in branch:
            continue
        head, _ = net_head(start.text("NETS", name))
        pins, use, _ = net_parts(head)
        special.append(special_entry(name, pins, use, *net_shapes.get(name, ([], []))))
    ports = []
    for number, name in enumerate(kept_by_net, 1):
        head, _ = net_head(start.text("NETS", name))
        pins, use, _ = net_parts(head)
        mine = [pin for pin, _ in new_pins.get(name, [])]
        terms = [f"( {pin.rsplit('/', 1)[0]} {pin.rsplit('/', 1)[1]} )" for pin in mine]
        if not kept_by_net[name]:
            # Nothing kept: the router connects every pin of the net
            terms += [f"( {inst} {term} )" for inst, term in PIN.findall(pins) if f"{inst}/{term}" not in mine]
            nets.append(f"    - {name} {' '.join(terms)} + USE {use} ;")
            continue
        rest = " ".join(f"( {inst} {term} )" for inst, term in PIN.findall(pins)
                        if f"{inst}/{term}" not in mine)
        gaps = []
        for count, (owner, layer, x, y) in enumerate(joins, 1):
            if owner != name:
                continue
            port = f"eco_join_{count}"
            terms.append(f"( PIN {port} )")
            ports.append(f"    - {port} + NET {name} + DIRECTION INOUT + USE {use} + LAYER {layer} "
                         f"( -{args.join} -{args.join} ) ( {args.join} {args.join} ) + FIXED ( {x} {y} ) N ;")
            reach = args.join + args.margin
            gaps.append((layer, (x - reach, y - reach, x + reach, y + reach)))
        rects, vias_at = shapes(name, kept_by_net[name])
        for layer, gap in gaps:
            rects = [(own, part) for own, box in rects
                     for part in (clipped(box, gap) if own == layer else [box])]
            vias_at = [item for item in vias_at
                       if not (layer in vias[item[0]] and overlaps((item[2], item[3], item[2], item[3]), gap))]
        special.append(special_entry(f"eco_rest_{number}", rest, use, rects, vias_at))
        nets.append(f"    - {name} {' '.join(terms)} + USE {use} ;")

    sections = {"PINS": ports, "SPECIALNETS": special, "NETS": nets}
    if not start.sections["PINS"] or not start.sections["SPECIALNETS"]:
        raise SpliceError(f"{args.into} lacks a PINS or SPECIALNETS section")
    lines = []
    number = 0
    while number < len(start.lines):
        line = start.lines[number]
        section = next((name for name in sections if re.match(rf"{name} \d+ ;", line)), None)
        if section is None:
            lines.append(line)
            number += 1
            continue
        first, last, entries = start.sections[section]
        kept_lines = [] if section == "NETS" else start.lines[first:last]
        lines.append(f"{section} {len(sections[section]) + (0 if section == 'NETS' else len(entries))} ;")
        lines += kept_lines + sections[section]
        number = last
    with open(args.scratch, "w") as stream:
        stream.write("\n".join(lines))
    with open(args.routed_nets, "w") as stream:
        stream.write("\n".join(list(kept_by_net) + sorted(branch)) + "\n")
    with open(args.routed_nets + ".branch", "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(branch)))
    log(f"{len(kept_by_net)} nets cut into {args.output}; {len(special)} special nets, {len(joins)} joins in "
        f"{args.scratch}")


def net_head(text):
    """The part of a net entry before its wiring, and the wiring's paths."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    body = text.rstrip().rstrip(";").rstrip()
    if match is None:
        return body, []
    head = body[:match.start()].rstrip()
    wiring = body[match.start():]
    if re.search(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", wiring):
        raise SpliceError(f"the wiring of {text.split()[1]} is followed by other properties")
    return head, split_net(text)[2]


def net_text(head, statements):
    if not statements:
        return head + " ;"
    lines = [head, "      + ROUTED " + statements[0]] + ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;"


def write_replaced(into, replaced, path):
    starts = {into.entries("NETS")[name][0]: name for name in replaced}
    lines = []
    number = 0
    while number < len(into.lines):
        if number in starts:
            name = starts[number]
            lines.append(replaced[name])
            number = into.entries("NETS")[name][1]
            continue
        lines.append(into.lines[number])
        number += 1
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def layer_changes(before, after, vias):
    """Layers on which two wirings of a net differ."""
    old = Counter(before)
    new = Counter(after)
    changed = set()
    for statement in (old - new) + (new - old):
        changed |= statement_layers(statement, vias)
    return changed


def read_names(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        raise SpliceError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise SpliceError(f"{path} names a net twice")
    return names


def splice(args):
    names = read_names(args.nets)
    into = Def(args.into)
    routed = Def(args.routed)
    vias = lef_via_layers(args.lef) if args.lef else {}
    vias.update(into.via_layers())
    allowed = set(args.layers.split(",")) if args.layers else None

    branch = set(read_names(args.branch)) if args.branch and os.path.getsize(args.branch) else set()
    replaced = {}
    for name in names:
        if name not in into.entries("NETS"):
            raise SpliceError(f"net {name} is not in {args.into}")
        if name not in routed.entries("NETS"):
            raise SpliceError(f"net {name} is not in {args.routed}")
        text = into.text("NETS", name)
        _, pins, _ = split_net(text)
        _, routed_pins, statements = split_net(routed.text("NETS", name))
        routed_pins = [pin for pin in routed_pins if pin[0] != "PIN"]
        if not set(routed_pins) <= set(pins):
            raise SpliceError(f"net {name} has pins {routed_pins} in {args.routed}, {pins} in {args.into}")
        head, kept = net_head(text)
        if not statements and len(pins) < 2:
            replaced[name] = net_text(head, [])
            log(f"{name}: {len(pins)} pin left, no wiring")
            continue
        if not statements:
            raise SpliceError(f"net {name} has no wiring in {args.routed}")

        # A net with branches comes back whole from the router, its kept
        # wiring among the rest
        if name in branch:
            changed = (Counter(statements) - Counter(kept)) + (Counter(kept) - Counter(statements))
            layers = set()
            for statement in changed:
                layers |= statement_layers(statement, vias)
            if allowed is not None and layers - allowed:
                raise SpliceError(f"net {name} changed on {', '.join(sorted(layers - allowed))}, outside "
                                  f"{args.layers}")
            replaced[name] = net_text(head, statements)
            log(f"{name}: {sum((Counter(statements) - Counter(kept)).values())} new paths on "
                f"{' '.join(sorted(layers))}, {sum((Counter(kept) & Counter(statements)).values())} of "
                f"{len(kept)} kept")
            continue

        layers = set()
        for statement in statements:
            layers |= statement_layers(statement, vias)
        if allowed is not None and layers - allowed:
            raise SpliceError(f"net {name} is wired on {', '.join(sorted(layers - allowed))}, outside "
                              f"{args.layers}")
        replaced[name] = net_text(head, kept + statements)
        log(f"{name}: {len(statements)} new paths on {' '.join(sorted(layers))}, {len(kept)} kept")

    write_replaced(into, replaced, args.output)
    log(f"{len(replaced)} nets spliced from {args.routed} into {args.output}")


def compare(args):
    start = Def(args.start)
    result = Def(args.result)
    vias = lef_via_layers(args.lef) if args.lef else {}
    vias.update(start.via_layers())
    vias.update(result.via_layers())
    expected = set(read_names(args.nets)) if args.nets else None
    problems = []

    # Cells and special nets stay as they were
    for section in ("COMPONENTS", "SPECIALNETS"):
        old = start.entries(section)
        new = result.entries(section)
        differ = sorted(name for name in set(old) | set(new)
                        if name not in old or name not in new
                        or start.text(section, name).split() != result.text(section, name).split())
        if differ:
            problems.append(f"{len(differ)} {section.lower()} differ, such as {differ[0]}")

    old = start.entries("NETS")
    new = result.entries("NETS")
    added = sorted(name for name in set(new) - set(old) if expected is not None and name in expected)
    for name in sorted(set(old) ^ set(new)):
        if name not in added:
            problems.append(f"net {name} is only in {args.start if name in old else args.result}")
    log(f"{len(added)} new nets: {' '.join(added)}")
    pins_changed = []
    wiring_changed = {}
    for name in added:
        _, _, new_wiring = split_net(result.text("NETS", name))
        wiring_changed[name] = layer_changes([], new_wiring, vias)
    for name in sorted(set(old) & set(new)):
        before = start.text("NETS", name)
        after = result.text("NETS", name)
        if before.split() == after.split():
            continue
        _, old_pins, old_wiring = split_net(before)
        _, new_pins, new_wiring = split_net(after)
        if old_pins != new_pins:
            pins_changed.append(name)
        if Counter(old_wiring) != Counter(new_wiring):
            wiring_changed[name] = layer_changes(old_wiring, new_wiring, vias)

    log(f"pins changed on {len(pins_changed)} nets: {' '.join(pins_changed)}")
    log(f"wiring changed on {len(wiring_changed)} nets:")
    for name, layers in wiring_changed.items():
        log(f"  {name} on {' '.join(sorted(layers))}")
    layers = set().union(*wiring_changed.values()) if wiring_changed else set()
    log(f"layers changed: {' '.join(sorted(layers)) or 'none'}")
    if expected is not None:
        for name in sorted(set(wiring_changed) - expected):
            problems.append(f"net {name} has new wiring but is not one of {args.nets}")
    if args.layers and layers - set(args.layers.split(",")):
        problems.append(f"wiring changed on {', '.join(sorted(layers - set(args.layers.split(','))))}, outside "
                        f"{args.layers}")
    for problem in problems:
        log(f"FAIL, {problem}")
    if problems:
        raise SpliceError(f"{len(problems)} differences beyond the change")
    log("PASS")


def main():
    parser = argparse.ArgumentParser(description="Splice the wiring of routed nets into a DEF, or compare the nets "
                                     "of two DEFs.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="take the listed nets' entries from a routed DEF")
    command.add_argument("--into", required=True, help="DEF whose listed nets have no wiring")
    command.add_argument("--routed", required=True, help="DEF in which the listed nets are routed")
    command.add_argument("--nets", required=True, help="file that names the nets, one a line")
    command.add_argument("--lef", help="technology LEF, for the layers of its vias")
    command.add_argument("--layers", help="layers, by comma, that the nets may be wired on")
    command.add_argument("--branch", help="file that names the nets whose routed wiring includes their kept wiring")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("hold", help="take the moved nets' wiring away and write the scratch DEF")
    command.add_argument("--into", required=True, help="DEF whose nets have moved")
    command.add_argument("--moves", required=True, help="file with a net, its old pin's box, its new pin and that "
                         "pin's box a line")
    command.add_argument("--free", help="held nets, by space, that may give way where they cover a new pin")
    command.add_argument("--changes", help="rewired nets: 'whole NET' or 'branch NET', and 'pin NET PIN X0 Y0 X1 Y1' "
                         "for each new pin")
    command.add_argument("--layers", help="layers, by comma, that a net routed again whole may be wired on")
    command.add_argument("--blockages", required=True, help="file for the blockages of the routing session")
    command.add_argument("--hole", type=int, default=300, help="room round kept wiring in the blockages")
    command.add_argument("--via-reach", type=int, default=600, help="half size of a kept via's hole in the blockages")
    command.add_argument("--lef", required=True, help="technology LEF, for widths and the layers of its vias")
    command.add_argument("--reach", type=int, default=100, help="half width of a path, in database units")
    command.add_argument("--join", type=int, default=100, help="half size of a join's pin, in database units")
    command.add_argument("--margin", type=int, default=400, help="room round a join and a covered pin")
    command.add_argument("--scratch", required=True, help="scratch DEF to route in")
    command.add_argument("--routed-nets", required=True, help="file for the names of the nets to route")
    command.add_argument("-o", "--output", required=True, help="cut DEF")
    command = commands.add_parser("compare", help="list the nets whose pins or wiring differ")
    command.add_argument("--start", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--nets", help="file that names the only nets whose wiring may differ")
    command.add_argument("--lef", help="technology LEF, for the layers of its vias")
    command.add_argument("--layers", help="layers, by comma, on which the wiring may differ")
    args = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "compare": compare}[args.command](args)
    except (OSError, ValueError, SpliceError) as error:
        log(f"FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
