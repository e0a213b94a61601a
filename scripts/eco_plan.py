#!/usr/bin/env python3
"""Functional ECO plan from a resynthesized netlist"""

import argparse
import itertools
import json
import os
import random
import re
import sys
import time
from collections import Counter
from types import SimpleNamespace

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import netlist  # noqa: E402

SPARE_PREFIX = "spare_"

DELAY = re.compile(r"sg13g2_dlygate\w+$")
INVERTER_MASTER = "sg13g2_inv_1"
CHECK_ROUNDS = 8


class PlanError(Exception):
    pass


def log(text):
    print(f"eco_plan: {text}", flush=True)


class Patterns:
    """Random values of the boundary nets, drawn from each net's key, so that
    both netlists see the same value on a register, macro pin or port of the
    same name.

    In the first half of the patterns each bus carries a sign-extended word of
    random width. Uniform bits would almost never put a wide word inside a
    16-bit range or bring a counter to all ones."""

    def __init__(self, count, seed, held):
        self.count = count
        self.mask = (1 << count) - 1
        self.words = (1 << (count // 2)) - 1
        self.seed = seed
        self.held = held
        self.cache = {}
        self.buses = {}

    def value(self, key):
        if key[0] == "constant":
            return self.mask if key[1] else 0
        if key[0] == "port" and key[1] in self.held:
            return self.mask if self.held[key[1]] else 0
        if key not in self.cache:
            value = random.Random(f"{self.seed}:{key!r}").getrandbits(self.count)
            bus, bit = bus_bit(key)
            if bus is not None:
                random_bits, sign = self.word_masks(bus, bit)
                value = (value & (~self.words | random_bits)) | (sign & self.words & ~random_bits)
            self.cache[key] = value
        return self.cache[key]

    def word_masks(self, bus, bit):
        """Patterns in which a bit of the bus is random rather than the sign, and the sign."""
        if bus not in self.buses:
            source = random.Random(f"{self.seed}:bus:{bus!r}")
            self.buses[bus] = (source, source.getrandbits(self.count), [])
        source, sign, masks = self.buses[bus]

        # Keep each further bit random in 7 of 8 patterns, so widths spread over the bus
        while len(masks) <= bit:
            keep = source.getrandbits(self.count) | source.getrandbits(self.count) | source.getrandbits(self.count)
            masks.append((masks[-1] if masks else self.mask) & keep)
        return masks[bit], sign


def bus_bit(key):
    if key[0] == "register":
        name = re.sub(r"\$.*$", "", key[1])
    elif key[0] == "macro":
        name = f"{key[1]}/{key[2]}"
    elif key[0] == "port":
        name = key[1]
    else:
        return None, None
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if not match:
        return None, None
    return match.group(1), int(match.group(2))


class Side:
    """One netlist cut at its registers, macros, ports and constants, with its
    logic in evaluation order."""

    def __init__(self, label, design, functions, held):
        self.label = label
        self.design = design
        self.functions = functions
        self.held = held
        self.boundary = {}
        self.logic = {}
        self.driver = {}
        self.registers = set()
        self.macros = set()
        self.gates = set()
        self.inputs = set()
        self.outputs = []
        self._classify()
        self._order()
        self._fixed()

    def _classify(self):
        design = self.design
        for port, direction in design.ports.items():
            for bit in design.port_bits(port):
                if direction == "input":
                    self.inputs.add(bit)
                    self.boundary[design.net(bit)] = ("port", bit)
                elif direction == "output":
                    self.outputs.append(bit)

        read = [design.net(bit) for bit in self.outputs]
        for name, cell in design.cells.items():
            function = self.functions.get(cell)
            if function is not None:
                output, inputs, code = function
                out = design.pin_net(name, output)
                if out is None:
                    continue
                self.claim(out, name)
                self.driver[out] = name
                if not inputs:
                    self.boundary[out] = ("constant", 1 if eval(code) else 0)
                    continue
                connected = []
                for pin in inputs:
                    net = design.pin_net(name, pin)
                    if net is None:
                        net = f"{name}/{pin} (unconnected)"
                    connected.append((pin, net))
                    read.append(net)
                self.logic[name] = (out, connected, code)
                continue
            if netlist.FLOP.match(cell):
                kind = "register"
                self.registers.add(name)
            elif cell == netlist.SRAM:
                kind = "macro"
                self.macros.add(name)
            elif cell == netlist.CLOCK_GATE:
                kind = "clock gate"
                self.gates.add(name)
            else:
                kind = "cell"
            for pin, net in design.connections[name].items():
                direction = design.pins[cell].get(pin)
                if direction == "OUTPUT":
                    self.claim(design.net(net), name)
                    self.boundary[design.net(net)] = (kind, name, pin)
                elif direction == "INPUT":
                    read.append(design.net(net))

        # Name every net that is read but has no driver
        for net in read:
            if net not in self.driver and net not in self.boundary:
                self.boundary[net] = self.undriven_key(net)

    def claim(self, net, name):
        if net in self.driver or net in self.boundary:
            other = self.driver.get(net) or self.boundary[net]
            raise PlanError(f"{self.label} netlist: net {net} has two drivers, {name} and {other}")

    def undriven_key(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        return ("undriven", self.label, net)

    def _order(self):
        waiting = {}
        readers = {}
        for name, (out, connected, code) in self.logic.items():
            count = 0
            for pin, net in connected:
                if net not in self.boundary:
                    count += 1
                    readers.setdefault(net, []).append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            for reader in readers.get(self.logic[name][0], []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(self.order) != len(self.logic):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            raise PlanError(f"{self.label} netlist: combinational loop through {len(stuck)} cells, such as {stuck[0]}")
        self.position = {name: position for position, name in enumerate(self.order, 1)}
        self.rank = {net: 0 for net in self.boundary}
        for name, position in self.position.items():
            self.rank[self.logic[name][0]] = position

    def _fixed(self):
        """Nets that hold one value whatever the registers and free inputs do."""
        self.fixed = {net for net, key in self.boundary.items()
                      if key[0] == "constant" or (key[0] == "port" and key[1] in self.held)}
        for name in self.order:
            out, connected, code = self.logic[name]
            if all(net in self.fixed for pin, net in connected):
                self.fixed.add(out)

    def simulate(self, patterns):
        values = {net: patterns.value(key) for net, key in self.boundary.items()}
        mask = patterns.mask
        for name in self.order:
            out, connected, code = self.logic[name]
            values[out] = eval(code, {}, {pin: values[net] for pin, net in connected}) & mask
        return values

    def evaluate(self, nets, patterns, values):
        """Add the values of nets and of their cones to values."""
        cells = set()
        pending = [net for net in nets if net not in values]
        while pending:
            net = pending.pop()
            if net in values:
                continue
            if net in self.boundary:
                values[net] = patterns.value(self.boundary[net])
                continue
            name = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            pending.extend(source for pin, source in self.logic[name][1] if source not in values)
        mask = patterns.mask
        for name in sorted(cells, key=self.position.get):
            out, connected, code = self.logic[name]
            values[out] = eval(code, {}, {pin: values[net] for pin, net in connected}) & mask

    def fanin(self, net, limit=None):
        """Boundary nets behind a net, and the logic cells on the way."""
        keys = set()
        cells = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.boundary:
                keys.add(self.boundary[net])
                continue
            name = self.driver[net]
            cells.add(name)
            if limit and len(cells) > limit:
                break
            pending.extend(source for pin, source in self.logic[name][1])
        return keys, cells

    def describe(self, net):
        key = self.boundary.get(net)
        if key is None:
            name = self.driver[net]
            return f"{self.design.cells[name]} {name}"
        if key[0] in ("register", "macro", "clock gate", "cell"):
            return f"{key[2]} of {key[1]}"
        if key[0] == "port":
            return f"input port {key[1]}"
        return " ".join(str(part) for part in key)


class Rounds:
    """Further sets of patterns, simulated only on the cones that ask for them."""

    def __init__(self, count, seed, held):
        self.count = count
        self.seed = seed
        self.held = held
        self.patterns = {}
        self.values = {}

    def value(self, side, number, net):
        values = self.values.setdefault((side.label, number), {})
        if net not in values:
            if number not in self.patterns:
                self.patterns[number] = Patterns(self.count, f"{self.seed}/{number}", self.held)
            side.evaluate([net], self.patterns[number], values)
        return values[net]

    def forget(self, keep):
        for side, number in list(self.values):
            if number not in keep:
                del self.values[(side, number)]
                self.patterns.pop(number, None)


class Point:
    def __init__(self, kind, instance, pin, reference_net, released_net):
        self.kind = kind
        self.instance = instance
        self.pin = pin
        self.reference_net = reference_net
        self.released_net = released_net
        self.name = f"{instance}/{pin}" if pin else instance
        self.round = 0


def input_pins(design, instance):
    cell = design.cells[instance]
    return sorted(pin for pin in design.connections[instance] if design.pins[cell].get(pin) == "INPUT")


def compare_points(released, reference, skipped):
    """Points matched by name, the registers on one side only, and what fails the match."""
    points = []
    added = []
    problems = []
    notes = []
    rel = released.design
    ref = reference.design

    # Registers, without clocks and scan pins
    for name in sorted(reference.registers):
        if name not in released.registers:
            added.append(name)
            continue
        for pin in input_pins(ref, name):
            if pin == "CLK":
                continue
            if rel.pin_net(name, pin) is None:
                problems.append(f"register {name} has no {pin} in the released netlist")
                continue
            points.append(Point("register", name, pin, ref.pin_net(name, pin), rel.pin_net(name, pin)))
    removed = sorted(released.registers - reference.registers)

    # Spare registers belong to the layout, and only the scan chains read them
    spares = [name for name in removed if name.startswith(SPARE_PREFIX)]
    if spares:
        notes.append(f"{len(spares)} spare registers are only in the released netlist, as laid out")
        removed = [name for name in removed if not name.startswith(SPARE_PREFIX)]

    # Clock gate enables
    for name in sorted(reference.gates):
        if name in released.gates:
            points.append(Point("clock gate", name, "GATE", ref.pin_net(name, "GATE"), rel.pin_net(name, "GATE")))
        else:
            notes.append(f"clock gate {name} is only in the reference netlist")
    for name in sorted(released.gates - reference.gates):
        notes.append(f"clock gate {name} is only in the released netlist")

    # Macro inputs
    for name in sorted(reference.macros | released.macros):
        if name not in reference.macros or name not in released.macros:
            side = "reference" if name in reference.macros else "released"
            problems.append(f"macro {name} is only in the {side} netlist")
            continue
        for pin in input_pins(ref, name):
            if rel.pin_net(name, pin) is None:
                problems.append(f"macro {name} has no pin {pin} in the released netlist")
                continue
            points.append(Point("macro", name, pin, ref.pin_net(name, pin), rel.pin_net(name, pin)))

    # Ports
    for bit in sorted(reference.inputs ^ released.inputs):
        side = "reference" if bit in reference.inputs else "released"
        problems.append(f"input port {bit} is only in the {side} netlist")
    released_outputs = set(released.outputs)
    for bit in reference.outputs:
        if re.sub(r"\[\d+\]$", "", bit) in skipped:
            continue
        if bit not in released_outputs:
            problems.append(f"output port {bit} is only in the reference netlist")
            continue
        points.append(Point("port", bit, None, ref.net(bit), rel.net(bit)))
    for bit in sorted(released_outputs - set(reference.outputs)):
        problems.append(f"output port {bit} is only in the released netlist")
    return points, added, removed, problems, notes


def check_boundary(released, reference, points, added, removed, allowed_removed):
    """Boundary nets that the points read and that have no partner on the other side."""
    problems = []
    added = set(added)
    for side, other, attribute in ((reference, released, "reference_net"), (released, reference, "released_net")):
        used = {}
        seen = set()
        for point in points:
            pending = [getattr(point, attribute)]
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in side.boundary:
                    used.setdefault(side.boundary[net], (net, point.name))
                    continue
                pending.extend(source for pin, source in side.logic[side.driver[net]][1])
        for key, (net, point) in sorted(used.items(), key=lambda item: repr(item[0])):
            kind = key[0]
            if kind == "constant" or (kind == "port" and key[1] in other.inputs):
                continue
            if kind == "register" and (key[1] in other.registers or key[1] in added
                                       or key[1] in allowed_removed):
                continue
            if kind == "macro" and key[1] in other.macros:
                continue
            if kind == "clock gate" and key[1] in other.gates:
                continue
            if kind == "register":
                problems.append(f"{side.label} net {net} ({key[2]} of register {key[1]}, read by {point}) has no "
                                f"register of that name in the {other.label} netlist")
            elif kind == "undriven":
                hint = ""
                missing = [name for name in added if reference.design.pin_net(name, "Q") == net]
                if missing:
                    hint = f", and it is the output of register {missing[0]} in the reference netlist"
                problems.append(f"{side.label} net {net} (read by {point}) has no driver{hint}")
            else:
                problems.append(f"{side.label} net {net} ({kind} {key[1]} {key[2]}, read by {point}) has no partner "
                                f"in the {other.label} netlist")
    for name in removed:
        if name not in allowed_removed:
            problems.append(f"register {name} is only in the released netlist (give --removed to accept it)")
    return problems


def exercised(reference, rounds, number, point, value, mask):
    """Whether the reference value of a point moves in a set of patterns."""
    if value in (0, mask):
        return False
    if point.kind == "register" and point.pin == "D":
        q = reference.design.pin_net(point.instance, "Q")
        other = rounds.value(reference, number, q) if number else rounds.base[q]
        return value != other
    return True


def compare(released, reference, patterns, rounds, limit, skipped, allowed_removed):
    """Changed points over the patterns, and over further rounds for the points that they leave still."""
    points, added, removed, problems, notes = compare_points(released, reference, skipped)
    problems += check_boundary(released, reference, points, added, removed, allowed_removed)
    released_values = released.simulate(patterns)
    reference_values = reference.simulate(patterns)
    rounds.base = reference_values
    mask = patterns.mask

    # Find the reference nets that never moved without being tied, and what they reach
    quiet = set()
    reached = set()
    for name in reference.order:
        out, connected, code = reference.logic[name]
        if out not in reference.fixed and reference_values[out] in (0, mask):
            quiet.add(out)
        if out in quiet or any(net in reached for pin, net in connected):
            reached.add(out)

    changed = []
    tracked = []
    for point in points:
        theirs = reference_values[point.reference_net]
        if released_values[point.released_net] != theirs:
            changed.append(point)
        if point.reference_net in reference.fixed:
            continue
        moves = exercised(reference, rounds, 0, point, theirs, mask)
        if not moves or point.reference_net in reached:
            keys, cells = reference.fanin(point.reference_net)
            inside = {reference.logic[name][0] for name in cells} & quiet
            tracked.append((point, moves, inside))
    first_still = sum(1 for point, moves, inside in tracked if point not in changed)

    # Run only the cones of still points on further patterns, until each point
    # and every quiet net in its cone has moved
    exposed = set()
    moved = set()
    found = set(changed)
    for number in range(1, limit + 1):
        if not tracked:
            break
        for index, (point, moves, inside) in enumerate(tracked):
            theirs = rounds.value(reference, number, point.reference_net)
            if point not in found and rounds.value(released, number, point.released_net) != theirs:
                point.round = number
                changed.append(point)
                found.add(point)
                exposed.add(number)
            if not moves and exercised(reference, rounds, number, point, theirs, mask):
                tracked[index] = (point, True, inside)
                moved.add(number)
        values = rounds.values.get((reference.label, number), {})
        for net in [net for net in quiet if net in values and values[net] not in (0, mask)]:
            quiet.discard(net)
            moved.add(number)
        tracked = [(point, moves, inside & quiet) for point, moves, inside in tracked if not moves or inside & quiet]
        rounds.forget(exposed | moved | set(range(1, CHECK_ROUNDS + 1)))
    still = [(point, inside) for point, moves, inside in tracked if point not in found]
    return SimpleNamespace(points=points, added=added, removed=removed, problems=problems, notes=notes,
                           changed=changed, first_still=first_still, still=still, exposed=exposed | moved,
                           released_values=released_values, reference_values=reference_values)


class Builder:
    """The logic that the released netlist lacks, built from the reference
    netlist's own cells, reusing every released net of the same function.

    A match of base signatures is held against the first further rounds, and
    against every round that showed a change or first moved a still net,
    before the net is reused."""

    def __init__(self, released, reference, result, patterns, rounds, masters):
        self.released = released
        self.reference = reference
        self.values = result.reference_values
        self.rounds = rounds
        self.check = sorted(set(range(1, CHECK_ROUNDS + 1)) | result.exposed)
        self.mask = patterns.mask
        self.masters = masters
        self.cells = []
        self.registers = []
        self.number = 0
        self.memo = {}
        self.built = {}
        self.inverters = {}
        self.reused = {}
        self.quiet = set()
        self.rejected = 0
        candidates = {}
        for net, value in result.released_values.items():
            if net in released.fixed or value in (0, self.mask):
                continue
            candidates.setdefault(value, []).append(net)
        self.index = {value: sorted(nets, key=self.preference) for value, nets in candidates.items()}
        for position, name in enumerate(result.added, 1):
            q = reference.design.pin_net(name, "Q")
            self.memo[q] = {"new": q if q not in released.design.drivers and q not in released.design.loads
                            else f"eco_q_{position}"}

    def preference(self, net):
        """Reuse the net that a function drives before its buffered and delayed copies."""
        name = self.released.driver.get(net)
        cell = self.released.design.cells.get(name, "")
        rank = 2 if DELAY.match(cell) else 1 if netlist.BUFFER.match(cell) else 0
        return rank, self.released.rank.get(net, 0), net

    def agrees(self, net, side, other, inverted=False):
        for number in self.check:
            ours = self.rounds.value(self.reference, number, net)
            theirs = self.rounds.value(side, number, other)
            if inverted:
                theirs = ~theirs & self.mask
            if ours != theirs:
                self.rejected += 1
                return False
        return True

    def released_match(self, net, value, inverted=False):
        key = ~value & self.mask if inverted else value
        for other in self.index.get(key, []):
            if self.agrees(net, self.released, other, inverted):
                return other
        return None

    def built_match(self, net, value):
        for other, result in self.built.get(value, []):
            if self.agrees(net, self.reference, other):
                return result
        return None

    def cost(self, net):
        """Reference cells still to add for a net, by base signatures alone."""
        cells = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net in self.memo or net in self.reference.fixed or net in self.reference.boundary:
                continue
            seen.add(net)
            value = self.values[net]
            if value not in (0, self.mask) and (value in self.index or value in self.built):
                continue
            name = self.reference.driver[net]
            if not netlist.BUFFER.match(self.reference.design.cells[name]):
                cells.add(name)
            pending.extend(source for pin, source in self.reference.logic[name][1])
        return len(cells)

    def source(self, net):
        if net in self.memo:
            return self.memo[net]
        reference = self.reference
        value = self.values[net]

        # Match no net that stayed constant, since its patterns tell nothing
        quiet = net not in reference.fixed and value in (0, self.mask)
        if quiet:
            self.quiet.add(net)
        result = None
        if net in reference.fixed:
            result = {"constant": 1 if value else 0}
        elif not quiet:
            match = self.released_match(net, value)
            if match is not None:
                result = {"net": match}
                self.reused.setdefault(match, []).append((net, False))
            else:
                result = self.built_match(net, value)
        if result is None:
            if net in reference.boundary:
                raise PlanError(f"reference net {net} ({reference.describe(net)}) has no counterpart in the "
                                f"released netlist")
            complement = None
            if not quiet and self.cost(net) > 1:
                complement = self.released_match(net, value, inverted=True)
            if complement is not None:
                result = self.inverter(net, complement)
            else:
                result = self.build(net, value, quiet)
        if not quiet:
            self.built.setdefault(value, []).append((net, result))
        self.memo[net] = result
        return result

    def inverter(self, net, released_net):
        self.reused.setdefault(released_net, []).append((net, True))
        if released_net not in self.inverters:
            name, out = self.new_names()
            self.inverters[released_net] = {"new": out}
            self.cells.append({"name": name, "master": INVERTER_MASTER,
                               "pins": {"A": {"net": released_net}, "Y": {"new": out}},
                               "origin": f"complement of released net {released_net}"})
        return self.inverters[released_net]

    def new_names(self):
        """The next free cell and net name, past those of an earlier ECO."""
        design = self.released.design
        while True:
            self.number += 1
            name = f"eco_{self.number}"
            out = f"eco_net_{self.number}"
            if name not in design.cells and out not in design.drivers and out not in design.loads:
                return name, out

    def build(self, net, value, quiet):
        name = self.reference.driver[net]
        cell = self.reference.design.cells[name]
        out, connected, code = self.reference.logic[name]
        if netlist.BUFFER.match(cell):
            return self.source(connected[0][1])
        pins = {pin: self.source(source) for pin, source in connected}

        # Share a cell that the inputs just built, as for an inverter pair
        if not quiet:
            match = self.built_match(net, value)
            if match is not None:
                return match
        cell_name, out = self.new_names()
        result = {"new": out}
        pins[self.reference.functions[cell][0]] = result
        self.cells.append({"name": cell_name, "master": cell, "pins": pins, "origin": f"from reference {name}"})
        return result

    def register(self, name):
        design = self.reference.design
        pins = {}
        for pin in input_pins(design, name):
            if pin != "CLK":
                pins[pin] = self.source(design.pin_net(name, pin))
        pins["Q"] = self.memo[design.pin_net(name, "Q")]

        # Pick a released register on the same gated clock
        clock = design.pin_net(name, "CLK")
        partners = sorted(other for other, pin in design.loads.get(clock, [])
                          if other != name and pin == "CLK" and other in self.released.registers)
        if not partners:
            raise PlanError(f"no released register shares the clock of {name} in the reference netlist")
        master = self.masters.get(design.cells[name])
        if master is None:
            raise PlanError(f"no released register is of the kind of {name} ({design.cells[name]})")
        self.registers.append({"name": name, "master": master, "pins": pins, "clock_like": partners[0],
                               "clock_net": self.released.design.pin_net(partners[0], "CLK"),
                               "clock_gate": design.drivers.get(clock, (None,))[0]})


def merge_pairs(builder, reconnections, released, released_values, masters):
    """Replace a new cell and the one new cell that it alone feeds by one
    library cell of the same function over their other inputs. Where the
    pair drives a moved pin, the pin's old net is offered as an input too, so
    that the old logic can stay in place of a copy. Returns the merges."""
    mask = builder.mask
    functions = builder.reference.functions
    signature = {}
    for net, result in builder.memo.items():
        if "new" in result and net in builder.values:
            signature[result["new"]] = builder.values[net]
    for item in builder.cells:
        if item["origin"].startswith("complement"):
            signature[item["pins"]["Y"]["new"]] = ~released_values[item["pins"]["A"]["net"]] & mask

    def value(source):
        if "net" in source:
            return released_values.get(source["net"])
        if "new" in source:
            return signature.get(source["new"])
        return mask if source["constant"] else 0

    def output_pin(item):
        return functions[item["master"]][0]

    # Small cells that the released logic already uses, fewest inputs first
    library = sorted((len(functions[master][1]), master) for master in masters
                     if master in functions and master.endswith("_1") and functions[master][1])
    merges = []
    changed = True
    while changed:
        changed = False
        drivers = {item["pins"][output_pin(item)]["new"]: item for item in builder.cells}
        uses = Counter()
        for item in builder.cells:
            for pin, source in item["pins"].items():
                if pin != output_pin(item) and "new" in source:
                    uses[source["new"]] += 1
        for item in builder.registers:
            for pin, source in item["pins"].items():
                if pin != "Q" and "new" in source:
                    uses[source["new"]] += 1
        old_nets = {}
        for move in reconnections:
            if "new" in move["to"]:
                uses[move["to"]["new"]] += 1
                old_nets[move["to"]["new"]] = move["from"]
        for second in builder.cells:
            out = second["pins"][output_pin(second)]["new"]
            target = signature.get(out)
            for pin, source in second["pins"].items():
                if pin == output_pin(second) or "new" not in source or uses[source["new"]] != 1:
                    continue
                first = drivers.get(source["new"])
                if first is None:
                    continue
                inputs = []
                for item, skip in ((first, output_pin(first)), (second, pin)):
                    for other, other_source in item["pins"].items():
                        if other not in (skip, output_pin(item)) and other_source not in inputs:
                            inputs.append(other_source)
                if out in old_nets and {"net": old_nets[out]} not in inputs:
                    inputs.append({"net": old_nets[out]})
                values = [value(source) for source in inputs]
                if target in (None, 0, mask) or any(item is None for item in values):
                    continue
                found = None
                for count, master in library:
                    if count > len(inputs):
                        break
                    output, names, code = functions[master]
                    for chosen in itertools.permutations(range(len(inputs)), count):
                        scope = {name: values[index] for name, index in zip(names, chosen)}
                        if eval(code, {}, scope) & mask == target:
                            found = (master, {name: inputs[index] for name, index in zip(names, chosen)}, output)
                            break
                    if found:
                        break
                if found is None:
                    continue
                master, pins, output = found
                pins[output] = {"new": out}
                merged = {"name": second["name"], "master": master, "pins": pins,
                          "origin": f"{first['master']} {first['name']} and {second['master']} {second['name']} "
                                    f"as one cell"}
                builder.cells = [merged if item is second else item for item in builder.cells if item is not first]
                merges.append(f"{first['name']} ({first['master']}) and {second['name']} ({second['master']}) "
                              f"merged into one {master}")
                changed = True
                break
            if changed:
                break
    return merges


def scan_masters(released, reference):
    """Released master of each reference flop master, by the most common pairing."""
    pairs = Counter((reference.design.cells[name], released.design.cells[name])
                    for name in reference.registers & released.registers)
    masters = {}
    for (reference_master, released_master), count in pairs.most_common():
        masters.setdefault(reference_master, released_master)
    return masters


def dead_cells(released, reconnections, plan_cells, registers):
    """Released cells whose outputs reach no register, clock gate, macro or port once the points move."""
    design = released.design
    removable = set(released.driver.values())

    def live(sinks):
        cells = set()
        pending = list(sinks)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            name = released.driver.get(net)
            if name is None:
                continue
            cells.add(name)
            if name in released.logic:
                pending.extend(source for pin, source in released.logic[name][1])
        return cells

    moved = {(move["instance"], move["pin"]) for move in reconnections if "instance" in move}
    before = [design.net(bit) for bit in released.outputs]
    after = list(before)
    for name in design.cells:
        if name in removable:
            continue
        for pin in input_pins(design, name):
            net = design.pin_net(name, pin)
            before.append(net)
            if (name, pin) not in moved:
                after.append(net)
    for item in plan_cells + registers:
        after.extend(source["net"] for source in item["pins"].values() if "net" in source)
    after.extend(move["to"]["net"] for move in reconnections if "net" in move["to"])
    live_before = live(before)
    return sorted(live_before - live(after)), len(removable - live_before)


def def_names(path):
    """Instance, net and pin names of a DEF, unescaped as the database holds them."""
    names = set()
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 2)
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif words[0] == "-" and section in ("COMPONENTS", "NETS", "PINS") and len(words) > 1:
                names.add(re.sub(r"\\(.)", r"\1", words[1]))
    return names


def plan_names(plan):
    names = set()
    for item in plan["cells"] + plan["registers"]:
        names.update(source["net"] for source in item["pins"].values() if "net" in source)
    for item in plan["registers"]:
        names.update([item["clock_like"], item["clock_net"]])
    for move in plan["reconnect"]:
        names.update([move.get("instance") or move["port"], move["from"]])
        if "net" in move["to"]:
            names.add(move["to"]["net"])
    names.update(plan["remove"])
    return names


def added_names(plan):
    names = {item["name"] for item in plan["cells"] + plan["registers"]}
    for item in plan["cells"] + plan["registers"]:
        names.update(source["new"] for source in item["pins"].values() if "new" in source)
    return names


def source_text(source):
    if "constant" in source:
        return f"1'b{source['constant']}"
    return source.get("net") or source.get("new")


def patch(design, plan, path):
    """Write the released netlist with the plan applied."""
    design.edits = []
    design.additions = []
    design.declarations = []
    for net in sorted(added_names(plan) - {item["name"] for item in plan["cells"] + plan["registers"]}):
        design.declare(net)
    for move in plan["reconnect"]:
        design.reconnect(move["instance"], move["pin"], source_text(move["to"]))
    for item in plan["cells"]:
        pins = ", ".join(f".{pin}({netlist.verilog_name(source_text(source))})"
                         for pin, source in item["pins"].items())
        design.add(f" {item['master']} {item['name']} ({pins});\n")

    # Leave the new registers off the scan chains, as in function mode
    for item in plan["registers"]:
        pins = dict(item["pins"], CLK={"net": item["clock_net"]}, SCD={"constant": 0}, SCE={"constant": 0})
        text = ", ".join(f".{pin}({netlist.verilog_name(source_text(source))})" for pin, source in pins.items())
        design.add(f" {item['master']} {netlist.verilog_name(item['name'])} ({text});\n")
    for name in plan["remove"]:
        design.remove(name)
    design.write(path)


def support_text(side, net):
    keys, cells = side.fanin(net, limit=400)
    groups = Counter()
    for key in keys:
        if key[0] != "constant":
            groups[re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[]", key[-2] if key[0] != "port" else key[1]))] += 1
    text = ", ".join(f"{group} x{count}" if count > 1 else group for group, count in groups.most_common(4))
    if len(groups) > 4:
        text += f" and {len(groups) - 4} more groups"
    return f"{len(cells)}{'+' if len(cells) > 400 else ''} cells from {text}"


def tcl_pins(pins):
    """Pin connections as the layout ECO's plan commands take them."""
    words = []
    for pin, target in pins.items():
        (kind, value), = target.items()
        words += [pin, kind, f"{{{value}}}"]
    return "{" + " ".join(words) + "}"


def write_tcl(path, plan):
    """The plan as calls of flow/eco_patch.tcl's commands: new registers and
    cells first, then the moved pins, then the cells that drive nothing."""
    lines = [f"# ECO plan, written by scripts/eco_plan.py from {plan['released']}",
             f"# and {plan['reference']}", ""]
    for register in plan["registers"]:
        lines.append(f"eco_register {{{register['name']}}} {register['master']} {{{register['clock_like']}}} "
                     f"{tcl_pins(register['pins'])}")
    for cell in plan["cells"]:
        lines.append(f"eco_cell {cell['name']} {cell['master']} {tcl_pins(cell['pins'])}")
    for item in plan["reconnect"]:
        (kind, value), = item["to"].items()
        lines.append(f"eco_reconnect {{{item['instance']}}} {item['pin']} {kind} {{{value}}}")
    for name in plan["remove"]:
        lines.append(f"eco_remove {{{name}}}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_report(path, plan, released, reference, builder, counts, notes):
    functions = netlist.liberty_texts()
    lines = [f"ECO plan for {plan['released']}", f"Reference netlist: {plan['reference']}",
             f"Patterns: {plan['patterns']}, and up to {plan['rounds']} further rounds on the cones of points "
             f"that they leave still", ""]

    lines.append("Points")
    for point in plan["points"]:
        pin = f" pin {point['pin']}" if point["kind"] == "changed" and point["pin"] else ""
        lines.append(f"  {point['kind']:8s} {point['type']} {point['name']}{pin}")
    lines.append("")

    lines.append("Added registers")
    for item in plan["registers"]:
        lines.append(f"  {item['name']} ({item['master']}), clocked like {item['clock_like']} "
                     f"(net {item['clock_net']}, gate {item['clock_gate']})")
        for pin, source in item["pins"].items():
            lines.append(f"    {pin:8s} {source_text(source)}")
        lines.append("    SCD and SCE are left to the scan stitching")
    lines.append("")

    lines.append("Added cells")
    for item in builder.cells:
        output, text = functions.get(item["master"], ("?", "?"))
        pins = ", ".join(f"{pin}={source_text(source)}" for pin, source in item["pins"].items())
        lines.append(f"  {item['name']:8s} {item['master']:16s} {output}={text:26s} {pins}  ({item['origin']})")
    lines.append("")

    lines.append("Reused released nets")
    for net, uses in sorted(builder.reused.items()):
        for reference_net, inverted in uses:
            how = "complement of" if inverted else "same function as"
            lines.append(f"  {net}: {released.describe(net)}, {how} reference net {reference_net} "
                         f"({reference.describe(reference_net)})")
        if net not in released.boundary:
            lines.append(f"      {support_text(released, net)}")
    lines.append("")
    lines.append("A released net of the complement function is used through one new inverter only where the")
    lines.append("reference would otherwise need two or more cells for that net.")
    lines.append("")

    lines.append("Reconnections")
    for move in plan["reconnect"]:
        place = f"{move['instance']}/{move['pin']}" if "instance" in move else f"port {move['port']}"
        lines.append(f"  {place}: {move['from']} -> {source_text(move['to'])}")
    lines.append("")

    lines.append("Removed cells")
    for name in plan["remove"]:
        lines.append(f"  {name} ({released.design.cells[name]})")
    lines.append("")

    lines.append("Counts")
    for label, count in counts.items():
        lines.append(f"  {label}: {count}")
    lines.append("")
    if builder.quiet:
        lines.append("Reference nets that stayed constant over the patterns, built from their cells, not matched")
        for net in sorted(builder.quiet):
            lines.append(f"  {net} ({reference.describe(net)})")
        lines.append("")
    if notes:
        lines.append("Notes")
        lines += [f"  {note}" for note in notes]
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def renamed_copy(path, pairs, copy):
    """A copy of a netlist with instances renamed, such as a spare register
    that the change put to use, named as the reference's register."""
    text = open(path).read()
    for pair in pairs:
        old, _, new = pair.partition("=")
        if not old or not new:
            raise PlanError(f"--rename {pair} is not OLD=NEW")
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            raise PlanError(f"{path} has {count} instances named {old}, not one")
        log(f"instance {old} is compared as {new}")
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def run(args, held, skipped, start):
    pins = netlist.lef_pins()
    functions = netlist.liberty_functions(bitwise=True)

    log(f"reading released netlist {args.released}")
    released_path = args.released
    if args.rename:
        released_path = renamed_copy(args.released, args.rename, args.output + ".renamed.v")
    released_design = netlist.Netlist(released_path, pins)
    released = Side("released", released_design, functions, held)
    log(f"reading reference netlist {args.reference}")
    reference = Side("reference", netlist.Netlist(args.reference, pins), functions, held)
    for side in (released, reference):
        log(f"{side.label}: {len(side.registers)} registers, {len(side.gates)} clock gates, {len(side.macros)} "
            f"macros, {len(side.logic)} logic cells ({time.time() - start:.1f} s)")
    for port in held:
        if port not in released.inputs or port not in reference.inputs:
            raise PlanError(f"held input {port} is not a port of both netlists")

    # Compare the points
    patterns = Patterns(args.patterns, args.seed, held)
    rounds = Rounds(args.patterns, args.seed, held)
    result = compare(released, reference, patterns, rounds, args.rounds, skipped, set(args.removed))
    notes = result.notes
    counts = Counter(point.kind for point in result.points)
    log(f"{len(result.points)} points matched: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    log(f"{len(result.changed)} changed, {len(result.added)} added and {len(result.removed)} removed registers; "
        f"{result.first_still} points still over {args.patterns} patterns, {len(result.still)} after "
        f"{args.rounds} further rounds ({time.time() - start:.1f} s)")
    for point in result.changed:
        log(f"changed: {point.name}" + (f" (seen in further round {point.round})" if point.round else ""))
    for name in result.added:
        log(f"added: {name}")
    for name in result.removed:
        log(f"removed: {name}")
    for point, inside in result.still:
        notes.append(f"point {point.name} or {len(inside)} nets of its cone never moved, so a change there "
                     f"may not show")
    for note in notes:
        log(f"note, {note}")
    if result.problems:
        for problem in result.problems[:20]:
            log(problem)
        if len(result.problems) > 20:
            log(f"and {len(result.problems) - 20} more")
        raise PlanError(f"{len(result.problems)} unmatched boundary nets or points")

    # Build what the released netlist lacks
    builder = Builder(released, reference, result, patterns, rounds, scan_masters(released, reference))
    for name in result.added:
        builder.register(name)
    reconnections = []
    for point in result.changed:
        target = builder.source(point.reference_net)
        if point.kind == "port":
            reconnections.append({"port": point.instance, "from": point.released_net, "to": target})
        else:
            reconnections.append({"instance": point.instance, "pin": point.pin, "from": point.released_net,
                                  "to": target})
    masters = {released.design.cells[name] for name in released.logic}
    for merge in merge_pairs(builder, reconnections, released, result.released_values, masters):
        log(f"merged: {merge}")
        notes.append(merge)
    remove, idle = dead_cells(released, reconnections, builder.cells, builder.registers)
    if idle:
        notes.append(f"{idle} released cells drive nothing that reaches a register, macro or port already")
    if builder.rejected:
        notes.append(f"{builder.rejected} matches of base signatures failed on further rounds and were not used")

    plan = {
        "released": os.path.abspath(args.released),
        "reference": os.path.abspath(args.reference),
        "patterns": args.patterns,
        "rounds": args.rounds,
        "points": [{"name": point.instance, "kind": "changed", "pin": point.pin, "type": point.kind,
                    "from": point.released_net} for point in result.changed]
        + [{"name": name, "kind": "added", "pin": "D", "type": "register"} for name in result.added],
        "cells": [{"name": item["name"], "master": item["master"], "pins": item["pins"]} for item in builder.cells],
        "registers": builder.registers,
        "reconnect": reconnections,
        "remove": remove,
    }
    counts = {
        "compare points": len(result.points),
        "changed points": len(result.changed),
        "added registers": len(result.added),
        "added cells": len(builder.cells),
        "inverters on a reused complement": sum(1 for item in builder.cells if item["master"] == INVERTER_MASTER
                                                and item["origin"].startswith("complement")),
        "reused released nets": len(builder.reused),
        "reconnected pins": len(reconnections),
        "removed cells": len(remove),
    }
    for label, count in counts.items():
        log(f"{label}: {count}")

    # Hold the names to the layout database
    def_file = args.def_file
    if def_file is None and os.path.exists(os.path.splitext(args.released)[0] + ".def"):
        def_file = os.path.splitext(args.released)[0] + ".def"
    if def_file:
        known = def_names(def_file)
        unknown = sorted(plan_names(plan) - known)
        taken = sorted(added_names(plan) & known)
        log(f"{len(plan_names(plan))} released names found in {def_file}, {len(unknown)} missing, "
            f"{len(taken)} new names taken")
        if unknown:
            raise PlanError(f"names not in {def_file}: {', '.join(unknown[:5])}")
        if taken:
            raise PlanError(f"new names already in {def_file}: {', '.join(taken[:5])}")
        plan["def"] = os.path.abspath(def_file)
    else:
        notes.append("names not checked against a DEF")
        log("note, names not checked against a DEF")

    # Apply the plan and compare again on fresh patterns
    verified = False
    if any("port" in move for move in reconnections):
        notes.append("a port changes, so the plan is not applied to a netlist and simulated")
    else:
        patched_path = args.patched or os.path.splitext(args.output)[0] + "_patched.v"
        patch(released_design, plan, patched_path)
        log(f"patched netlist in {patched_path}")
        patched = Side("patched", netlist.Netlist(patched_path, pins), functions, held)
        again = compare(patched, reference, Patterns(args.patterns, args.seed + 1, held),
                        Rounds(args.patterns, args.seed + 1, held), args.rounds, skipped, set(args.removed))
        for problem in again.problems[:10]:
            log(f"patched: {problem}")
        for point in again.changed[:10]:
            log(f"patched: {point.name} still differs from the reference")
        verified = not again.problems and not again.changed and not again.added
        log(f"patched netlist against the reference on new patterns: {len(again.changed)} points differ, "
            f"{len(again.added)} registers missing, {len(again.problems)} unmatched, {len(again.still)} never "
            f"moved, {'PASS' if verified else 'FAIL'}")
        plan["patched"] = os.path.abspath(patched_path)
    plan["verified_by_simulation"] = verified

    with open(args.output, "w") as stream:
        json.dump(plan, stream, indent=1)
        stream.write("\n")
    log(f"plan in {args.output}")
    if args.report:
        write_report(args.report, plan, released, reference, builder, counts, notes)
        log(f"report in {args.report}")
    if args.tcl:
        write_tcl(args.tcl, plan)
        log(f"plan commands in {args.tcl}")

    passed = verified
    if args.expect is not None:
        found = [(item["name"], f"{item['name']}/{item['pin']}") for item in plan["points"]]
        unexpected = sorted(full for name, full in found if name not in args.expect and full not in args.expect)
        known = {name for pair in found for name in pair}
        absent = sorted(name for name in args.expect if name not in known)
        for name in unexpected:
            log(f"unexpected point {name}")
        for name in absent:
            log(f"expected point {name} is neither changed nor added")
        passed = passed and not unexpected and not absent
    return passed


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from a netlist of the new RTL.")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("-o", "--output", required=True, help="plan in JSON")
    parser.add_argument("--report", help="plan as text")
    parser.add_argument("--tcl", help="plan as commands of the layout ECO")
    parser.add_argument("--def", dest="def_file", help="layout whose names the plan must use "
                        "(default: the DEF beside the released netlist, when there is one)")
    parser.add_argument("--patched", help="patched netlist to write (default: beside the plan)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=256,
                        help="further pattern sets for the cones of points that the patterns leave still")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", metavar="PORT=VALUE",
                        help="input held in function mode (default: scan_en=0 and test_mode=0)")
    parser.add_argument("--skip-port", action="append", metavar="PORT",
                        help="output port not compared (default: scan_out)")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="instance of the released netlist to compare under the reference's name")
    parser.add_argument("--removed", action="append", default=[], metavar="REGISTER",
                        help="register that may be missing from the reference netlist")
    parser.add_argument("--expect", action="append", metavar="POINT",
                        help="changed or added point that the change must give, by instance or instance/pin")
    args = parser.parse_args()

    start = time.time()
    held = {}
    for item in args.hold or ["scan_en=0", "test_mode=0"]:
        port, _, value = item.partition("=")
        held[port] = int(value)
    skipped = set(args.skip_port or ["scan_out"])
    try:
        passed = run(args, held, skipped, start)
    except (OSError, netlist.NetlistError, PlanError) as error:
        log(f"FAIL, {error}")
        return 1
    log(f"{'PASS' if passed else 'FAIL'} in {time.time() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
