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
    parser = argparse.ArgumentParser(description="Require a change to take the next unused ID.REVISION.")
    parser.add_argument("--release", required=True, help="the release's package")
    parser.add_argument("--change", required=True, help="the changed copy's package")
    parser.add_argument("--used", default="", help="values, by comma, that signed-off layouts after the release "
                        "have read, such as 0x14")
    args = parser.parse_args()

    before = revision(args.release)
    after = revision(args.change)
    try:
        used = [before] + [int(value, 16) for value in args.used.split(",") if value.strip()]
    except ValueError:
        sys.exit(f"eco_revision: FAIL, cannot read the used values '{args.used}'")
    wanted = max(used) + 1
    print(f"eco_revision: release 0x{before:02x}, used {', '.join(f'0x{value:02x}' for value in used)}, "
          f"change 0x{after:02x}")
    if wanted > 0xFF:
        sys.exit("eco_revision: FAIL, every value is used, and the field never wraps")
    if after != wanted:
        sys.exit(f"eco_revision: FAIL, the change must take the next unused value 0x{wanted:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
