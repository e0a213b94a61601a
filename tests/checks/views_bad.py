#!/usr/bin/env python3
"""Hand-off views with one fault each"""

import argparse
import hashlib
import json
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import layout  # noqa: E402

parser = argparse.ArgumentParser(description="Write a bad copy of each hand-off view from the good ones.")
parser.add_argument("views")
parser.add_argument("report")
parser.add_argument("out")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def read(name):
    return open(os.path.join(args.views, name)).read()


def write(name, text, fault):
    open(os.path.join(args.out, name), "w").write(text)
    print(f"bad input: {name}, {fault}")


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"views_bad: {what} not found in the good view")
    return text


# Layout: a small GDS with a TopMetal2 line
gds = db.Layout()
gds.dbu = 0.001
top = gds.create_cell("tsp")
top.shapes(gds.layer(layout.topmetal2_layer(), 0)).insert(db.DBox(0, 0, 100, 10))
gds.write(os.path.join(args.out, "tsp.gds"))
print("bad input: tsp.gds, another layout with a TopMetal2 line")

# Abstract: a pin on the wrong layer and edge, one port gone, a TopMetal2 obstruction
lef = read("tsp.lef")
lef = replace_once(lef, r"(  PIN tp_valid\n.*?LAYER )Metal3( ;\n\s+RECT\s+)(\S+)", r"\g<1>Metal2\g<2>0",
                   "pin tp_valid")
lef = replace_once(lef, r"  PIN scan_in\[3\]\n.*?  END scan_in\[3\]\n", "", "pin scan_in[3]")
lef = replace_once(lef, r"(  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n", "OBS")
write("tsp.lef", lef, "tp_valid on Metal2 at x = 0, scan_in[3] removed, a TopMetal2 obstruction")

# Timing view: the setup arc of afe_data[5] removed
liberty = read("tsp_slow_1p08V_125C.lib")
liberty = replace_once(liberty, r'(pin\("afe_data\[5\]"\) \{.*?)(      timing\(\) \{\n(?:(?!      \}\n).)*?'
                       r'timing_type : setup_rising;.*?\n      \}\n)', r"\1", "setup arc of afe_data[5]")
write("tsp_slow_1p08V_125C.lib", liberty, "afe_data[5] has no setup arc")
os.symlink(os.path.abspath(os.path.join(args.views, "tsp_fast_1p32V_m40C.lib")),
           os.path.join(args.out, "tsp_fast_1p32V_m40C.lib"))

# Netlists: one instance left out of the logic netlist
netlist = read("tsp.v")
netlist = replace_once(netlist, r"^ sg13g2_buf_\d+ \S+ \(.*?\);\n", "", "a buffer instance")
write("tsp.v", netlist, "one buffer instance removed")
os.symlink(os.path.abspath(os.path.join(args.views, "tsp_physical.v")), os.path.join(args.out, "tsp_physical.v"))

# Pin order: one pin moved to the north edge
pins = read("tsp.pins")
pins = replace_once(pins, r"^  (tp_kind \S+ \S+)\n", "", "pin tp_kind")
pins = pins.replace("\nnorth\n", "\nnorth\n  tp_kind Metal3 1000.000\n")
write("tsp.pins", pins, "tp_kind listed on the north edge")

# Parasitics: one net renamed
spef = read("tsp_slow.spef")
spef = replace_once(spef, r"^(\*\d+ )(afe_cfg)$", r"\1afe_cfg_renamed", "net afe_cfg in the name map")
write("tsp_slow_bad.spef", spef, "net afe_cfg renamed")

# Constraints: a file sourced from outside
sdc = read("tsp_func_140.sdc")
write("tsp_func_140_bad.sdc", "source /usr/local/share/helpers.tcl\n" + sdc, "sources a file from outside")

# Sign-off report: another layout judged
report = json.load(open(args.report))
for name in report["inputs"]:
    if name.endswith("final.def"):
        report["inputs"][name] = hashlib.sha256(b"another layout").hexdigest()
json.dump(report, open(os.path.join(args.out, "report.json"), "w"))
print("bad input: report.json, another DEF judged")
