#!/usr/bin/env python3
"""Power of adair_dpd from the sign-off's power run, split by clock domain, by unit and by category."""

import argparse
import collections
import csv
import json
import math
import os
import sys
import tomllib

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_TREE_ROW = "clock trees"
PHYSICAL_ROW = "fill, taps and decaps"
NO_UNIT_ROW = "no unit reached"


class SplitError(Exception):
    pass


def read_table(path):
    """Leaf instances of the power run: name -> (cell, internal, switching, leakage, total) in W."""
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    rows = {}
    with open(path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != TABLE_HEADER:
            raise SplitError("%s: header %r, expected %r" % (path, header, TABLE_HEADER))
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(TABLE_HEADER):
                raise SplitError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(TABLE_HEADER)))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SplitError("%s:%d: unreadable power values %r" % (path, number, fields[2:]))
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise SplitError("%s:%d: negative or undefined power %r" % (path, number, fields[2:]))
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
                raise SplitError("%s:%d: the parts do not add up to the total" % (path, number))
            if fields[0] in rows:
                raise SplitError("%s:%d: %s is listed twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise SplitError("%s lists no instance" % path)
    return rows


def read_cells(path):
    """Clocks, cells and loads written by scripts/power_clocks.tcl."""
    if not os.path.isfile(path):
        raise SplitError("%s is missing (make power-split writes it from the layout)" % path)
    clocks = {}
    cells = {}
    loads = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "CLOCK" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "CELL" and len(fields) == 5:
                cells[fields[1]] = (fields[2], fields[3], [name for name in fields[4].split(",") if name])
            elif fields[0] == "LOAD" and len(fields) >= 3:
                loads[fields[1]] = fields[2:]
            else:
                raise SplitError("%s:%d: unreadable line" % (path, number))
    if not clocks or not cells:
        raise SplitError("%s holds no clocks or no cells" % path)
    return clocks, cells, loads


def signoff_figures(path):
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise SplitError("%s has no figure power_mw" % path)
    return figures


def macro_estimates(path):
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    with open(path, "rb") as limits:
        settings = tomllib.load(limits)
    return dict(settings.get("power", {}).get("macro_mw", {}))


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


def domain_clock(name, clocks, periods):
    """A register behind a clock gate sees clk_fs and the divided clock, so the longest period is its domain."""
    if not clocks:
        raise SplitError("%s has no clock" % name)
    longest = max(periods[clock] for clock in clocks)
    chosen = [clock for clock in clocks if periods[clock] == longest]
    if len(chosen) != 1:
        raise SplitError("%s is on clocks %s of one period" % (name, ", ".join(chosen)))
    return chosen[0]


def fanout_unit(name, cells, loads, forward):
    """Unit holding most unit cells behind (or ahead of) an unprefixed cell, through other unprefixed logic."""
    counts = collections.Counter()
    seen = {name}
    queue = collections.deque([name])
    while queue:
        for other in forward.get(queue.popleft(), []):
            if other in seen or other.startswith("port:"):
                continue
            seen.add(other)
            unit = unit_of(other)
            if unit:
                counts[unit] += 1
            elif other in cells and cells[other][1] == "cell":
                queue.append(other)
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def classify(table, clocks, cells, loads):
    """Domain, unit and category of every instance of the power table."""
    missing = sorted(set(table) - set(cells))
    if missing:
        raise SplitError("%d instances of the power table are not in the layout, first %s" % (len(missing), missing[0]))
    absent = sorted(set(cells) - set(table))
    if absent:
        raise SplitError("%d instances of the layout are not in the power table, first %s" % (len(absent), absent[0]))

    drivers = collections.defaultdict(list)
    for name, targets in loads.items():
        for target in targets:
            drivers[target].append(name)

    # the scan clock's own cells, from its port up to the root mux
    scan_cells = set()
    queue = collections.deque(loads.get("port:scan_clk", []))
    while queue:
        name = queue.popleft()
        if name in scan_cells or name not in cells or cells[name][1] != "cell":
            continue
        scan_cells.add(name)
        queue.extend(loads.get(name, []))

    result = {}
    for name, (master, kind, on_clocks) in cells.items():
        unit = unit_of(name)
        if kind == "physical":
            result[name] = (None, PHYSICAL_ROW, "physical", kind)
            continue
        if kind == "macro":
            result[name] = (domain_clock(name, on_clocks, clocks), unit, "macros", kind)
            continue
        # the root mux, the clock gates, the phase counter that divides and the rsp_clk buffer
        if unit == "u_clkgen":
            clock = domain_clock(name, on_clocks, clocks) if kind == "clock" else "clk_fs"
            result[name] = (clock, unit, "clock tree", "clock")
            continue
        if kind == "clock":
            result[name] = (domain_clock(name, on_clocks, clocks), CLOCK_TREE_ROW, "clock tree", kind)
            continue
        if name in scan_cells:
            result[name] = ("scan_clk", CLOCK_TREE_ROW, "clock tree", "clock")
            continue
        if kind == "register":
            if not unit:
                raise SplitError("register %s has no unit prefix" % name)
            result[name] = (domain_clock(name, on_clocks, clocks), unit, "registers", kind)
            continue
        if kind != "cell":
            raise SplitError("%s is of unknown kind %s" % (name, kind))
        # repair, hold and port buffers go to the unit they drive, else to the one that drives them
        if not unit:
            unit = fanout_unit(name, cells, loads, loads) or fanout_unit(name, cells, loads, drivers) or NO_UNIT_ROW
        result[name] = (None, unit, "logic", kind)
    return result


def rst_table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return "%.2f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", nargs="?", default="build/signoff/adair_dpd/power",
                        help="power folder of a sign-off run (default: %(default)s)")
    parser.add_argument("--cells", default="build/power/cells.tsv", help="output of scripts/power_clocks.tcl")
    parser.add_argument("--limits", default="signoff/adair_dpd.limits.toml", help="macro power estimates")
    parser.add_argument("--report", help="the run's report.json (default: beside the power folder)")
    parser.add_argument("--copies", type=int, default=4, help="instances on the chip")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference from the sign-off total, %%")
    arguments = parser.parse_args()

    try:
        table = read_table(os.path.join(arguments.power_dir, "instances.tsv"))
        report = arguments.report or os.path.join(os.path.dirname(os.path.abspath(arguments.power_dir)), "report.json")
        figures = signoff_figures(report)
        estimates = macro_estimates(arguments.limits)
        clocks, cells, loads = read_cells(arguments.cells)
        classes = classify(table, clocks, cells, loads)
    except (SplitError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("FAIL: %s" % error)
        return 1

    signoff_total = figures["power_mw"]
    copies = arguments.copies

    # per instance, in mW: internal, switching, leakage, estimate, total
    power = {}
    for name, (master, internal, switching, leakage, total) in table.items():
        estimate = 0.0
        if classes[name][2] == "macros":
            if master not in estimates:
                print("FAIL: macro %s (%s) has no power estimate in %s" % (name, master, arguments.limits))
                return 1
            estimate = float(estimates[master])
        power[name] = [internal * 1e3, switching * 1e3, leakage * 1e3, estimate, total * 1e3 + estimate]

    failures = []

    def check(title, rows):
        summed = sum(row[-1] for row in rows)
        difference = 100.0 * abs(summed - signoff_total) / signoff_total
        if difference > arguments.tolerance:
            failures.append("%s adds up to %.3f mW against the sign-off's %.3f mW (%.3f%%)"
                            % (title, summed, signoff_total, difference))
        return summed

    def share(value):
        return "%.1f%%" % (100.0 * value / signoff_total)

    print("Power of adair_dpd from %s" % arguments.power_dir)
    print("sign-off total %.3f mW, %d instances read, %d macros with %.1f mW of estimates added"
          % (signoff_total, len(table), sum(1 for item in classes.values() if item[2] == "macros"),
             sum(values[3] for values in power.values())))
    print()

    # by clock domain
    domains = collections.OrderedDict()
    names = sorted(clocks, key=lambda clock: clocks[clock]) + ["scan_clk"]
    for clock in names:
        domains[clock] = {part: [0, 0.0] for part in ("clock tree", "registers", "macros")}
    rest = [0, 0.0]
    for name, (clock, unit, category, kind) in classes.items():
        if clock is None:
            rest[0] += 0 if category == "physical" else 1
            rest[1] += power[name][4]
            continue
        if clock not in domains:
            domains[clock] = {part: [0, 0.0] for part in ("clock tree", "registers", "macros")}
        domains[clock][category][0] += 1
        domains[clock][category][1] += power[name][4]
    rows = []
    for clock, parts in domains.items():
        if not any(part[0] for part in parts.values()):
            continue
        total = sum(part[1] for part in parts.values())
        rows.append([clock, parts["clock tree"][0], mw(parts["clock tree"][1]), parts["registers"][0],
                     mw(parts["registers"][1]), parts["macros"][0], mw(parts["macros"][1]), mw(total),
                     mw(copies * total), share(total), total])
    rows.append(["rest (logic)", "", "", "", "", "", "", mw(rest[1]), mw(copies * rest[1]), share(rest[1]),
                 rest[1]])
    summed = check("the split by clock domain", rows)
    rows.append(["total", "", "", "", "", "", "", mw(summed), mw(copies * summed), share(summed), summed])
    print("By clock domain")
    print()
    print(rst_table(["domain", "tree cells", "tree mW", "registers", "registers mW", "macros", "macros mW",
                     "mW", "mW x%d" % copies, "share"], [row[:-1] for row in rows]))
    print()

    # by unit
    units = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, (clock, unit, category, kind) in classes.items():
        entry = units[unit]
        entry[0] += 1
        entry[1] += category == "registers"
        entry[2] += category == "macros"
        entry[3] += power[name][4]
    rows = []
    for unit in sorted(units, key=lambda key: -units[key][3]):
        cells_count, registers, macros, total = units[unit]
        rows.append([unit, cells_count, registers, macros, mw(total), mw(copies * total), share(total), total])
    summed = check("the split by unit", rows)
    rows.append(["total", sum(entry[0] for entry in units.values()), sum(entry[1] for entry in units.values()),
                 sum(entry[2] for entry in units.values()), mw(summed), mw(copies * summed), share(summed), summed])
    print("By unit")
    print()
    print(rst_table(["unit", "instances", "registers", "macros", "mW", "mW x%d" % copies, "share"],
                    [row[:-1] for row in rows]))
    print()

    # by category
    categories = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
                                         for name in ("clock tree", "registers", "logic", "macros", "physical"))
    for name, (clock, unit, category, kind) in classes.items():
        categories[category][0] += 1
        add_to = categories[category]
        for index in range(5):
            add_to[index + 1] += power[name][index]
    rows = []
    for category, (count, internal, switching, leakage, estimate, total) in categories.items():
        label = PHYSICAL_ROW if category == "physical" else category
        rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(estimate), mw(total),
                     mw(copies * total), share(total), total])
    summed = check("the split by category", rows)
    sums = [sum(values[index] for values in categories.values()) for index in range(6)]
    rows.append(["total", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4]), mw(summed),
                 mw(copies * summed), share(summed), summed])
    print("By category")
    print()
    print(rst_table(["category", "instances", "internal", "switching", "leakage", "estimate", "mW",
                     "mW x%d" % copies, "share"], [row[:-1] for row in rows]))
    print()

    # macros by master
    masters = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (clock, unit, category, kind) in classes.items():
        if category == "macros":
            entry = masters[table[name][0]]
            entry[0] += 1
            entry[1] += power[name][4] - power[name][3]
            entry[2] += power[name][3]
    rows = []
    for master in sorted(masters):
        count, liberty, estimate = masters[master]
        rows.append([master, count, mw(liberty / count), mw(estimate / count), mw((liberty + estimate) / count),
                     mw(liberty + estimate)])
    print("Macros by master")
    print()
    print(rst_table(["master", "instances", "Liberty mW each", "estimate mW each", "mW each", "mW"], rows))
    print()

    groups = [("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
              ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro")]
    if all(isinstance(figures.get(key), (int, float)) for key, _ in groups):
        print("The sign-off's own groups: " + ", ".join("%s %.2f mW" % (label, figures[key]) for key, label in groups))
        print()

    if failures:
        for failure in failures:
            print("FAIL: %s" % failure)
        return 1
    print("power split: every split adds up to the sign-off's %.3f mW within %.1f%%" % (signoff_total, arguments.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
