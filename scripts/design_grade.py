#!/usr/bin/env python3
"""Write a speed grade's design description from design.json.

The 140 MHz grade's sign-off reads design_140.json, which is design.json with
the clock's period and target at the grade's period, so that its bench and
power workload run at that period. With --check, the file must equal what
this script writes, and a copy with another period must fail.
"""

import argparse
import json
import sys


def grade(source, period):
    design = json.load(open(source))
    clocks = design.get("clocks") or []
    if len(clocks) != 1 or clocks[0].get("port") != "clk_core":
        raise SystemExit(f"design_grade: {source} should name one clock, clk_core")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare the file with what would be written")
    args = parser.parse_args()
    text = grade(args.source, args.period)
    if args.check:
        try:
            current = open(args.out).read()
        except OSError:
            print(f"design_grade: FAIL, no {args.out}")
            return 1
        if json.loads(current) != json.loads(text):
            print(f"design_grade: FAIL, {args.out} differs from {args.source} at {args.period} ns")
            return 1
        print(f"design_grade: PASS, {args.out} is {args.source} at {args.period} ns")
        return 0
    with open(args.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
