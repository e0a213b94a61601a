#!/usr/bin/env python3
"""Spare cells and revision ties against the stages that placed them"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
import netlist  # noqa: E402
from check_floorplan import ROW_HEIGHT, Layout, read_config, read_lef_sizes  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_")
REVISION = re.compile(r"u_config\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
SPARE_FLOP = "sg13g2_sdfrbpq_1"
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
FANOUT_LIMIT = 8
NO_CELL = re.compile(r"sg13g2_(fill|decap)_\d+$")
CLOCK_PORT = "clk_core"
SCAN_ENABLE_PORT = "scan_en"
SITE_WIDTH = 0.48
REVISION_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


class Design:
    """Connectivity of one layout, with the direction of every pin."""

    def __init__(self, layout, directions, port_directions):
        self.layout = layout
        self.components = layout.components
        self.directions = directions
        self.port_directions = port_directions
        self.pins_of = defaultdict(dict)
        self.port_net = {}
        for net, members in layout.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pins_of[instance][pin] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.port_directions.get(pin, "INPUT")
        master = self.components[instance][0]
        return self.directions.get(master, {}).get(pin, "INPUT")

    def master(self, instance):
        return self.components.get(instance, ("",))[0]

    def loads(self, net):
        """Pins that a net drives: cell inputs and output ports."""
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if (instance == "PIN") == (self.direction(instance, pin) == "OUTPUT")]

    def driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if (instance == "PIN") == (self.direction(instance, pin) == "INPUT"):
                return instance, pin
        return None

    def repeater_output(self, instance):
        master = self.master(instance)
        if netlist.BUFFER.match(master):
            return self.pins_of[instance].get("X"), False
        if netlist.INVERTER.match(master):
            return self.pins_of[instance].get("Y"), True
        return None, False

    def forward(self, net, through_gates=False):
        """Nets that a net reaches through buffers and inverters (and clock
        gates if asked), with their polarity, and the other pins it reaches."""
        nets = {}
        ends = []
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            if current is None or current in nets:
                continue
            nets[current] = inverted
            for instance, pin in self.loads(current):
                output, inverts = (None, False) if instance == "PIN" else self.repeater_output(instance)
                if output is not None:
                    pending.append((output, inverted != inverts))
                elif through_gates and self.master(instance) == netlist.CLOCK_GATE and pin == "CLK":
                    pending.append((self.pins_of[instance].get("GCLK"), inverted))
                else:
                    ends.append((instance, pin, inverted))
        return nets, ends

    def source(self, net):
        """First pin ahead of a net that is no buffer or inverter, and whether
        the way there inverts."""
        inverted = False
        for _ in range(1000):
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found, inverted
            output, inverts = self.repeater_output(found[0])
            if output is None:
                return found, inverted
            inverted = inverted != inverts
            net = self.pins_of[found[0]].get("A")
        return None, inverted


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"spares: FAIL {message}")


class Change:
    """Spare pins that a metal-only change lists, and the floorplan's own
    wiring of every spare pin."""

    def __init__(self, listed, plan):
        self.listed = listed
        self.used = defaultdict(dict)
        for (instance, pin), net in listed.items():
            self.used[instance][pin] = net
        self.plan_nets = plan.nets
        self.planned = {}
        for net, members in plan.nets.items():
            for instance, pin in members:
                if instance.startswith("spare_"):
                    self.planned[(instance, pin)] = net

    def former_loads(self, tie, output):
        net = self.planned.get((tie, output))
        return [(instance, pin) for instance, pin in self.plan_nets.get(net, []) if instance != tie]


class ListError(Exception):
    pass


# Run the list in Tcl itself, so that loops and substitutions give the pins
# that the layout's patch step connects
LIST_READER = """
proc eco_connect {instance pin net} {
  puts [join [list [dict get [info frame -1] line] $instance $pin $net] \\t]
}
if {[catch {source [lindex $argv 0]} message]} {
  if {![regexp {\\(file "[^"]*" line (\\d+)\\)} $::errorInfo -> line]} { set line 0 }
  puts stderr "$line $message"
  exit 1
}
"""


def read_connections(path):
    """Pins that the eco_connect calls of an ECO's list put on nets, on spare
    cells alone, and the calls on other cells."""
    if not os.path.exists(path):
        raise ListError(f"{path} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as reader:
        reader.write(LIST_READER)
        reader.flush()
        result = subprocess.run(["tclsh", reader.name, path], capture_output=True, text=True)
    if result.returncode != 0:
        number, _, message = result.stderr.strip().partition(" ")
        raise ListError(f"{path} line {number} cannot be read: {message or result.stderr.strip()}")
    connections = {}
    others = []
    for line in result.stdout.splitlines():
        number, instance, pin, net = line.split("\t")
        if not instance.startswith("spare_"):
            others.append((number, instance))
            continue
        earlier = connections.get((instance, pin))
        if earlier and earlier[0] != net:
            raise ListError(f"{path} line {number} cannot be read: {instance}/{pin} goes to {net} here and to "
                            f"{earlier[0]} on line {earlier[1]}")
        connections[(instance, pin)] = (net, number)
    return {key: net for key, (net, _) in connections.items()}, others


def port_directions(path):
    text = open(path).read()
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    directions = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        if direction:
            directions[block.split()[0].replace("\\", "")] = direction.group(1)
    return directions


def cell_box(sizes, entry):
    master, _, x, y, orientation = entry
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_places(report, plan, final, names):
    """Each planned cell stands in the final layout as planned, and no other
    cell has a spare's name."""
    moved = set()
    for name in names:
        master, status, x, y, orientation = plan.components[name]
        if status != "FIXED":
            report.fail(f"{name} is {status} in the plan, not FIXED")
        if name not in final.components:
            report.fail(f"{name} is missing")
            moved.add(name)
            continue
        final_master, final_status, final_x, final_y, final_orientation = final.components[name]
        if final_master != master:
            report.fail(f"{name} changed from {master} to {final_master}")
            moved.add(name)
        if (round(final_x, 3), round(final_y, 3), final_orientation) != (round(x, 3), round(y, 3), orientation):
            report.fail(f"{name} moved from {x:.2f} {y:.2f} {orientation} to {final_x:.2f} {final_y:.2f} "
                        f"{final_orientation}")
            moved.add(name)
        if final_status != "FIXED":
            report.fail(f"{name} is {final_status}, not FIXED")
    for name in final.components:
        if name.startswith("spare_") and name not in plan.components:
            report.fail(f"{name} has a spare's name but is not in the plan")
    return moved


def check_group_wiring(report, design, group, members, clock_nets, enable_nets, change=None):
    """Inputs on the group's own ties, outputs open, the register in the
    clock tree and a scan chain. With a change, the cells that it uses are
    wired as it lists and every other pin as the floorplan tied it."""
    faulty = set()
    ties = {name for name in members if design.master(name) in (TIE_LOW, TIE_HIGH)}
    listed = change.listed if change else {}

    # Ties: own group's loads only, within the fanout limit
    tie_nets = {}
    for tie in sorted(ties):
        output = "L_LO" if design.master(tie) == TIE_LOW else "L_HI"
        net = design.pins_of[tie].get(output)
        loads = design.loads(net) if net else []
        strangers = [f"{instance}/{pin}" for instance, pin in loads if instance not in members]
        if change and tie in change.used:
            strangers = []

        # Accept an idle tie whose former loads all went to the change
        idle = False
        if not loads and change and tie not in change.used:
            former = change.former_loads(tie, output)
            idle = bool(former) and all(instance in change.used for instance, _ in former)
            if idle:
                print(f"spares: {tie} ties no input, since the change took every pin it tied "
                      f"({', '.join(f'{instance}/{pin}' for instance, pin in former)})")
        if not loads and not idle:
            report.fail(f"{tie} ties no input")
            faulty.add(tie)
        if len(loads) > FANOUT_LIMIT:
            report.fail(f"{tie} ties {len(loads)} inputs, over the fanout limit of {FANOUT_LIMIT}")
            faulty.add(tie)
        if strangers:
            report.fail(f"{tie} also ties {', '.join(strangers[:3])}, outside group {group}")
            faulty.add(tie)
        if net:
            tie_nets[net] = design.master(tie)

    for name in sorted(members - ties):
        master = design.master(name)
        pins = design.directions.get(master, {})
        for pin, direction in sorted(pins.items()):
            if pin in ("VDD", "VSS"):
                continue
            net = design.pins_of[name].get(pin)
            where = f"{name}/{pin}"
            register_pin = master == SPARE_FLOP and pin in ("CLK", "SCE", "SCD", "Q")
            if (name, pin) in listed:
                if net != listed[(name, pin)]:
                    report.fail(f"{where} is on {net or 'no net'}, not on {listed[(name, pin)]} as the change "
                                f"lists")
                    faulty.add(name)
                if not register_pin:
                    continue
            if direction == "OUTPUT":
                if master == SPARE_FLOP and pin == "Q":
                    _, ends = design.forward(net)
                    if change and name in change.used:
                        ends = [end for end in ends if end[:2] not in listed]
                    loose = [f"{instance}/{end}" for instance, end, _ in ends
                             if not ((end == "SCD" and netlist.SCAN_FLOP.match(design.master(instance)))
                                     or (instance == "PIN" and end.startswith("scan_out")))]
                    if net is None or not ends or loose:
                        report.fail(f"{where} reaches {', '.join(loose[:3]) or 'nothing'}, not the next SCD "
                                    f"or scan_out alone")
                        faulty.add(name)
                elif net is not None and len(design.layout.nets.get(net, [])) > 1:
                    report.fail(f"{where} is not open: it drives {net}")
                    faulty.add(name)
                continue
            if net is None:
                report.fail(f"{where} is open")
                faulty.add(name)
                continue
            if master == SPARE_FLOP and pin == "CLK":
                if clock_nets.get(net) is not False:
                    report.fail(f"{where} is on {net}, not on the ungated clock of {CLOCK_PORT}")
                    faulty.add(name)
            elif master == SPARE_FLOP and pin == "SCE":
                if enable_nets.get(net) is not False:
                    report.fail(f"{where} is on {net}, not on {SCAN_ENABLE_PORT}")
                    faulty.add(name)
            elif master == SPARE_FLOP and pin == "SCD":
                found, inverted = design.source(net)
                chained = found is not None and not inverted and (
                    (found[0] == "PIN" and found[1].startswith("scan_in"))
                    or (found[1] == "Q" and netlist.SCAN_FLOP.match(design.master(found[0]))))
                if not chained:
                    report.fail(f"{where} is on {net}, which no scan_in or register Q drives")
                    faulty.add(name)
            elif master == SPARE_FLOP and pin == "RESET_B":
                if tie_nets.get(net) != TIE_HIGH:
                    report.fail(f"{where} is on {net}, not on a tie-high net of group {group}")
                    faulty.add(name)
            elif tie_nets.get(net) != TIE_LOW:
                report.fail(f"{where} is on {net}, not on a tie-low net of group {group}")
                faulty.add(name)
            elif change and change.planned.get((name, pin), net) != net:
                report.fail(f"{where} is on {net}, not on {change.planned[(name, pin)]} as the floorplan tied it")
                faulty.add(name)
    return faulty


def check_chain_kept(report, design, stitched, change):
    """Each spare register keeps the chain neighbours that global placement
    stitched to it, with the change's own loads on Q left out."""
    for name in sorted(design.components):
        if not name.startswith("spare_") or design.master(name) != SPARE_FLOP or name not in stitched.components:
            continue
        found, _ = design.source(design.pins_of[name].get("SCD"))
        before, _ = stitched.source(stitched.pins_of[name].get("SCD"))
        if found != before:
            report.fail(f"{name}/SCD comes from {'/'.join(found or ('nothing',))}, not from "
                        f"{'/'.join(before or ('nothing',))} as global placement stitched it")
        _, ends = design.forward(design.pins_of[name].get("Q"))
        _, ends_before = stitched.forward(stitched.pins_of[name].get("Q"))
        if name in change.used:
            ends = [end for end in ends if end[:2] not in change.listed]
        after = sorted(f"{instance}/{pin}" for instance, pin, _ in ends)
        before = sorted(f"{instance}/{pin}" for instance, pin, _ in ends_before)
        if after != before:
            report.fail(f"{name}/Q reaches {', '.join(after) or 'nothing'}, not {', '.join(before) or 'nothing'} "
                        f"as global placement stitched it")


def check_chain_ends(report, design):
    """No scan chain ends on a spare register, which reset does not clear."""
    for port in sorted(design.port_net):
        if not port.startswith("scan_out"):
            continue
        found, _ = design.source(design.port_net[port])
        if found is not None and found[0].startswith("spare_"):
            report.fail(f"{port} is driven by the spare register {found[0]}")


def via_layers(paths, def_text):
    """Layers of every via that the tech LEF or the DEF defines."""
    layers = {}
    for path in paths:
        for name, body in re.findall(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\s*$", open(path).read(), re.M | re.S | re.I):
            layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)", body, re.M | re.I))
    section = Layout.section(def_text, "VIAS")
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        layers[name] = set(found.groups()) if found else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", body))
    return layers


def routed_layers(def_text, names, vias):
    """Layers of the wires and vias of some nets, by net."""
    section = Layout.section(def_text, "NETS")
    wanted = {name.replace("\\", "") for name in names}
    result = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = Layout.unescape(block.split()[0])
        if name not in wanted:
            continue
        layers = set()
        for statement in re.split(r"\b(?:ROUTED|NEW)\s+", block)[1:]:
            words = statement.replace("(", " ").replace(")", " ").split()
            layers.add(words[0])
            for word in words[1:]:
                if word in ("+", ";"):
                    break
                if word in vias:
                    layers |= vias[word]
                elif not re.fullmatch(r"-?\d+|\*|RECT|MASK|VIRTUAL|TAPER|TAPERRULE|STYLE", word):
                    layers.add(f"unknown via {word}")
        result[name] = layers
    return result


def check_revision(report, design, sizes, names, bound, layers_of):
    """Each bit's two ties abutted in one row, one of them driving the bit,
    that one near its reader, and the bit's net on Metal1 to Metal3 alone."""
    bits = defaultdict(dict)
    for name in names:
        match = REVISION.match(name)
        bits[int(match.group(1))][match.group(2)] = name
    nets = {}
    for bit in sorted(bits):
        pair = bits[bit]
        if set(pair) != {"high", "low"} or any(name not in design.components for name in pair.values()):
            report.fail(f"revision bit {bit} lacks a tie cell")
            continue
        high = cell_box(sizes, design.components[pair["high"]])
        low = cell_box(sizes, design.components[pair["low"]])
        abutted = abs(high[1] - low[1]) < 1e-3 and (abs(high[2] - low[0]) < 1e-3 or abs(low[2] - high[0]) < 1e-3)
        if not abutted:
            report.fail(f"revision bit {bit}: {pair['high']} at {high[0]:.2f} {high[1]:.2f} and {pair['low']} at "
                        f"{low[0]:.2f} {low[1]:.2f} are not abutted")
        driving = [(side, name) for side, name in pair.items()
                   if design.loads(design.pins_of[name].get("L_HI" if side == "high" else "L_LO"))]
        if len(driving) != 1:
            report.fail(f"revision bit {bit} is driven by {len(driving)} of its two ties")
            continue
        side, used = driving[0]
        net = design.pins_of[used]["L_HI" if side == "high" else "L_LO"]
        nets[bit] = net
        loads = design.loads(net)
        if len(loads) != 1 or loads[0][0] == "PIN":
            report.fail(f"revision bit {bit}: net {net} has {len(loads)} loads, not one cell")
            continue
        reader = loads[0][0]
        tie_box = cell_box(sizes, design.components[used])
        reader_box = cell_box(sizes, design.components[reader])
        distance = abs((tie_box[0] + tie_box[2]) / 2 - (reader_box[0] + reader_box[2]) / 2) + \
            abs((tie_box[1] + tie_box[3]) / 2 - (reader_box[1] + reader_box[3]) / 2)
        print(f"spares: revision bit {bit} tie-{side} {distance:.2f} um from its reader {reader} "
              f"({design.master(reader)}), net {net}")
        if distance > bound:
            report.fail(f"revision bit {bit}: {used} lies {distance:.2f} um from its reader {reader}, over "
                        f"{bound:g} um")

    layers = layers_of(list(nets.values()))
    for bit, net in sorted(nets.items()):
        found = layers.get(net, set())
        print(f"spares: revision bit {bit} net {net} on {', '.join(sorted(found)) or 'no layer'}")
        if not found:
            report.fail(f"revision bit {bit}: net {net} is not routed")
        elif found - REVISION_LAYERS:
            report.fail(f"revision bit {bit}: net {net} uses {', '.join(sorted(found - REVISION_LAYERS))}, "
                        f"above Metal3")


def report_use(report, design, plan, groups, change):
    """Spare cells in use with the nets of their pins, and the working
    cells left in each group."""
    for name in sorted(change.used):
        if name not in plan.components:
            report.fail(f"the change lists {name}, which the floorplan did not place")
            continue
        master = plan.components[name][0]
        for pin in sorted(change.used[name]):
            if pin not in design.directions.get(master, {}) or pin in ("VDD", "VSS"):
                report.fail(f"the change lists {name}/{pin}, which {master} does not have")

    rows = []
    for name in sorted(change.used):
        if name in design.components:
            master = design.master(name)
            pins = [pin for pin in sorted(design.directions.get(master, {})) if pin not in ("VDD", "VSS")]
            rows.append((name, master, ", ".join(f"{pin} {design.pins_of[name].get(pin, 'open')}" for pin in pins)))
    width = max([len(row[0]) for row in rows] + [4])
    print(f"spares: {len(rows)} spare cells in use")
    print(f"spares:   {'cell':<{width}}  {'kit cell':<17} pins and nets")
    for name, master, pins in rows:
        print(f"spares:   {name:<{width}}  {master:<17} {pins}")

    # Count the working cells, ties left out
    working = {group: {name for name in members if plan.components[name][0] not in (TIE_LOW, TIE_HIGH)}
               for group, members in groups.items()}
    total = sum(len(names) for names in working.values())
    taken = {group: names & set(change.used) for group, names in working.items()}
    used = sum(len(names) for names in taken.values())
    print(f"spares: {used} of the {total} working cells in use, {total - used} left")
    for group in sorted(groups):
        if taken[group]:
            print(f"spares:   group {group:02d}: {len(taken[group])} of {len(working[group])} in use, "
                  f"{len(working[group]) - len(taken[group])} left")
    untouched = [group for group in groups if not taken[group]]
    sizes = sorted({len(working[group]) for group in untouched})
    if untouched:
        print(f"spares:   the other {len(untouched)} groups: none in use, "
              f"{' or '.join(str(size) for size in sizes)} left each")


def group_reach(boxes):
    """Largest x + y, x - y, y - x and -x - y over the corners of a group's
    cells. The Manhattan distance from a point to the group's farthest
    corner follows from these four."""
    corners = [(x, y) for box in boxes for x in (box[0], box[2]) for y in (box[1], box[3])]
    return (max(x + y for x, y in corners), max(x - y for x, y in corners), max(y - x for x, y in corners),
            max(-x - y for x, y in corners))


def farthest_site(layout, reaches):
    """Largest distance from a row site's centre to the farthest cell corner
    of its nearest group, Manhattan, and where. Along a row each group's
    distance falls, then rises with slope one, so the peaks of the nearest
    one lie at the rows' ends and where a falling and a rising branch
    cross. Only the sites next to those points are measured."""
    worst = (-1.0, None, None)
    for x0, y, x1 in layout.rows:
        middle = y + ROW_HEIGHT / 2
        # Distance to group g at x is max(falling[g] - x, rising[g] + x)
        falling = [max(reach[0] - middle, reach[1] + middle) for reach in reaches]
        rising = [max(reach[2] - middle, reach[3] + middle) for reach in reaches]
        first = x0 + SITE_WIDTH / 2
        last = x1 - SITE_WIDTH / 2

        def measure(x):
            return min((max(falling[g] - x, rising[g] + x), g) for g in range(len(reaches)))

        candidates = [(measure(x)[0] + SITE_WIDTH, x) for x in (first, last)]
        for down in falling:
            for up in rising:
                x = (down - up) / 2
                if first <= x <= last:
                    candidates.append(((down + up) / 2 + SITE_WIDTH, x))
        for bound, x in sorted(candidates, reverse=True):
            if bound <= worst[0]:
                break
            index = round((x - first) / SITE_WIDTH)
            for site in (index - 1, index, index + 1):
                centre = first + site * SITE_WIDTH
                if first - 1e-6 <= centre <= last + 1e-6:
                    distance, group = measure(centre)
                    if distance > worst[0]:
                        worst = (distance, (centre, middle), group)
    return worst


class AccessError(Exception):
    pass


def layer_rules(path, names):
    """Default width and smallest spacing of some routing layers, in um."""
    rules = {}
    text = open(path).read()
    for name in names:
        body = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not body:
            raise AccessError(f"{path} has no layer {name}")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body.group(1), re.M)
        spacing = re.search(r"PARALLELRUNLENGTH[^;]*?WIDTH\s+0(?:\.0*)?\s+([\d.]+)", body.group(1), re.S) or \
            re.search(r"^\s*SPACING\s+([\d.]+)", body.group(1), re.M)
        if not width or not spacing:
            raise AccessError(f"{path} gives no width or spacing for {name}")
        rules[name] = (float(width.group(1)), float(spacing.group(1)))
    return rules


def via_shapes(path, def_text, units):
    """Metal shapes of every via that the tech LEF or the DEF defines, in
    database units about the via's origin."""
    shapes = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        via = defaultdict(list)
        for layer, rects in re.findall(r"^\s*LAYER\s+(\S+)\s*;(.*?)(?=^\s*LAYER|\Z)", body, re.M | re.S):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects):
                via[layer].append(tuple(round(float(value) * units) for value in rect))
        shapes[name] = dict(via)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", Layout.section(def_text, "VIAS"), re.M | re.S):
        via = defaultdict(list)
        if "+ VIARULE" in body:
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", body):
                raise AccessError(f"via {name} uses an origin, offset or pattern, which this check does not read")
            cut_x, cut_y = (int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", body).groups())
            bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
            space_x, space_y = (int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups())
            enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
            found = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rows, columns = (int(value) for value in found.groups()) if found else (1, 1)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, grow_x, grow_y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                via[layer].append((round(-half_x - grow_x), round(-half_y - grow_y), round(half_x + grow_x),
                                   round(half_y + grow_y)))
        else:
            for layer, *rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                x1, y1, x2, y2 = (int(value) for value in rect)
                via[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if "POLYGON" in body:
                raise AccessError(f"via {name} has a polygon, which this check does not read")
        shapes[name] = dict(via)
    return shapes


def pin_shapes(paths, layer="Metal1"):
    """Rectangles of every cell pin on one layer, {cell: {pin: [box]}}, in um."""
    cells = {}
    for path in paths:
        for cell, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.M | re.S):
            pins = cells.setdefault(cell, {})
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                boxes = []
                for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
                    for on, rects in re.findall(r"^\s*LAYER (\S+)\s*;(.*?)(?=^\s*LAYER|\Z)", port, re.M | re.S):
                        if on == layer:
                            boxes += [tuple(float(value) for value in rect) for rect in
                                      re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rects)]
                        if on == layer and "POLYGON" in rects:
                            raise AccessError(f"{cell}/{pin} has a {layer} polygon, which this check does not read")
                pins[pin] = boxes
    return cells


def placed_box(box, entry, size):
    """A cell's box in um moved to where the instance stands."""
    _, _, x, y, orientation = entry
    width, height = size
    x1, y1, x2, y2 = box
    placed = {"N": (x1, y1, x2, y2), "S": (width - x2, height - y2, width - x1, height - y1),
              "FN": (width - x2, y1, width - x1, y2), "FS": (x1, height - y2, x2, height - y1)}
    if orientation not in placed:
        raise AccessError(f"orientation {orientation} is not a row orientation")
    x1, y1, x2, y2 = placed[orientation]
    return x + x1, y + y1, x + x2, y + y2


def open_pins(layout, directions, shapes, sizes):
    """Signal pins of the spare cells and revision ties that no net joins to
    another pin, with their Metal1 boxes in um."""
    joined = set()
    alone = {}
    for net, members in layout.nets.items():
        for instance, pin in members:
            if len(members) > 1:
                joined.add((instance, pin))
            else:
                alone[(instance, pin)] = net
    found = []
    for name in sorted(layout.components):
        if not (name.startswith("spare_") or REVISION.match(name)):
            continue
        entry = layout.components[name]
        master = entry[0]
        for pin in sorted(directions.get(master, {})):
            if pin in ("VDD", "VSS") or (name, pin) in joined:
                continue
            boxes = shapes.get(master, {}).get(pin)
            if not boxes:
                raise AccessError(f"{name}/{pin} has no Metal1 shape in the cell LEF")
            found.append((name, pin, [placed_box(box, entry, sizes[master]) for box in boxes],
                          alone.get((name, pin))))
    return found


ROUTING_WORD = re.compile(r"-?\d+|\*")


def routed_shapes(section, vias, widths, layers, rule_widths=None):
    """Shapes of a NETS or SPECIALNETS section on some layers, as (net,
    layer, box in database units, kind). A wire is as wide as its
    statement, its rule or its layer, and is grown on every side by half
    its width or by a point's own extension, whichever is larger."""
    rule_widths = rule_widths or {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = Layout.unescape(block.split()[0])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        rule = rule.group(1) if rule else None
        for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(?=[A-Za-z])", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            index = 1
            width = rule_widths.get((rule, layer), widths.get(layer, 0))
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            points = []
            while index < len(words):
                word = words[index]
                if word in (";", "+") and not (word == "+" and words[index + 1:index + 2] == ["SHAPE"]):
                    break
                if word == "+":
                    index += 3
                elif word == "TAPER":
                    width = widths.get(layer, 0)
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word in ("(", "VIRTUAL"):
                    if word == "VIRTUAL":
                        index += 1
                        points = []
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if not 2 <= len(values) <= 3 or not all(ROUTING_WORD.fullmatch(value) for value in values):
                        raise AccessError(f"net {net}: cannot read the point ( {' '.join(values)} )")
                    last = points[-1] if points else (None, None, None)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 and values[2] != "*" else width // 2
                    if x is None or y is None:
                        raise AccessError(f"net {net}: a point repeats no earlier point")
                    if points and layer in layers:
                        x0, y0, extension0 = points[-1]
                        grow = max(width // 2, extension0, extension)
                        yield net, layer, (min(x0, x) - grow, min(y0, y) - grow, max(x0, x) + grow,
                                           max(y0, y) + grow), "wire"
                    points.append((x, y, extension))
                    index = close + 1
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    if not points:
                        raise AccessError(f"net {net}: a patch has no point")
                    x, y, _ = points[-1]
                    if layer in layers:
                        yield net, layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch"
                    index += 7
                elif word in vias:
                    if not points:
                        raise AccessError(f"net {net}: via {word} has no point")
                    x, y, _ = points[-1]
                    for via_layer, boxes in vias[word].items():
                        if via_layer in layers:
                            for x1, y1, x2, y2 in boxes:
                                yield net, via_layer, (x + x1, y + y1, x + x2, y + y2), f"via {word}"
                    index += 1
                else:
                    raise AccessError(f"net {net}: cannot read '{word}' in its routing")


def find_near(pins, shapes, reach):
    """Shapes of other nets within a reach of each open pin's Metal1 boxes,
    by pin. The reach is in database units, by layer."""
    zones = defaultdict(list)
    bucket = 5000
    for number, (_, _, boxes, _) in enumerate(pins):
        for layer, grow in reach.items():
            for box in boxes:
                zone = (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
                for column in range(zone[0] // bucket, zone[2] // bucket + 1):
                    for row in range(zone[1] // bucket, zone[3] // bucket + 1):
                        zones[(layer, column, row)].append((number, zone))
    near = defaultdict(list)
    for net, layer, box, kind in shapes:
        seen = set()
        for column in range(box[0] // bucket, box[2] // bucket + 1):
            for row in range(box[1] // bucket, box[3] // bucket + 1):
                for number, zone in zones.get((layer, column, row), ()):
                    if number in seen or net == pins[number][3]:
                        continue
                    if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                        seen.add(number)
                        near[number].append((layer, net, kind, box))
    return near


def free_point(region, forbidden):
    """A point of a closed region that lies inside no open forbidden box, or
    None. Some free point, if any, has each coordinate on an edge of the
    region or of a forbidden box, so only those are tried."""
    x1, y1, x2, y2 = region
    xs = sorted({x1, x2} | {value for box in forbidden for value in (box[0], box[2]) if x1 <= value <= x2})
    ys = sorted({y1, y2} | {value for box in forbidden for value in (box[1], box[3]) if y1 <= value <= y2})
    for x in xs:
        for y in ys:
            if not any(box[0] < x < box[2] and box[1] < y < box[3] for box in forbidden):
                return x, y
    return None


def pin_access(boxes, near, landing):
    """Where a Via1 fits on a pin, and the nets in the way of the places
    tried. Each enclosure is tried inside each Metal1 box of the pin."""
    blocking = set()
    for box in boxes:
        for half_x, half_y in landing["enclosures"]:
            region = (box[0] + half_x, box[1] + half_y, box[2] - half_x, box[3] - half_y)
            if region[0] > region[2] or region[1] > region[3]:
                continue
            forbidden = []
            for layer, net, _, shape in near:
                if layer == "Metal1":
                    grow_x, grow_y = half_x + landing["spacing1"], half_y + landing["spacing1"]
                else:
                    grow_x, grow_y = landing["pad_x"] + landing["spacing2"], landing["pad_y"] + landing["spacing2"]
                zone = (shape[0] - grow_x, shape[1] - grow_y, shape[2] + grow_x, shape[3] + grow_y)
                if zone[0] < region[2] and region[0] < zone[2] and zone[1] < region[3] and region[1] < zone[3]:
                    forbidden.append(zone)
                    blocking.add((layer, net))
            point = free_point(region, forbidden)
            if point:
                return point, set()
    return None, blocking


def access_inputs(def_text, units):
    """Layer rules, via shapes, rule widths and the Via1 landing that the
    access check reads, in database units."""
    tech = os.path.join(netlist.PLATFORM_LEF, "sg13g2_tech.lef")
    rules = layer_rules(tech, ("Metal1", "Metal2"))
    widths = {layer: round(width * units) for layer, (width, _) in rules.items()}
    vias = via_shapes(tech, def_text, units)
    rule_widths = {}
    for rule, body in re.findall(r"^\s*- (\S+)(.*?);", Layout.section(def_text, "NONDEFAULTRULES"), re.M | re.S):
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body):
            rule_widths[(rule, layer)] = int(width)

    # Take the Metal2 pad as long as the layer's minimum area asks, since a
    # lone via pad is too small to stand by itself
    area = re.search(r"^LAYER Metal2\s*$.*?^\s*AREA\s+([\d.]+)", open(tech).read(), re.M | re.S)
    if not area:
        raise AccessError(f"{tech} gives no Metal2 area")
    pad_x = widths["Metal2"] // 2
    pad_y = max(max(box[3] for box in vias[name]["Metal2"]) for name in ("Via1_XY", "Via1_YY"))
    pad_y = max(pad_y, round(float(area.group(1)) / rules["Metal2"][0] * units / 2))
    enclosures = sorted({(box[2], box[3]) for name in ("Via1_XY", "Via1_YY") for box in vias[name]["Metal1"]})
    landing = {"enclosures": enclosures, "pad_x": pad_x, "pad_y": pad_y,
               "spacing1": round(rules["Metal1"][1] * units), "spacing2": round(rules["Metal2"][1] * units)}
    return widths, vias, rule_widths, landing


def covering(boxes, near, spacing):
    """Nets whose shapes come nearer a pin's Metal1 boxes than the minimum
    spacing of their own layer, by layer, measured as the kit's rules
    measure it: corner to corner across the diagonal. A shape at exactly
    that spacing does not count."""
    found = set()
    for layer, net, _, shape in near:
        limit = spacing[layer]
        for box in boxes:
            gap_x = max(0, box[0] - shape[2], shape[0] - box[2])
            gap_y = max(0, box[1] - shape[3], shape[1] - box[3])
            if gap_x * gap_x + gap_y * gap_y < limit * limit:
                found.add((layer, net))
                break
    return found


def check_access(report, layout, def_text, directions, sizes):
    """Open pins that a metal-only change must reach from above. A pin is
    covered when any routed Metal2 of another net (wire, patch or the Metal2
    of a Via1 or Via2) comes within the Metal2 minimum spacing of any of the
    pin's Metal1 boxes, or any routed Metal1 of another net within the
    Metal1 minimum spacing. The power grid is listed apart and judged not.
    Where a Via1 with a Metal2 pad of minimum area would still fit on a
    covered pin at minimum spacing, the listing says so, for information."""
    units = layout.units
    widths, vias, rule_widths, landing = access_inputs(def_text, units)
    pins = [(name, pin, [tuple(round(value * units) for value in box) for box in boxes], net)
            for name, pin, boxes, net in open_pins(layout, directions, pin_shapes(netlist.CELL_LEFS), sizes)]
    spacing = {"Metal1": landing["spacing1"], "Metal2": landing["spacing2"]}
    reach = {"Metal1": max(max(enclosure) for enclosure in landing["enclosures"]) + landing["spacing1"],
             "Metal2": landing["pad_y"] + landing["spacing2"]}
    near = find_near(pins, routed_shapes(Layout.section(def_text, "NETS"), vias, widths, {"Metal1", "Metal2"},
                                         rule_widths), reach)
    power = find_near(pins, routed_shapes(Layout.section(def_text, "SPECIALNETS"), vias, widths, {"Metal2"}),
                      {"Metal2": 0})

    # List every open pin with its state
    covered = {}
    for number, (name, pin, boxes, _) in enumerate(pins):
        found = covering(boxes, near.get(number, []), spacing)
        state = "clear"
        if found:
            covered[number] = found
            point, _ = pin_access(boxes, near.get(number, []), landing)
            state = (f"covered, a Via1 would still fit at {point[0] / units:.3f} {point[1] / units:.3f}" if point
                     else "covered, no room for a Via1")
        under = sorted({net for _, net, _, _ in power.get(number, [])})
        if under:
            state += f", under {', '.join(under)} Metal2"
        print(f"spares:   {name}/{pin} at {min(box[0] for box in boxes) / units:.3f} "
              f"{min(box[1] for box in boxes) / units:.3f} {max(box[2] for box in boxes) / units:.3f} "
              f"{max(box[3] for box in boxes) / units:.3f} {state}")
    print(f"spares: open pins {len(pins)}, covered {len(covered)}")
    for number in sorted(covered):
        name, pin, _, _ = pins[number]
        report.fail(f"{name}/{pin} is covered: "
                    + ", ".join(f"{layer} of {net}" for layer, net in sorted(covered[number])))
    print(f"spares: open pins under power Metal2: {len(power)} (for information)")
    return pins, covered


def list_open_pins(path):
    """Print each open pin's Metal1 boxes in um, one line per box."""
    print(f"spares: reading {path}", file=sys.stderr, flush=True)
    layout = Layout(path)
    pins = open_pins(layout, netlist.lef_pins(netlist.CELL_LEFS), pin_shapes(netlist.CELL_LEFS),
                     read_lef_sizes(netlist.CELL_LEFS))
    for name, pin, boxes, _ in pins:
        for x1, y1, x2, y2 in boxes:
            print(f"{name} {pin} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}")
    print(f"spares: {len(pins)} open pins, {sum(len(boxes) for _, _, boxes, _ in pins)} Metal1 boxes",
          file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells and revision ties of a layout against "
                                                 "the stages that placed them.")
    parser.add_argument("--def", dest="final", help="layout to judge, such as the final DEF")
    parser.add_argument("--plan", help="floorplan DEF that placed the spares")
    parser.add_argument("--revision-plan", help="global placement DEF that placed the revision ties")
    parser.add_argument("--config", help="layout settings with SPARE_MAX_DISTANCE and REVISION_READER_DISTANCE")
    parser.add_argument("--used", metavar="FILE", help="connection list of a metal-only change (eco_connect "
                                                       "lines), whose spare cells are then in use")
    parser.add_argument("--open-pins", metavar="DEF", help="only list the Metal1 boxes of the open spare and "
                                                           "revision pins of a DEF, in um, and judge nothing")
    args = parser.parse_args()
    if args.open_pins:
        try:
            list_open_pins(args.open_pins)
        except (OSError, AccessError, AttributeError, KeyError, ValueError) as error:
            print(f"spares: FAIL, cannot list the open pins of {args.open_pins}: {error}", file=sys.stderr)
            return 1
        return 0
    missing = [option for option, value in (("--def", args.final), ("--plan", args.plan),
                                            ("--revision-plan", args.revision_plan), ("--config", args.config))
               if not value]
    if missing:
        parser.error(f"{', '.join(missing)} required")

    listed = None
    if args.used:
        try:
            listed, others = read_connections(args.used)
        except (OSError, ListError) as error:
            print(f"spares: FAIL {error}")
            return 1
        print(f"spares: {args.used} connects {len(listed)} pins of {len({name for name, _ in listed})} spare "
              f"cells", flush=True)
        for number, instance in others:
            print(f"spares: {args.used} line {number} connects {instance}, no spare cell, which this check "
                  f"leaves alone")
        if not listed:
            print(f"spares: FAIL {args.used} connects no spare cell")
            return 1

    lefs = netlist.CELL_LEFS
    try:
        config = read_config(args.config)
        max_distance = float(config["SPARE_MAX_DISTANCE"][0])
        reader_distance = float(config["REVISION_READER_DISTANCE"][0])
        sizes = read_lef_sizes(lefs)
        directions = netlist.lef_pins(lefs)
        print(f"spares: reading the plan {args.plan}", flush=True)
        plan = Layout(args.plan)
        print(f"spares: reading the revision plan {args.revision_plan}", flush=True)
        revision_plan = Layout(args.revision_plan)
        print(f"spares: reading {args.final}", flush=True)
        final = Layout(args.final)
        final_text = open(args.final).read()
        vias = via_layers([os.path.join(netlist.PLATFORM_LEF, "sg13g2_tech.lef")], final_text)
    except (OSError, AttributeError, KeyError, IndexError, ValueError) as error:
        print(f"spares: FAIL, cannot read the settings or layouts: {error!r}")
        return 1
    print(f"spares: bounds {max_distance:g} um from any row site to a whole group, {reader_distance:g} um from "
          f"each revision tie to its reader", flush=True)

    spares = sorted(name for name in plan.components if name.startswith("spare_"))
    revision = sorted(name for name in revision_plan.components if REVISION.match(name))
    groups = defaultdict(set)
    for name in spares:
        match = SPARE.match(name)
        if not match:
            print(f"spares: FAIL {name} names no group")
            return 1
        groups[int(match.group(1))].add(name)
    print(f"spares: the plan holds {len(spares)} spare cells in {len(groups)} groups, the revision plan "
          f"{len(revision)} revision ties", flush=True)
    if not spares or len(revision) != 16:
        print("spares: FAIL, the plans lack the spare groups or the 16 revision ties")
        return 1

    report = Report()
    design = Design(final, directions, port_directions(args.final))
    change = None
    if listed is not None:
        change = Change(listed, plan)
        report_use(report, design, plan, groups, change)
    moved = check_places(report, plan, final, spares)
    check_places(report, revision_plan, final, revision)
    clock_nets, _ = design.forward(design.port_net.get(CLOCK_PORT))
    enable_nets, _ = design.forward(design.port_net.get(SCAN_ENABLE_PORT))
    faulty = set()
    for group in sorted(groups):
        faulty |= check_group_wiring(report, design, group, groups[group] & set(final.components), clock_nets,
                                     enable_nets, change)
    check_chain_ends(report, design)
    if change:
        stitched = Design(revision_plan, directions, port_directions(args.revision_plan))
        check_chain_kept(report, design, stitched, change)
    check_revision(report, design, sizes, [name for name in revision if name in final.components],
                   reader_distance, lambda nets: routed_layers(final_text, nets, vias))

    # Keep room over every open pin for a later metal-only change
    try:
        check_access(report, final, final_text, directions, sizes)
    except (AccessError, KeyError, ValueError) as error:
        report.fail(f"cannot judge the access to the open pins: {error}")

    # Count the spares among the standard cells, fill left out
    spent = set(change.used) if change else set()
    whole = [group for group in sorted(groups) if not groups[group] & (moved | faulty | spent)]
    placed = {group: groups[group] & set(final.components) for group in groups}
    spare_cells = sum(len(members) for members in placed.values())
    spare_ties = sum(1 for members in placed.values() for name in members
                     if design.master(name) in (TIE_LOW, TIE_HIGH))
    cells = sum(1 for master, *_ in final.components.values()
                if master in sizes and not NO_CELL.match(master) and master != netlist.SRAM)
    print(f"spares: {spare_cells} spare cells of {cells} standard cells without fill "
          f"({100.0 * spare_cells / cells:.2f}%), {spare_cells - spare_ties} without their {spare_ties} ties "
          f"({100.0 * (spare_cells - spare_ties) / cells:.2f}%), {len(whole)} of {len(groups)} groups whole")

    # Measure the farthest row site from a whole group, each group as placed
    measured = [group for group in sorted(groups) if placed[group]]
    reaches = [group_reach([cell_box(sizes, final.components[name]) for name in placed[group]])
               for group in measured]
    if not reaches:
        report.fail("no spare group is placed")
    else:
        distance, where, group = farthest_site(final, reaches)
        print(f"spares: farthest row site from a whole group, Manhattan to its farthest cell corner: "
              f"{distance:.1f} um at {where[0]:.1f} {where[1]:.1f} (group {measured[group]:02d}), "
              f"bound {max_distance:g} um")
        if distance > max_distance:
            report.fail(f"a row site at {where[0]:.1f} {where[1]:.1f} lies {distance:.1f} um from the nearest "
                        f"whole group, over {max_distance:g} um")

    if report.failures:
        print(f"spares: FAILED, {len(report.failures)} faults")
        return 1
    print("spares: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
