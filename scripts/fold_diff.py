#!/usr/bin/env python3
"""Compare the sources with a release's sources and a patch applied to them.

Release 1.4's function was a patch on release 1.3's sources. This script
takes the sources of the release's commit (rtl/, model/, tb/, tests/cases/,
tests/mutants/ and design.json), applies the patch that a later commit holds,
and compares the result with the tracked files of the working tree. It
prints the files that differ, and a removed file whose bytes are now
elsewhere in the tree as moved there. For each changed file it prints its
changes: an expected readback file (.rdbk) is read line by line, and its ID
lines, whose revision byte left the cases, are counted apart from every
other changed line; any other file gives its unified diff. The exit status
is 0 when it could compare, whatever it found: the record says which
differences are the allowed ones."""

import argparse
import difflib
import io
import os
import subprocess
import sys
import tarfile
import tempfile

FOLDERS = ["rtl", "model", "tb", "tests/cases", "tests/mutants", "design.json"]
ID_BLOCK = "545350"


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True).stdout


def tree_files(root):
    found = {}
    for folder in FOLDERS:
        path = os.path.join(root, folder)
        if os.path.isfile(path):
            found[folder] = path
            continue
        for base, _, names in os.walk(path):
            for name in names:
                full = os.path.join(base, name)
                if "__pycache__" in full:
                    continue
                found[os.path.relpath(full, root)] = full
    return found


def tracked_files():
    names = git("ls-files", "--", *FOLDERS).decode().split()
    return {name: name for name in names}


def id_line_pair(old, new):
    """An old whole ID line and its new form: the same tag, flag 0 to 2, the
    block identifier kept and the revision byte 00"""
    return (len(old) == len(new) == 21 and old[0] == "0" and new[0] == "2" and old[1:5] == new[1:5]
            and old[5:13] == new[5:13] == "00000000" and old[13:19] == new[13:19] == ID_BLOCK
            and new[19:] == "00")


def compare_rdbk(name, old_lines, new_lines):
    matcher = difflib.SequenceMatcher(a=old_lines, b=new_lines, autojunk=False)
    id_lines, other = 0, []
    for op, a0, a1, b0, b1 in matcher.get_opcodes():
        if op == "equal":
            continue
        if op == "replace" and a1 - a0 == b1 - b0 and all(
                id_line_pair(old, new) for old, new in zip(old_lines[a0:a1], new_lines[b0:b1])):
            id_lines += a1 - a0
            continue
        other += [f"-{line}" for line in old_lines[a0:a1]] + [f"+{line}" for line in new_lines[b0:b1]]
    return id_lines, other


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--commit", required=True, help="the release's commit, such as b1e283c")
    parser.add_argument("--patch-commit", required=True, help="the commit that holds the patch, such as 11c9c98")
    parser.add_argument("--patch", required=True, help="the patch's path in that commit")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        archive = git("archive", "--format=tar", args.commit, "--", *FOLDERS)
        with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
            tar.extractall(folder, filter="data")
        patch = git("show", f"{args.patch_commit}:{args.patch}")
        result = subprocess.run(["patch", "-d", folder, "-p1", "--forward", "--no-backup-if-mismatch", "-s"],
                                input=patch, capture_output=True)
        if result.returncode != 0:
            sys.exit(f"fold_diff: the patch does not apply to {args.commit}'s sources:\n"
                     f"{result.stdout.decode()}{result.stderr.decode()}")
        before = tree_files(folder)
        after = tracked_files()
        names = sorted(set(before) | set(after))
        print(f"fold_diff: {args.commit}'s sources with {args.patch_commit}'s {args.patch} against the working "
              f"tree's tracked files in {', '.join(FOLDERS)}")
        everywhere = {}
        for name in git("ls-files").decode().split():
            if os.path.isfile(name):
                everywhere.setdefault(open(name, "rb").read(), []).append(name)
        changed = []
        for name in names:
            if name not in after:
                moved = everywhere.get(open(before[name], "rb").read())
                print(f"moved    {name} to {', '.join(moved)}" if moved else f"removed  {name}")
                changed.append(name)
                continue
            if name not in before:
                print(f"added    {name}")
                changed.append(name)
                continue
            old = open(before[name], "rb").read()
            new = open(after[name], "rb").read()
            if old != new:
                print(f"changed  {name}")
                changed.append(name)
        print(f"fold_diff: {len(changed)} of {len(names)} files differ")

        for name in changed:
            if name not in before or name not in after:
                continue
            old = open(before[name]).read().splitlines()
            new = open(after[name]).read().splitlines()
            print(f"\n=== {name}")
            if name.endswith(".rdbk"):
                id_lines, other = compare_rdbk(name, old, new)
                print(f"ID lines rewritten (flag 2, revision byte 00): {id_lines}; other changed lines: "
                      f"{len(other)}")
                for line in other:
                    print(line)
                continue
            for line in difflib.unified_diff(old, new, f"patched/{name}", f"tree/{name}", n=1, lineterm=""):
                print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
