#!/usr/bin/env python3
"""Read-back of the tsp hand-off views"""

import argparse
import hashlib
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "checks"))
import pin_order  # noqa: E402
import layout  # noqa: E402

KINDS = ["source", "gds", "lef", "liberty", "netlist", "pins", "timer"]
POSITION_TOLERANCE = 0.005
LIBERTY_VIEWS = ["tsp_slow_1p08V_125C.lib", "tsp_fast_1p32V_m40C.lib"]

# Timing arcs that each port needs in function mode
CLOCK = "clk_core"
SETUP_ONLY = {"rst_core_n"}
CONSTANT = {"scan_en", "test_mode"}


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tokens(text, pattern, what):
    """Split text into tokens, failing on any character that no token covers."""
    found = []
    position = 0
    for match in pattern.finditer(text):
        if text[position:match.start()].strip():
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{what}: unparsed text at line {line}: {text[position:match.start()].strip()[:40]!r}")
        found.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise ViewError(f"{what}: unparsed text at the end: {text[position:].strip()[:40]!r}")
    return found


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
LEF_PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY"}
LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}
LEF_TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class Stream:
    def __init__(self, words, what):
        self.words = words
        self.index = 0
        self.what = what

    def peek(self):
        if self.index >= len(self.words):
            raise ViewError(f"{self.what}: ends too early")
        return self.words[self.index]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ViewError(f"{self.what}: expected {expected}, found {word} at token {self.index}")
        self.index += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def done(self):
        return self.index >= len(self.words)


def geometry(stream, end_words):
    """LAYER and RECT statements of a PORT or OBS, as (layer, x1, y1, x2, y2)."""
    shapes = []
    layer = None
    while stream.peek() not in end_words:
        word = stream.take()
        words = stream.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT":
            if layer is None or len(words) != 4:
                raise ViewError(f"{stream.what}: RECT {words} outside a layer")
            shapes.append((layer, *(float(value) for value in words)))
        elif word == "CLASS":
            continue
        else:
            raise ViewError(f"{stream.what}: unparsed geometry statement {word}")
    return shapes


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    stream = Stream(tokens(text, LEF_TOKEN, path), path)
    macro = None
    while not stream.done():
        word = stream.take()
        if word in LEF_TOP_STATEMENTS:
            stream.statement()
        elif word == "UNITS":
            while stream.peek() != "END":
                stream.take()
                stream.statement()
            stream.take("END")
            stream.take("UNITS")
        elif word == "MACRO":
            if macro is not None:
                raise ViewError(f"{path}: more than one MACRO")
            macro = read_macro(stream, stream.take())
        elif word == "END" and stream.peek() == "LIBRARY":
            stream.take()
        else:
            raise ViewError(f"{path}: unparsed statement {word}")
    if macro is None:
        raise ViewError(f"{path}: no MACRO")
    return macro


def read_macro(stream, name):
    macro = {"name": name, "size": None, "class": None, "pins": {}, "obstructions": []}
    while True:
        word = stream.take()
        if word == "END":
            stream.take(name)
            return macro
        if word in LEF_MACRO_STATEMENTS:
            words = stream.statement()
            if word == "SIZE":
                macro["size"] = (float(words[0]), float(words[2]))
            elif word == "CLASS":
                macro["class"] = " ".join(words)
        elif word == "PIN":
            pin = read_pin(stream, stream.take())
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            macro["obstructions"] += geometry(stream, {"END"})
            stream.take("END")
        else:
            raise ViewError(f"{stream.what}: unparsed macro statement {word}")


def read_pin(stream, name):
    pin = {"name": name.replace("\\", ""), "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = stream.take()
        if word == "END":
            stream.take(name)
            return pin
        if word == "PORT":
            pin["shapes"] += geometry(stream, {"END"})
            stream.take("END")
        elif word in LEF_PIN_STATEMENTS or word.startswith("ANTENNA"):
            words = stream.statement()
            if word == "DIRECTION":
                pin["direction"] = words[0]
            elif word == "USE":
                pin["use"] = words[0]
        else:
            raise ViewError(f"{stream.what}: unparsed statement {word} in pin {name}")


def check_lef(path, die, def_pins):
    print(f"views: reading the abstract {path}", flush=True)
    macro = read_lef(path)
    failures = []
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"views: abstract {macro['name']}, class {macro['class']}, size {macro['size'][0]} x {macro['size'][1]} um")
    if macro["name"] != "tsp" or macro["class"] != "BLOCK":
        failures.append(f"abstract is {macro['class']} {macro['name']}, not BLOCK tsp")
    if abs(macro["size"][0] - width) > POSITION_TOLERANCE or abs(macro["size"][1] - height) > POSITION_TOLERANCE:
        failures.append(f"abstract size {macro['size']} is not the die's {width:.2f} x {height:.2f} um")

    # Signal pins against the layout's
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - set(signals)):
        failures.append(f"abstract lacks port {name}")
    for name in sorted(set(signals) - set(def_pins)):
        failures.append(f"abstract adds pin {name}, which the layout does not have")
    placed = {"west": 0, "east": 0}
    for name in sorted(set(signals) & set(def_pins)):
        pin = signals[name]
        layer, x, y, half_width, half_height = def_pins[name]
        if len(pin["shapes"]) != 1:
            failures.append(f"abstract pin {name} has {len(pin['shapes'])} shapes, the layout one")
            continue
        shape_layer, x1, y1, x2, y2 = pin["shapes"][0]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        if shape_layer != layer:
            failures.append(f"abstract pin {name} is on {shape_layer}, the layout's on {layer}")
        if (abs(centre[0] - x) > POSITION_TOLERANCE or abs(centre[1] - y) > POSITION_TOLERANCE
                or abs((x2 - x1) / 2 - half_width) > POSITION_TOLERANCE
                or abs((y2 - y1) / 2 - half_height) > POSITION_TOLERANCE):
            failures.append(f"abstract pin {name} at ({centre[0]:.3f}, {centre[1]:.3f}), "
                            f"the layout's at ({x:.3f}, {y:.3f})")
        edge, _ = pin_order.edge_of((name, shape_layer, *centre, (x2 - x1) / 2, (y2 - y1) / 2), die)
        if edge != layout.SIDES.get(name):
            failures.append(f"abstract pin {name} is on the {edge} edge, required {layout.SIDES.get(name)}")
        elif edge in placed:
            placed[edge] += 1
    print(f"views: abstract has {len(signals)} signal pins, {placed['west']} on the west edge and "
          f"{placed['east']} on the east edge as required")

    # Supply pins and layers
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"abstract has no {use.lower()} pin {name}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        print(f"views: supply pin {name} on {', '.join(layers)}, {len(pin['shapes'])} straps")
        if layers != ["TopMetal1"]:
            failures.append(f"supply pin {name} is on {layers}, not on TopMetal1 alone")
    if set(supplies) - {"VDD", "VSS"}:
        failures.append(f"abstract has other supply pins {sorted(set(supplies) - {'VDD', 'VSS'})}")
    blocked = sorted({shape[0] for shape in macro["obstructions"]})
    print(f"views: obstructions on {', '.join(blocked)}")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        if layer not in blocked:
            failures.append(f"abstract has no obstruction on {layer}")
    used = blocked + [shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]]
    if "TopMetal2" in used:
        failures.append("abstract has shapes on TopMetal2")
    return failures


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!$]+|[(){}:;,]')


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stream = Stream(tokens(text, LIBERTY_TOKEN, path), path)
    group = read_group(stream)
    if not stream.done():
        raise ViewError(f"{path}: text after the library group")
    return group


def read_group(stream):
    """One group: a name, its arguments, then attributes and groups until its brace."""
    name = stream.take()
    arguments = []
    stream.take("(")
    while stream.peek() != ")":
        word = stream.take()
        if word != ",":
            arguments.append(word.strip('"'))
    stream.take(")")
    stream.take("{")
    group = {"kind": name, "arguments": arguments, "attributes": {}, "groups": []}
    while stream.peek() != "}":
        start = stream.index
        stream.take()
        following = stream.peek()
        if following == ":":
            key = stream.words[start]
            stream.take(":")
            value = []
            while stream.peek() != ";":
                value.append(stream.take())
            stream.take(";")
            group["attributes"][key] = " ".join(value).strip('"')
        elif following == "(":
            stream.index = start
            depth_start = stream.index
            # A complex attribute ends in a semicolon, a group opens a brace
            stream.take()
            stream.take("(")
            while stream.peek() != ")":
                stream.take()
            stream.take(")")
            if stream.peek() == "{":
                stream.index = depth_start
                group["groups"].append(read_group(stream))
            else:
                if stream.peek() == ";":
                    stream.take(";")
        else:
            raise ViewError(f"{stream.what}: unparsed Liberty statement at {stream.words[start]} {following}")
    stream.take("}")
    return group


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        members = [group] if group["kind"] == "pin" else []
        if group["kind"] == "bus":
            members = [member for member in group["groups"] if member["kind"] == "pin"]
        for pin in members:
            arcs = [(timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type", "combinational"))
                    for timing in pin["groups"] if timing["kind"] == "timing"]
            pins[pin["arguments"][0]] = {"direction": pin["attributes"].get("direction"),
                                         "clock": pin["attributes"].get("clock") == "true", "arcs": arcs}
    return pins


def check_liberty(path, def_pins):
    print(f"views: reading the timing view {path}", flush=True)
    library = read_liberty(path)
    failures = []
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if library["kind"] != "library" or [cell["arguments"][0] for cell in cells] != ["tsp"]:
        return [f"{path} is not a library with the one cell tsp"]
    pins = liberty_pins(cells[0])
    for name in sorted(set(def_pins) - set(pins)):
        failures.append(f"{os.path.basename(path)} lacks port {name}")
    for name in sorted(set(pins) - set(def_pins)):
        failures.append(f"{os.path.basename(path)} adds pin {name}, which the layout does not have")

    # Arcs by kind of port
    counts = {"setup": 0, "hold": 0, "clock-to-output": 0}
    for name in sorted(set(pins) & set(def_pins)):
        pin = pins[name]
        arcs = set(pin["arcs"])
        direction = def_pins[name][5]
        if pin["direction"] != direction:
            failures.append(f"{os.path.basename(path)} pin {name} is {pin['direction']}, the layout's {direction}")
            continue
        if name == CLOCK:
            needed = {(None, "min_clock_tree_path"), (None, "max_clock_tree_path")}
            if not pin["clock"]:
                failures.append(f"{os.path.basename(path)} pin {name} is not a clock")
        elif name in CONSTANT:
            needed = set()
        elif direction == "input":
            needed = {(CLOCK, "setup_rising")} | (set() if name in SETUP_ONLY else {(CLOCK, "hold_rising")})
        else:
            needed = {(CLOCK, "rising_edge")}
        for arc in sorted(needed - arcs):
            source = f" from {arc[0]}" if arc[0] else ""
            failures.append(f"{os.path.basename(path)} pin {name} lacks its {arc[1]} arc{source}")
        counts["setup"] += (CLOCK, "setup_rising") in arcs
        counts["hold"] += (CLOCK, "hold_rising") in arcs
        counts["clock-to-output"] += (CLOCK, "rising_edge") in arcs
    print(f"views: {os.path.basename(path)} has {len(pins)} ports, {counts['setup']} with setup, "
          f"{counts['hold']} with hold and {counts['clock-to-output']} with clock-to-output arcs")
    return failures


# Netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    words = tokens(text, VERILOG_TOKEN, path)
    statements = []
    current = []
    for word in words:
        if word == ";":
            statements.append(current)
            current = []
        elif word == "endmodule":
            statements.append([word])
        else:
            current.append(word)
    if current:
        raise ViewError(f"{path}: text after the last statement")
    modules = [statement for statement in statements if statement and statement[0] == "module"]
    if len(modules) != 1:
        raise ViewError(f"{path}: {len(modules)} modules, not one")
    ports = set()
    masters = {}
    for statement in statements:
        if not statement or statement[0] in ("module", "endmodule", "wire", "assign"):
            continue
        if statement[0] in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                width = abs(high - low) + 1
                names = names[5:]
            for name in (word for word in names if word != ","):
                name = name.lstrip("\\")
                if width == 1:
                    ports.add(name)
                else:
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise ViewError(f"{path}: unparsed statement {' '.join(statement[:4])}")
        masters[statement[1]] = statement[0]
    return modules[0][1], ports, masters


def spacer_masters(lef_path):
    spacers = set()
    master = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:3] == ["CLASS", "CORE", "SPACER"]:
            spacers.add(master)
    if not spacers:
        raise ViewError(f"{lef_path} names no spacer cells")
    return spacers


def def_components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path} has no COMPONENTS section")
    components = dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M))
    if len(components) != int(section.group(1)):
        raise ViewError(f"read {len(components)} of the {section.group(1)} components of {path}")
    return {name.replace("\\", ""): master for name, master in components.items()}


def check_netlists(views, def_path, def_pins, stdcell_lef):
    failures = []
    spacers = spacer_masters(stdcell_lef)
    components = def_components(def_path)
    logic = {name: master for name, master in components.items() if master not in spacers}
    for file, expected, label in (("tsp.v", logic, "without"), ("tsp_physical.v", components, "with")):
        path = os.path.join(views, file)
        print(f"views: reading the netlist {path}", flush=True)
        top, ports, masters = read_netlist(path)
        masters = {name.replace("\\", ""): master for name, master in masters.items()}
        fill = sum(1 for master in masters.values() if master in spacers)
        print(f"views: {file} ({label} physical-only cells): module {top}, {len(ports)} ports, "
              f"{len(masters)} instances, {fill} of them physical-only")
        if top != "tsp":
            failures.append(f"{file} has module {top}, not tsp")
        if ports != set(def_pins):
            failures.append(f"{file} ports differ from the layout's: lacks {sorted(set(def_pins) - ports)[:3]}, "
                            f"adds {sorted(ports - set(def_pins))[:3]}")
        missing = sorted(set(expected) - set(masters))
        extra = sorted(set(masters) - set(expected))
        changed = sorted(name for name in set(expected) & set(masters) if expected[name] != masters[name])
        if missing or extra or changed:
            failures.append(f"{file} differs from the layout: {len(missing)} instances missing (such as "
                            f"{missing[:1]}), {len(extra)} extra (such as {extra[:1]}), {len(changed)} of other cells")
    return failures


# Pin order

def check_pins(path, die, def_pins):
    print(f"views: reading the pin order {path}", flush=True)
    failures = []
    listed = {}
    edge = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 1 and words[0] in pin_order.EDGES:
            edge = words[0]
            continue
        if len(words) != 3 or edge is None:
            raise ViewError(f"{path}: unparsed line {number}: {line.strip()}")
        if words[0] in listed:
            failures.append(f"pin order lists {words[0]} twice")
        listed[words[0]] = (edge, words[1], float(words[2]))
    for name in sorted(set(def_pins) - set(listed)):
        failures.append(f"pin order lacks port {name}")
    for name in sorted(set(listed) - set(def_pins)):
        failures.append(f"pin order adds pin {name}")
    for name in sorted(set(def_pins) & set(listed)):
        layer, x, y, half_width, half_height, _ = def_pins[name]
        edge, offset = pin_order.edge_of((name, layer, x, y, half_width, half_height), die)
        if listed[name] != (edge, layer, listed[name][2]) or abs(listed[name][2] - offset) > POSITION_TOLERANCE:
            failures.append(f"pin order has {name} at {listed[name]}, the layout at ({edge}, {layer}, {offset:.3f})")
    print(f"views: pin order lists {len(listed)} pins")
    return failures


# Timer sessions on the netlist, SPEF and constraints

TIMER_STEPS = ["netlist linked", "parasitics", "constraints", "unconstrained endpoints", "inputs without an input delay", "slack",
               "read-back done"]
# rst_core_n has a bounded delay (set_max_delay) in place of an input delay
INPUTS_WITHOUT_DELAY = {"rst_core_n"}


def check_timer_log(path):
    print(f"views: reading the timer session {path}", flush=True)
    failures = []
    step = None
    seen = []
    unannotated = {}
    undelayed = set()
    slack = {}
    for line in open(path):
        line = line.rstrip("\n")
        marker = re.match(r"check: (.*)", line)
        if marker and marker.group(1) in TIMER_STEPS:
            step = marker.group(1)
            seen.append(step)
            continue
        if line.startswith("check: FAIL"):
            failures.append(f"{os.path.basename(path)}: {line[13:]}")
            continue
        count = re.match(r"annotation: (\d+) drivers without parasitics, (\d+) partially annotated, "
                         r"\d+ outputs that drive nothing$", line)
        if count and step == "parasitics":
            unannotated["unannotated"] = int(count.group(1))
            unannotated["partially unannotated"] = int(count.group(2))
            continue
        worst = re.match(r"worst slack (max|min) (-?[\d.]+)$", line)
        if worst and step == "slack":
            slack[worst.group(1)] = float(worst.group(2))
            continue
        if step == "inputs without an input delay":
            if re.match(r"Warning: There (is|are) \d+ input ports? missing set_input_delay\.$", line):
                continue
            if re.match(r"  \S+$", line):
                undelayed.add(line.strip())
                continue
        if re.search(r"(?i)^\[?(warning|error)", line) or re.match(r"  \S+$", line):
            failures.append(f"{os.path.basename(path)}: {line.strip()}")
    if seen != TIMER_STEPS:
        failures.append(f"{os.path.basename(path)} ran {seen}, not every step")
    for kind in ("unannotated", "partially unannotated"):
        if unannotated.get(kind) != 0:
            failures.append(f"{os.path.basename(path)}: {unannotated.get(kind, 'no count of')} {kind} drivers")
    if undelayed != INPUTS_WITHOUT_DELAY:
        failures.append(f"{os.path.basename(path)}: inputs without an input delay are {sorted(undelayed)}, "
                        f"expected {sorted(INPUTS_WITHOUT_DELAY)}")
    if set(slack) != {"max", "min"}:
        failures.append(f"{os.path.basename(path)} reports no worst slack")
    else:
        print(f"views: {os.path.basename(path)}: every driver annotated, constraints read, "
              f"worst setup slack {slack['max']:+.3f} ns, hold {slack['min']:+.3f} ns")
    return failures


# GDS and the layout that sign-off judged

def check_source(report_path, def_path, gds_path):
    print(f"views: reading the sign-off report {report_path}", flush=True)
    report = json.load(open(report_path))
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise ViewError(f"{report_path} lists no inputs")
    failures = []
    for path in (def_path, gds_path):
        judged = [digest for name, digest in inputs.items() if os.path.normpath(name) == os.path.normpath(path)]
        if not judged:
            failures.append(f"sign-off run {report_path} did not read {path}")
        elif judged[0] != sha256(path):
            failures.append(f"{path} is not the file that sign-off judged")
        else:
            print(f"views: {path} is the file that sign-off judged ({judged[0][:12]})")
    print(f"views: sign-off verdict of that run: {report.get('verdict')}")
    return failures


def check_gds(view_path, judged_path, die):
    failures = []
    digest = sha256(view_path)
    print(f"views: {view_path} sha256 {digest[:12]}", flush=True)
    if digest != sha256(judged_path):
        failures.append(f"{view_path} differs from {judged_path}")
    import klayout.db as db
    gds = db.Layout()
    gds.read(view_path)
    tops = gds.top_cells()
    if [cell.name for cell in tops] != ["tsp"]:
        return failures + [f"{view_path} has top cells {[cell.name for cell in tops]}, not tsp alone"]
    box = tops[0].dbbox()
    print(f"views: GDS top cell tsp, {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")
    if (abs(box.left - die[0]) > POSITION_TOLERANCE or abs(box.bottom - die[1]) > POSITION_TOLERANCE
            or abs(box.right - die[2]) > POSITION_TOLERANCE or abs(box.top - die[3]) > POSITION_TOLERANCE):
        failures.append(f"GDS extent {box} is not the die {die}")
    failures += layout.check_gds(view_path)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views against the layout.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="the GDS that sign-off judged")
    parser.add_argument("--report", help="the sign-off run's report.json")
    parser.add_argument("--stdcell-lef", required=True)
    parser.add_argument("--timer-log", action="append", default=[], help="log of flow/check_views.tcl")
    parser.add_argument("--only", choices=KINDS, action="append")
    args = parser.parse_args()
    kinds = args.only or KINDS

    failures = []
    try:
        die, pins = pin_order.read_def(args.def_file)
        def_pins = {}
        directions = pin_order.read_directions(args.def_file)
        for name, layer, x, y, half_width, half_height in pins:
            if name not in directions:
                raise ViewError(f"pin {name} of {args.def_file} has no direction")
            def_pins[name.replace("\\", "")] = (layer, x, y, half_width, half_height, directions[name])
        print(f"views: layout {args.def_file}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
              f"{len(def_pins)} signal pins")
        if "source" in kinds:
            if not args.report:
                raise ViewError("no sign-off report given")
            failures += check_source(args.report, args.def_file, args.gds)
        if "gds" in kinds:
            failures += check_gds(os.path.join(args.views, "tsp.gds"), args.gds, die)
        if "lef" in kinds:
            failures += check_lef(os.path.join(args.views, "tsp.lef"), die,
                                  {name: pin[:5] for name, pin in def_pins.items()})
        if "liberty" in kinds:
            for name in LIBERTY_VIEWS:
                failures += check_liberty(os.path.join(args.views, name), def_pins)
        if "netlist" in kinds:
            failures += check_netlists(args.views, args.def_file, def_pins, args.stdcell_lef)
        if "pins" in kinds:
            failures += check_pins(os.path.join(args.views, "tsp.pins"), die, def_pins)
        if "timer" in kinds:
            if not args.timer_log:
                raise ViewError("no timer session log given")
            for path in args.timer_log:
                failures += check_timer_log(path)
    except (OSError, ValueError, IndexError, KeyError, ViewError, layout.CheckError) as error:
        print(f"views: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"views: FAIL, {failure}")
    print(f"views: {'FAIL' if failures else 'PASS'}, {', '.join(kinds)} read back")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
