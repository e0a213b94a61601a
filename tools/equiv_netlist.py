#!/usr/bin/env python3
"""Copy a layout netlist for the equivalence checker, with scan_out made a wire."""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body = text[header_end:]
    body, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body)
    if count != 1:
        sys.exit(f"equiv_netlist: found {count} scan_out declarations in {source}")
    open(target, "w").write(header + body)
    print(f"equiv_netlist: {target} written without the scan_out port")


if __name__ == "__main__":
    main()
