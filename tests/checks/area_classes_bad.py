#!/usr/bin/env python3
"""Bad copies of a build folder for the area classes"""

import argparse
import os
import re
import sys

STAGES = ["2_floorplan", "4_global", "5_place", "6_cts", "7_route", "8_eco", "final"]

parser = argparse.ArgumentParser(description="Write bad copies of a build folder, one fault each, with links to "
                                             "the good folder's other files.")
parser.add_argument("good")
parser.add_argument("folder")
args = parser.parse_args()
good = os.path.abspath(args.good)


def linked_copy(name, changed):
    """A folder that links every input of the good one except the changed files."""
    copy = os.path.join(args.folder, name)
    os.makedirs(os.path.join(copy, "logs"), exist_ok=True)
    inputs = ["synth"] + [f"{stage}.def" for stage in STAGES] + ["final.v"]
    inputs += [os.path.join("logs", log) for log in sorted(os.listdir(os.path.join(good, "logs")))]
    for path in inputs:
        if path not in changed:
            os.symlink(os.path.join(good, path), os.path.join(copy, path))
    for path, text in changed.items():
        with open(os.path.join(copy, path), "w") as stream:
            stream.write(text)
    return copy


# Add a buffer that no stage made
final = open(os.path.join(good, "final.def")).read()
count = re.search(r"^COMPONENTS (\d+) ;\n", final, re.M)
if not count:
    sys.exit(f"bad input: no COMPONENTS section in {good}/final.def")
extra = "    - mystery_buffer sg13g2_buf_4 + PLACED ( 20160 22680 ) N ;\n"
text = final[:count.start()] + f"COMPONENTS {int(count.group(1)) + 1} ;\n" + extra + final[count.end():]
copy = linked_copy("area_unknown_cell", {"final.def": text})
print(f"bad input: mystery_buffer (sg13g2_buf_4) added to {copy}/final.def")

# Make the flow's own cell area disagree by 1,000 um2
log = open(os.path.join(good, "logs", "final.log")).read()
match = re.search(r"\(cells (\d+) um2", log)
if not match:
    sys.exit(f"bad input: no 'final: utilization' line in {good}/logs/final.log")
text = log[:match.start(1)] + str(int(match.group(1)) + 1000) + log[match.end(1):]
copy = linked_copy("area_log_mismatch", {os.path.join("logs", "final.log"): text})
print(f"bad input: cell area in {copy}/logs/final.log raised by 1000 um2")
