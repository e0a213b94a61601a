#!/usr/bin/env python3
"""Late paths of a layout at a speed grade's period, by endpoint class.

Reads the report that scripts/grade_timing.tcl writes (every endpoint's worst
late path in full) and gives, for each class of the Speed grades section of
the specification: the worst slack, the number of failing endpoints, and the
logic depth, the wire share and the clock term of the worst path. A report
that holds no path, a path that no class takes, or a line of a path that is
not understood stops the script with an error.
"""

import argparse
import re
import sys

# Classes in the order of the specification's list; the first rule that
# matches a path takes it.
CLASSES = [
    ("recovery", "reset recovery"),
    ("ports", "west and east port paths"),
    ("sram_read", "SRAM read capture"),
    ("sram_in", "SRAM inputs"),
    ("advance", "advance enable and cos/sin broadcast"),
    ("lanes", "demodulator lanes and snapshot"),
    ("reint", "reintegration"),
    ("control", "control and configuration"),
]
ORDER = ["sram_read", "sram_in", "lanes", "reint", "advance", "control", "ports", "recovery"]

SRAM = re.compile(r"^u_mem_\w+\.u_ram(/|$)")
ADVANCE_START = re.compile(r"^u_demod_ctrl\.demod_advance|^u_nco\.(cos|sin)_value\[")
LANES = re.compile(r"^(g_lane\[\d+\]\.u_lane|u_edge_lane|u_differencer|u_snapshot)\.")
REINT = re.compile(r"^u_reint\.")
CONTROL = re.compile(r"^(u_config|u_demod_ctrl|u_nco|u_mem_sched|u_mem_\w+|u_link_rx|u_frame_writer|u_tx_east|"
                     r"u_reset_sync|u_revision|spare_\w+|u_phase_table)([./]|$)")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def parse(path):
    """Yield one dict per path: start, end, group, check, slack and points."""
    current = None
    section = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if text.startswith("Startpoint:"):
                if current is not None:
                    raise SystemExit(f"grade: line {number}: a path without a slack")
                current = {"start": text.split()[1], "points": [], "line": number, "check": "setup",
                           "launch": None, "arrival": None, "capture": None, "crpr": 0.0}
                section = "head"
                continue
            if current is None:
                continue
            if text.startswith("Endpoint:"):
                current["end"] = text.split()[1]
            elif "recovery check" in text:
                current["check"] = "recovery"
            elif "removal check" in text:
                current["check"] = "removal"
            elif text.startswith("Path Group:"):
                current["group"] = text.split(":", 1)[1].strip()
            elif "input external delay" in text and section == "head":
                # A port path with no launch clock: its data starts here
                current["launch"] = 0.0
                section = "data"
            elif "clock network delay" in text and section == "head":
                current["launch"] = float(text.split()[1])
                section = "data"
            elif "clock network delay" in text and section == "required":
                current["capture"] = float(text.split()[0])
            elif "clock reconvergence pessimism" in text and section == "required":
                current["crpr"] = float(text.split()[0])
            elif "data arrival time" in text and section == "data":
                current["arrival"] = float(text.split()[0])
                section = "required"
            elif text.strip().endswith("slack (VIOLATED)") or text.strip().endswith("slack (MET)"):
                current["slack"] = float(text.split()[0])
                if current["launch"] is None and current["group"] != "path delay":
                    raise SystemExit(f"grade: line {current['line']}: no launch clock latency")
                if current["arrival"] is None:
                    raise SystemExit(f"grade: line {current['line']}: no data arrival time")
                yield current
                current = None
                section = None
            elif section == "data":
                if re.match(r"^\s*-+\s*$", text) or not text.strip():
                    continue
                if re.search(r"\bclock \S+ \((rise|fall) edge\)|input external delay|clock source latency", text):
                    continue
                match = POINT.match(text)
                if not match:
                    raise SystemExit(f"grade: line {number}: not understood: {text.strip()}")
                current["points"].append({"delay": float(match.group(4)), "pin": match.group(7),
                                          "cell": match.group(8), "out": match.group(1) is not None})
    if current is not None:
        raise SystemExit("grade: the report ends inside a path")


def classify(path):
    start, end = path["start"], path["end"]
    if path["check"] in ("recovery", "removal") or path["group"] in ("asynchronous", "path delay"):
        return "recovery"
    if path["points"] and (path["points"][0]["cell"] == "in" or path["points"][-1]["cell"] == "out"):
        return "ports"
    if SRAM.match(start):
        return "sram_read"
    if SRAM.match(end):
        return "sram_in"
    if ADVANCE_START.match(start):
        return "advance"
    if LANES.match(end):
        return "lanes"
    if REINT.match(end):
        return "reint"
    if CONTROL.match(end):
        return "control"
    raise SystemExit(f"grade: no class for the path from {start} to {end}")


def depth(path):
    """Cells on the data path, the launching register or SRAM included: those
    other than buffers and inverters, and all of them."""
    logic = cells = 0
    for point in path["points"]:
        if point["cell"] not in ("in", "out") and point["out"]:
            cells += 1
            if not BUFFERS.match(point["cell"]):
                logic += 1
    return logic, cells


def data_delay(path):
    return path["arrival"] - (path["launch"] or 0.0)


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def path_command(path, report):
    """A report_checks call for the same path, through its cells' outputs."""
    start = path["start"]
    ports = {point["pin"] for point in path["points"] if point["cell"] in ("in", "out")}
    start_object = f"[get_ports {tcl_name(start)}]" if start in ports else f"[get_cells {tcl_name(start)}]"
    through = [point["pin"] for point in path["points"]
               if point["out"] and point["cell"] not in ("in", "out") and point["pin"].split("/")[0] != start]
    end = path["points"][-1]
    end_object = (f"[get_ports {tcl_name(end['pin'])}]" if end["cell"] == "out"
                  else f"[get_pins {tcl_name(end['pin'])}]")
    args = [f"-from {start_object}"] + [f"-through [get_pins {tcl_name(pin)}]" for pin in through]
    args.append(f"-to {end_object}")
    return (f"report_checks -path_delay max {' '.join(args)} -fields {{fanout cap slew}} -digits 4 "
            f">> {report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--label", default="", help="name of the layout, for the table's title")
    parser.add_argument("--write-paths", metavar="TCL", help="write report_checks calls for each class's worst path")
    parser.add_argument("--paths-report", metavar="RPT", help="the report that those calls append to")
    parser.add_argument("--no-wire", metavar="RPT",
                        help="the same paths timed without parasitics, for the wire share")
    args = parser.parse_args()

    worst = {}
    failing = {key: 0 for key, _ in CLASSES}
    count = {key: 0 for key, _ in CLASSES}
    total = 0
    for path in parse(args.report):
        total += 1
        key = classify(path)
        count[key] += 1
        if path["slack"] < 0:
            failing[key] += 1
        if key not in worst or path["slack"] < worst[key]["slack"]:
            worst[key] = path
    if total == 0:
        raise SystemExit("grade: the report holds no path")

    names = dict(CLASSES)
    if args.write_paths:
        if not args.paths_report:
            raise SystemExit("grade: --write-paths needs --paths-report")
        with open(args.write_paths, "w") as tcl:
            tcl.write("# Worst late path of each class, written by scripts/grade_classes.py\n")
            tcl.write(f"file delete {args.paths_report}\n")
            for key in ORDER:
                if key in worst:
                    tcl.write(path_command(worst[key], args.paths_report) + "\n")
    bare = {}
    if args.no_wire:
        for path in parse(args.no_wire):
            bare[(path["start"], path["end"])] = path
    print(f"grade: {total} endpoints{' of ' + args.label if args.label else ''}, "
          f"{sum(failing.values())} failing")
    print(f"{'class':38s} {'ends':>5s} {'fail':>4s} {'worst':>7s} {'logic':>5s} {'cells':>5s} {'data':>6s} "
          f"{'wire':>5s} {'clock':>6s}  worst path")
    for key in ORDER:
        if key not in worst:
            print(f"{names[key]:38s} {count[key]:5d} {0:4d} {'-':>7s}")
            continue
        path = worst[key]
        logic, cells = depth(path)
        delay = data_delay(path)
        share = "-"
        if args.no_wire:
            if (path["start"], path["end"]) not in bare:
                raise SystemExit(f"grade: {args.no_wire} lacks the path from {path['start']} to {path['end']}")
            share = f"{1.0 - data_delay(bare[(path['start'], path['end'])]) / delay:5.0%}"
        clock = "-" if path["capture"] is None or path["launch"] is None else \
            f"{path['capture'] + path['crpr'] - path['launch']:+6.3f}"
        print(f"{names[key]:38s} {count[key]:5d} {failing[key]:4d} {path['slack']:7.3f} {logic:5d} {cells:5d} "
              f"{delay:6.3f} {share:>5s} {clock:>6s}  {path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
