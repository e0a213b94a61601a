#!/usr/bin/env python3
"""Bad inputs of the revision check (scripts/eco_revision.py), each of which
must be refused with its own message, beside three controls that must pass."""

import argparse
import os
import shutil
import subprocess
import sys

CHECK = "scripts/eco_revision.py"
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from eco_revision import PATTERN, values, with_revision  # noqa: E402


def copy(folder, name, rtl, model, package, revision_file, edit=None):
    """A package and a revision file that take the given values"""
    target = os.path.join(folder, name)
    os.makedirs(target)
    text, count = with_revision(open(package).read(), rtl)
    if count != 1:
        sys.exit(f"revision_bad: {package} sets REVISION {count} times, not once")
    if edit:
        text = edit(text)
    with open(os.path.join(target, "tsp_pkg.sv"), "w") as stream:
        stream.write(text)
    lines = open(revision_file).read().splitlines()
    values = [index for index, line in enumerate(lines) if line.split("//", 1)[0].strip()]
    if len(values) != 1:
        sys.exit(f"revision_bad: {revision_file} has {len(values)} value lines, not one")
    lines[values[0]] = f"{model:02x}"
    with open(os.path.join(target, "revision.hex"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return os.path.join(target, "tsp_pkg.sv"), os.path.join(target, "revision.hex")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--package", default="rtl/tsp_pkg.sv")
    parser.add_argument("--model", default="model/revision.hex")
    parser.add_argument("--used", required=True)
    parser.add_argument("--reserved", default="")
    args = parser.parse_args()
    shutil.rmtree(args.folder, ignore_errors=True)
    os.makedirs(args.folder)

    used = values(args.used, "used")
    reserved_values = values(args.reserved, "reserved")
    last = max(used)
    earlier = max(value for value in used if value != last)

    # With no value reserved, the sources keep the last released one, and a
    # stand-in reserved value, given to the check by name, tests that rule
    if reserved_values:
        current = reserved = reserved_values[0]
    else:
        current = last
        reserved = last + 1
    following = reserved + 1 if reserved_values else last + 1

    def commented(text):
        """The value in a comment above the line, and the line in capital 'H"""
        match = PATTERN.search(text)
        line = match[0]
        return text.replace(line, f"// {line.replace(f'{match[2]}', f'{current:02x}')}\n  "
                            f"{line.replace(chr(39) + 'h', chr(39) + 'H')}")

    def twice(text):
        match = PATTERN.search(text)
        return text.replace(match[0], f"{match[0]}\n  localparam int REVISION = 'h{current:02x};")

    # name, mode, RTL value, model value, required message (None: must pass),
    # and optionally the package's edit and the reserved values given
    if reserved_values:
        cases = [
            ("sources", "sources", reserved, reserved, None),
            ("sources_rtl_differs", "sources", last, reserved,
             f"the RTL package's REVISION 0x{last:02x} differs from the model's 0x{reserved:02x}"),
            ("sources_model_differs", "sources", reserved, last,
             f"the RTL package's REVISION 0x{reserved:02x} differs from the model's 0x{last:02x}"),
            ("sources_used", "sources", last, last, f"0x{last:02x} is used"),
            ("sources_not_reserved", "sources", following, following,
             f"the sources take 0x{following:02x}, not 0x{reserved:02x}"),
            ("change", "change", following, following, None),
            ("change_reserved", "change", reserved, reserved,
             f"0x{reserved:02x} is reserved for the next signed-off base layout"),
            ("change_used", "change", last, last, f"0x{last:02x} is used"),
            ("change_skips", "change", following + 1, following + 1,
             f"not the next unused value 0x{following:02x}"),
            ("change_rtl_differs", "change", following, reserved,
             f"the RTL package's REVISION 0x{following:02x} differs from the model's 0x{reserved:02x}"),
            ("sources_released", "sources", last, last, None, None, ""),
            ("sources_unreleased", "sources", following, following,
             f"0x{following:02x}, which no signed-off layout has read", None, ""),
            ("package_comment", "sources", last, reserved,
             f"the RTL package's REVISION 0x{last:02x} differs from the model's 0x{reserved:02x}", commented),
            ("package_twice", "sources", reserved, reserved, "sets REVISION 2 times", twice),
        ]
    else:
        given = f"0x{reserved:02x}"
        cases = [
            ("sources", "sources", last, last, None),
            ("sources_rtl_differs", "sources", earlier, last,
             f"the RTL package's REVISION 0x{earlier:02x} differs from the model's 0x{last:02x}"),
            ("sources_model_differs", "sources", last, earlier,
             f"the RTL package's REVISION 0x{last:02x} differs from the model's 0x{earlier:02x}"),
            ("sources_unreleased", "sources", following, following,
             f"0x{following:02x}, which no signed-off layout has read"),
            ("change", "change", following, following, None),
            ("change_used", "change", last, last, f"0x{last:02x} is used"),
            ("change_skips", "change", following + 1, following + 1,
             f"not the next unused value 0x{following:02x}"),
            ("change_rtl_differs", "change", following, last,
             f"the RTL package's REVISION 0x{following:02x} differs from the model's 0x{last:02x}"),
            ("sources_reserved", "sources", reserved, reserved, None, None, given),
            ("sources_not_reserved", "sources", last, last, f"0x{last:02x} is used", None, given),
            ("change_reserved", "change", reserved, reserved,
             f"0x{reserved:02x} is reserved for the next signed-off base layout", None, given),
            ("package_comment", "sources", earlier, last,
             f"the RTL package's REVISION 0x{earlier:02x} differs from the model's 0x{last:02x}", commented),
            ("package_twice", "sources", last, last, "sets REVISION 2 times", twice),
        ]
    failures = []
    for name, mode, rtl, model, message, *more in cases:
        edit = more[0] if more else None
        given = more[1] if len(more) > 1 else args.reserved
        package, revision_file = copy(args.folder, name, rtl, model, args.package, args.model, edit)
        result = subprocess.run([sys.executable, CHECK, mode, "--package", package, "--model", revision_file,
                                 "--used", args.used, "--reserved", given],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if message is None:
            good = result.returncode == 0
            verdict = "passes" if good else "FAILS, but it is a control"
        else:
            good = result.returncode == 1 and f"revision: FAIL, " in output and message in output
            verdict = "refused with its own message" if good else f"NOT refused with '{message}'"
        print(f"revision_bad: {name:22s} {mode:7s} RTL 0x{rtl:02x} model 0x{model:02x}: {verdict}")
        if not good:
            print("  " + "\n  ".join(output.splitlines()))
            failures.append(name)
    if failures:
        print(f"revision_bad: FAIL, {', '.join(failures)}")
        return 1
    print(f"revision_bad: {len(cases)} inputs judged as required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
