#!/usr/bin/env python3
"""Hold slack of the flow's extraction against sign-off's, by endpoint class"""

import argparse
import collections
import os
import re
import statistics
import sys

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
CORNERS = {"fast": "fast_1p32V_m40C", "slow": "slow_1p08V_125C"}


def endpoint_class(pin, start):
    instance, name = pin.rsplit("/", 1) if "/" in pin else ("", pin)
    if "/" not in start:
        return "inputs"
    if not instance:
        return "outputs"
    if instance.endswith("u_ram"):
        return "sram"
    if name == "SCD":
        return "scan"
    return "data"


def read_flow(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            match = END_LINE.match(line.strip())
            if match:
                pin = match.group(1)
                slacks[pin] = min(float(match.group(5)), slacks.get(pin, float("inf")))
    if not slacks:
        sys.exit(f"hold gap: FAIL no endpoint lines in {path}")
    return slacks


def read_signoff(folder, corner):
    slacks = {}
    for mode in ("func", "shift"):
        path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"hold gap: FAIL {path} is missing")
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min" or fields[2] not in ("hold", "output hold"):
                    continue
                pin, start = fields[5], fields[6] if len(fields) > 6 else ""
                slack = float(fields[4])
                if pin not in slacks or slack < slacks[pin][0]:
                    slacks[pin] = (slack, start)
    if not slacks:
        sys.exit(f"hold gap: FAIL no hold slack in {folder}/timing/*/{corner}/sta.tsv")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's hold slack per endpoint with sign-off's.")
    parser.add_argument("--flow-dir", required=True, help="folder with flow_fast.txt and flow_slow.txt")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--near", type=float, default=0.3, help="flow slack under which an endpoint counts as near")
    args = parser.parse_args()

    for corner, name in CORNERS.items():
        flow = read_flow(os.path.join(args.flow_dir, f"flow_{corner}.txt"))
        signoff = read_signoff(args.signoff, name)
        missing = [pin for pin in signoff if pin not in flow]
        if missing:
            sys.exit(f"hold gap: FAIL {len(missing)} sign-off endpoints have no flow slack, such as {missing[0]}")
        rows = collections.defaultdict(list)
        for pin, (slack, start) in signoff.items():
            rows[endpoint_class(pin, start)].append((flow[pin] - slack, flow[pin], slack, pin))
        print(f"hold gap: {corner} corner, {len(signoff)} endpoints, gap = flow slack - sign-off slack (ns)")
        print(f"  {'class':8s} {'ends':>6s} {'median':>8s} {'largest':>8s} {'near':>6s} {'largest near':>13s} "
              f"{'worst sign-off':>15s}")
        for kind in ("sram", "data", "scan", "inputs", "outputs"):
            items = rows.get(kind, [])
            if not items:
                continue
            gaps = [item[0] for item in items]
            near = [item[0] for item in items if item[1] < args.near]
            worst = min(items, key=lambda item: item[2])
            print(f"  {kind:8s} {len(items):6d} {statistics.median(gaps):+8.4f} {max(gaps):+8.4f} {len(near):6d} "
                  f"{(max(near) if near else float('nan')):+13.4f} {worst[2]:+15.4f}  {worst[3]}")


if __name__ == "__main__":
    main()
