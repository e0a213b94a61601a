#!/usr/bin/env python3
# Revision step of an ECO

import argparse
import re
import sys

PATTERN = re.compile(r"localparam\s+logic\s*\[[^\]]*\]\s*REVISION\s*=\s*8'h([0-9a-fA-F]{2})\s*;")


def revision(path):
    with open(path) as stream:
        found = PATTERN.findall(stream.read())
    if len(found) != 1:
        sys.exit(f"eco_revision: FAIL, {path} sets REVISION {len(found)} times, not once")
    return int(found[0], 16)


def main():
    parser = argparse.ArgumentParser(description="Require a change to raise ID.REVISION over the release's.")
    parser.add_argument("--release", required=True, help="the release's package")
    parser.add_argument("--change", required=True, help="the changed copy's package")
    args = parser.parse_args()

    before = revision(args.release)
    after = revision(args.change)
    print(f"eco_revision: release 0x{before:02x}, change 0x{after:02x}")
    if after <= before:
        sys.exit(f"eco_revision: FAIL, the change must raise REVISION over the release's 0x{before:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
