#!/usr/bin/env python3
"""Pin table of the tsp block for the integration notes"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) .*?-(min|max)\b.*\[get_ports \{(\S+)\}\]$", re.M)
MAX_DELAY = re.compile(r"^set_max_delay .*-from \[get_ports \{(\S+)\}\] (-?[\d.]+)$", re.M)
CLOCK = re.compile(r"^create_clock -name \S+ -period ([\d.]+) \[get_ports \{(\S+)\}\]$", re.M)
CASE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]$", re.M)


def read_budgets(path):
    """Port delays of one mode's flattened constraints, as text for each port."""
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    delays = {}
    for kind, value, side, port in DELAY.findall(text):
        delays.setdefault(port, {})[side] = float(value)
    budgets = {}
    for port, values in delays.items():
        if set(values) != {"min", "max"}:
            sys.exit(f"pin_table: FAIL, {port} has only a {'/'.join(values)} delay in {path}")
        budgets[port] = f"{values['min']:g} to {values['max']:g} ns"
    for port, value in MAX_DELAY.findall(text):
        budgets[port] = f"asynchronous, at most {float(value):g} ns inside to the synchronizer"
    for value, port in CLOCK.findall(text):
        budgets[port] = f"clock, period {float(value):g} ns"
    for value, port in CASE.findall(text):
        budgets[port] = f"held at {value} by case analysis"
    return budgets


def merge_grades(grades):
    """One text for each port over the grades' constraints, the texts that
    differ (the clock's period) joined with "or"."""
    ports = set().union(*grades)
    merged = {}
    for port in ports:
        texts = []
        for budgets in grades:
            if port not in budgets:
                sys.exit(f"pin_table: FAIL, {port} has no budget in one grade's function constraints")
            if budgets[port] not in texts:
                texts.append(budgets[port])
        periods = [re.fullmatch(r"clock, period (\S+) ns", text) for text in texts]
        if len(texts) > 1 and all(periods):
            merged[port] = f"clock, period {' or '.join(match.group(1) for match in periods)} ns"
        else:
            merged[port] = " or ".join(texts)
    return merged


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--func-sdc", required=True, action="append",
                        help="function-mode constraints, once for each speed grade")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--run", required=True, help="the run that built the views")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read pins, directions and budgets
    die, pins = pin_order.read_def(args.def_file)
    directions = pin_order.read_directions(args.def_file)
    budgets = {"function": merge_grades([read_budgets(path) for path in args.func_sdc]),
               "shift": read_budgets(args.shift_sdc)}
    print(f"pin_table: {len(pins)} signal pins in {args.def_file}")

    # Group the bits of each bus
    groups = {}
    for pin in pins:
        name, layer = pin[0], pin[1]
        edge, offset = pin_order.edge_of(pin, die)
        if edge is None:
            sys.exit(f"pin_table: FAIL, {name} touches no edge")
        bit = re.search(r"\[(\d+)\]$", name)
        entry = groups.setdefault(group_name(name), {"bits": [], "layers": set(), "edges": set(), "directions": set(),
                                                     "function": set(), "shift": set()})
        entry["bits"].append((offset, int(bit.group(1)) if bit else None))
        entry["layers"].add(layer)
        entry["edges"].add(edge)
        entry["directions"].add(directions[name])
        for mode in ("function", "shift"):
            if name not in budgets[mode]:
                sys.exit(f"pin_table: FAIL, {name} has no budget in {mode} mode")
            entry[mode].add(budgets[mode][name])

    # Write one row for each port or bus
    rows = []
    for name, entry in groups.items():
        for key in ("layers", "edges", "directions", "function", "shift"):
            if len(entry[key]) != 1:
                sys.exit(f"pin_table: FAIL, the bits of {name} differ in {key}: {sorted(entry[key])}")
        bits = sorted(entry["bits"])
        if bits[0][1] is None:
            label, position = name, f"{bits[0][0]:.2f}"
        else:
            width = len(bits)
            label = f"{name}[{width - 1}:0]"
            order = [bit for offset, bit in bits]
            if order in (sorted(order), sorted(order, reverse=True)):
                position = f"{bits[0][0]:.2f} (bit {bits[0][1]}) to {bits[-1][0]:.2f} (bit {bits[-1][1]})"
            else:
                position = f"{bits[0][0]:.2f} to {bits[-1][0]:.2f}, bit by bit in the pin order file"
        edge = entry["edges"].pop()
        rows.append((["west", "east"].index(edge) if edge in ("west", "east") else 2, -bits[-1][0], label,
                     entry["directions"].pop(), edge, entry["layers"].pop(), position, entry["function"].pop(),
                     entry["shift"].pop()))
    rows.sort()
    with open(args.output, "w") as out:
        out.write(f".. Generated by scripts/pin_table.py from the layout and flattened constraints of {args.run}.\n\n")
        out.write(".. list-table:: Signal pins, with positions from the south end of the edge\n")
        out.write("   :header-rows: 1\n\n")
        headings = ["Port", "Direction", "Edge", "Layer", "Position (um)", "Delay outside, function mode",
                    "Delay outside, shift mode"]
        out.write(f"   * - {headings[0]}\n")
        for heading in headings[1:]:
            out.write(f"     - {heading}\n")
        for row in rows:
            out.write(f"   * - ``{row[2]}``\n")
            for value in row[3:]:
                out.write(f"     - {value}\n")
    print(f"pin_table: wrote {len(rows)} rows to {args.output}")


if __name__ == "__main__":
    main()
