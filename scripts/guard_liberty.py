#!/usr/bin/env python3
"""Guard band on a block's Liberty timing view"""

import argparse
import re
import sys

TIMING = re.compile(r"\btiming\(\)\s*\{")
PIN = re.compile(r'\bpin\("([^"]+)"\)\s*\{')
TABLE = re.compile(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\((.*?)\);", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
CONSTRAINTS = {"setup_rising", "hold_rising"}


class GuardError(Exception):
    pass


def closing(text, opening):
    """Index just past the brace that closes the one at opening."""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise GuardError("unbalanced braces")


def tables(group):
    """Each delay or constraint table of a timing group: kind, template and values."""
    found = {}
    for match in TABLE.finditer(group):
        values = [float(number) for number in NUMBER.findall(match.group(3))]
        if match.group(1) in found:
            raise GuardError(f"two {match.group(1)} tables in one timing group")
        found[match.group(1)] = (match.group(2), values)
    return found


def rewrite(group, new_values):
    """The group with each named table's numbers replaced in order."""
    def replace(match):
        if match.group(1) not in new_values:
            return match.group(0)
        numbers = iter(new_values[match.group(1)])
        body = NUMBER.sub(lambda number: f"{next(numbers):.6g}", match.group(3))
        return match.group(0).replace(match.group(3), body)
    return TABLE.sub(replace, group)


def guard_pin(name, text, guard, counts):
    """The pin's text with its checks made harder and its delays widened by the guard band."""
    groups = []
    position = 0
    for match in TIMING.finditer(text):
        if match.start() < position:
            continue
        end = closing(text, match.end() - 1)
        groups.append((match.start(), end))
        position = end
    edges = []
    pieces = []
    position = 0
    for start, end in groups:
        group = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        kind = kind.group(1) if kind else "combinational"
        pieces.append(text[position:start])
        position = end
        if kind in CONSTRAINTS:
            found = tables(group)
            if not {"rise_constraint", "fall_constraint"} & set(found):
                raise GuardError(f"{name}: a {kind} arc without constraint tables")
            group = rewrite(group, {table: [value + guard for value in values] for table, (_, values) in found.items()
                                    if table.endswith("constraint")})
            counts["checks"] += 1
            pieces.append(group)
        elif kind == "rising_edge":
            edges.append(group)
            pieces.append(None)
        else:
            pieces.append(group)
    pieces.append(text[position:])
    if not edges:
        return "".join(pieces)

    # Of the pin's clock-to-output arcs, the timer takes the latest for setup
    # and the earliest for hold: write one arc that is later than any by the
    # guard band and one that is earlier than any.
    if len(edges) > 2:
        raise GuardError(f"{name}: {len(edges)} clock-to-output arcs")
    shapes = [{table: (template, len(values)) for table, (template, values) in tables(edge).items()} for edge in edges]
    if any(shape != shapes[0] for shape in shapes) or set(shapes[0]) != {"cell_rise", "cell_fall"}:
        raise GuardError(f"{name}: clock-to-output arcs with other tables than one cell_rise and one cell_fall")
    delays = [tables(edge) for edge in edges]
    late = {table: [max(values) + guard for values in zip(*(delay[table][1] for delay in delays))]
            for table in ("cell_rise", "cell_fall")}
    early = {table: [max(min(values) - guard, 0.0) for values in zip(*(delay[table][1] for delay in delays))]
             for table in ("cell_rise", "cell_fall")}
    first = rewrite(edges[0], late)
    second = rewrite(edges[-1], early)
    counts["outputs"] += 1
    output = []
    written = 0
    for piece in pieces:
        if piece is not None:
            output.append(piece)
            continue
        written += 1
        if written == 1:
            output.append(first if len(edges) == 2 else first + "\n      " + second)
        else:
            output.append(second)
    return "".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--guard-ns", type=float, required=True)
    args = parser.parse_args()

    text = open(args.input).read()
    try:
        if not re.search(r'time_unit\s*:\s*"1ns"\s*;', text):
            raise GuardError("the library's time unit is not 1ns")
        counts = {"checks": 0, "outputs": 0}
        pieces = []
        position = 0
        for match in PIN.finditer(text):
            if match.start() < position:
                raise GuardError(f"pin {match.group(1)} inside another pin")
            end = closing(text, match.end() - 1)
            pieces.append(text[position:match.start()])
            pieces.append(guard_pin(match.group(1), text[match.start():end], args.guard_ns, counts))
            position = end
        pieces.append(text[position:])
    except (GuardError, StopIteration) as error:
        print(f"guard_liberty: FAIL, {args.input}: {error}")
        return 1
    with open(args.output, "w") as out:
        out.write("".join(pieces))
    print(f"guard_liberty: {args.output}, {args.guard_ns * 1000:g} ps on {counts['checks']} setup and hold arcs "
          f"and on the clock-to-output arcs of {counts['outputs']} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
