#!/usr/bin/env python3
"""Placement by unit"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "checks"))
import netlist  # noqa: E402
from check_floorplan import read_lef_sizes  # noqa: E402

# Units by instance prefix, with their colors
UNITS = [
    ("link receiver", r"u_link_rx\.", "#000075"),
    ("differencer", r"u_differencer\.", "#469990"),
    ("NCO", r"u_nco\.", "#9a6324"),
    ("demodulator control", r"u_demod_ctrl\.", "#808000"),
] + [
    (f"lane {lane}", rf"g_lane\[{lane}\]\.", color)
    for lane, color in enumerate(["#e6194b", "#3cb44b", "#ffe119", "#4363d8",
                                  "#f58231", "#911eb4", "#42d4f4", "#f032e6"])
] + [
    ("edge lane", r"u_edge_lane\.", "#bfef45"),
    ("snapshot", r"u_snapshot\.", "#fabed4"),
    ("frame writer", r"u_frame_writer\.", "#b39ddb"),
    ("reintegration", r"u_reint\.", "#800000"),
    ("configuration", r"u_config\.", "#000000"),
    ("memory scheduler", r"u_mem_sched\.", "#ffb366"),
    ("east transmitter", r"u_tx_east\.", "#00c08b"),
    ("frame I memory", r"u_mem_frame_i\.", "#7f9fbf"),
    ("frame Q memory", r"u_mem_frame_q\.", "#9fbfdf"),
    ("baseline memory", r"u_mem_baseline\.", "#9fbf9f"),
    ("image memory", r"u_mem_image\.", "#cfb78f"),
]
CLOCK_TREE = "clock tree"
OTHER = "repair, port buffers, other"
GREYS = {CLOCK_TREE: "#707070", OTHER: "#c8c8c8"}

# Cells that the layout flow adds around the logic
REPAIR = re.compile(r"(rebuffer|hold|fanout|load_slew|input|output|scan_out_buffer_?)\d+$")
LOGIC = re.compile(r"(_\d+_|remap\d+)$")
SKIPPED = re.compile(r"sg13g2_(fill|decap)_\d+$")

STRIPS = 9
PIN_GAP = 20.0


class Layout:
    """Die, components, pins and connectivity of one DEF."""

    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        statement = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.micron = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = [value / self.micron for value in numbers]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                # Stop reading a net at its wires
                if words[0] == "-":
                    statement = []
                elif statement is None:
                    continue
                statement += words
                if statement[-1] == ";" or (section == "NETS" and "ROUTED" in words):
                    self._statement(section, statement)
                    statement = None

    def _statement(self, section, words):
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED" if "PLACED" in words else "FIXED")
                x = float(words[index + 2]) / self.micron
                y = float(words[index + 3]) / self.micron
                self.components[name] = (words[2], x, y, words[index + 5])
        elif section == "PINS":
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    index = words.index(keyword)
                    self.pins[name] = (float(words[index + 2]) / self.micron, float(words[index + 3]) / self.micron)
        elif section == "NETS" and name not in self.nets:
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            self.nets[name] = members


def cell_box(sizes, master, x, y, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def connectivity(layout, directions):
    """Loads of each instance's outputs, drivers of its inputs, and the port pins' loads."""
    loads = defaultdict(set)
    drivers = defaultdict(set)
    port_loads = defaultdict(list)
    for members in layout.nets.values():
        sources = []
        sinks = []
        for instance, pin in members:
            if instance == "PIN":
                continue
            master = layout.components.get(instance, (None,))[0]
            if master is None:
                continue
            direction = directions.get(master, {}).get(pin, "INPUT")
            (sources if direction == "OUTPUT" else sinks).append((instance, pin))
        for source, _ in sources:
            loads[source].update(instance for instance, _ in sinks)
            for sink, _ in sinks:
                drivers[sink].add(source)
        for instance, pin in members:
            if instance == "PIN":
                port_loads[pin] += sinks
    return loads, drivers, port_loads


def clock_tree(layout, loads, port_loads):
    """Buffers and inverters reached from clk_core, through the gates' clock pins."""
    tree = set()
    pending = [instance for instance, pin in port_loads.get("clk_core", [])]
    seen = set()
    while pending:
        instance = pending.pop()
        if instance in seen:
            continue
        seen.add(instance)
        master = layout.components[instance][0]
        if netlist.BUFFER.match(master) or netlist.INVERTER.match(master):
            tree.add(instance)
            pending += loads.get(instance, [])
        elif master == netlist.CLOCK_GATE:
            pending += loads.get(instance, [])
    return tree


def vote(units, neighbours, order):
    counts = Counter(units[neighbour] for neighbour in neighbours if neighbour in units)
    if not counts:
        return None
    return max(counts, key=lambda unit: (counts[unit], -order[unit]))


def spread(units, pending, neighbours, order):
    """Give pending instances the unit that most of their neighbours have,
    one round at a time, until a round finds none. Returns the rounds."""
    rounds = 0
    while pending:
        found = {}
        for instance in pending:
            unit = vote(units, neighbours.get(instance, ()), order)
            if unit:
                found[instance] = unit
        if not found:
            break
        units.update(found)
        pending.difference_update(found)
        rounds += 1
    return rounds


def attribute(layout, loads, drivers, tree):
    """Unit of every drawn instance. Logic without a register name takes the
    unit of the registers it feeds, nearest first."""
    order = {name: index for index, name in enumerate([name for name, _, _ in UNITS] + [OTHER])}
    prefixes = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
    units = {}
    free = []
    repair = set()
    for instance, (master, _, _, _) in layout.components.items():
        if SKIPPED.match(master):
            continue
        if instance in tree:
            continue
        for name, prefix in prefixes:
            if prefix.match(instance):
                units[instance] = name
                break
        else:
            if REPAIR.match(instance):
                repair.add(instance)
                free.append(instance)
            elif LOGIC.match(instance):
                free.append(instance)
            else:
                units[instance] = OTHER

    # Fan-out pass, one logic level a round, then a fan-in pass for logic
    # that feeds only ports or the clock tree
    pending = set(free)
    rounds = spread(units, pending, loads, order)
    by_loads = len(free) - len(pending)
    spread(units, pending, drivers, order)
    by_drivers = len(free) - len(pending) - by_loads

    for instance in pending:
        units[instance] = OTHER
    for instance in repair:
        units[instance] = OTHER
    for instance in tree:
        units[instance] = CLOCK_TREE
    print(f"units: {len(free) - len(repair)} logic cells without a register name, {len(repair)} repair "
          f"and port buffers, {len(tree)} clock tree cells", flush=True)
    print(f"units: {by_loads} unnamed cells take the unit of their loads within {rounds} levels, "
          f"{by_drivers} that of their drivers, {len(pending)} left over", flush=True)
    return units


def band(layout, sizes):
    """Middle band between the two memory rows, less the capture rows."""
    middle = layout.die[3] / 2
    north = []
    south = []
    for instance, (master, x, y, orientation) in layout.components.items():
        if master == netlist.SRAM:
            box = cell_box(sizes, master, x, y, orientation)
            (north if box[1] > middle else south).append(box)
    if len(north) != 2 or len(south) != 2:
        raise SystemExit(f"units: FAIL, expected two memories in each row, found {len(north)} north and "
                         f"{len(south)} south")
    top = min(box[1] for box in north) - PIN_GAP
    bottom = max(box[3] for box in south) + PIN_GAP
    return top, bottom


def strip_of(y, top, bottom):
    """0 north of the band, 1 to 9 the strips from north to south, 10 south of it."""
    if y >= top:
        return 0
    if y < bottom:
        return STRIPS + 1
    return 1 + min(STRIPS - 1, int((top - y) / ((top - bottom) / STRIPS)))


def measure(layout, sizes, units, top, bottom):
    rows = {}
    for instance, unit in units.items():
        master, x, y, orientation = layout.components[instance]
        box = cell_box(sizes, master, x, y, orientation)
        area = (box[2] - box[0]) * (box[3] - box[1])
        center_x = (box[0] + box[2]) / 2
        center_y = (box[1] + box[3]) / 2
        row = rows.setdefault(unit, {"count": 0, "area": 0.0, "x": 0.0, "y": 0.0, "box": list(box),
                                     "strips": [0.0] * (STRIPS + 2), "centres": []})
        row["count"] += 1
        row["centres"].append((center_x, center_y))
        row["area"] += area
        row["x"] += area * center_x
        row["y"] += area * center_y
        row["box"] = [min(row["box"][0], box[0]), min(row["box"][1], box[1]),
                      max(row["box"][2], box[2]), max(row["box"][3], box[3])]
        if master != netlist.SRAM:
            row["strips"][strip_of(center_y, top, bottom)] += area
    return rows


def central_range(values, share=0.8):
    """Smallest and largest of the middle share of the values."""
    values = sorted(values)
    cut = int(len(values) * (1 - share) / 2)
    return values[cut], values[len(values) - 1 - cut]


def report(rows, top, bottom):
    names = [name for name, _, _ in UNITS] + [CLOCK_TREE, OTHER]
    missing = [name for name in names if name not in rows]
    for name in missing:
        print(f"units: {name} has no cells")
    names = [name for name in names if name in rows]

    # Size and place of each unit
    print("units: boxes in um, x0 y0 x1 y1, the middle box holding 80% of the cells in x and in y, "
          "centroid weighted by area")
    print(f"units: {'unit':31s} {'cells':>6s} {'area um2':>9s}  {'bounding box':27s}  {'middle 80%':27s}  "
          f"{'centroid':>14s}")
    for name in names:
        row = rows[name]
        box = row["box"]
        x_low, x_high = central_range([x for x, _ in row["centres"]])
        y_low, y_high = central_range([y for _, y in row["centres"]])
        print(f"units: {name:31s} {row['count']:6d} {row['area']:9.0f}  "
              f"{box[0]:6.0f} {box[1]:6.0f} {box[2]:6.0f} {box[3]:6.0f}  "
              f"{x_low:6.0f} {y_low:6.0f} {x_high:6.0f} {y_high:6.0f}  "
              f"{row['x'] / row['area']:7.1f} {row['y'] / row['area']:6.1f}")

    # Share of each unit's cell area by strip
    height = (top - bottom) / STRIPS
    print(f"units: middle band y {bottom:.2f} to {top:.2f} um, {STRIPS} strips of {height:.2f} um, "
          f"strip 1 the northmost")
    print("units: percent of the unit's standard cell area by strip of its cell centres, N north of the band, "
          "S south of it")
    labels = ["N"] + [str(strip) for strip in range(1, STRIPS + 1)] + ["S"]
    print(f"units: {'unit':31s} " + " ".join(f"{label:>4s}" for label in labels))
    for name in names:
        strips = rows[name]["strips"]
        total = sum(strips)
        shares = [100 * value / total if total else 0.0 for value in strips]
        print(f"units: {name:31s} " + " ".join(f"{share:4.0f}" for share in shares))


def west_pins(layout, rows, top, bottom):
    """Where each sample's pins enter, against its lane's centroid."""
    height = (top - bottom) / STRIPS
    for sample in range(8):
        heights = [layout.pins[f"afe_data[{sample * 12 + bit}]"][1] for bit in range(12)
                   if f"afe_data[{sample * 12 + bit}]" in layout.pins]
        if len(heights) != 12:
            raise SystemExit(f"units: FAIL, sample {sample} has {len(heights)} of 12 afe_data pins")
        lane = rows[f"lane {sample}"]
        centroid = lane["y"] / lane["area"]
        strips = sorted({strip_of(y, top, bottom) for y in heights})
        share = 100 * lane["strips"][sample + 1] / sum(lane["strips"])
        print(f"units: sample {sample} pins y {min(heights):.1f} to {max(heights):.1f} um (strip "
              f"{','.join(str(strip) for strip in strips)}), strip {sample + 1} centre "
              f"{top - (sample + 0.5) * height:.1f} um, lane {sample} centroid y {centroid:.1f} um "
              f"with {share:.0f}% of its area in strip {sample + 1}")
    if "clk_core" in layout.pins:
        print(f"units: clk_core pin y {layout.pins['clk_core'][1]:.1f} um, die middle {layout.die[3] / 2:.1f} um")


def color_value(text):
    return int(text[1:], 16)


def draw(layout, sizes, units, top, bottom, path, width):
    names = [name for name, _, _ in UNITS] + [CLOCK_TREE, OTHER]
    colors = {name: color for name, _, color in UNITS} | GREYS
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("units")
    layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(names)}
    lines = picture.layer(100, 0)
    text = picture.layer(101, 0)

    # Cells, memories below the rest
    to_dbu = 1 / picture.dbu
    for instance, unit in units.items():
        master, x, y, orientation = layout.components[instance]
        box = cell_box(sizes, master, x, y, orientation)
        cell.shapes(layers[unit]).insert(db.Box(*[round(value * to_dbu) for value in box]))

    # Die outline, band and strip edges
    die_width, die_height = layout.die[2], layout.die[3]
    outline = db.Region(db.Box(0, 0, round(die_width * to_dbu), round(die_height * to_dbu)))
    cell.shapes(lines).insert(outline - outline.sized(-round(2 * to_dbu)))
    for strip in range(STRIPS + 1):
        y = top - strip * (top - bottom) / STRIPS
        cell.shapes(lines).insert(db.Box(0, round((y - 0.8) * to_dbu), round(die_width * to_dbu),
                                         round((y + 0.8) * to_dbu)))

    # Legend below the die
    generator = db.TextGenerator.default_generator()
    columns = 4
    per_column = (len(names) + columns - 1) // columns
    entry_width = die_width / columns
    entry_height = 34.0
    legend_top = -30.0
    for index, name in enumerate(names):
        left = (index // per_column) * entry_width + 20
        upper = legend_top - (index % per_column) * entry_height
        cell.shapes(layers[name]).insert(db.Box(round(left * to_dbu), round((upper - 22) * to_dbu),
                                                round((left + 40) * to_dbu), round(upper * to_dbu)))
        label = generator.text(name, picture.dbu, 28.0)
        label.move(round((left + 52) * to_dbu), round((upper - 21) * to_dbu))
        cell.shapes(text).insert(label)
    legend_bottom = legend_top - per_column * entry_height - 10
    target = db.DBox(-10, legend_bottom, die_width + 10, die_height + 10)
    shown = [(layer, colors[name]) for name, layer in layers.items()] + [(lines, "#000000"), (text, "#000000")]
    height = save_picture(picture, shown, path, width, target)
    print(f"units: wrote {path}, {width} x {height} px", flush=True)


def save_picture(picture, shown, path, width, target):
    """Draw each (layer, color) of shown, filled, over the box target on white; returns the height."""
    height = round(width * target.height() / target.width())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for layer, color in shown:
        properties = lay.LayerProperties()
        properties.source = f"{picture.get_info(layer).layer}/0@1"
        properties.fill_color = color_value(color)
        properties.frame_color = color_value(color)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(path, width, height, 0, 1, 0, target, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Color the placed cells by unit and measure where each unit lies.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    lefs = netlist.CELL_LEFS
    sizes = read_lef_sizes(lefs)
    directions = netlist.lef_pins(lefs)

    print(f"units: reading {args.def_file}", flush=True)
    layout = Layout(args.def_file)
    print(f"units: {len(layout.components)} components, {len(layout.nets)} nets, {len(layout.pins)} pins", flush=True)
    unknown = sorted({master for master, _, _, _ in layout.components.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"units: FAIL, no LEF size for {', '.join(unknown[:5])}")

    loads, drivers, port_loads = connectivity(layout, directions)
    tree = clock_tree(layout, loads, port_loads)
    if not tree:
        print("units: note, no clock buffer is reached from clk_core, so the layout has no clock tree yet")
    units = attribute(layout, loads, drivers, tree)
    empty = [name for name, _, _ in UNITS if name not in set(units.values())]
    if empty:
        raise SystemExit(f"units: FAIL, no cell matches {', '.join(empty)}")

    top, bottom = band(layout, sizes)
    rows = measure(layout, sizes, units, top, bottom)
    report(rows, top, bottom)
    west_pins(layout, rows, top, bottom)
    draw(layout, sizes, units, top, bottom, args.out, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
