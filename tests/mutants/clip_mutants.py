#!/usr/bin/env python3
# Clip flag mutants

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import threading
import time

REINT = "rtl/tsp_reint.sv"
EAST = "rtl/tsp_tx_east.sv"

ABOVE = "  assign above[m] = average[m] > OUTPUT_WIDTH'(32767);\n"
BELOW = "  assign below[m] = average[m] < OUTPUT_WIDTH'(-32768);\n"
LOAD = "    result_clipped <= |(above | below);\n"
TAG = "  assign result_tag = {row, 1'b0, result_clipped, averaged, result_word};\n"
EAST_RESET = "    if (!rst_n) begin\n      tp_valid <= 1'b0;\n      tp_kind <= 1'b0;\n      tp_tag <= '0;\n"


def edit(line, old, new, source=REINT):
    return (source, line, line.replace(old, new, 1))


def drop_position(position):
    mask = "".join("0" if bit == position else "1" for bit in range(3, -1, -1))
    return edit(LOAD, "|(above | below)", f"|((above | below) & 4'b{mask})")


MUTANTS = {
    "above_or_equal": edit(ABOVE, ">", ">="),
    "above_less": edit(ABOVE, ">", "<"),
    "above_limit_32766": edit(ABOVE, "32767", "32766"),
    "above_limit_32768": edit(ABOVE, "32767", "32768"),
    "below_or_equal": edit(BELOW, "<", "<="),
    "below_greater": edit(BELOW, "<", ">"),
    "below_limit_32767": edit(BELOW, "-32768", "-32767"),
    "below_limit_32769": edit(BELOW, "-32768", "-32769"),
    "flag_and_of_sides": edit(LOAD, "above | below", "above & below"),
    "flag_above_only": edit(LOAD, "|(above | below)", "|above"),
    "flag_below_only": edit(LOAD, "|(above | below)", "|below"),
    "flag_all_channels": edit(LOAD, "|(above | below)", "&(above | below)"),
    "flag_odd_channels": edit(LOAD, "|(above | below)", "^(above | below)"),
    "flag_without_channel_0": drop_position(0),
    "flag_without_channel_1": drop_position(1),
    "flag_without_channel_2": drop_position(2),
    "flag_without_channel_3": drop_position(3),
    "register_stuck_0": edit(LOAD, "|(above | below)", "1'b0"),
    "register_stuck_1": edit(LOAD, "|(above | below)", "1'b1"),
    "register_inverted": edit(LOAD, "|(above | below)", "~|(above | below)"),
    "register_held": edit(LOAD, "|(above | below)", "result_clipped"),
    "register_sticky": edit(LOAD, "|(above | below)", "result_clipped | (|(above | below))"),
    "tag_bit_5": edit(TAG, "1'b0, result_clipped", "result_clipped, 1'b0"),
    "tag_bit_3": edit(TAG, "result_clipped, averaged", "averaged, result_clipped"),
    "tag_bit_5_set": edit(TAG, "1'b0, result_clipped", "1'b1, result_clipped"),
    "tag_inverted": edit(TAG, "result_clipped", "~result_clipped"),
    "tag_release_1_1": edit(TAG, "1'b0, result_clipped, averaged", "2'b00, averaged"),

    # Tag bit 4 on the port outlives the reset's assertion: until the first clock
    # edge in reset, as a flop without asynchronous clear, or for the whole reset
    "east_flag_without_async_clear": edit(EAST_RESET, "tp_tag <= '0;",
                                          "tp_tag <= word_clk ? '0 : tp_tag & TAG_WIDTH'(12'h010);",
                                          EAST),
    "east_flag_held_in_reset": edit(EAST_RESET, "tp_tag <= '0;",
                                    "tp_tag <= tp_tag & TAG_WIDTH'(12'h010);", EAST),
}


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
    return " ".join(text.strip() for text in new.splitlines() if text not in line.splitlines())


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
    """Copies of a case with bit 4 of one tag inverted: the first row word and
    the first readback whose tags have it set."""
    made = []
    for suffix, column in (("rows", 2), ("rdbk", 3)):
        target = os.path.join(folder, f"bad_{suffix}")
        os.makedirs(target, exist_ok=True)
        for extension in ("stim", "rows", "rdbk"):
            shutil.copy(os.path.join(cases, f"{test}.{extension}"), target)
        path = os.path.join(target, f"{test}.{suffix}")
        with open(path) as stream:
            lines = stream.readlines()
        for index, line in enumerate(lines):
            if line.startswith("//") or not int(line[column], 16) & 1:
                continue
            lines[index] = line[:column] + f"{int(line[column], 16) ^ 1:x}" + line[column + 1:]
            print(f"clip mutants: {path} line {index + 1}: {line.strip()} -> {lines[index].strip()}")
            break
        else:
            raise EditError(f"{path}: no tag with bit 4 set")
        with open(path, "w") as stream:
            stream.writelines(lines)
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
    parser = argparse.ArgumentParser(description="Run the bench on every mutant of the clip flag.")
    parser.add_argument("--folder", default="build/clip_mutants")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tests", nargs="+", default=["clipping", "clip_reset"],
                        help="cases run on every mutant; the first gets the wrong-tag copies")
    parser.add_argument("--only", nargs="*", help="mutant names, default all")
    parser.add_argument("--lanes", type=int, choices=sorted(LANES), default=8)
    parser.add_argument("--jobs", type=int, default=1, help="copies that run mutants side by side")
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    cases = os.path.abspath("tests/cases")
    runs = [f"+test={test} +cases={cases}" for test in args.tests]
    root = os.path.join(folder, "root")
    originals = {}
    for source in (REINT, EAST):
        with open(source) as stream:
            originals[source] = stream.read()
    names = args.only or list(MUTANTS)
    for name in names:
        if name not in MUTANTS:
            sys.exit(f"clip mutants: no mutant {name}")
        source, line, new = MUTANTS[name]
        mutate(originals[source], source, line, new)

    # Control: the unchanged RTL passes and fails on wrong tags
    copy_root(root)
    started = time.time()
    passed, lines = bench(root, args.threads, runs, args.lanes)
    print(f"clip mutants: control {'passes' if passed else 'FAILS'} ({time.time() - started:.0f} s)")
    for line in lines:
        print(f"  {line}")
    if not passed:
        sys.exit("clip mutants: the control must pass")
    bad = [f"+test={args.tests[0]} +cases={target}"
           for target in bad_cases(cases, folder, args.tests[0])]
    passed, lines = bench(root, args.threads, bad, args.lanes, expect_fail=True)
    for line in lines:
        print(f"  {line}")
    if not passed:
        sys.exit("clip mutants: the bench passes a case with a wrong tag bit 4")

    # Mutants in turn in each of several copies, so that each bench rebuilds
    # only what changed
    survivors = []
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
                verdict = "SURVIVES" if passed else "caught"
                caught_by = [entry.split()[0] for entry in lines if "FAIL" in entry]
                print(f"clip mutants: {number:2d}/{len(names)} {name:29s} {verdict} "
                      f"({time.time() - started:.0f} s)  {changed_lines(line, new)}"
                      + (f"  [{' '.join(caught_by)}]" if caught_by else ""), flush=True)
                if passed:
                    survivors.append(name)
            with open(mutant_path, "w") as stream:
                stream.write(originals[source])

    with concurrent.futures.ThreadPoolExecutor(len(copies)) as pool:
        for result in [pool.submit(run_share, job) for job in range(len(copies))]:
            result.result()
    caught = len(names) - len(survivors)
    print(f"clip mutants: {caught} of {len(names)} caught at {args.lanes} lanes")
    if survivors:
        print(f"clip mutants: FAIL, survivors: {' '.join(survivors)}")
        sys.exit(1)
    print("clip mutants: PASS")


if __name__ == "__main__":
    main()
