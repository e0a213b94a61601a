"""Flat gate-level netlist reader"""

import os
import re
from collections import defaultdict

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CELL_LEFS = [os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"), os.path.join(PLATFORM_LEF, SRAM + ".lef")]

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def lef_pins(paths=None):
    """Pin directions of every cell, {cell: {pin: INPUT|OUTPUT|INOUT}}."""
    if paths is None:
        paths = CELL_LEFS
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], {})
                elif words[0] == "PIN" and cell is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cell[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = digits
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def liberty_texts(path=LIBERTY):
    """Function text of each single-output cell, {cell: (output, text)}."""
    functions = {}
    cell = None
    pin = None
    outputs = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                if cell and len(outputs) == 1:
                    functions[cell] = outputs.popitem()
                cell, pin, outputs = match.group(1), None, {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                outputs[pin] = match.group(1)
    if cell and len(outputs) == 1:
        functions[cell] = outputs.popitem()
    return functions


def liberty_functions(path=LIBERTY, bitwise=False):
    """Boolean function of each single-output combinational cell, {cell: (output, inputs, code)}.
    With bitwise, the code works on integers that hold one pattern a bit, and the caller masks
    the result to its pattern width."""
    compiled = {}
    for cell, (output, text) in liberty_texts(path).items():
        if re.search(r"\b(IQ|IQN|int_\w+|CLK)\b", text):
            continue
        inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        if bitwise:
            # Skip a function that mixes XOR with AND or OR, because Python's
            # bitwise operators bind in another order than Liberty's.
            if "^" in text and re.search(r"[*+]", text):
                continue
            code = text.replace("!", "~").replace("*", "&").replace("+", "|")
            if code.strip() == "1":
                code = "-1"
        else:
            code = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
        compiled[cell] = (output, inputs, compile(code.strip(), cell, "eval"))
    if not compiled:
        raise NetlistError(f"no cell function read from {path}")
    return compiled


class Netlist:
    """One flat module: ports, instances with a net on each pin bit, and the
    nets joined by assign statements."""

    def __init__(self, path, pins=None):
        self.path = path
        self.text = open(path).read()
        self.pins = pins if pins is not None else lef_pins()
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.connections = {}
        self.spans = {}
        self.statements = {}
        self.aliases = {}
        self.edits = []
        self.additions = []
        self.declarations = []
        self._parse()
        self._index()

    # Tokens
    def _tokens(self):
        position = 0
        tokens = []
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise NetlistError(f"{self.path}: cannot read text at offset {position}")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, match.start(), match.end()))
        if position != len(self.text):
            raise NetlistError(f"{self.path}: cannot read text at offset {position}")
        return tokens

    # Parse the first module
    def _parse(self):
        tokens = self._tokens()
        index = 0

        def expect(value):
            nonlocal index
            if tokens[index][1] != value:
                raise NetlistError(f"{self.path}: expected '{value}' at offset {tokens[index][2]}, found '{tokens[index][1]}'")
            index += 1

        while tokens[index][1] != "module":
            index += 1
        index += 1
        self.name = tokens[index][1]
        while tokens[index][1] != ";":
            index += 1
        index += 1

        while index < len(tokens) and tokens[index][1] != "endmodule":
            word = tokens[index][1]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                bounds = None
                if tokens[index][1] == "[":
                    bounds = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
                    index += 5
                while True:
                    name = tokens[index][1]
                    index += 1
                    if bounds:
                        self.ranges[name] = bounds
                    if word != "wire":
                        self.ports[name] = word
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                index += 1
                left, index = self._expression(tokens, index)
                expect("=")
                right, index = self._expression(tokens, index)
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                cell = word
                name = tokens[index + 1][1]
                statement = tokens[index][2]
                index += 2
                if tokens[index][1] == "#":
                    raise NetlistError(f"{self.path}: parameters on instance {name}")
                expect("(")
                pins = {}
                spans = {}
                while tokens[index][1] != ")":
                    expect(".")
                    pin = tokens[index][1]
                    index += 1
                    expect("(")
                    start = tokens[index][2]
                    if tokens[index][1] == ")":
                        bits = []
                    else:
                        bits, index = self._expression(tokens, index)
                    end = tokens[index][2]
                    expect(")")
                    spans[pin] = (start, end)
                    pins.update(self._pin_bits(cell, pin, bits))
                    if tokens[index][1] == ",":
                        index += 1
                expect(")")
                expect(";")
                self.cells[name] = cell
                self.connections[name] = pins
                self.spans[name] = spans
                self.statements[name] = (statement, tokens[index - 1][3])
        self.end = tokens[index][2]

    def _expression(self, tokens, index):
        kind, value = tokens[index][0], tokens[index][1]
        if value == "{":
            bits = []
            index += 1
            while tokens[index][1] != "}":
                part, index = self._expression(tokens, index)
                bits += part
                if tokens[index][1] == ",":
                    index += 1
            return bits, index + 1
        if kind == "number":
            return constant_bits(value), index + 1
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' at offset {tokens[index][2]}")
        index += 1
        if tokens[index][1] == "[":
            high = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                low = int(tokens[index + 3][1])
                index += 5
                step = 1 if high <= low else -1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], index
            index += 3
            return [f"{value}[{high}]"], index
        if value in self.ranges:
            high, low = self.ranges[value]
            step = 1 if high <= low else -1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], index
        return [value], index

    def _pin_bits(self, cell, pin, bits):
        if len(bits) == 1 and pin in self.pins.get(cell, {pin: None}):
            return {pin: bits[0]}
        if not bits:
            return {}
        return {f"{pin}[{len(bits) - 1 - position}]": bit for position, bit in enumerate(bits)}

    # Drivers and loads of each net
    def _index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, pins in self.connections.items():
            cell = self.pins.get(self.cells[name])
            if cell is None:
                raise NetlistError(f"{self.path}: no LEF view of cell {self.cells[name]} ({name})")
            for pin, net in pins.items():
                net = self.net(net)
                direction = cell.get(pin)
                if direction is None:
                    raise NetlistError(f"{self.path}: cell {self.cells[name]} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        """The net that an alias names, followed through assign statements."""
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def port_bits(self, port):
        if port not in self.ports:
            raise NetlistError(f"{self.path}: no port {port}")
        if port in self.ranges:
            high, low = self.ranges[port]
            return [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [port]

    def pin_net(self, instance, pin):
        net = self.connections[instance].get(pin)
        return None if net is None else self.net(net)

    def instances(self, pattern):
        return [name for name, cell in self.cells.items() if pattern.match(cell)]

    # Edits for the bad inputs and ECO plans
    def reconnect(self, instance, pin, net):
        self.edits.append((self.spans[instance][pin], verilog_name(net)))

    def remove(self, instance):
        self.edits.append((self.statements[instance], ""))

    def swap_cell(self, instance, cell):
        start = self.statements[instance][0]
        self.edits.append(((start, start + len(self.cells[instance])), cell))

    def add(self, text):
        self.additions.append(text)

    def declare(self, net):
        self.declarations.append(net)

    def write(self, path):
        text = self.text
        cut = [(self.end, self.end, "".join(self.additions))]

        # Declare new wires ahead of the first instance, which may read them
        if self.declarations:
            first = min(start for start, end in self.statements.values())
            indent = text[text.rfind("\n", 0, first) + 1:first]
            cut.append((first, first, "".join(f"wire {verilog_name(net)};\n{indent}" for net in self.declarations)))
        for (start, end), replacement in self.edits:
            cut.append((start, end, replacement))
        cut.sort(reverse=True)
        for later, earlier in zip(cut, cut[1:]):
            if earlier[1] > later[0]:
                raise NetlistError(f"{self.path}: two edits overlap at offset {later[0]}")
        for start, end, replacement in cut:
            text = text[:start] + replacement + text[end:]
        with open(path, "w") as stream:
            stream.write(text)


def fanout(design, net, inverted=False):
    """Pins reached from a net through buffers and inverters, with their
    inversion, and the nets passed on the way."""
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[instance]
            if BUFFER.match(cell):
                pending.append((design.pin_net(instance, "X"), inverted))
            elif INVERTER.match(cell):
                pending.append((design.pin_net(instance, "Y"), not inverted))
            else:
                reached.append((instance, pin, inverted))
    return reached, seen


def verilog_name(net):
    if net.startswith("1'b") or re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return "\\" + net + " "
