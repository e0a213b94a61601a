#!/usr/bin/env python3
"""Timing views against the block's sign-off timing"""

import argparse
import hashlib
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from clocks import CheckError, check_annotation, run_timer  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TOP = "tsp"
WRAPPER = "tsp_view_wrapper"
LIMIT = 0.050

# Corner: sign-off folder, view, standard cells, SRAM
CORNERS = {
    "slow": ("slow_1p08V_125C", "tsp_slow_1p08V_125C.lib", "sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "tsp_fast_1p32V_m40C.lib", "sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# Port groups: name, direction, port names
GROUPS = [
    ("west_in", "input", re.compile(r"afe_valid|afe_cfg|afe_data\[\d+\]")),
    ("afe_ready", "output", re.compile(r"afe_ready")),
    ("east_out", "output", re.compile(r"tp_valid|tp_kind|tp_tag\[\d+\]|tp_data\[\d+\]")),
    ("scan_in", "input", re.compile(r"scan_in\[\d+\]")),
    ("scan_out", "output", re.compile(r"scan_out\[\d+\]")),
]
UNCOMPARED = {"clk_core", "rst_core_n", "scan_en", "test_mode"}

# Row kinds of the sign-off timing table
TABLE_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port", "reference",
               "register", "sdc", "sink", "slack", "width", "worst", "warning", "included"}
ROLES = {"max": {"input": "setup", "output": "output setup"}, "min": {"input": "hold", "output": "output hold"}}
CHECKS = {"max": "setup", "min": "hold"}

# Agreement of the own block session with the sign-off table
SESSION_TOLERANCE = 0.002


def read_abstract(path):
    """Signal pins of the abstract, with their direction."""
    pins = {}
    name = None
    in_macro = False
    direction = use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == TOP
        elif in_macro and words[0] == "PIN":
            name, direction, use = words[1], None, "SIGNAL"
        elif in_macro and name and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif in_macro and name and words[0] == "USE":
            use = words[1]
        elif in_macro and name and words[:2] == ["END", name]:
            if use in ("SIGNAL", "CLOCK"):
                pins[name] = direction
            name = None
    if not pins:
        raise CheckError(f"no signal pin of {TOP} in {path}")
    return pins


def read_liberty_pins(path):
    """Pins of the view's cell, with their direction."""
    pins = {}
    name = None
    in_cell = False
    for line in open(path):
        cell = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if cell:
            in_cell = cell.group(1) == TOP
        pin = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if in_cell and pin:
            name = pin.group(1)
        direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if in_cell and name and direction:
            pins[name] = direction.group(1)
            name = None
    if not pins:
        raise CheckError(f"no pin of cell {TOP} in {path}")
    return pins


def group_ports(pins):
    groups = {name: [] for name, _, _ in GROUPS}
    unmatched = []
    for pin in sorted(pins):
        found = [(name, direction) for name, direction, pattern in GROUPS if pattern.fullmatch(pin)]
        if len(found) == 1 and found[0][1] == pins[pin]:
            groups[found[0][0]].append(pin)
        elif not found and pin in UNCOMPARED:
            continue
        else:
            unmatched.append(f"{pin} ({pins[pin]})")
    if unmatched:
        raise CheckError(f"ports in no group or of the wrong direction: {', '.join(unmatched)}")
    empty = [name for name, ports in groups.items() if not ports]
    if empty:
        raise CheckError(f"no port in group {', '.join(empty)}")
    return groups


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: no number in line: {line.strip()}")


def read_table(path):
    """Slack rows, reference arrival, port budgets and derates of one sign-off corner."""
    if not os.path.exists(path):
        raise CheckError(f"no sign-off timing table {path}")
    table = {"slack": [], "reference": None, "budgets": {}, "derates": {}, "ended": False}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind not in TABLE_KINDS:
            raise CheckError(f"{path}: unread line: {line.strip()}")
        if table["ended"]:
            raise CheckError(f"{path}: line after the end: {line.strip()}")
        if kind == "end":
            table["ended"] = True
        elif kind == "slack":
            if len(words) != 7 or words[1] not in ("max", "min") or words[3] not in ("0", "1"):
                raise CheckError(f"{path}: unread slack line: {line.strip()}")
            table["slack"].append({"side": words[1], "role": words[2], "slack": number(words[4], path, line),
                                   "end": words[5], "start": words[6]})
        elif kind == "reference":
            if len(words) != 4 or table["reference"]:
                raise CheckError(f"{path}: unread or second reference line: {line.strip()}")
            table["reference"] = (words[1], words[2], number(words[3], path, line))
        elif kind == "sdc" and len(words) > 1 and words[1] in ("set_input_delay", "set_output_delay"):
            read_budget(table, words, path, line)
        elif kind == "sdc" and len(words) > 1 and words[1] == "set_timing_derate":
            if len(words) != 4 or words[2] not in ("-early", "-late") or words[2] in table["derates"]:
                raise CheckError(f"{path}: a derate other than one global early and late factor: {line.strip()}")
            table["derates"][words[2]] = number(words[3], path, line)
    if not table["ended"]:
        raise CheckError(f"{path} has no end line, so its session did not finish")
    if not table["reference"]:
        raise CheckError(f"{path} names no reference pin for the port budgets")
    if set(table["derates"]) != {"-early", "-late"}:
        raise CheckError(f"{path} has no early and late derate")
    return table


def read_budget(table, words, path, line):
    command, value = words[1], number(words[2], path, line)
    options = {}
    ports = []
    at = 3
    while at < len(words):
        word = words[at]
        if word in ("-clock", "-reference_pin"):
            options[word] = words[at + 1]
            at += 2
            continue
        if word in ("-max", "-min"):
            options["side"] = word[1:]
        elif word.startswith("ports:"):
            ports.append(word[len("ports:"):])
        elif word != "-add_delay":
            raise CheckError(f"{path}: unread budget option {word}: {line.strip()}")
        at += 1
    if "side" not in options or "-clock" not in options or len(ports) != 1:
        raise CheckError(f"{path}: unread budget: {line.strip()}")
    direction = "input" if command == "set_input_delay" else "output"
    key = (ports[0], options["side"])
    if key in table["budgets"]:
        raise CheckError(f"{path}: second {options['side']} budget at {ports[0]}")
    table["budgets"][key] = {"direction": direction, "value": value, "clock": options["-clock"],
                             "reference": options.get("-reference_pin", "")}


def reference_arrivals(table):
    """Early and late arrival at the reference pin, from the mean that the table gives."""
    clock, pin, mean = table["reference"]
    early, late = table["derates"]["-early"], table["derates"]["-late"]
    # The mean lies midway between the early and the late arrival, which are
    # the nominal arrival times the early and the late derate.
    nominal = 2 * mean / (early + late)
    return {"clock": clock, "pin": pin, "mean": mean, "nominal": nominal, "early": nominal * early,
            "late": nominal * late}


def moved_budgets(table, reference, groups, corner):
    """Budgets of the wrapper, whose clock counts from the block's clock pin."""
    lines = []
    for group, ports in groups.items():
        direction = next(kind for name, kind, _ in GROUPS if name == group)
        for port in ports:
            for side in ("max", "min"):
                budget = table["budgets"].get((port, side))
                if not budget:
                    raise CheckError(f"{corner}: sign-off has no {side} budget at {port}")
                if budget["direction"] != direction or budget["clock"] != "clocks:" + reference["clock"] \
                        or budget["reference"] != "pins:" + reference["pin"]:
                    raise CheckError(f"{corner}: the {side} budget at {port} does not count from "
                                     f"{reference['pin']} of {reference['clock']}")
                # The sign-off timer takes the reference pin's late arrival
                # for setup and its early one for hold, at inputs and outputs
                # alike, with no common path credit.
                arrival = reference["late" if side == "max" else "early"]
                if direction == "input":
                    value = budget["value"] + arrival
                    command = "set_input_delay"
                else:
                    value = budget["value"] - arrival
                    command = "set_output_delay"
                lines.append(f"{command} -clock {reference['clock']} -{side} {value:.6f} [get_ports {{{port}}}]")
    return lines


def write_groups(path, groups):
    with open(path, "w") as out:
        for group, direction, _ in GROUPS:
            out.write("\t".join([group, direction] + groups[group]) + "\n")


def write_wrapper(path, pins):
    """The block once, every signal port straight through."""
    buses = {}
    for pin, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name = bit.group(1) if bit else pin
        entry = buses.setdefault(name, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise CheckError(f"bus {name} mixes directions")
        if bit:
            entry["bits"].append(int(bit.group(2)))
    names = sorted(buses)
    lines = [f"module {WRAPPER} ({', '.join(names)});"]
    for name in names:
        bits = buses[name]["bits"]
        if bits and sorted(bits) != list(range(min(bits), max(bits) + 1)):
            raise CheckError(f"bus {name} has gaps")
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {buses[name]['direction']} {width}{name};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run_session(args, corner, side, environment, folder):
    log_path = os.path.join(folder, f"{side}_{corner}.log")
    report = os.path.join(folder, f"{side}_{corner}.tsv")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, VIEW_TIMING_SIDE=side, VIEW_TIMING_OUT=report, VIEW_TIMING_GROUPS=args.groups_file,
                       **environment)
    run_timer(args.timer, "view_timing.tcl", environment, log_path, report, f"{side} {corner}")
    if side == "block":
        check_annotation(log_path, environment["VIEW_TIMING_SPEF"])
    return read_session(report, side, corner)


def read_session(path, side, corner):
    session = {"groups": {}, "ports": {}, "reference": None, "ended": False}
    for line in open(path):
        try:
            read_session_line(session, line.rstrip("\n").split("\t"), side, corner)
        except ValueError:
            raise CheckError(f"{side} {corner}: unread line in {path}: {line.strip()}")
    if not session["ended"]:
        raise CheckError(f"{side} {corner}: {path} has no end line")
    return session


def read_session_line(session, words, side, corner):
    if words[0] == "group" and len(words) == 6:
        session["groups"][(words[1], words[2])] = {"slack": float(words[3]), "start": words[4], "end": words[5]}
    elif words[0] == "port" and len(words) == 5:
        session["ports"][(words[3], words[2])] = None if words[4] == "untimed" else float(words[4])
    elif words[0] == "reference" and len(words) == 5:
        session["reference"] = {"pin": words[1], "early": float(words[2]), "late": float(words[3]),
                                "nominal": float(words[4])}
    elif words[0] in ("missing", "untimed"):
        raise CheckError(f"{side} {corner}: {' '.join(words)}")
    elif words[0] == "end" and len(words) == 1:
        session["ended"] = True
    else:
        raise ValueError(words[0])


def prepare(args, corner, groups):
    """Inputs of the two sessions of one corner."""
    folder_name, _, cells, sram = CORNERS[corner]
    timing = os.path.join(args.signoff, "timing", "func", folder_name)
    table = read_table(os.path.join(timing, "sta.tsv"))
    reference = reference_arrivals(table)

    sram_lib = os.path.join(args.signoff, "liberty", PLATFORM.lstrip("/"), "lib", f"{SRAM}_{sram}.lib")
    block = {
        "VIEW_TIMING_LIBS": " ".join([os.path.join(PLATFORM, "lib", cells + ".lib"), sram_lib]),
        "VIEW_TIMING_LEFS": " ".join(os.path.join(PLATFORM, "lef", name)
                                     for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")),
        "VIEW_TIMING_DEF": os.path.join(args.signoff, "layout", "final.def"),
        "VIEW_TIMING_SDC": os.path.join(timing, "effective.sdc"),
        "VIEW_TIMING_SPEF": os.path.join(args.signoff, "parasitics", folder_name + ".spef"),
        "VIEW_TIMING_REFERENCE": reference["pin"],
    }
    budgets = os.path.join(args.folder, f"budgets_{corner}.tcl")
    with open(budgets, "w") as out:
        out.write("\n".join(moved_budgets(table, reference, groups, corner)) + "\n")
    wrapper = {
        "VIEW_TIMING_LIBS": " ".join([os.path.join(PLATFORM, "lib", cells + ".lib"), args.liberty[corner]]),
        "VIEW_TIMING_LEFS": " ".join([os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), args.lef]),
        "VIEW_TIMING_NETLIST": args.wrapper_file,
        "VIEW_TIMING_TOP": WRAPPER,
        "VIEW_TIMING_SDC": args.sdc,
        "VIEW_TIMING_BUDGETS": budgets,
    }
    for path in list(block.values())[:5] + [wrapper["VIEW_TIMING_LIBS"].split()[-1], args.sdc]:
        for item in path.split():
            if not os.path.exists(item):
                raise CheckError(f"{corner}: no file {item}")
    return {"table": table, "reference": reference, "block": block, "wrapper": wrapper}


def block_figure(corner, group, side, table, ports, own, timed):
    """The block's worst slack of a group, its source, and a note where the table lacks it.

    The own session is held to every row of the table first. At an output the
    sign-off timer captures on the reference pin's late arrival for setup and
    its early one for hold, while the own session's timer takes the other
    side. So its slack is moved by the spread of the two arrivals. Neither
    credits common clock path pessimism.
    """
    direction = next(kind for name, kind, _ in GROUPS if name == group)
    role = ROLES[side][direction]
    label = f"{corner} {group} {CHECKS[side]}"
    rows = {}
    for row in table["slack"]:
        port = row["start"] if direction == "input" else row["end"]
        if row["side"] == side and row["role"] == role and port in ports:
            if port not in rows or row["slack"] < rows[port]["slack"]:
                rows[port] = row
    spread = timed["late"] - timed["early"]
    own_slack = {}
    deviation = 0.0
    for port in ports:
        found = own["ports"].get((port, side))
        if found is None:
            raise CheckError(f"{label}: the own block session has no path at {port}")
        own_slack[port] = found + spread if direction == "output" else found
        row = rows.get(port)
        if row is None and direction == "output":
            raise CheckError(f"{label}: sign-off has no row at {port}")
        if row is None:
            continue
        # An input's row is one path of many, so its worst may lie below the row
        gap = own_slack[port] - row["slack"]
        gap = abs(gap) if direction == "output" else gap
        deviation = max(deviation, gap)
        if gap > SESSION_TOLERANCE:
            raise CheckError(f"{label}: at {port} the own block session gives {own_slack[port]:.6f} ns, "
                             f"sign-off {row['slack']:.6f} ns ({row['start']} to {row['end']})")

    own_worst = min(ports, key=lambda port: own_slack[port])
    table_worst = min(rows.values(), key=lambda row: row["slack"]) if rows else None
    checked = (len(rows), deviation)
    if table_worst and abs(own_slack[own_worst] - table_worst["slack"]) <= SESSION_TOLERANCE:
        return table_worst["slack"], "sign-off", None, checked
    if table_worst:
        note = (f"{label}: the worst path from {own_worst} ({own_slack[own_worst]:.6f} ns) is not the worst at its "
                f"endpoint, so the table's worst row of the group is {table_worst['slack']:.6f} ns from "
                f"{table_worst['start']}")
    else:
        note = f"{label}: no path from the group is the worst at its endpoint, so the table has no row"
    return own_slack[own_worst], "own session", note, checked


def check_layout(signoff, def_file):
    """The sign-off run finished, on the layout that the views were written from."""
    report = os.path.join(signoff, "report.json")
    if not os.path.exists(report):
        raise CheckError(f"no {report}, so the sign-off run has not finished")
    inputs = json.load(open(report)).get("inputs", {})
    judged = [digest for path, digest in inputs.items() if os.path.normpath(path) == os.path.normpath(def_file)]
    if len(judged) != 1:
        raise CheckError(f"{report} does not name {def_file} among its inputs")
    if not os.path.exists(def_file):
        raise CheckError(f"no file {def_file}")
    digest = hashlib.sha256()
    with open(def_file, "rb") as layout:
        for chunk in iter(lambda: layout.read(1 << 20), b""):
            digest.update(chunk)
    if digest.hexdigest() != judged[0]:
        raise CheckError(f"{def_file} is not the layout that {signoff} judged")


def main():
    parser = argparse.ArgumentParser(description="Time the abstract and Liberty views in a wrapper and compare the "
                                                 "port slack with the block's sign-off timing.")
    parser.add_argument("--views", required=True, help="folder of tsp.lef and the timing views")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="a timing view to use instead of the folder's")
    parser.add_argument("--signoff", required=True, help="run folder of the sign-off command")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the views were written from")
    parser.add_argument("--sdc", default="constraints/tsp_func.sdc", help="function-mode constraints of the block")
    parser.add_argument("--timer", required=True, help="timing tool command that runs a Tcl file")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    args.lef = os.path.join(args.views, f"{TOP}.lef")
    args.liberty = dict({corner: os.path.join(args.views, CORNERS[corner][1]) for corner in CORNERS},
                        **dict(item.split("=", 1) for item in args.liberty))
    args.groups_file = os.path.join(args.folder, "groups.tsv")
    args.wrapper_file = os.path.join(args.folder, "wrapper.v")
    print(f"view_timing: {args.lef}, {', '.join(args.liberty[corner] for corner in CORNERS)} "
          f"against {args.signoff}", flush=True)

    try:
        for path in [args.lef] + list(args.liberty.values()):
            if not os.path.exists(path):
                raise CheckError(f"no file {path}")
        check_layout(args.signoff, args.def_file)
        pins = read_abstract(args.lef)
        for corner in CORNERS:
            view_pins = read_liberty_pins(args.liberty[corner])
            if view_pins != pins:
                differ = sorted(set(view_pins.items()) ^ set(pins.items()))
                raise CheckError(f"the {corner} view and the abstract differ at {differ[:6]}")
        groups = group_ports(pins)
        write_groups(args.groups_file, groups)
        write_wrapper(args.wrapper_file, pins)
        print("view_timing: " + ", ".join(f"{group} {len(ports)}" for group, ports in groups.items())
              + f" ports, {len(pins)} signal pins in the abstract and both views", flush=True)
        inputs = {corner: prepare(args, corner, groups) for corner in CORNERS}
    except CheckError as error:
        print(f"view_timing: FAIL, {error}")
        return 1

    # Block and wrapper sessions at each corner
    sessions = {}
    failures = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(corner, side): pool.submit(run_session, args, corner, side, inputs[corner][side], args.folder)
                   for corner in CORNERS for side in ("block", "wrapper")}
        for (corner, side), future in futures.items():
            try:
                sessions[(corner, side)] = future.result()
                print(f"view_timing: {side} session at {corner} done", flush=True)
            except CheckError as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"view_timing: FAIL, {failure}")
        return 1

    # Reference arrival, from the table and as the block session timed it
    rows = []
    notes = []
    checked_rows = 0
    worst_deviation = 0.0
    for corner in CORNERS:
        reference = inputs[corner]["reference"]
        timed = sessions[(corner, "block")]["reference"]
        if timed is None:
            failures.append(f"{corner}: the block session timed no reference arrival")
            continue
        print(f"view_timing: {corner} reference {reference['pin']}, mean {reference['mean']:.6f} ns in the table, "
              f"so early {reference['early']:.6f} and late {reference['late']:.6f} ns; timed early "
              f"{timed['early']:.6f}, late {timed['late']:.6f}, without derates {timed['nominal']:.6f} ns")
        if timed["pin"] != reference["pin"] or max(
                abs(timed[key] - reference[key]) for key in ("early", "late", "nominal")) > SESSION_TOLERANCE:
            failures.append(f"{corner}: the reference arrival as timed differs from the table's")

        # Every port of the view is timed in the wrapper
        wrapper = sessions[(corner, "wrapper")]
        for group, ports in groups.items():
            for port in ports:
                for side in ("max", "min"):
                    if wrapper["ports"].get((port, side)) is None:
                        failures.append(f"{corner}: the view has no {CHECKS[side]} path at {port}")

        for group, direction, _ in GROUPS:
            for side in ("max", "min"):
                view = wrapper["groups"].get((group, side))
                if view is None:
                    failures.append(f"{corner} {group} {CHECKS[side]}: the wrapper gives no figure")
                    continue
                try:
                    block, source, note, (count, deviation) = block_figure(corner, group, side, inputs[corner]["table"], groups[group],
                                                       sessions[(corner, "block")], timed)
                except CheckError as error:
                    failures.append(str(error))
                    continue
                if note:
                    notes.append(note)
                checked_rows += count
                worst_deviation = max(worst_deviation, deviation)
                difference = round((view["slack"] - block) * 1000)
                verdict = "ok"
                if difference > 0:
                    verdict = "FAIL"
                    failures.append(f"{corner} {group} {CHECKS[side]}: the view is easier than sign-off by "
                                    f"{difference} ps")
                elif abs(difference) > LIMIT * 1000:
                    verdict = "FAIL"
                    failures.append(f"{corner} {group} {CHECKS[side]}: the view differs from sign-off by "
                                    f"{difference} ps")
                rows.append((corner, group, CHECKS[side], view["slack"], block, difference, source, verdict))

    print(f"view_timing: the own block sessions meet {checked_rows} port rows of the sign-off tables within "
          f"{worst_deviation * 1000:.1f} ps")
    for note in notes:
        print(f"view_timing: note, {note}")
    print("view_timing: corner  group      check  view ns  sign-off ns  diff ps  source       result")
    for corner, group, check, view, block, difference, source, verdict in rows:
        print(f"view_timing: {corner:6s}  {group:9s}  {check:5s}  {view:7.3f}  {block:11.3f}  {difference:7d}  "
              f"{source:11s}  {verdict}")
    with open(os.path.join(args.folder, "comparison.tsv"), "w") as out:
        out.write("corner\tgroup\tcheck\tview_ns\tsignoff_ns\tdiff_ps\tsource\tresult\n")
        for row in rows:
            out.write("\t".join(f"{item:.6f}" if isinstance(item, float) else str(item) for item in row) + "\n")

    for failure in failures:
        print(f"view_timing: FAIL, {failure}")
    expected = len(CORNERS) * len(GROUPS) * 2
    if len(rows) != expected and not failures:
        failures.append(f"{len(rows)} of {expected} figures")
    print(f"view_timing: {'FAIL' if failures else 'PASS'}, {len(rows)} of {expected} figures compared, "
          f"limit {LIMIT * 1000:.0f} ps and never easier than sign-off")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
