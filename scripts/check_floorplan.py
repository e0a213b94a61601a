#!/usr/bin/env python3
"""Floorplan and scan check of the placed tsp layout."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

MEMORY_ROWS = {
    "north": (["u_mem_frame_i", "u_mem_baseline"], "N"),
    "south": (["u_mem_frame_q", "u_mem_image"], "FS"),
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
PIN_EDGE_ROW = 20.0
ROW_HEIGHT = 3.78
REPEATERS = r"sg13g2_(buf|inv|dlygate)"


def read_config(path):
    """The flow's settings, as `set ::env(NAME) value` lines."""
    config = {}
    text = open(path).read()
    for name, value in re.findall(r"set ::env\((\w+)\)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)", text):
        config[name] = value.strip("{}\"").split()
    return config


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x0 = int(x) / self.units
            self.rows.append((x0, int(y) / self.units, x0 + int(count) * int(step) / self.units))
        self.components = {}
        self.unplaced = 0
        section = self.section(text, "COMPONENTS")
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[self.unescape(name)] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[self.unescape(name)] = (master, "UNPLACED", 0.0, 0.0, "N")
                self.unplaced += 1
        self.pins = {}
        section = self.section(text, "PINS")
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = self.unescape(block.split()[0])
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            net = re.search(r"\+ NET (\S+)", block)
            if place and "SPECIAL" not in block:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units,
                                   int(place.group(2)) / self.units, self.unescape(net.group(1)))
        self.nets = defaultdict(list)
        self.net_layers = set()
        section = self.section(text, "NETS")
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = self.unescape(block.split()[0])
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]):
                self.nets[name].append((self.unescape(inst), pin))
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", block))
        # Wires have two points; a via is one point and a via name
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+ (?:\+ SHAPE \w+ )?\( [^)]*\) \(", self.section(text, "SPECIALNETS")))
        self.core = self.core_box()

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")

    def core_box(self):
        """The rows' extent, which the core bounds."""
        xs = [r[0] for r in self.rows] + [r[2] for r in self.rows]
        ys = [r[1] for r in self.rows]
        return min(xs), min(ys), max(xs), max(ys) + ROW_HEIGHT


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, message):
        print(f"check-floorplan: {'pass' if ok else 'FAIL'} {message}")
        if not ok:
            self.failures += 1


def macro_box(layout, sizes, name):
    master, _, x, y, orient = layout.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_settings(check, config):
    die = [float(v) for v in config.get("DIE_AREA", [])]
    core = [float(v) for v in config.get("CORE_AREA", [])]
    check.expect(len(die) == 4 and len(core) == 4, "die and core are set as numbers")
    if len(die) == 4 and len(core) == 4:
        inside = die[0] < core[0] < core[2] < die[2] and die[1] < core[1] < core[3] < die[3]
        check.expect(inside, f"core {core} lies inside the die {die}")
        width, height = core[2] - core[0], core[3] - core[1]
        check.expect(1.8 <= width / height <= 2.2, f"core setting {width:.2f} x {height:.2f} um is about 2:1, long side east-west")
    top = config.get("MAX_ROUTING_LAYER", ["?"])[0]
    check.expect(top in SIGNAL_LAYERS, f"top signal layer {top} is within Metal1 to Metal5")
    check.expect(config.get("SCAN_CHAINS") == ["8"], f"8 scan chains set ({config.get('SCAN_CHAINS')})")
    halo = [float(v) for v in config.get("MACRO_PLACE_HALO", ["0", "0"])]
    check.expect(len(halo) == 2 and 12.0 <= halo[0] <= 20.0, f"macro side halo of about 15 um ({halo[0]} um)")
    check.expect(len(halo) == 2 and 1.8 <= halo[1] <= 5.0, f"macro pin-edge gap of 1.8 to 5 um for well spacing ({halo[-1]} um)")


def check_outline(check, layout, sizes, floorplan):
    left, bottom, right, top = layout.core
    width, height = right - left, top - bottom
    check.expect(1.8 <= width / height <= 2.2, f"core {width:.1f} x {height:.1f} um is about 2:1, long side east-west")
    core_area = width * height
    for label, source in (("floorplan", floorplan), ("placement", layout)):
        if source is None:
            continue
        cells = macros = 0.0
        for master, *_ in source.components.values():
            if master not in sizes:
                continue
            area = sizes[master][0] * sizes[master][1]
            if master.startswith("RM_"):
                macros += area
            elif not re.match(r"sg13g2_(fill|decap)", master):
                cells += area
        utilization = 100.0 * (cells + macros) / core_area
        if label == "floorplan":
            check.expect(50.0 <= utilization <= 56.0, f"utilization at the floorplan, scan flops counted, is {utilization:.1f}% (53% planned, 50 to 56% allowed)")
        else:
            check.expect(utilization <= 65.0, f"utilization after placement is {utilization:.1f}% (at most 65%)")
    check.expect(layout.unplaced == 0, f"{layout.unplaced} components unplaced")


def check_macros(check, layout, sizes, config):
    left, bottom, right, top = layout.core
    halo_x = float(config.get("MACRO_PLACE_HALO", ["15"])[0])
    boxes = {}
    for row, (names, orient) in MEMORY_ROWS.items():
        found = []
        for name in names:
            matches = [c for c in layout.components if c.split(".")[0] == name and layout.components[c][0].startswith("RM_")]
            check.expect(len(matches) == 1, f"{name} is one macro")
            if len(matches) != 1:
                continue
            instance = matches[0]
            box = macro_box(layout, sizes, instance)
            boxes[instance] = box
            found.append(box)
            check.expect(layout.components[instance][4] == orient, f"{name} is turned {layout.components[instance][4]} ({orient} planned)")
            flush = abs(box[3] - top) < 0.01 if row == "north" else abs(box[1] - bottom) < 0.01
            check.expect(flush, f"{name} is flush with the {row} core edge")
        if len(found) == 2:
            check.expect(found[0][2] <= found[1][0], f"{row} row runs {names[0]} then {names[1]} from west to east")
            check.expect(right - found[1][2] <= 30.0, f"{row} row ends {right - found[1][2]:.1f} um from the east core edge")

    # Nothing stands on a macro or in its side halos; rows stay along the pin edge
    intruders = defaultdict(int)
    for name, (master, _, x, y, _) in layout.components.items():
        if master.startswith("RM_") or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, (x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo_x and x + width > x0 - halo_x and y < y1 and y + height > y0:
                intruders[macro] += 1
    for macro in boxes:
        check.expect(intruders[macro] == 0, f"{intruders[macro]} cells in {macro} or its {halo_x:.0f} um side halos")
    for macro, (x0, y0, x1, y1) in boxes.items():
        north = y1 >= top - 0.01
        edge = y0 if north else y1
        covered = [r for r in layout.rows
                   if (edge - PIN_EDGE_ROW <= r[1] < edge if north else edge <= r[1] < edge + PIN_EDGE_ROW)
                   and r[0] <= x0 and r[2] >= x1]
        check.expect(len(covered) >= 3, f"{macro} keeps placement rows along its pin edge ({len(covered)} rows within {PIN_EDGE_ROW:.0f} um)")


def check_pins(check, layout):
    die_left, die_bottom, die_right, die_top = layout.die
    west = [p for p in layout.pins if re.match(r"(afe_|clk_core|rst_core_n|scan_en|test_mode|scan_in)", p)]
    east = [p for p in layout.pins if re.match(r"(tp_|scan_out)", p)]
    check.expect(len(west) + len(east) == len(layout.pins), f"{len(layout.pins)} signal pins, each with a planned side")
    off_west = [p for p in west if abs(layout.pins[p][1] - die_left) > 1.0]
    off_east = [p for p in east if abs(layout.pins[p][1] - die_right) > 1.0]
    check.expect(not off_west, f"west pins on the west edge ({', '.join(off_west[:4]) or 'all'})")
    check.expect(not off_east, f"east pins on the east edge ({', '.join(off_east[:4]) or 'all'})")
    middle = (die_bottom + die_top) / 2
    check.expect(abs(layout.pins["clk_core"][2] - middle) < 10.0, "clk_core in the middle of the west edge")

    # Samples from north to south, one strip each
    means = []
    for sample in range(8):
        ys = [layout.pins[f"afe_data[{sample * 12 + bit}]"][2] for bit in range(12)]
        means.append(sum(ys) / len(ys))
    check.expect(all(a > b for a, b in zip(means, means[1:])), "afe_data samples 0 to 7 run from north to south")

    order = ["tp_valid", "tp_kind"] + [f"tp_tag[{b}]" for b in range(11, -1, -1)] + [f"tp_data[{b}]" for b in range(63, -1, -1)]
    ys = [layout.pins[p][2] for p in order]
    check.expect(all(a > b for a, b in zip(ys, ys[1:])), "east pins in order from north to south")
    north_scan = [layout.pins[f"scan_out[{c}]"][2] for c in range(4)]
    south_scan = [layout.pins[f"scan_out[{c}]"][2] for c in range(4, 8)]
    check.expect(min(north_scan) > max(ys) and max(south_scan) < min(ys), "scan outputs at the ends of the east pins")
    north_in = [layout.pins[f"scan_in[{c}]"][2] for c in range(4)]
    south_in = [layout.pins[f"scan_in[{c}]"][2] for c in range(4, 8)]
    data = [layout.pins[f"afe_data[{b}]"][2] for b in range(96)]
    check.expect(min(north_in) > max(data) and max(south_in) < min(data), "scan inputs at the ends of the west edge")


def check_layers(check, layout, config):
    pin_layers = {p[0] for p in layout.pins.values()}
    check.expect(pin_layers <= set(SIGNAL_LAYERS), f"signal pins on {sorted(pin_layers)}")
    check.expect(layout.net_layers <= set(SIGNAL_LAYERS), f"signal wires on {sorted(layout.net_layers) or 'no layer yet'}")
    check.expect(layout.supply_layers <= set(SUPPLY_LAYERS), f"supply wires on {sorted(layout.supply_layers)}")
    check.expect("TopMetal2" not in layout.supply_layers | layout.net_layers | pin_layers, "TopMetal2 is empty")


def check_chains(check, layout, config):
    chains = int(config.get("SCAN_CHAINS", ["0"])[0])
    flops = {n for n, c in layout.components.items() if re.match(r"sg13g2_(s?dfrbp|sdfbbp)", c[0])}
    plain = [n for n in flops if not layout.components[n][0].startswith("sg13g2_sd")]
    check.expect(not plain, f"{len(plain)} flops without scan ({', '.join(plain[:3])})")
    pins_of = defaultdict(dict)
    for net, members in layout.nets.items():
        for inst, pin in members:
            pins_of[inst][pin] = net
    port_net = {p: v[3] for p, v in layout.pins.items()}

    def reach(net):
        """Pins that a net reaches through buffers and inverters."""
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in layout.nets.get(current, []):
                master = layout.components.get(inst, ("",))[0]
                if pin == "A" and re.match(REPEATERS, master):
                    frontier.append(pins_of[inst].get("X", pins_of[inst].get("Y")))
                elif inst != "PIN" and pin not in ("Q", "Q_N", "X", "Y"):
                    found.append((inst, pin))
                elif inst == "PIN":
                    found.append((inst, pin))
        return found

    # The reset synchronizer's first stage: the flop whose D input the raw
    # reset reaches
    first_stages = {inst for inst, pin in reach(port_net.get("rst_core_n")) if pin == "D" and inst in flops}
    check.expect(len(first_stages) == 1, f"one reset synchronizer found ({len(first_stages)} flops take rst_core_n at D)")

    # Walk each chain from scan_in through SCD and Q, passing repeaters
    seen = set()
    lengths = []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        order = []
        complete = False
        while net is not None and len(order) <= len(flops):
            loads = reach(net)
            nexts = [inst for inst, pin in loads if pin == "SCD" and inst in flops]
            if ("PIN", end) in loads and not nexts:
                complete = bool(order)
                break
            if len(nexts) != 1:
                break
            order.append(nexts[0])
            net = pins_of[nexts[0]].get("Q")
        check.expect(complete, f"chain {chain} runs from scan_in[{chain}] to {end} through {len(order)} flops")
        if order:
            check.expect(order[-1] not in first_stages, f"chain {chain} does not end on the reset synchronizer's first stage")
        seen.update(order)
        lengths.append(len(order))
    check.expect(seen == flops, f"{len(seen)} of {len(flops)} flops on the chains")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= max(2, 0.1 * max(lengths)), f"chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"),
                            os.path.join(platform, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")])
    config = read_config(args.config)
    print(f"check-floorplan: reading {args.placed}")
    layout = Layout(args.placed)
    floorplan = Layout(args.floorplan_def) if args.floorplan_def else None

    check = Checker()
    check_settings(check, config)
    check_outline(check, layout, sizes, floorplan)
    check_macros(check, layout, sizes, config)
    check_pins(check, layout)
    check_layers(check, layout, config)
    check_chains(check, layout, config)
    if check.failures:
        print(f"check-floorplan: FAILED, {check.failures} failures")
        sys.exit(1)
    print("check-floorplan: passed")


if __name__ == "__main__":
    main()
