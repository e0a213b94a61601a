# Mutant runs on the bench

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import threading
import time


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


def copy_case(cases, target, test):
    os.makedirs(target, exist_ok=True)
    for extension in ("stim", "rows", "rdbk"):
        shutil.copy(os.path.join(cases, f"{test}.{extension}"), target)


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


def main(label, what, mutants, sources, bad_cases, bad_fault, tests, equivalent=frozenset()):
    """Run the bench on every mutant of one change. bad_cases(cases, folder,
    test) makes wrong-result copies of the first test's case, which the bench
    must fail on; equivalent names mutants that a proof answers."""
    parser = argparse.ArgumentParser(description=f"Run the bench on every mutant of {what}.")
    parser.add_argument("--folder", default=f"build/{label.replace(' ', '_')}")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=1, help="copies that run mutants side by side")
    parser.add_argument("--tests", nargs="+", default=tests,
                        help="cases run on every mutant; the first gets the wrong-result copies")
    parser.add_argument("--only", nargs="*", help="mutant names, default all")
    parser.add_argument("--lanes", type=int, choices=sorted(LANES), default=8)
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    cases = os.path.abspath("tests/cases")
    runs = [f"+test={test} +cases={cases}" for test in args.tests]
    root = os.path.join(folder, "root")
    originals = {}
    for source in sources:
        with open(source) as stream:
            originals[source] = stream.read()
    names = args.only or list(mutants)
    for name in names:
        if name not in mutants:
            sys.exit(f"{label}: no mutant {name}")
        source, line, new = mutants[name]
        mutate(originals[source], source, line, new)
    width = max(len(name) for name in names)

    # Control: the unchanged RTL passes and fails on the wrong results
    copy_root(root)
    started = time.time()
    passed, lines = bench(root, args.threads, runs, args.lanes)
    print(f"{label}: control {'passes' if passed else 'FAILS'} ({time.time() - started:.0f} s)")
    for line in lines:
        print(f"  {line}")
    if not passed:
        sys.exit(f"{label}: the control must pass")
    bad = [f"+test={args.tests[0]} +cases={target}"
           for target in bad_cases(cases, folder, args.tests[0])]
    passed, lines = bench(root, args.threads, bad, args.lanes, expect_fail=True)
    for line in lines:
        print(f"  {line}")
    if not passed:
        sys.exit(f"{label}: the bench passes a case with {bad_fault}")

    # Mutants in turn in each of several copies, so that each bench rebuilds
    # only what changed
    survivors = []
    proved = []
    printing = threading.Lock()
    copies = [root] + [os.path.join(folder, f"root{job}") for job in range(1, args.jobs)]
    for copy in copies[1:]:
        copy_root(copy)

    def run_share(job):
        copy = copies[job]
        for number, name in list(enumerate(names, 1))[job::len(copies)]:
            source, line, new = mutants[name]
            mutant_path = os.path.join(copy, source)
            with open(mutant_path, "w") as stream:
                stream.write(mutate(originals[source], source, line, new))
            started = time.time()
            passed, lines = bench(copy, args.threads, runs, args.lanes)
            with printing:
                if not passed:
                    verdict = "caught"
                elif name in equivalent:
                    verdict = "equivalent"
                    proved.append(name)
                else:
                    verdict = "SURVIVES"
                    survivors.append(name)
                caught_by = [entry.split()[0] for entry in lines if "FAIL" in entry]
                print(f"{label}: {number:2d}/{len(names)} {name:{width}s} {verdict} "
                      f"({time.time() - started:.0f} s)  {changed_lines(line, new)}"
                      + (f"  [{' '.join(caught_by)}]" if caught_by else ""), flush=True)
            with open(mutant_path, "w") as stream:
                stream.write(originals[source])

    with concurrent.futures.ThreadPoolExecutor(len(copies)) as pool:
        for result in [pool.submit(run_share, job) for job in range(len(copies))]:
            result.result()
    caught = len(names) - len(survivors) - len(proved)
    print(f"{label}: {caught} of {len(names)} caught at {args.lanes} lanes"
          + (f", {len(proved)} equivalent ({' '.join(proved)})" if proved else ""))
    if survivors:
        print(f"{label}: FAIL, survivors: {' '.join(survivors)}")
        sys.exit(1)
    print(f"{label}: PASS")
