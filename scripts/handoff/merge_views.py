#!/usr/bin/env python3
"""Completes a Liberty model of adair_dpd with what the model writer leaves out.

The writer derates the setup, hold and pulse-width arcs as the constraints
say, but not the clock-to-output arcs and the clock insertion. Those are
scaled here by the late derate where the writer gives late times and by the
early one where it gives early times (the groups with an sdf_cond). The
writer also leaves out the clock uncertainty, and the top applies that of
the clock of the pin. Where a divided clock has a larger setup uncertainty,
the setup arcs of its captures alone, from a model written with the other
trees stopped, are raised by the difference. The writer gives the cell the
area of its standard cells and macros, which is replaced by the die's.
"""

import argparse
import math
import re
import sys

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
DERATED_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
DELAY_TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(text):
    print("FAIL: merge_views: %s" % text)
    sys.exit(1)


def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces at offset %d" % start)


class Model:
    """The timing groups of a written model, by pin"""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.templates = {match.group(1): match.group(0) for match in
                          re.finditer(r"^  lu_table_template\((\w+)\) \{.*?^  \}\n", self.text, re.M | re.S)}
        self.groups = []
        pins = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', self.text, re.M)]
        for match in re.finditer(r"^\s*timing\(\)\s*\{", self.text, re.M):
            end = closing_brace(self.text, match.end() - 1)
            owners = [name for start, name in pins if start < match.start()]
            if not owners:
                fail("%s: a timing group outside any pin" % path)
            body = self.text[match.start():end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if not kind:
                fail("%s: a timing group of %s has no timing_type" % (path, owners[-1]))
            early = "sdf_cond" in body
            self.groups.append((match.start(), end, owners[-1], kind.group(1), early, body))

    def find(self, pin, kind, early, index):
        found = [group for group in self.groups if group[2:5] == (pin, kind, early)]
        if index >= len(found):
            fail("%s has no %s group %d of %s" % (self.path, kind, index + 1, pin))
        return found[index][5]


def scaled(body, factor):
    pieces = []
    position = 0
    for table in DELAY_TABLE.finditer(body):
        start = body.index("values", table.end())
        end = body.index(")", start)
        pieces += [body[position:start], NUMBER.sub(lambda number: "%.2f" % (float(number.group(0)) * factor),
                                                    body[start:end])]
        position = end
    pieces.append(body[position:])
    if position == 0:
        fail("a delay group without delay tables: %s" % body[:200])
    return "".join(pieces)


def setup_uncertainties(path):
    """({clock: setup uncertainty}, {port: clock made on it}) from an SDC"""
    uncertainty = {}
    port_clocks = {}
    for line in open(path):
        match = re.match(r"\s*set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[get_clocks\s+\{?([^}\]]+)\}?\]", line)
        if match:
            for name in match.group(2).split():
                uncertainty[name] = float(match.group(1))
        match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s.*\[get_ports\s+\{?(\w+)\}?\]", line)
        if match:
            port_clocks[match.group(2)] = match.group(1)
    return uncertainty, port_clocks


def raised(body, model, other_body, other_model, margin):
    """The setup group with each entry the larger of its own and the other's plus the margin"""
    for group, owner in ((body, model), (other_body, other_model)):
        if not re.search(r"\b(rise|fall)_constraint\(", group):
            fail("%s: a setup group without constraint tables" % owner.path)
    def indices(group, owner):
        names = re.findall(r"\b(?:rise|fall)_constraint\((\w+)\)", group)
        return [re.sub(r"^\s*lu_table_template\(\w+\)", "", owner.templates.get(name, name)) for name in names]
    if indices(body, model) != indices(other_body, other_model):
        fail("%s and %s write a setup arc on different tables" % (model.path, other_model.path))
    values = re.compile(r"values\(([^)]*)\)")
    own = values.findall(body)
    other = [[float(number) for number in NUMBER.findall(text)] for text in values.findall(other_body)]
    if [len(NUMBER.findall(text)) for text in own] != [len(numbers) for numbers in other]:
        fail("%s and %s write a setup arc of different sizes" % (model.path, other_model.path))
    tables = iter(other)

    def put(match):
        theirs = iter(next(tables))
        return NUMBER.sub(lambda number: "%.2f" % max(float(number.group(0)), next(theirs) + margin), match.group(0))
    return values.sub(put, body)


def sdc_derates(path):
    """(early, late, macro early, macro late) from the set_timing_derate lines of an SDC"""
    found = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*(\S*)", line)
        if match:
            side = match.group(1) if not match.group(4) else "macro_" + match.group(1)
            found.setdefault(side, set()).add(float(match.group(2)))
    for side in ("early", "late", "macro_early", "macro_late"):
        if len(found.get(side, ())) != 1:
            fail("%s gives no single %s derate (%s)" % (path, side.replace("_", " "), sorted(found.get(side, ()))))
    return found["early"].pop(), found["late"].pop(), found["macro_early"].pop(), found["macro_late"].pop()


def die_area(path):
    """Area of the DEF's DIEAREA in um2, as text to the DEF's precision"""
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                area = (x2 - x1) * (y2 - y1) / units ** 2
                return ("%.*f" % (2 * math.ceil(math.log10(units)), area)).rstrip("0").rstrip(".")
    fail("%s has no UNITS ahead of a rectangular DIEAREA" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the model as the writer gives it")
    parser.add_argument("--capture", action="append", default=[], metavar="CLOCK=MODEL",
                        help="model with the setup arcs of the captures of one clock alone")
    parser.add_argument("--sdc", required=True, help="the constraints the models were written from")
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--macro-early", type=float, required=True)
    parser.add_argument("--macro-late", type=float, required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF, for the die's area")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    given = (arguments.early, arguments.late, arguments.macro_early, arguments.macro_late)
    if sdc_derates(arguments.sdc) != given:
        fail("the derates %s differ from those of %s, %s" % (given, arguments.sdc, sdc_derates(arguments.sdc)))

    written = Model(arguments.model)
    if "Early times stand in the groups with an sdf_cond." not in written.text:
        fail("%s does not say which groups hold the early times" % arguments.model)
    uncertainty, port_clocks = setup_uncertainties(arguments.sdc)
    captures = []
    for entry in arguments.capture:
        clock, path = entry.split("=", 1)
        if clock not in uncertainty:
            fail("%s gives %s no setup uncertainty" % (arguments.sdc, clock))
        captures.append((clock, Model(path)))
    counts = {}
    pieces = []
    position = 0
    seen = {}
    for start, end, pin, kind, early, body in written.groups:
        key = (pin, kind, early)
        index = seen.get(key, 0)
        seen[key] = index + 1
        if kind in DELAY_TYPES:
            body = scaled(body, arguments.early if early else arguments.late)
        elif kind == "min_clock_tree_path":
            body = scaled(body, arguments.early)
        elif kind == "max_clock_tree_path":
            body = scaled(body, arguments.late)
        elif kind in SETUP_TYPES:
            for clock, model in captures:
                others = [group for group in model.groups if group[2:5] == key]
                if not others:
                    continue
                related = re.search(r'related_pin\s*:\s*"(\w+)"', body).group(1)
                if port_clocks.get(related) not in uncertainty:
                    fail("no setup uncertainty of the clock on %s" % related)
                margin = uncertainty[clock] - uncertainty[port_clocks[related]]
                if margin > 0:
                    body = raised(body, written, model.find(pin, kind, early, index), model, margin)
                    counts["raised for " + clock] = counts.get("raised for " + clock, 0) + 1
        elif kind not in DERATED_TYPES:
            fail("%s: cannot derate the %s group of %s" % (arguments.model, kind, pin))
        counts[kind] = counts.get(kind, 0) + 1
        pieces += [written.text[position:start], body]
        position = end
    pieces.append(written.text[position:])
    text = "".join(pieces)

    text = text.replace("/* Early times stand in the groups with an sdf_cond. */",
                        "/* Early times stand in the groups with an sdf_cond. */\n"
                        "  /* Clock-to-output and clock insertion derated by scripts/handoff/merge_views.py: early %g, late %g. */" % (
                            arguments.early, arguments.late), 1)
    area = die_area(arguments.layout)
    text, cells = re.subn(r'^(\s*cell\s*\("?adair_dpd"?\)\s*\{\s*\n\s*area\s*:\s*)[-+\d.eE]+(\s*;)',
                          lambda match: match.group(1) + area + match.group(2), text, flags=re.M)
    if cells != 1:
        fail("%s gives %d cells adair_dpd with an area first, not one" % (arguments.model, cells))

    with open(arguments.out, "w") as file:
        file.write(text)
    print("merge_views: %s, %s, area %s um2" % (arguments.out, ", ".join("%d %s" % (count, kind) for kind, count in sorted(counts.items())),
                                               area))


if __name__ == "__main__":
    main()
