#!/usr/bin/env python3
"""Power of adair_dpd from the sign-off's power run, split by clock domain, unit, category and clock gate."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_TREE_ROW = "clock trees"
PHYSICAL_ROW = "fill, taps and decaps"
NO_UNIT_ROW = "no unit reached"
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# Release 1.0 at TT on the workload, run signoff-full2 (runs/power-split.rst), in mW.
# Its macro Liberty power is the macros' 205.62 mW less the 111.00 mW of estimates.
RELEASE_1_0 = {
    "total": 243.85,
    "category": {"clock tree": 6.95, "registers": 15.45, "logic": 15.82, "macros": 205.62},
    "domain": {"clk_fs": 15.68, "clk_h": 205.65, "clk_q": 6.70, "scan_clk": 0.00, "rest (logic)": 15.82},
    "master": {"fakeram7_128x64": 5.24, "fakeram_256x64": 163.76, "fakeregfile_64x64": 36.62},
    "macro Liberty": 94.62,
    "macro estimates": 111.0,
}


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
    gates = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "CLOCK" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "CELL" and len(fields) == 5:
                cells[fields[1]] = (fields[2], fields[3], [name for name in fields[4].split(",") if name])
            elif fields[0] == "LOAD" and len(fields) >= 3:
                loads[fields[1]] = fields[2:]
            elif fields[0] == "GATE" and len(fields) == 4:
                gates[fields[1]] = ([name for name in fields[2].split(",") if name],
                                    [name for name in fields[3].split(",") if name])
            else:
                raise SplitError("%s:%d: unreadable line" % (path, number))
    if not clocks or not cells:
        raise SplitError("%s holds no clocks or no cells" % path)
    return clocks, cells, loads, gates


def read_activity(path, wanted):
    """Toggle rate per second and duty of the pins in wanted, from the activity file of the power run."""
    if not os.path.isfile(path):
        raise SplitError("%s is missing" % path)
    found = {}
    applied = False
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            # The file ends in the loop that applies the rates, and a copy cut short has none.
            if line.startswith("foreach "):
                applied = True
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise SplitError("%s:%d: unreadable line" % (path, number))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise SplitError("%s:%d: unreadable rate %r" % (path, number, match.group(2, 3)))
            if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                raise SplitError("%s:%d: rate %s or duty %s out of range" % (path, number, match.group(2), match.group(3)))
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (rate, duty)
    if not applied:
        raise SplitError("%s ends without the loop that applies its rates (cut short?)" % path)
    return found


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
    goals = [goal.get("max") for goal in settings.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(goals) != 1 or not isinstance(goals[0], (int, float)):
        raise SplitError("%s holds no single goal for power_mw" % path)
    return dict(settings.get("power", {}).get("macro_mw", {})), goals[0]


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
    resized = sorted(name for name in table if table[name][0] != cells[name][0])
    if resized:
        raise SplitError("%d instances have another master in the layout than in the power table, first %s (%s, %s)"
                         % (len(resized), resized[0], cells[resized[0]][0], table[resized[0]][0]))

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
            result[name] = (domain_clock(name, on_clocks, clocks), unit or CLOCK_TREE_ROW, "clock tree", kind)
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


def gated_macros(name, cells, loads):
    """Macros behind a clock gate, through the clock tree cells that it drives."""
    found = set()
    seen = {name}
    queue = collections.deque([name])
    while queue:
        for other in loads.get(queue.popleft(), []):
            if other in seen or other not in cells:
                continue
            seen.add(other)
            if cells[other][1] == "macro":
                found.add(other)
            elif cells[other][1] == "clock":
                queue.append(other)
    return sorted(found)


def trace_gates(gates, cells, loads, clocks, classes):
    """Parent clock and load (a macro or a divided clock) of every clock gate, checked against the classes."""
    masters = sorted(name for name, (master, kind, on_clocks) in cells.items() if master.startswith("ICG"))
    if sorted(gates) != masters:
        raise SplitError("the cells table lists clocks for %d clock gates, and the layout holds %d"
                         % (len(gates), len(masters)))
    traced = {}
    for name in masters:
        at_clock, at_output = gates[name]
        if not at_clock:
            raise SplitError("no clock reaches the CLK pin of clock gate %s" % name)
        parent = domain_clock(name, at_clock, clocks)
        made = sorted(set(at_output) - set(at_clock))
        if made:
            if len(made) != 1:
                raise SplitError("clock gate %s makes clocks %s" % (name, ", ".join(made)))
            traced[name] = (parent, None, made[0])
            continue
        behind = gated_macros(name, cells, loads)
        if len(behind) != 1:
            raise SplitError("clock gate %s feeds %d macros, expected one" % (name, len(behind)))
        macro = behind[0]
        gate_class, macro_class = classes[name], classes[macro]
        if macro_class[0] not in ("clk_h", "clk_q"):
            raise SplitError("macro %s behind %s is counted on %s, not on clk_h or clk_q" % (macro, name, macro_class[0]))
        if gate_class[2] != "clock tree":
            raise SplitError("clock gate %s is counted as %s, not as clock tree of %s"
                             % (name, gate_class[2], macro_class[0]))
        if gate_class[0] != macro_class[0]:
            raise SplitError("clock gate %s is counted on %s, its macro %s on %s"
                             % (name, gate_class[0], macro, macro_class[0]))
        traced[name] = (parent, macro, None)
    # A two-port macro has a gate on each of its two clock pins.
    gated = collections.Counter(macro for parent, macro, made in traced.values() if macro)
    for name, (master, kind, on_clocks) in cells.items():
        wanted = 2 if master.startswith("fakeregfile") else 1
        if kind == "macro" and gated[name] != wanted:
            raise SplitError("macro %s is behind %d clock gates, expected %d" % (name, gated[name], wanted))
    return traced


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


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
    parser.add_argument("--activity", help="the run's activity.tcl (default: activity/ beside the power folder)")
    parser.add_argument("--copies", type=int, default=4, help="instances on the chip")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference from the sign-off total, %%")
    arguments = parser.parse_args()

    run_dir = os.path.dirname(os.path.abspath(arguments.power_dir))
    try:
        table = read_table(os.path.join(arguments.power_dir, "instances.tsv"))
        figures = signoff_figures(arguments.report or os.path.join(run_dir, "report.json"))
        estimates, goal = macro_estimates(arguments.limits)
        clocks, cells, loads, gates = read_cells(arguments.cells)
        classes = classify(table, clocks, cells, loads)
        traced = trace_gates(gates, cells, loads, clocks, classes)
        activity_file = arguments.activity or os.path.join(run_dir, "activity", "activity.tcl")
        activity = read_activity(activity_file, {"%s.%s" % (name, pin) for name in traced for pin in ("CLK", "GCLK")})
    except (SplitError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("FAIL: %s" % error)
        return 1

    # rising edges at the pins of the clock gates, in edges per second
    edges = {}
    for name in sorted(traced, key=natural):
        missing = [pin for pin in ("CLK", "GCLK") if "%s.%s" % (name, pin) not in activity]
        if missing:
            print("FAIL: %s has no activity for %s %s of clock gate %s"
                  % (activity_file, "pins" if len(missing) > 1 else "pin", " and ".join(missing), name))
            return 1
        rising = [activity["%s.%s" % (name, pin)][0] / 2 for pin in ("CLK", "GCLK")]
        # The rates carry six significant digits, so a gate that passes every edge can read a hair above its input.
        if rising[1] > rising[0] * (1 + 1e-5):
            print("FAIL: clock gate %s passes %.6g rising edges per second at GCLK, more than the %.6g at CLK"
                  % (name, rising[1], rising[0]))
            return 1
        if rising[0] == 0:
            print("FAIL: clock gate %s sees no edge at CLK in %s" % (name, activity_file))
            return 1
        edges[name] = rising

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
    domain_totals = {"rest (logic)": rest[1]}
    for clock, parts in domains.items():
        if not any(part[0] for part in parts.values()):
            continue
        total = sum(part[1] for part in parts.values())
        domain_totals[clock] = total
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
    category_totals = {}
    for category, (count, internal, switching, leakage, estimate, total) in categories.items():
        label = PHYSICAL_ROW if category == "physical" else category
        category_totals[category] = total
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
    master_totals = {}
    for master in sorted(masters):
        count, liberty, estimate = masters[master]
        master_totals[master] = liberty + estimate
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

    # clock gates
    rows = []
    for name in sorted(traced, key=lambda key: (traced[key][1] is not None, natural(key))):
        parent, macro, made = traced[name]
        clock_edges, gated_edges = edges[name]
        rows.append([name, macro or made, parent, "%.2f" % (clock_edges / 1e6), "%.2f" % (gated_edges / 1e6),
                     "%.1f%%" % (100.0 * gated_edges / clock_edges), "%.4f" % (table[name][4] * 1e3),
                     mw(table[macro][4] * 1e3) if macro else ""])
    gate_power = sum(table[name][4] * 1e3 for name in traced)
    # a two-port macro stands behind two gates and counts once
    macro_liberty = sum(table[macro][4] * 1e3 for macro in {macro for parent, macro, made in traced.values() if macro})
    rows.append(["total", "", "", "", "", "", "%.4f" % gate_power, mw(macro_liberty)])
    print("Clock gates (rising edges in millions per second, macros at their Liberty power)")
    print()
    print(rst_table(["gate", "feeds or makes", "parent", "CLK edges", "GCLK edges", "passed", "gate mW",
                     "macro mW"], rows))
    print()

    # against release 1.0
    rows = []
    compared = [("category", name, category_totals.get(name, 0.0)) for name in RELEASE_1_0["category"]]
    compared += [("domain", name, domain_totals.get(name, 0.0))
                 for name in sorted(set(RELEASE_1_0["domain"]) | set(domain_totals),
                                    key=lambda key: (key == "rest (logic)", key))]
    compared += [("master", name, master_totals.get(name, 0.0))
                 for name in sorted(set(RELEASE_1_0["master"]) | set(master_totals))]
    for group, name, after in compared:
        before = RELEASE_1_0[group].get(name, 0.0)
        rows.append([group, name, mw(before), mw(after), "%+.2f" % (after - before)])
    rows.append(["total", "", mw(RELEASE_1_0["total"]), mw(signoff_total), "%+.2f" % (signoff_total - RELEASE_1_0["total"])])
    print("Against release 1.0 (run signoff-full2), mW")
    print()
    print(rst_table(["split", "row", "1.0", "this run", "change"], rows))
    print()

    # what is left
    estimate_total = sum(values[3] for values in power.values())
    liberty_total = categories["macros"][5] - categories["macros"][4]
    rows = [["macro estimates (fixed)", mw(RELEASE_1_0["macro estimates"]), mw(estimate_total)],
            ["macro Liberty power", mw(RELEASE_1_0["macro Liberty"]), mw(liberty_total)],
            ["registers", mw(RELEASE_1_0["category"]["registers"]), mw(category_totals["registers"])],
            ["clock tree", mw(RELEASE_1_0["category"]["clock tree"]), mw(category_totals["clock tree"])],
            ["logic", mw(RELEASE_1_0["category"]["logic"]), mw(category_totals["logic"])],
            ["total", mw(RELEASE_1_0["total"]), mw(signoff_total)],
            ["goal", mw(goal), mw(goal)],
            ["margin to the goal", mw(goal - RELEASE_1_0["total"]), mw(goal - signoff_total)]]
    print("What is left, mW")
    print()
    print(rst_table(["part", "1.0", "this run"], rows))
    print()

    if failures:
        for failure in failures:
            print("FAIL: %s" % failure)
        return 1
    print("power split: every split adds up to the sign-off's %.3f mW within %.1f%%" % (signoff_total, arguments.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
