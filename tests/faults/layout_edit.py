"""Text edits of a copied DEF or netlist, for the planted faults."""

import re
import sys


def read(path):
    with open(path) as source:
        return source.read()


def write(path, text):
    with open(path, "w") as target:
        target.write(text)


def substitute(path, pattern, replacement, expected=1):
    """Replaces every match of pattern; exits 1 unless there are expected matches (None: at least one)."""
    text = read(path)
    text, found = re.subn(pattern, replacement, text, flags=re.M)
    if (expected is None and not found) or (expected is not None and found != expected):
        sys.exit("%s: %d matches of %s, wanted %s" % (path, found, pattern, expected or "some"))
    write(path, text)
    return found
