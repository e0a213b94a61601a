#!/usr/bin/env python3
# ROW_CLIPPED mutants

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import threading
import time

TOP = "rtl/tsp.sv"
CONFIG = "rtl/tsp_config.sv"
PACKAGE = "rtl/tsp_pkg.sv"

SET = "  assign row_clipped = tp_valid & ~tp_kind & tp_tag[4];\n"
RESET = "      row_clipped_sticky <= 1'b0;\n"
WRITE = ("      if (write_status) begin\n"
         "        row_clipped_sticky <= (row_clipped_sticky & ~register_data[STATUS_ROW_CLIPPED]) | row_clipped;\n")
HOLD = "        row_clipped_sticky <= row_clipped_sticky | row_clipped;\n"
READ = "        REG_STATUS: register_value = REGISTER_WIDTH'({row_clipped_sticky, burst_open, status_sticky});\n"
BIT = "  localparam int STATUS_ROW_CLIPPED = 5;\n"
# The revision mutants step the RTL package's REVISION away from the
# model's, which the bench reads at run time
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import tsp_model as m  # noqa: E402

REVISION = f"  localparam logic [REVISION_WIDTH-1:0] REVISION = 8'h{m.REVISION:02x};\n"

CLEARED = "(row_clipped_sticky & ~register_data[STATUS_ROW_CLIPPED])"


def edit(line, old, new, source=CONFIG):
    return (source, line, line.replace(old, new, 1))


MUTANTS = {
    "set_valid_inverted": edit(SET, "tp_valid", "~tp_valid", TOP),
    "set_without_kind": edit(SET, " & ~tp_kind", "", TOP),
    "set_kind_inverted": edit(SET, "~tp_kind", "tp_kind", TOP),
    "set_without_flag": edit(SET, " & tp_tag[4]", "", TOP),
    "set_flag_inverted": edit(SET, "tp_tag[4]", "~tp_tag[4]", TOP),
    "set_from_tag_bit_3": edit(SET, "tp_tag[4]", "tp_tag[3]", TOP),
    "set_from_tag_bit_5": edit(SET, "tp_tag[4]", "tp_tag[5]", TOP),
    "set_stuck_0": edit(SET, "tp_valid & ~tp_kind & tp_tag[4]", "1'b0", TOP),
    "reset_value_1": edit(RESET, "1'b0", "1'b1"),
    "reset_missing": edit(RESET, RESET, ""),
    "write_without_hold": edit(WRITE, CLEARED, "~register_data[STATUS_ROW_CLIPPED]"),
    "write_without_clear": edit(WRITE, CLEARED, "row_clipped_sticky"),
    "write_clear_inverted": edit(WRITE, "~register_data", "register_data"),
    "write_without_set": edit(WRITE, " | row_clipped;", ";"),
    "write_set_inverted": edit(WRITE, "| row_clipped;", "| ~row_clipped;"),
    "write_clear_wins": edit(WRITE, f"{CLEARED} | row_clipped",
                             "(row_clipped_sticky | row_clipped) & ~register_data[STATUS_ROW_CLIPPED]"),
    "write_of_any_register": edit(WRITE, "if (write_status)", "if (register_write)"),
    "hold_without_hold": edit(HOLD, "row_clipped_sticky | row_clipped", "row_clipped"),
    "hold_without_set": edit(HOLD, "row_clipped_sticky | row_clipped", "row_clipped_sticky"),
    "hold_set_inverted": edit(HOLD, "| row_clipped", "| ~row_clipped"),
    "hold_inverted": edit(HOLD, "row_clipped_sticky |", "~row_clipped_sticky |"),
    "clear_bit_4": edit(BIT, "5", "4", PACKAGE),
    "clear_bit_6": edit(BIT, "5", "6", PACKAGE),
    "read_bit_4": edit(READ, "row_clipped_sticky, burst_open", "burst_open, row_clipped_sticky"),
    "read_bit_6": edit(READ, "row_clipped_sticky, burst_open", "row_clipped_sticky, 1'b0, burst_open"),
    "read_missing": edit(READ, "row_clipped_sticky, burst_open", "burst_open"),
    "read_inverted": edit(READ, "{row_clipped_sticky", "{~row_clipped_sticky"),
    "revision_minus_1": edit(REVISION, f"8'h{m.REVISION:02x}", f"8'h{m.REVISION - 1:02x}", PACKAGE),
    "revision_minus_2": edit(REVISION, f"8'h{m.REVISION:02x}", f"8'h{m.REVISION - 2:02x}", PACKAGE),

    # tp_kind and tp_tag are cleared with tp_valid in every branch of the east
    # output register and in reset, and its gated clock holds them only while
    # they are clear, so tp_tag[4] & ~tp_kind implies tp_valid in function mode.
    # The east port proof (tests/proofs/east.sby) proves it by induction.
    "set_without_valid": edit(SET, "tp_valid & ", "", TOP),
}

EQUIVALENT = {"set_without_valid"}


class EditError(Exception):
    pass


def mutate(text, source, line, new):
    count = text.count(line)
    if count != 1:
        raise EditError(f"{source}: expected exactly one match of {line.strip()!r}, found {count}")
    if new == line:
        raise EditError(f"{source}: the edit leaves {line.strip()!r} unchanged")
    return text.replace(line, new)


def changed_lines(line, new):
    changed = [text.strip() for text in new.splitlines() if text not in line.splitlines()]
    return " ".join(changed) if changed else f"(removed) {line.strip()}"


def copy_root(root):
    if os.path.exists(root):
        shutil.rmtree(root)
    os.makedirs(os.path.join(root, "tb"))
    shutil.copy("design.json", root)
    shutil.copytree("rtl", os.path.join(root, "rtl"))
    shutil.copytree("tb/models", os.path.join(root, "tb", "models"))
    # The bench reads the revision from the model's revision file
    os.makedirs(os.path.join(root, "model"))
    shutil.copy("model/revision.hex", os.path.join(root, "model"))
    for name in ("tsp_tb.sv", "run_bench.py"):
        shutil.copy(os.path.join("tb", name), os.path.join(root, "tb"))


def bad_cases(cases, folder, test):
    """Copies of a case with bit 5 of one readback inverted: the first readback
    that has it set, and the first after it that has it clear."""
    path = os.path.join(cases, f"{test}.rdbk")
    with open(path) as stream:
        lines = stream.readlines()
    set_lines = [index for index, line in enumerate(lines)
                 if not line.startswith("//") and int(line[5:], 16) & 0x20]
    if not set_lines:
        raise EditError(f"{path}: no readback with bit 5 set")
    clear_lines = [index for index, line in enumerate(lines)
                   if index > set_lines[0] and not int(line[5:], 16) & 0x20]
    if not clear_lines:
        raise EditError(f"{path}: no readback with bit 5 clear after one with it set")
    made = []
    for suffix, index in (("set", set_lines[0]), ("clear", clear_lines[0])):
        target = os.path.join(folder, f"bad_{suffix}")
        os.makedirs(target, exist_ok=True)
        for extension in ("stim", "rows", "rdbk"):
            shutil.copy(os.path.join(cases, f"{test}.{extension}"), target)
        changed = list(lines)
        line = changed[index]
        changed[index] = line[:5] + f"{int(line[5:], 16) ^ 0x20:016x}\n"
        print(f"row clipped mutants: {target}/{test}.rdbk line {index + 1}: "
              f"{line.strip()} -> {changed[index].strip()}")
        with open(os.path.join(target, f"{test}.rdbk"), "w") as stream:
            stream.writelines(changed)
        made.append(target)
    return made


# Bench settings for each lane count, as tb/bench.mk gives them
LANES = {
    8: ["--latency", "45", "--lanes", "8"],
    4: ["--define", "TSP_LANES=4", "--latency", "46", "--lanes", "4"],
}


def bench(root, threads, runs, lanes, expect_fail=False):
    command = [sys.executable, "tb/run_bench.py", "--folder", f"bench{lanes}", "--threads", str(threads)] \
        + LANES[lanes] + ["--runs"] + runs
    if expect_fail:
        command.append("--expect-fail")
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if "build failed" in output:
        raise EditError(f"the bench did not build in {root}, see {root}/bench{lanes}/build.log")
    lines = [line for line in output.splitlines() if line.startswith("test=")]
    return result.returncode == 0, lines


def main():
    parser = argparse.ArgumentParser(description="Run the bench on every mutant of STATUS.ROW_CLIPPED.")
    parser.add_argument("--folder", default="build/row_clipped_mutants")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=1, help="copies that run mutants side by side")
    parser.add_argument("--tests", nargs="+", default=["row_clipped", "clip_reset"],
                        help="cases run on every mutant; the first gets the wrong-readback copies")
    parser.add_argument("--only", nargs="*", help="mutant names, default all")
    parser.add_argument("--lanes", type=int, choices=sorted(LANES), default=8)
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    cases = os.path.abspath("tests/cases")
    runs = [f"+test={test} +cases={cases}" for test in args.tests]
    root = os.path.join(folder, "root")
    originals = {}
    for source in (TOP, CONFIG, PACKAGE):
        with open(source) as stream:
            originals[source] = stream.read()
    names = args.only or list(MUTANTS)
    for name in names:
        if name not in MUTANTS:
            sys.exit(f"row clipped mutants: no mutant {name}")
        source, line, new = MUTANTS[name]
        mutate(originals[source], source, line, new)

    # Control: the unchanged RTL passes and fails on a wrong bit 5
    copy_root(root)
    started = time.time()
    passed, lines = bench(root, args.threads, runs, args.lanes)
    print(f"row clipped mutants: control {'passes' if passed else 'FAILS'} ({time.time() - started:.0f} s)")
    for line in lines:
        print(f"  {line}")
    if not passed:
        sys.exit("row clipped mutants: the control must pass")
    bad = [f"+test={args.tests[0]} +cases={target}"
           for target in bad_cases(cases, folder, args.tests[0])]
    passed, lines = bench(root, args.threads, bad, args.lanes, expect_fail=True)
    for line in lines:
        print(f"  {line}")
    if not passed:
        sys.exit("row clipped mutants: the bench passes a case with a wrong bit 5")

    # Mutants in turn in each of several copies, so that each bench rebuilds
    # only what changed
    survivors = []
    equivalent = []
    printing = threading.Lock()
    copies = [root] + [os.path.join(folder, f"root{job}") for job in range(1, args.jobs)]
    for copy in copies[1:]:
        copy_root(copy)

    def run_share(job):
        copy = copies[job]
        for number, name in list(enumerate(names, 1))[job::len(copies)]:
            source, line, new = MUTANTS[name]
            mutant_path = os.path.join(copy, source)
            with open(mutant_path, "w") as stream:
                stream.write(mutate(originals[source], source, line, new))
            started = time.time()
            passed, lines = bench(copy, args.threads, runs, args.lanes)
            with printing:
                if not passed:
                    verdict = "caught"
                elif name in EQUIVALENT:
                    verdict = "equivalent"
                    equivalent.append(name)
                else:
                    verdict = "SURVIVES"
                    survivors.append(name)
                caught_by = [entry.split()[0] for entry in lines if "FAIL" in entry]
                print(f"row clipped mutants: {number:2d}/{len(names)} {name:22s} {verdict} "
                      f"({time.time() - started:.0f} s)  {changed_lines(line, new)}"
                      + (f"  [{' '.join(caught_by)}]" if caught_by else ""), flush=True)
            with open(mutant_path, "w") as stream:
                stream.write(originals[source])

    with concurrent.futures.ThreadPoolExecutor(len(copies)) as pool:
        for result in [pool.submit(run_share, job) for job in range(len(copies))]:
            result.result()
    caught = len(names) - len(survivors) - len(equivalent)
    print(f"row clipped mutants: {caught} of {len(names)} caught at {args.lanes} lanes"
          + (f", {len(equivalent)} equivalent ({' '.join(equivalent)})" if equivalent else ""))
    if survivors:
        print(f"row clipped mutants: FAIL, survivors: {' '.join(survivors)}")
        sys.exit(1)
    print("row clipped mutants: PASS")


if __name__ == "__main__":
    main()
