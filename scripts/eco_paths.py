#!/usr/bin/env python3
"""Worst paths through an ECO's registers, from a sign-off run's timing"""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="List the worst setup and hold path that ends or starts at the named pins, "
                                                 "in each mode and corner of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--end", action="append", default=[], help="INSTANCE/PIN of an endpoint, * allowed")
    parser.add_argument("--start", action="append", default=[], help="INSTANCE/PIN of a startpoint, * allowed")
    args = parser.parse_args()

    def compiled(names):
        return [re.compile(re.escape(name).replace(r"\*", ".*") + "$") for name in names]

    ends = compiled(args.end)
    starts = compiled(args.start)
    if not ends and not starts:
        print("eco paths: FAIL, name an endpoint or a startpoint")
        return 1
    tables = sorted(glob.glob(os.path.join(args.signoff, "timing", "*", "*", "sta.tsv")))
    if not tables:
        print(f"eco paths: FAIL, no timing table in {args.signoff}")
        return 1

    found = 0
    print(f"{'mode':6} {'corner':16} {'check':6} {'slack':>8}  start -> end")
    for table in tables:
        mode, corner = table.split(os.sep)[-3:-1]
        worst = {}
        with open(table) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
                    continue
                end, start = fields[5], fields[6]
                if not any(pattern.match(end) for pattern in ends) and not any(pattern.match(start) for pattern in starts):
                    continue
                slack = float(fields[4])
                if fields[2] not in worst or slack < worst[fields[2]][0]:
                    worst[fields[2]] = (slack, start, end)
        for check in ("setup", "hold"):
            if check in worst:
                slack, start, end = worst[check]
                print(f"{mode:6} {corner:16} {check:6} {slack:8.3f}  {start} -> {end}")
                found += 1
    if found == 0:
        print("eco paths: FAIL, no path ends or starts at the named pins")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
