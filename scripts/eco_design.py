#!/usr/bin/env python3
"""Design file of a patched copy, with paths from the project's root"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the design file of a patched copy of the sources.")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as stream:
        design = json.load(stream)

    # Sources, bench and model come from the copy; documents and flow stay
    def inside(path):
        moved = os.path.join(args.copy, path)
        if not os.path.exists(moved):
            sys.exit(f"eco_design: {moved} is missing")
        return moved

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    cases = inside(bench["data"][0]) if bench["data"] else None
    bench["data"] = [inside(path) for path in bench["data"]]
    if cases:
        bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    # The bench reads the revision from the copy's model, not the root's
    revision = inside("model/revision.hex")
    bench["plusargs"] = [f"{entry} +revision_file={revision}" for entry in bench["plusargs"]]

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_design: {len(design['files'])} sources and {len(bench['plusargs'])} bench runs from {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
