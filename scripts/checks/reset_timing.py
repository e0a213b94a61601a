#!/usr/bin/env python3
"""Timing of the reset clear past the cleared flops"""

import argparse
import math
import os
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from clocks import GATE, SRAM, CheckError, check_annotation, run_timer, timer_inputs  # noqa: E402

STAGE = "u_reset_sync.stage_hold*"

# Corner, path delay and check of each session
SESSIONS = {"slow": ("max", "setup", "recovery"), "fast": ("min", "hold", "removal")}

# Endpoint groups, in the order of the table
FLOP = "flop D or scan input"
ENABLE = "clock-gate enable"
MEMORY = "SRAM pin"
PORT = "output port"
GROUPS = (FLOP, ENABLE, MEMORY, PORT)
FLOP_PINS = {"D", "SCD", "SCE"}


def endpoint_group(ref, pin):
    if ref == "port":
        return PORT
    if ref == SRAM:
        return MEMORY
    if ref == GATE and pin == "GATE":
        return ENABLE
    if pin in FLOP_PINS:
        return FLOP
    return None


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}: {text!r} is no slack")
    if not math.isfinite(value):
        raise CheckError(f"{path}: slack {text}")
    return value


def read_report(path):
    result = {"period": None, "stage": None, "request": None, "control": None, "end": None, "clear": [],
              "paths": [], "reached": [], "flops": [], "clocked": {}}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind == "period" and len(words) == 2:
            result["period"] = float(words[1])
        elif kind in ("stage", "request") and len(words) == 2:
            result[kind] = words[1]
        elif kind == "control" and len(words) == 2 and words[1].isdigit():
            result["control"] = int(words[1])
        elif kind == "clear" and len(words) == 5:
            result["clear"].append({"pin": words[1], "ref": words[2], "role": words[3],
                                    "slack": number(words[4], path)})
        elif kind == "path" and len(words) == 8:
            result["paths"].append({"set": words[1], "end": words[2], "ref": words[3], "pin": words[4],
                                    "role": words[5], "slack": number(words[6], path), "through": words[7]})
        elif kind == "reached" and len(words) == 5:
            result["reached"].append({"set": words[1], "end": words[2], "ref": words[3], "pin": words[4]})
        elif kind == "flop" and len(words) == 7 and words[4].isdigit() and words[5].isdigit():
            result["flops"].append({"set": words[1], "name": words[2], "ref": words[3], "reached": int(words[4]),
                                    "timed": int(words[5]) > 0})
        elif kind == "clocked" and len(words) == 4:
            result["clocked"][words[1]] = (words[2], words[3])
        elif kind == "end" and len(words) == 1:
            result["end"] = True
        else:
            raise CheckError(f"unread line in {path}: {line.strip()}")
    if None in (result["period"], result["stage"], result["request"], result["control"], result["end"]):
        raise CheckError(f"{path} is incomplete")
    return result


def session(args, corner):
    delay = SESSIONS[corner][0]
    folder = os.path.join(args.folder, corner)
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "paths.tsv")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_SDC=args.sdc, CHECK_OUT=report, CHECK_DELAY=delay, CHECK_STAGE=STAGE,
                       CHECK_GATE_CELL=GATE, CHECK_PERIOD=args.period or "")
    environment.update(timer_inputs(args.def_file, args.spef_dir, corner))
    log_path = os.path.join(folder, "reset_timing.log")
    run_timer(args.timer, "reset_timing.tcl", environment, log_path, report, corner)
    check_annotation(log_path, environment["CHECK_SPEF"])
    return read_report(report)


def judge(corner, result, table):
    """Print one corner's groups and return its failures."""
    _, check, clear_check = SESSIONS[corner]
    period = result["period"]
    failures = []
    print(f"reset_timing: {corner}, period {period:.3f} ns, clear from {result['stage']}, request {result['request']}")

    # Recovery or removal at the clear pins
    clears = [item for item in result["clear"] if item["role"] == clear_check]
    if not clears:
        failures.append(f"{corner}: no {clear_check} check at a clear pin of {result['stage']}")
        return failures
    worst = min(clears, key=lambda item: item["slack"])
    table.append((corner, clear_check, "clear pin", len(clears), worst["slack"], worst["slack"], "", worst["pin"]))
    print(f"reset_timing: {corner} {clear_check} at {len(clears)} clear pins, worst {worst['slack']:.3f} ns at "
          f"{worst['pin']}")
    if worst["slack"] < 0:
        failures.append(f"{corner} {clear_check} slack is negative at {sum(item['slack'] < 0 for item in clears)} "
                        f"clear pins, worst {worst['slack']:.3f} ns at {worst['pin']}")

    # Control without the arcs
    print(f"reset_timing: {corner} control, with the clear arcs off {result['control']} paths go past the clear pins")
    if result["control"]:
        failures.append(f"{corner}: with the clear arcs off the timer still finds {result['control']} paths past "
                        f"the clear pins")

    # Clear arc of every flop type
    types = {}
    for flop in result["flops"]:
        counts = types.setdefault(flop["ref"], [0, 0, 0])
        counts[0] += 1
        counts[1] += flop["reached"] > 0
        counts[2] += flop["timed"]
    for ref, (count, loaded, timed) in sorted(types.items()):
        print(f"reset_timing: {corner} {ref}: {count} cleared, {loaded} with loads, {timed} timed through the "
              f"clear arc")
    unfollowed = [flop for flop in result["flops"] if flop["reached"] and not flop["timed"]]
    if unfollowed:
        failures.append(f"{corner}: the timer does not follow the clear arc of {len(unfollowed)} flops, such as "
                        f"{unfollowed[0]['name']} ({unfollowed[0]['ref']})")
    settled = sum(flop["set"] == "settled" for flop in result["flops"])
    print(f"reset_timing: {corner} {settled} of {len(result['flops'])} cleared flops take the request as a "
          f"synchronous clear and are low before the clear, so their paths are listed but not judged")

    # Endpoints by group
    paths = {"changing": [], "settled": []}
    strange = []
    for path in result["paths"]:
        path["group"] = endpoint_group(path["ref"], path["pin"])
        if path["group"] is None or path["role"] not in (check, f"output {check}"):
            strange.append(path)
        else:
            paths[path["set"]].append(path)
    if strange:
        failures.append(f"{corner}: {len(strange)} endpoints are of no expected kind, such as {strange[0]['end']} "
                        f"({strange[0]['ref']} {strange[0]['pin']}, {strange[0]['role']} check)")
    if not paths["changing"]:
        failures.append(f"{corner}: no path through a clear arc was found")
        return failures

    # Every endpoint that the flops reach must be timed
    for name in ("changing", "settled"):
        timed = {path["end"] for path in paths[name]}
        untimed = sorted({item["end"] for item in result["reached"] if item["set"] == name} - timed)
        if untimed:
            failures.append(f"{corner}: {len(untimed)} endpoints that the {name} flops reach have no timed path, "
                            f"such as {untimed[0]}")

    # At the edge after the clear, a flop that the clear holds takes nothing,
    # and a flop that loads only through a clock gate holds data that the
    # reset leaves undefined, as does the gate itself. Only the rest must
    # settle in time: the memory pins, the outputs and the flops that load at
    # every edge without a clear.
    cleared = {flop["name"] for flop in result["flops"]}
    for path in paths["changing"]:
        path["judged"] = path["slack"]
        if check != "setup":
            continue
        if path["group"] == ENABLE:
            path["kind"] = "undefined after reset"
            path["judged"] = None
        elif path["group"] == FLOP:
            flop = path["end"].rsplit("/", 1)[0]
            gate = result["clocked"].get(flop)
            if flop in cleared:
                path["kind"] = "held by the clear"
                path["judged"] = None
            elif gate and gate[1] == GATE:
                path["kind"] = "behind a clock gate, undefined after reset"
                path["judged"] = None

    # Worst path of each group
    for name in ("changing", "settled"):
        for group in GROUPS:
            members = [path for path in paths[name] if path["group"] == group]
            for kind in sorted({path.get("kind", "") for path in members}):
                chosen = [path for path in members if path.get("kind", "") == kind]
                row = group + (f", {kind}" if kind else "") + (" (no change)" if name == "settled" else "")
                worst = min(chosen, key=lambda path: path["slack"])
                judged = name == "changing" and worst.get("judged") is not None
                table.append((corner, check, row, len(chosen), worst["slack"], worst["slack"] if judged else None,
                              worst["through"], worst["end"]))
                print(f"reset_timing: {corner} {check} {row}: {len(chosen)} endpoints, worst {worst['slack']:.3f} ns, "
                      f"{'judged' if judged else 'not judged'}")
                print(f"reset_timing:   from {result['stage']}/CLK through {worst['through']} to {worst['end']}")
                negative = [path for path in chosen if name == "changing" and path.get("judged") is not None
                            and path["judged"] < 0]
                if negative:
                    worst = min(negative, key=lambda path: path["judged"])
                    failures.append(f"{corner} {check} slack is negative on {len(negative)} paths past the clear pins "
                                    f"({row}), worst {worst['judged']:.3f} ns at {worst['end']}")

    # An empty group is explained by the netlist
    for group in GROUPS:
        if any(path["group"] == group for path in paths["changing"]):
            continue
        reached = [item for item in result["reached"] if endpoint_group(item["ref"], item["pin"]) == group]
        if any(item["set"] == "changing" for item in reached):
            failures.append(f"{corner}: the {group} group is reached but has no timed path")
        elif reached:
            print(f"reset_timing: {corner} {check} {group}: none judged, since only flops that the request clears "
                  f"reach one ({len(reached)} endpoints)")
        else:
            print(f"reset_timing: {corner} {check} {group}: none, since no cleared flop reaches one")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Time the reset clear past the cleared flops.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-dir", default="", help="folder of extracted parasitics, by corner")
    parser.add_argument("--sdc", default="constraints/tsp_func.sdc")
    parser.add_argument("--timer", required=True, help="timing tool command that runs a Tcl file")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--period", help="clock period in ns in place of the grade's, for the self-test")
    args = parser.parse_args()

    table_path = os.path.join(args.folder, "reset_timing.tsv")
    if os.path.exists(table_path):
        os.remove(table_path)
    print(f"reset_timing: {args.def_file}, setup at slow and hold at fast, one session each, logs in "
          f"{args.folder}", flush=True)
    if not args.spef_dir:
        print("reset_timing: note, no SPEF folder, so parasitics are estimated from placement")
    if args.period:
        print(f"reset_timing: note, the clock is timed at {args.period} ns, not at the grade's period")
    results = {}
    failures = []
    with ThreadPoolExecutor(max_workers=len(SESSIONS)) as pool:
        futures = {corner: pool.submit(session, args, corner) for corner in SESSIONS}
        for corner, future in futures.items():
            try:
                results[corner] = future.result()
                print(f"reset_timing: {corner} session done", flush=True)
            except (CheckError, OSError) as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"reset_timing: FAIL, {failure}")
        return 1

    table = []
    for corner in SESSIONS:
        failures += judge(corner, results[corner], table)

    with open(table_path, "w") as stream:
        stream.write("corner\tcheck\tgroup\tendpoints\tworst slack ns\tjudged ns\tthrough\tendpoint\n")
        for corner, check, group, count, slack, judged, through, end in table:
            judged = "not judged" if judged is None else f"{judged:.3f}"
            stream.write(f"{corner}\t{check}\t{group}\t{count}\t{slack:.3f}\t{judged}\t{through}\t{end}\n")
    print(f"reset_timing: table in {table_path}")

    for failure in failures:
        print(f"reset_timing: FAIL, {failure}")
    print(f"reset_timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
