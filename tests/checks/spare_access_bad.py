#!/usr/bin/env python3
"""Spare pin access on a layout with two pins shut in"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "checks", "spare_access.py")
sys.path.insert(0, os.path.dirname(CHECK))
import netlist  # noqa: E402
import spare_access  # noqa: E402
from spares import Layout  # noqa: E402

PIN_LINE = re.compile(r"^spare_access:\s+(\S+)\s+(\S+)\s+(tied|open)\s+(yes|no)\s+(.*)$")
PLANTED_NET = "planted_wiring"

# Widest via landing (0.36 um) and the Metal2 and Metal3 spacing, rounded up
CLEARANCE = 0.6


def log(message):
    print(f"spare_access_bad: {message}", flush=True)


def run(layout, path, extra):
    with open(path, "w") as stream:
        result = subprocess.run([sys.executable, CHECK, "--def", layout] + extra, stdout=stream,
                                stderr=subprocess.STDOUT, text=True)
    text = open(path).read()
    pins = {}
    for line in text.splitlines():
        match = PIN_LINE.match(line)
        if match:
            pins[(match.group(1), match.group(2))] = match.groups()[2:]
    summary = re.search(r"^spare_access: (\d+) of (\d+) pins reached$", text, re.M)
    if not summary or int(summary.group(2)) != len(pins):
        sys.exit(f"spare_access_bad: FAIL, the check did not judge every pin of {layout} (see {path})")
    return result.returncode, pins, text


def route_box(detail):
    """Area in um between the via centres of a reached pin's way up."""
    numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", detail)]
    xs = [numbers[0]] + numbers[2:-1]
    ys = [numbers[1], numbers[-1]]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description="Run the spare pin access check on a layout and on a copy "
                                                 "with Metal2 and Metal3 planted over an open output and a tied "
                                                 "input, which must fail on those two pins alone.")
    parser.add_argument("layout", help="routed layout, such as the final DEF")
    parser.add_argument("folder", help="folder for the bad copy and the logs")
    parser.add_argument("--tech-lef", help="tech LEF, passed on to the check")
    parser.add_argument("--cell-lef", action="append", help="cell LEF, repeated, passed on to the check")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    extra = [option for path in (args.cell_lef or []) for option in ("--cell-lef", path)]
    if args.tech_lef:
        extra += ["--tech-lef", args.tech_lef]

    # Run the check on the untouched layout
    log(f"control run on {args.layout}")
    control_code, control, _ = run(args.layout, os.path.join(args.folder, "control.log"), extra)
    control_failed = {key for key, value in control.items() if value[1] == "no"}
    if control_code == 0 and control_failed or control_code != 0 and not control_failed:
        sys.exit("spare_access_bad: FAIL, the control run's exit code does not match its pins")
    log(f"control: {len(control) - len(control_failed)} of {len(control)} pins reached")

    # Pick an open output and a tied input far from every other pin's way up
    units = 1000
    layout = Layout(args.layout)
    cells = spare_access.cell_shapes(args.cell_lef or netlist.CELL_LEFS, units)
    routes = {key: route_box(value[2]) for key, value in control.items() if value[1] == "yes"}

    def shapes(name, pin):
        master, _, x, y, orientation = layout.components[name]
        size, found = cells[master]
        return [spare_access.place(box, (round(x * units), round(y * units)), orientation, size)
                for layer, box, owner in found if layer == "Metal1" and owner == pin]

    def alone(key, boxes):
        x1 = min(box[0] for box in boxes) / units - CLEARANCE
        y1 = min(box[1] for box in boxes) / units - CLEARANCE
        x2 = max(box[2] for box in boxes) / units + CLEARANCE
        y2 = max(box[3] for box in boxes) / units + CLEARANCE
        return not any(other != key and box[0] < x2 and x1 < box[2] and box[1] < y2 and y1 < box[3]
                       for other, box in routes.items())

    chosen = {}
    for key in sorted(routes):
        kind = control[key][0]
        if kind in chosen:
            continue
        boxes = shapes(*key)
        if alone(key, boxes):
            chosen[kind] = (key, boxes)
    if set(chosen) != {"open", "tied"}:
        sys.exit("spare_access_bad: FAIL, no open output or tied input stands clear of the other pins")
    open_pin, open_boxes = chosen["open"]
    tied_pin, tied_boxes = chosen["tied"]
    log(f"planting Metal2 and Metal3 of net {PLANTED_NET} on {'/'.join(open_pin)} (open)")
    log(f"planting a Metal2 and Metal3 blockage over {'/'.join(tied_pin)} (tied)")

    # Plant the wiring as patches on the open pin's own Metal1 boxes
    text = open(args.layout).read()
    statements = []
    for layer in ("Metal2", "Metal3"):
        for x1, y1, x2, y2 in open_boxes:
            statements.append(f"{layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )")
    net = f"    - {PLANTED_NET} + ROUTED " + "\n      NEW ".join(statements) + " + USE SIGNAL ;\n"
    count = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("END NETS")
    text = text[:end] + net + text[end:]
    text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n" + text[count.end():]

    # Plant the blockage a little wider than the tied pin, so that it is no pin's own
    x1 = min(box[0] for box in tied_boxes) - 5
    y1 = min(box[1] for box in tied_boxes) - 5
    x2 = max(box[2] for box in tied_boxes) + 5
    y2 = max(box[3] for box in tied_boxes) + 5
    blockages = "".join(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n" for layer in ("Metal2", "Metal3"))
    count = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    if count:
        end = text.index("END BLOCKAGES")
        text = text[:end] + blockages + text[end:]
        text = text[:count.start()] + f"BLOCKAGES {int(count.group(1)) + 2} ;\n" + text[count.end():]
    else:
        start = text.index("\nSPECIALNETS ") + 1
        text = text[:start] + f"BLOCKAGES 2 ;\n{blockages}END BLOCKAGES\n" + text[start:]
    bad = os.path.join(args.folder, "spare_access_bad.def")
    with open(bad, "w") as stream:
        stream.write(text)

    # Run the check on the bad copy
    log(f"bad run on {bad}")
    code, pins, output = run(bad, os.path.join(args.folder, "bad.log"), extra)
    failed = {key for key, value in pins.items() if value[1] == "no"}
    faults = []
    if code == 0:
        faults.append("the check passed")
    if failed - control_failed != {open_pin, tied_pin}:
        faults.append(f"new failures {sorted(failed - control_failed)}, not {[open_pin, tied_pin]}")
    if control_failed - failed:
        faults.append(f"pins {sorted(control_failed - failed)} are reached on the bad copy alone")
    if not re.search(rf"^spare_access: FAIL {re.escape('/'.join(open_pin))} \(open\) .*of net {PLANTED_NET}",
                     output, re.M):
        faults.append(f"{'/'.join(open_pin)} is not reported blocked by {PLANTED_NET}")
    if not re.search(rf"^spare_access: FAIL {re.escape('/'.join(tied_pin))} \(tied\) .*Metal2 blockage", output,
                     re.M):
        faults.append(f"{'/'.join(tied_pin)} is not reported blocked by a Metal2 blockage")
    for fault in faults:
        log(f"FAIL {fault}")
    if faults:
        return 1
    log(f"the check failed on {'/'.join(open_pin)} and {'/'.join(tied_pin)} alone, as planted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
