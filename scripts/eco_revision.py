#!/usr/bin/env python3
"""ID.REVISION of the sources and of a change to them.

The revision is stated twice, in the RTL package's REVISION, which the
layout draws in tie cells, and in the model's revision file, which the model
and the testbench read. A revision step changes both and nothing else.

  sources  the sources take the value reserved for their next signed-off base
           layout, or with none reserved the used value of the base layout
           that they rebuild, and the RTL package and the model's file agree
  change   an ECO's patched copy takes the next value above every used and
           reserved one, and its RTL package and model's file agree on it

Used values are those that signed-off layouts have read, released or not;
values never wrap."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import tsp_model  # noqa: E402

# The package's REVISION line: its text before the value, the value, and after
PATTERN = re.compile(r"(localparam\s+logic\s*\[[^\]]*\]\s*REVISION\s*=\s*8'[hH])([0-9a-fA-F]{2})(\s*;)")
ASSIGNED = re.compile(r"\bREVISION\s*=")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def fail(message):
    print(f"revision: FAIL, {message}")
    sys.exit(1)


def package_revision(path):
    """REVISION of the package, outside comments, set once and in the one form read"""
    with open(path) as stream:
        text = COMMENTS.sub(" ", stream.read())
    found = PATTERN.findall(text)
    assigned = len(ASSIGNED.findall(text))
    if len(found) != 1 or assigned != 1:
        fail(f"{path} sets REVISION {assigned} times, {len(found)} of them as "
             f"localparam logic [..] REVISION = 8'hXX, not once")
    return int(found[0][1], 16)


def with_revision(text, value):
    """The package's text with REVISION set to value, and the count of lines set"""
    return PATTERN.subn(lambda match: f"{match[1]}{value:02x}{match[3]}", text)


def model_revision(path):
    try:
        return tsp_model.read_revision(path)
    except tsp_model.RevisionFileError as error:
        fail(str(error))


def values(text, name):
    try:
        found = [int(value, 16) for value in re.split(r"[,\s]+", text) if value]
    except ValueError:
        fail(f"cannot read the {name} values '{text}'")
    if any(not 0 <= value <= 0xFF for value in found):
        fail(f"a {name} value of '{text}' is not a byte")
    return found


def show(found):
    return ", ".join(f"0x{value:02x}" for value in found) or "none"


def main():
    parser = argparse.ArgumentParser(description="Check ID.REVISION of the sources or of a change.")
    parser.add_argument("mode", choices=("sources", "change"))
    parser.add_argument("--package", required=True, help="the RTL package")
    parser.add_argument("--model", required=True, help="the model's revision file")
    parser.add_argument("--used", required=True, help="values that signed-off layouts have read, such as 0x13,0x14")
    parser.add_argument("--reserved", default="", help="the value reserved for the sources' next base layout")
    args = parser.parse_args()

    rtl = package_revision(args.package)
    model = model_revision(args.model)
    used = values(args.used, "used")
    reserved = values(args.reserved, "reserved")
    if not used:
        fail("no used value is given")
    if len(reserved) > 1:
        fail(f"{len(reserved)} values are reserved, not one at most")
    print(f"revision: {args.mode}: RTL package 0x{rtl:02x}, model 0x{model:02x}; used {show(used)}; "
          f"reserved for the next base layout {show(reserved)}")
    if rtl != model:
        fail(f"the RTL package's REVISION 0x{rtl:02x} differs from the model's 0x{model:02x}")
    for value in reserved:
        if value <= max(used):
            fail(f"the reserved value 0x{value:02x} is not above every used one")

    # Sources that rebuild a signed-off base layout keep its used value
    if args.mode == "sources" and not reserved:
        if rtl not in used:
            fail(f"the sources take 0x{rtl:02x}, which no signed-off layout has read, and no value is reserved")
        print(f"revision: the sources take 0x{rtl:02x}, the value of the signed-off base layout that they build")
        return 0

    if rtl in used:
        fail(f"0x{rtl:02x} is used: a signed-off layout has read it")

    if args.mode == "sources":
        if rtl != reserved[0]:
            fail(f"the sources take 0x{rtl:02x}, not 0x{reserved[0]:02x}, which is reserved for their next "
                 f"signed-off base layout")
        print(f"revision: the sources take 0x{rtl:02x}, reserved for their next signed-off base layout")
        return 0

    if rtl in reserved:
        fail(f"0x{rtl:02x} is reserved for the next signed-off base layout, so an ECO may not take it")
    wanted = max(used + reserved) + 1
    if wanted > 0xFF:
        fail("every value is used, and the field never wraps")
    if rtl != wanted:
        fail(f"the change takes 0x{rtl:02x}, not the next unused value 0x{wanted:02x}")
    print(f"revision: the change takes the next unused value 0x{rtl:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
