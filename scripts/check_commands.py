#!/usr/bin/env python3
# OpenROAD commands in the layout scripts

import argparse
import bisect
import re
import subprocess
import sys
import tempfile
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENDS = " \t\n;"
OPTION = re.compile(r"-[A-Za-z]")
COMMENT = re.compile(r"#(?:\\.|[^\\\n])*", re.S)

Word = namedtuple("Word", "kind start end literal")


class TclFile:
    def __init__(self, path):
        self.path = str(path)
        self.text = Path(path).read_text()
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        self.calls = []
        self.procs = set()
        self.script(0, len(self.text), None)

    def line(self, pos):
        return bisect.bisect_left(self.newlines, pos) + 1

    def fail(self, pos, message):
        raise ValueError(f"{self.path}:{self.line(pos)}: {message}")

    def skip(self, pos, end, blanks):
        while pos < end and (self.text[pos] in blanks or self.text.startswith("\\\n", pos)):
            pos += 2 if self.text[pos] == "\\" else 1
        return pos

    def closes(self, pos, bracket):
        return bracket is not None and self.text[pos] == "]"

    # Parse commands up to the end, or up to the ] that closes a bracket
    def script(self, pos, end, bracket):
        while True:
            pos = self.skip(pos, end, ENDS)
            if pos >= end:
                if bracket is not None:
                    self.fail(bracket, "missing close bracket")
                return end
            if self.closes(pos, bracket):
                return pos
            if self.text[pos] == "#":
                pos = min(COMMENT.match(self.text, pos).end(), end)
                continue
            words = []
            while pos < end and self.text[pos] not in "\n;" and not self.closes(pos, bracket):
                word, pos = self.word(pos, end, bracket)
                words.append(word)
                pos = self.skip(pos, end, " \t")
            self.command(words)

    def word(self, pos, end, bracket):
        text = self.text
        expand = text.startswith("{*}", pos) and pos + 3 < end and text[pos + 3] not in ENDS
        begin = pos = pos + 3 if expand else pos
        if text[pos] == "{":
            pos = self.brace(pos, end)
            word = Word("brace", begin, pos, text[begin + 1:pos - 1])
        elif text[pos] == '"':
            pos, plain = self.substituted(pos + 1, end, bracket, True)
            word = Word("quote", begin, pos, text[begin + 1:pos - 1] if plain else None)
        else:
            pos, plain = self.substituted(pos, end, bracket, False)
            word = Word("bare", begin, pos, text[begin:pos] if plain else None)
        if pos < end and text[pos] not in ENDS and not text.startswith("\\\n", pos) and not self.closes(pos, bracket):
            self.fail(pos, f"extra characters after {text[begin:pos][:30]}")
        return (word._replace(literal=None) if expand else word), pos

    def brace(self, pos, end):
        depth, start = 0, pos
        while pos < end:
            if self.text[pos] == "{":
                depth += 1
            elif self.text[pos] == "}":
                depth -= 1
                if depth == 0:
                    return pos + 1
            pos += 2 if self.text[pos] == "\\" else 1
        self.fail(start, "missing close brace")

    # Scan a quoted or bare word, parsing its command substitutions
    def substituted(self, pos, end, bracket, quoted):
        text, plain, start = self.text, True, pos
        while pos < end:
            char = text[pos]
            if quoted and char == '"':
                return pos + 1, plain
            if not quoted and (char in ENDS or text.startswith("\\\n", pos) or self.closes(pos, bracket)):
                return pos, plain
            pos = self.script(pos + 1, end, pos) + 1 if char == "[" else pos + (2 if char == "\\" else 1)
            plain = plain and char not in "[\\$"
        if quoted:
            self.fail(start - 1, "missing close quote")
        return pos, plain

    def expression(self, pos, end):
        while pos < end:
            char = self.text[pos]
            if char == "[":
                pos = self.script(pos + 1, end, pos) + 1
            elif char == "{":
                pos = self.brace(pos, end)
            else:
                pos += 2 if char == "\\" else 1

    def command(self, words):
        first = words[0]
        line = self.line(first.start)
        if first.literal is None:
            if len(words) < 2 or words[1].literal is None:
                self.fail(first.start, "the command name is not a literal word")
            self.calls.append(("method", words[1].literal, [], line))
            return

        name = first.literal.removeprefix("::")
        options = [(word.literal, self.line(word.start)) for word in words[1:]
                   if word.kind != "brace" and word.literal and OPTION.match(word.literal)]
        self.calls.append(("command", name, options, line))
        if name == "proc" and len(words) == 4 and words[1].literal:
            self.procs.add(words[1].literal.removeprefix("::"))

        pending = bodies(name, words)
        while pending:
            word, role = pending.pop(0)
            if word.literal is None:
                continue
            start, stop = (word.start, word.end) if word.kind == "bare" else (word.start + 1, word.end - 1)
            if role == "switch":
                pending += [(arm, "script") for arm in self.elements(start, stop)[1::2] if arm.literal != "-"]
            elif role == "expr":
                self.expression(start, stop)
            else:
                self.script(start, stop, None)

    def elements(self, pos, end):
        words = []
        while (pos := self.skip(pos, end, " \t\n")) < end:
            word, pos = self.word(pos, end, None)
            words.append(word)
        return words


# Find the words of a call that hold a script, an expression or switch arms
def bodies(name, words):
    count = len(words)
    values = [word.literal for word in words]
    if name in ("foreach", "lmap", "proc", "with_output_to_variable", "uplevel") or (
            name in ("dict", "namespace") and values[1:2] in (["for"], ["map"], ["with"], ["eval"])):
        return [(words[-1], "script")] if count > 2 else []
    if name in ("catch", "time") or name == "eval" and count == 2:
        return [(words[1], "script")] if count > 1 else []
    if name == "while" and count == 3:
        return [(words[1], "expr"), (words[2], "script")]
    if name == "for" and count == 5:
        return list(zip(words[1:], ("script", "expr", "script", "script")))
    if name == "expr":
        return [(word, "expr") for word in words[1:]]
    if name == "if":
        return [(words[index], "expr") if index == 1 or values[index - 1] == "elseif" else (words[index], "script")
                for index in range(1, count) if values[index] not in ("then", "elseif", "else")]
    if name == "switch":
        index = 1
        while index < count and (values[index] or "").startswith("-") and values[index - 1] != "--":
            index += 2 if values[index] in ("-matchvar", "-indexvar") else 1
        arms = words[index + 1:]
        if len(arms) == 1:
            return [(arms[0], "switch")]
        return [(word, "script") for word in arms[1::2] if word.literal != "-"]
    return []


def tcl_paths(arguments):
    return [found for path in map(Path, arguments) for found in (sorted(path.rglob("*.tcl")) if path.is_dir() else [path])]


def tcl_builtins():
    result = subprocess.run(["tclsh"], input="puts [info commands]; puts [info commands ::tcl::*]",
                            capture_output=True, text=True, timeout=60)
    names = {name.removeprefix("::") for name in result.stdout.split()}
    if "set" not in names:
        sys.exit(f"commands: tclsh gave no command list {result.stderr.strip()}")
    return names


# Write one fact a line, with each help text and proc body on a single line
QUERY = """
set out [open {%s} w]
foreach name [info commands ::odb::*] { puts $out "wrapper [namespace tail $name]" }
foreach name [info commands ::sta::*] { puts $out "wrapper [namespace tail $name]" }
set names [open {%s}]
foreach name [split [string trim [read $names]] "\\n"] {
  puts $out "exists $name [llength [info commands ::$name]]"
  if {[string first :: $name] < 0} {
    with_output_to_variable text [list help $name]
    puts $out "help $name [string map {"\\n" " "} $text]"
  }
  if {![catch {info body [namespace origin ::$name]} body]} {
    # A proc that hands its arguments to another of its namespace takes
    # that one's options too
    set space [namespace qualifiers [namespace origin ::$name]]
    if {[regexp {\[(\w+)[^][]*\$args\]} $body -> callee]
        && ![catch {info body ${space}::$callee} more]} {
      append body " " $more
    }
    puts $out "body $name [string map {"\\n" " "} $body]"
  }
}
puts $out done
close $out
"""


def ask_openroad(names):
    facts = {"wrapper": set(), "exists": set(), "help": {}, "body": {}}
    with tempfile.TemporaryDirectory() as folder:
        query, listed, answer = (Path(folder) / name for name in ("query.tcl", "names.txt", "answer.txt"))
        listed.write_text("\n".join(sorted(names)) + "\n")
        query.write_text(QUERY % (answer, listed))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(query)],
                                capture_output=True, text=True, timeout=600)
        lines = answer.read_text().splitlines() if answer.exists() else []
    if lines[-1:] != ["done"]:
        sys.exit(f"commands: openroad gave no answer, exit {result.returncode}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    # Split each wrapper name as Class_method, and drop a help text without the
    # command's name, which is the warning for a command that has no help
    for line in lines[:-1]:
        key, name, text = (line.split(" ", 2) + [""])[:3]
        if key == "wrapper":
            facts[key].add(name.partition("_")[2])
        elif key == "exists" and text == "1":
            facts[key].add(name)
        elif key == "body" or key == "help" and re.match(re.escape(name) + r"(\s|$)", text.strip()):
            facts[key][name] = text
    return facts


# Judge a call and each of its options by kind, proof and status
def proofs(form, name, options, facts, builtins, procs):
    if form == "method":
        return [("-", "method", "info commands", name in facts["wrapper"])]
    if name in builtins or name in procs:
        kind, source = ("tcl", "tcl built-in") if name in builtins else ("project", "project proc")
        return [(option, kind, source, True) for option in ["-"] + options]
    kind = name.split("::")[0] if "::" in name else "openroad"
    if name not in facts["exists"]:
        return [(option, kind, "info commands", False) for option in ["-"] + options]
    source = "help" if name in facts["help"] else "proc body" if name in facts["body"] else "none"
    text = facts["help"].get(name) or facts["body"].get(name, "")
    return [("-", kind, "info commands", True)] + [
        (option, kind, source, re.search(r"(?<![\w-])" + re.escape(option) + r"(?![\w-])", text) is not None)
        for option in options]


def main():
    parser = argparse.ArgumentParser(description="Hold the commands and options of Tcl scripts against OpenROAD. "
                                     "Procs defined in flow/, scripts/ and the files given count as the project's own.")
    parser.add_argument("paths", nargs="*", default=["flow", "scripts"], help="files, or folders to search for .tcl")
    args = parser.parse_args()

    # Parse every file, and the rest of flow/ and scripts/ for the project's procs
    paths = tcl_paths(args.paths)
    if not paths:
        sys.exit(f"commands: no Tcl files in {' '.join(args.paths)}")
    checked = {path.resolve() for path in paths}
    project = [path for path in tcl_paths([ROOT / "flow", ROOT / "scripts"]) if path.resolve() not in checked]
    parsed, errors = {}, []
    for path in paths + project:
        try:
            parsed[path] = TclFile(path)
        except (ValueError, OSError) as error:
            errors.append(str(error))
            print(f"commands: ERROR {error}")
    procs = set().union(*(tcl.procs for tcl in parsed.values()))
    listed = [parsed[path] for path in paths if path in parsed]
    print(f"commands: parsed {len(listed)} of {len(paths)} files, {sum(len(tcl.calls) for tcl in listed)} calls",
          file=sys.stderr)

    # Look up every command that is neither Tcl's nor the project's
    builtins = tcl_builtins()
    names = {name for tcl in listed for form, name, _, _ in tcl.calls
             if form == "command" and name not in builtins and name not in procs}
    print(f"commands: asking openroad about {len(names)} commands", file=sys.stderr)
    facts = ask_openroad(names)

    # Gather one row for each command and option, with the lines that use it
    rows = {}
    for tcl in listed:
        for form, name, options, line in tcl.calls:
            found = proofs(form, name, [option for option, _ in options], facts, builtins, procs)
            for (option, kind, source, known), at in zip(found, [line] + [at for _, at in options]):
                row = rows.setdefault((name, option, kind), [source, known, {}])
                row[2].setdefault(tcl.path, set()).add(at)

    # Print the listing
    heading = ("command", "option", "kind", "source", "status", "used at")
    table = [(name, option, kind, source, "OK" if known else "MISSING",
              " ".join(f"{path}:{','.join(map(str, sorted(lines)))}" for path, lines in places.items()))
             for (name, option, kind), (source, known, places) in sorted(rows.items())]
    widths = [max(len(row[column]) for row in table + [heading]) for column in range(5)]
    print(f"# Commands and options in {', '.join(args.paths)}, held against OpenROAD")
    print("# Options of Tcl built-ins and of the project's own procs are OK without lookup.")
    print("# An option is proven by the command's help, or by its proc body where it has no help.")
    print("# A method is proven by an odb or sta wrapper named Class_method.")
    for row in [heading] + table:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[5])

    commands = sum(1 for row in table if row[1] == "-")
    missing = sum(1 for row in table if row[4] == "MISSING")
    print(f"commands: {commands} commands, {len(table) - commands} options, {missing} missing")
    if errors:
        print(f"commands: files that could not be parsed: {len(errors)}")
    return 1 if missing or errors else 0


if __name__ == "__main__":
    sys.exit(main())
