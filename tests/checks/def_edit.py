"""DEF edits for bad copies"""

import os
import re
import sys


def net_with(text, pin, source):
    """Start and end of the net statement that holds the pin."""
    start = text.index("\nNETS ")
    at = text.find(f" {pin} ", start)
    if at < 0:
        sys.exit(f"bad input: no net holds {pin} in {source}")
    begin = text.rindex("\n    - ", start, at) + 1
    return begin, text.index(";", at) + 1


def unpinned(text, pin, source):
    """The text with the pin taken off its net."""
    begin, end = net_with(text, pin, source)
    return text[:begin] + text[begin:end].replace(pin + " ", "", 1).replace(pin, "", 1) + text[end:]


def moved(text, pin, net, source):
    """The text with the pin taken off its net and put on another."""
    text = unpinned(text, pin, source)
    head = re.compile(r"^    - " + re.escape(net) + " ", re.M).search(text, text.index("\nNETS "))
    if not head:
        sys.exit(f"bad input: no net {net} in {source}")
    return text[:head.end()] + pin + " " + text[head.end():]


def write(folder, name, text, fault):
    path = os.path.join(folder, name)
    open(path, "w").write(text)
    print(f"bad input: {fault} in {path}")
