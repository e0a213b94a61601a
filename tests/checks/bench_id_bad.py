#!/usr/bin/env python3
"""Bad inputs of the testbench's ID check, each of which must fail with its own message.

The bench checks every ID read whole: the block identifier against the case's
line, and the revision byte against the model's revision file, which it reads
at run time. This script makes five bad inputs in its folder and runs the
bench on each through tb/run_bench.py, which requires the run to fail with an
ERROR line holding the named text:

  rtl_revision   a copy of the sources whose RTL package takes another REVISION
                 than the model's revision file
  old_id_line    the config case with its ID lines written whole, revision byte
                 included, and without the ID flag
  revision_byte  the config case with the ID flag but a revision byte in the line
  no_revision    the model's revision file named by a path that does not exist
  loose_revision a revision file that reads 0x16, a form that $readmemh would
                 take and the model refuses

A case whose ID line has a wrong block identifier is the bench's own bad case
bad_id_part (tb/bench.mk, bench-selfcheck)."""

import argparse
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import tsp_model as m  # noqa: E402
from eco_revision import with_revision  # noqa: E402

PACKAGE = "rtl/tsp_pkg.sv"
ID_FLAG = 2


def bench(folder, runs, message, cwd="."):
    command = [sys.executable, "tb/run_bench.py", "--folder", os.path.abspath(folder), "--threads", "4",
               "--runs", *runs, "--expect-fail", "--expect-message", message]
    print(f"bench_id_bad: {' '.join(runs)} must fail with '{message}'", flush=True)
    return subprocess.run(command, cwd=cwd).returncode == 0


def rdbk_lines(path):
    with open(path) as stream:
        return stream.read().splitlines()


def write_case(folder, name, lines, source="tests/cases"):
    os.makedirs(folder, exist_ok=True)
    for suffix in (".stim", ".rows"):
        shutil.copy(os.path.join(source, name + suffix), folder)
    with open(os.path.join(folder, name + ".rdbk"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def id_lines(lines):
    """Indices of the case's ID lines: flag nibble 2 in the 21-digit line."""
    found = [index for index, line in enumerate(lines)
             if not line.startswith("//") and int(line[0], 16) == ID_FLAG]
    if not found:
        sys.exit("bench_id_bad: FAIL, the config case has no ID line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.folder, ignore_errors=True)
    os.makedirs(args.folder)
    failures = []

    # The RTL package with a REVISION other than the model's
    source = os.path.join(args.folder, "rtl_revision", "src")
    os.makedirs(source)
    for item in ("rtl", "tb", "model", "design.json"):
        (shutil.copytree if os.path.isdir(item) else shutil.copy)(item, os.path.join(source, item))
    os.makedirs(os.path.join(source, "tests"))
    shutil.copytree("tests/cases", os.path.join(source, "tests", "cases"))
    package = os.path.join(source, PACKAGE)
    text = open(package).read()
    other = m.REVISION ^ 0x01
    changed, count = with_revision(text, other)
    if count != 1:
        sys.exit(f"bench_id_bad: FAIL, {PACKAGE} sets REVISION {count} times, not once")
    with open(package, "w") as stream:
        stream.write(changed)
    if not bench(os.path.join(args.folder, "rtl_revision", "bench"), ["+test=config"],
                 f"ID readback: revision {other:02x} seen, the model's", cwd=source):
        failures.append("rtl_revision")

    lines = rdbk_lines("tests/cases/config.rdbk")
    found = id_lines(lines)

    # The case's ID lines written whole, as before the revision left the cases
    old = list(lines)
    for index in found:
        old[index] = "0" + old[index][1:-2] + f"{m.REVISION:02x}"
    write_case(os.path.join(args.folder, "old_id_line"), "config", old)
    if not bench(os.path.join(args.folder, "bench"),
                 [f"+test=config +cases={os.path.join(args.folder, 'old_id_line')}"],
                 "holds an ID value without the ID flag"):
        failures.append("old_id_line")

    # The ID flag kept, but the revision byte written into the line
    byte = list(lines)
    for index in found:
        byte[index] = byte[index][:-2] + f"{m.REVISION:02x}"
    write_case(os.path.join(args.folder, "revision_byte"), "config", byte)
    if not bench(os.path.join(args.folder, "bench"),
                 [f"+test=config +cases={os.path.join(args.folder, 'revision_byte')}"],
                 f"holds revision byte {m.REVISION:02x}"):
        failures.append("revision_byte")

    # No revision file
    missing = os.path.join(args.folder, "no_such_revision.hex")
    if not bench(os.path.join(args.folder, "bench"), [f"+test=config +revision_file={missing}"],
                 f"{missing} is missing or holds no revision byte"):
        failures.append("no_revision")

    # A revision file in a form that the model refuses
    loose = os.path.join(args.folder, "loose_revision.hex")
    with open(loose, "w") as stream:
        stream.write(f"0x{m.REVISION:02x}\n")
    if not bench(os.path.join(args.folder, "bench"), [f"+test=config +revision_file={loose}"],
                 f"{loose} is missing or holds no revision byte"):
        failures.append("loose_revision")

    if failures:
        print(f"bench_id_bad: FAIL, passed or failed for another reason: {', '.join(failures)}")
        return 1
    print("bench_id_bad: all five bad inputs failed with their own messages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
