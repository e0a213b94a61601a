"""Path exceptions of SDC files"""

import re

EXCEPTIONS = ("set_multicycle_path", "set_false_path")
PATH_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through")


def commands(text):
    """Commands of a Tcl file as lists of words, with brackets and braces kept whole."""
    found = []
    words = []
    word = ""
    depth = 0
    quoted = False
    index = 0
    at_start = True
    while index < len(text):
        char = text[index]
        if at_start and not word and not words and char == "#" and depth == 0:
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
            continue
        if char == "\\" and index + 1 < len(text):
            if text[index + 1] == "\n" and depth == 0:
                if word:
                    words.append(word)
                    word = ""
                index += 2
                continue
            word += text[index:index + 2]
            index += 2
            continue
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        elif char == '"' and depth == 0:
            quoted = not quoted
        if depth == 0 and not quoted and char in " \t\n;":
            if word:
                words.append(word)
                word = ""
            if char in "\n;":
                if words:
                    found.append(words)
                words = []
                at_start = True
            index += 1
            continue
        at_start = False
        word += char
        index += 1
    if word:
        words.append(word)
    if words:
        found.append(words)
    return found


def unwrap(word):
    word = word.strip()
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1].strip()
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1].strip()
    return word


def glob(pattern):
    """A compiled name pattern: * and ? are wild, a backslash escapes."""
    pattern = re.sub(r"\\(.)", r"\1", pattern)
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


class Objects:
    """Names of the objects on the paths that no exception may touch."""

    def __init__(self, pins=(), cells=(), nets=(), ports=(), clocks=()):
        self.kinds = {"get_pins": set(pins), "get_cells": set(cells), "get_nets": set(nets),
                      "get_ports": set(ports), "get_clocks": set(clocks)}

    def named_by(self, word, variables):
        """Whether an object list in the SDC names any of these objects, or None when that cannot be told."""
        word = word.strip()
        if word.startswith("$"):
            name = word[1:].strip("{}")
            if name not in variables:
                return None
            return self.named_by(variables[name], variables)
        if word.startswith("[") and word.endswith("]"):
            inner = commands(word[1:-1])
            if len(inner) != 1:
                return None
            command = inner[0]
            verb = command[0]
            if verb in ("all_registers", "all_clocks"):
                return True
            if verb in ("all_inputs", "all_outputs"):
                return False
            if verb not in self.kinds:
                return None
            patterns = []
            skip = False
            for argument in command[1:]:
                if skip:
                    skip = False
                    continue
                if argument in ("-filter", "-of_objects", "-regexp"):
                    if argument == "-filter":
                        skip = True
                        continue
                    return None
                if argument.startswith("-"):
                    continue
                patterns += unwrap(argument).split()
            return any(glob(pattern).fullmatch(name) for pattern in patterns for name in self.kinds[verb])
        names = unwrap(word).split()
        every = set().union(*self.kinds.values())
        return any(glob(name).fullmatch(candidate) for name in names for candidate in every)


def role(option):
    return option.lstrip("-").split("_")[-1]


def scan(paths, roles):
    """Each exception in the files, with whether it covers the paths (True, False or None when that
    cannot be told). roles maps from, through and to onto the Objects at each end of the paths."""
    variables = {}
    results = []
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for line_words in commands(text):
            verb = line_words[0]
            if verb == "set" and len(line_words) == 3:
                variables[line_words[1]] = line_words[2]
                continue
            if verb not in EXCEPTIONS:
                continue

            # The exception covers the paths when every list that it gives names one of their objects
            words = line_words[1:]
            answers = [roles[role(word)].named_by(words[index + 1], variables)
                       for index, word in enumerate(words[:-1]) if word in PATH_OPTIONS]
            if False in answers:
                verdict = False
            elif None in answers:
                verdict = None
            else:
                verdict = True
            results.append((path, " ".join(line_words), verdict))
    return results
