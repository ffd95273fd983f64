#!/usr/bin/env python3
"""Copies a Liberty library with its delay tables scaled by a derate, optionally renaming every cell."""

import argparse
import gzip
import re
import sys

DELAY_TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{")
VALUES = re.compile(r"\bvalues\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(text):
    print("FAIL: derated_liberty: %s" % text)
    sys.exit(1)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def closing_parenthesis(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced values list at offset %d" % start)


def scale_tables(text, factor):
    """The text with every number in the values of the delay tables multiplied, and the table count"""
    pieces = []
    position = 0
    count = 0
    for table in DELAY_TABLE.finditer(text):
        if table.start() < position:
            fail("nested delay table at offset %d" % table.start())
        values = VALUES.search(text, table.end())
        end = closing_parenthesis(text, values.end() - 1)
        body = text[values.end():end]
        scaled = NUMBER.sub(lambda number: "%.6g" % (float(number.group(0)) * factor), body)
        pieces += [text[position:values.end()], scaled]
        position = end
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--suffix", help="appended to the name of the library and of each cell")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = read(arguments.source)
    expected = len(DELAY_TABLE.findall(text))
    text, count = scale_tables(text, arguments.factor)
    if count == 0 or count != expected:
        fail("%s: scaled %d of %d delay tables" % (arguments.source, count, expected))

    # renamed copy
    # A second copy of a cell under its own name lets the clock network take
    # another derate than the data paths in the same session.
    if arguments.suffix:
        text, libraries = re.subn(r"^(\s*library\s*\(\s*\"?)([^\s\")]+)", r"\1\2_" + arguments.suffix, text,
                                  count=1, flags=re.M)
        text, cells = re.subn(r"^(\s*cell\s*\(\s*\"?)([^\s\")]+)", r"\1\2_" + arguments.suffix, text, flags=re.M)
        if libraries != 1 or cells == 0:
            fail("%s: renamed %d libraries and %d cells" % (arguments.source, libraries, cells))

    opener = gzip.open if arguments.target.endswith(".gz") else open
    with opener(arguments.target, "wt", **({"compresslevel": 1} if arguments.target.endswith(".gz") else {})) as file:
        file.write(text)
    print("derated_liberty: %s, %d delay tables times %g" % (arguments.target, count, arguments.factor))


if __name__ == "__main__":
    main()
