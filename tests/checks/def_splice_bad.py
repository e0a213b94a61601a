#!/usr/bin/env python3
"""DEF holds, splices and comparisons on small DEFs with a planted fault"""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "def_splice.py")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef",
                        "sg13g2_tech.lef")
LAYERS = "Metal1,Via1,Metal2,Via2,Metal3"

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - tie_high sg13g2_tiehi + FIXED ( 4800 3780 ) N ;
    - tie_low sg13g2_tielo + FIXED ( 6720 3780 ) N ;
    - {gate} sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
"""
TAIL = """END NETS
END DESIGN
"""
GATE = "gate"
OTHER = ("    - out ( gate Y ) + USE SIGNAL\n"
         "      + ROUTED Metal2 ( {x} 4200 ) ( * {end} )\n"
         "      NEW Metal1 ( {x} 4200 ) Via1_YY ;\n")

# The bit's wiring in the start, from the tie-high pin over Metal3 to the gate
START_WIRING = ("\n      + ROUTED Metal2 ( 5280 4200 ) ( * 5460 )\n"
                "      NEW Metal3 ( 5280 5460 ) ( 9600 * )\n"
                "      NEW Metal2 ( 9600 5460 ) ( * 4200 )\n"
                "      NEW Metal2 ( 5280 5460 ) Via2_YX\n"
                "      NEW Metal2 ( 9600 5460 ) Via2_YX\n"
                "      NEW Metal1 ( 5280 4200 ) Via1_YY\n"
                "      NEW Metal1 ( 9600 4200 ) Via1_YY")

# The new wiring from the tie-low pin to the join that the cut leaves
NEW_WIRING = ("\n      + ROUTED Metal2 ( 7200 4200 ) ( * 4620 )\n"
              "      NEW Metal2 ( 5280 4620 ) ( 7200 * )\n"
              "      NEW Metal1 ( 7200 4200 ) Via1_YY")


def report(text):
    print(f"def_splice_bad: {text}", flush=True)


def small_def(path, bit_wiring, driver="tie_low L_LO", open_pin="tie_high L_HI", gate=GATE, other_end=6300,
              bit=True, other_x=10080):
    nets = f"    - bit ( {driver} ) ( gate A ) + USE SIGNAL{bit_wiring} ;\n" if bit else ""
    nets += f"    - open ( {open_pin} ) + USE SIGNAL ;\n" + OTHER.format(end=other_end, x=other_x)
    with open(path, "w") as stream:
        stream.write(HEAD.format(gate=gate) + nets + TAIL)
    return path


def run(folder, name, arguments):
    log_path = os.path.join(folder, f"{name}.log")
    with open(log_path, "w") as log:
        result = subprocess.run([sys.executable, SCRIPT] + arguments, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, open(log_path).read()


def main():
    parser = argparse.ArgumentParser(description="Require the DEF cut, splice and comparison to refuse planted "
                                     "faults.")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    folder = args.folder
    os.makedirs(folder, exist_ok=True)

    def path(name):
        return os.path.join(folder, name)

    def write(name, text):
        with open(path(name), "w") as stream:
            stream.write(text)
        return path(name)

    # The start has the bit on the tie-high cell; the patch moves it to the
    # tie-low cell and keeps its wiring
    start = small_def(path("start.def"), START_WIRING, driver="tie_high L_HI", open_pin="tie_low L_LO")
    patched = small_def(path("patched.def"), START_WIRING)
    moves = write("moves", "bit 5135 4265 5425 5010 tie_low/L_LO 7815 4265 8305 5010\n")
    nets = write("nets", "bit\n")
    routed = small_def(path("routed.def"), NEW_WIRING, other_end=0)
    common = ["--lef", TECH_LEF, "--layers", LAYERS]

    def hold(name, into=patched, moves_file=moves, free="", changes=None):
        extra = ["--changes", changes, "--layers", LAYERS] if changes else []
        return run(folder, name, ["hold", "--into", into, "--moves", moves_file, "--free", free, "--lef", TECH_LEF,
                                  "--scratch", path(f"{name}_scratch.def"), "--routed-nets", path(f"{name}.nets"),
                                  "--blockages", path(f"{name}.blockages"), "-o", path(f"{name}.def")] + extra)

    def splice(name, routed_path, into=path("good_hold.def"), branch=None):
        extra = ["--branch", branch] if branch else []
        return run(folder, name, ["splice", "--into", into, "--routed", routed_path, "--nets", nets, "-o",
                                  path(f"{name}.def")] + common + extra)

    def compare(name, result):
        return run(folder, name, ["compare", "--start", start, "--result", result, "--nets", nets] + common)

    # Good inputs must pass
    code, text = hold("good_hold")
    scratch = open(path("good_hold_scratch.def")).read() if code == 0 else ""
    if code != 0 or "0 kept, joined again at no point" not in text or "SPECIALNETS 2 ;" not in scratch \
            or "eco_join" in scratch or "( tie_low L_LO ) (" not in scratch:
        report(f"FAIL, the good hold ended with {code}, see {folder}/good_hold.log")
        return 1
    code, text = splice("good_splice", routed)
    if code != 0:
        report(f"FAIL, the good splice ended with {code}, see {folder}/good_splice.log")
        return 1
    code, text = compare("good_compare", path("good_splice.def"))
    if code != 0 or "wiring changed on 1 nets" not in text or "pins changed on 2 nets" not in text:
        report(f"FAIL, the good comparison ended with {code}, see {folder}/good_compare.log")
        return 1
    report("good hold, splice and comparison pass: the moved net cut whole, 1 net rewired, 2 nets with new pins")

    # Each bad input must fail with its own message
    cases = [
        ("hold, net missing", "net bit is not in",
         lambda: hold("hold_missing", into=small_def(path("hold_missing_in.def"), "", bit=False))),
        ("hold, nothing on the old pin", "has no wiring on",
         lambda: hold("hold_empty", moves_file=write("moves_empty", "bit 15000 15000 16000 16000 tie_low/L_LO "
                                                                   "7815 4265 8305 5010\n"))),
        ("hold, new pin covered", "Metal2 of out covers pin tie_low/L_LO, and the net is held",
         lambda: hold("hold_covered", into=small_def(path("covered_in.def"), START_WIRING, other_x=8160))),
        ("splice, net missing", "net bit is not in",
         lambda: splice("missing", small_def(path("missing_in.def"), NEW_WIRING, bit=False))),
        ("splice, pins differ", "has pins",
         lambda: splice("pins", small_def(path("pins_in.def"), NEW_WIRING, driver="tie_high L_HI"))),
        ("splice, no wiring", "has no wiring",
         lambda: splice("unrouted", small_def(path("unrouted_in.def"), ""))),
        ("splice, layer", "is wired on Metal4",
         lambda: splice("layer", small_def(path("layer_in.def"), NEW_WIRING.replace("Metal2 ( 5280 4620 )",
                                                                                    "Metal4 ( 5280 4620 )")))),
        ("hold, whole net above Metal3", "would be routed again whole, but has wiring on Metal4",
         lambda: hold("hold_high", into=write("high_in.def", open(patched).read().replace(
             "ROUTED Metal2 ( 10080 4200 )", "ROUTED Metal4 ( 10080 4200 )")), changes=write("changes_high",
                                                                                         "whole out\n"))),
        ("hold, unread change", "cannot read 'swap out'",
         lambda: hold("hold_unread", changes=write("changes_unread", "swap out\n"))),
        ("splice, branch on a held layer", "changed on Metal4",
         lambda: splice("branch_high", small_def(path("branch_high_in.def"), START_WIRING.replace(
             "NEW Metal3 ( 5280 5460 ) ( 9600 * )", "NEW Metal4 ( 5280 5460 ) ( 9600 * )")),
             into=patched, branch=nets)),
        ("compare, unlisted new net", "net extra is only in",
         lambda: compare("extra_net", write("extra_in.def", open(start).read().replace(
             "END NETS", "    - extra ( gate Y ) + USE SIGNAL ;\nEND NETS")))),
        ("compare, other wiring", "net out has new wiring",
         lambda: compare("other_wiring", small_def(path("other_in.def"), START_WIRING, other_end=6720))),
        ("compare, moved cell", "components differ",
         lambda: compare("moved_cell", small_def(path("cell_in.def"), START_WIRING, driver="tie_high L_HI",
                                                 open_pin="tie_low L_LO",
                                                 gate=GATE + " sg13g2_inv_1 + PLACED ( 9120 3780 ) N ;\n"
                                                 "    - spare"))),
    ]
    failures = []
    for name, expected, action in cases:
        code, text = action()
        if code == 0 or expected not in text:
            failures.append(name)
            report(f"FAIL, bad input '{name}' ended with {code} without '{expected}'")
        else:
            report(f"bad input '{name}' caught: {expected}")

    report("PASS" if not failures else f"FAIL on {', '.join(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
