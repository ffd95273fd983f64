#!/usr/bin/env python3
"""Sums up the read-back of the hand-off views, and compares each Liberty view with the flat block."""

import argparse
import os
import re
import sys

# A view may read better than the flat block by at most this share of the
# period of the clock that the port is timed against.
BAR_SHARE = 0.01

# sections of pin_check.txt, in order, by their result line
LAYOUT_SECTIONS = (("pin_check", "pins"), ("outline_check", "outline"), ("taps_check", "taps"))


class ReadbackError(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise ReadbackError("%s is missing" % path)
    facts = {"ports": {}}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        try:
            if words[0] == "port":
                facts["ports"][(words[1], words[2])] = float(words[3])
            elif words[0] == "worst":
                facts[words[1]] = float(words[2])
            elif words[0] == "sdc":
                facts["warnings"] = int(words[2])
            elif words[0] == "unannotated":
                facts["unannotated"] = int(words[1])
            elif words[0] not in ("view", "reference"):
                raise ValueError(words[0])
        except (IndexError, ValueError) as error:
            raise ReadbackError("%s:%d: cannot read '%s' (%s)" % (path, number, line.strip(), error))
    for key in ("setup", "hold"):
        if key not in facts:
            raise ReadbackError("%s has no worst %s slack" % (path, key))
    if not facts["ports"]:
        raise ReadbackError("%s times no port" % path)
    return facts


def port_periods(path):
    """{port: period in ps of the fastest clock that its delays count from}, from a written SDC"""
    if not os.path.isfile(path):
        raise ReadbackError("%s is missing" % path)
    text = open(path).read().replace("\\\n", " ")
    periods = {}
    for line in text.splitlines():
        clock = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
            continue
        generated = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^}]+)\}\]", line)
        if generated:
            if generated.group(2) not in periods:
                raise ReadbackError("%s: clock %s comes before its master" % (path, generated.group(1)))
            edges = re.search(r"-edges \{1 2 (\d+)\}", line)
            divide = re.search(r"-divide_by (\d+)", line)
            if edges:
                ratio = (int(edges.group(1)) - 1) / 2
            elif divide:
                ratio = int(divide.group(1))
            else:
                raise ReadbackError("%s: cannot find the period of %s" % (path, generated.group(1)))
            periods[generated.group(1)] = periods[generated.group(2)] * ratio
    ports = {}
    for line in text.splitlines():
        delay = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].* \[get_ports \{([^}]+)\}\]$", line)
        if delay:
            if delay.group(2) not in periods:
                raise ReadbackError("%s: no period of %s" % (path, delay.group(2)))
            period = periods[delay.group(2)]
            ports[delay.group(3)] = min(period, ports.get(delay.group(3), period))
    if not ports:
        raise ReadbackError("%s gives no port delay" % path)
    return ports


def layout_sections(path):
    """[(heading, lines, faults)] of the pin, outline and TAPS checks, every section present and in order"""
    if not os.path.isfile(path):
        return [("pins", [], ["%s is missing" % path])]
    found = []
    lines = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        lines.append(line)
        result = re.match(r"(\w+): (pass|FAIL, (\d+) faults)$", line)
        if not result:
            continue
        expected = LAYOUT_SECTIONS[len(found)][0] if len(found) < len(LAYOUT_SECTIONS) else None
        if result.group(1) != expected:
            raise ReadbackError("%s:%d: '%s' where %s was expected" % (path, number, line, expected or "the end"))
        details = [text[len("FAIL: "):] for text in lines if text.startswith("FAIL: ")]
        faults = ["%s: %s" % (LAYOUT_SECTIONS[len(found)][1], text) for text in details]
        if len(lines) == len(details) + 1:
            faults.append("%s: the section of %s is empty" % (LAYOUT_SECTIONS[len(found)][1], result.group(1)))
        if result.group(2) == "pass" and details:
            faults.append("%s passes with %d FAIL lines" % (result.group(1), len(details)))
        elif result.group(3) and int(result.group(3)) != len(details):
            faults.append("%s counts %s faults and lists %d" % (result.group(1), result.group(3), len(details)))
        found.append((LAYOUT_SECTIONS[len(found)][1], lines, faults))
        lines = []
    if lines:
        raise ReadbackError("%s: cannot read '%s' after the last section" % (path, lines[0]))
    for name, heading in LAYOUT_SECTIONS[len(found):]:
        found.append((heading, [], ["%s has no section %s" % (path, name)]))
    return found


def groups(ports):
    """{(port group, check): worst slack}, a bus counting as one group"""
    found = {}
    for (port, check), slack in ports.items():
        key = (re.sub(r"\[\d+\]$", "", port), check)
        found[key] = min(slack, found.get(key, slack))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the configuration")
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True, help="MODE_CORNER names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = ["Read-back of the hand-off views of %s, written by scripts/handoff/readback.py" % arguments.name, ""]
    faults = []
    constraints = ["constraints (SDC, netlist and SPEF in a plain session)",
                   "%-14s %9s %12s %11s %12s" % ("view", "warnings", "setup ps", "hold ps", "unannotated")]
    comparison = ["views against the flat block, worst slack of each port group in ps (view minus flat);",
                  "a view may read better than flat by 1% of the period of the port's clock",
                  "%-14s %-12s %-6s %10s %10s %9s %7s" % ("view", "ports", "check", "flat", "view", "diff", "bar")]
    for view in arguments.views.split():
        try:
            flat = read_table(os.path.join(arguments.work, "check_%s.tsv" % view))
            model = read_table(os.path.join(arguments.work, "view_%s.tsv" % view))
            periods = port_periods(os.path.join(arguments.work, "check_%s.effective.sdc" % view))
        except ReadbackError as error:
            faults.append(str(error))
            continue
        if flat.get("warnings", -1) != 0:
            faults.append("%s: the SDC gave %s warnings" % (view, flat.get("warnings", "unknown")))
        constraints.append("%-14s %9d %12.3f %11.3f %12d" % (view, flat.get("warnings", -1), flat["setup"], flat["hold"],
                                                              flat.get("unannotated", -1)))
        for key in sorted(set(flat["ports"]) ^ set(model["ports"])):
            faults.append("%s: %s %s is timed %s only" % (view, key[0], key[1], "flat" if key in flat["ports"] else "in the view"))

        # every port against its bar
        bars = {}
        for key in sorted(set(flat["ports"]) & set(model["ports"])):
            if key[0] not in periods:
                faults.append("%s: %s is timed but has no clock in the SDC" % (view, key[0]))
                continue
            bar = BAR_SHARE * periods[key[0]]
            group = (re.sub(r"\[\d+\]$", "", key[0]), key[1])
            bars[group] = min(bar, bars.get(group, bar))
            difference = model["ports"][key] - flat["ports"][key]
            if difference > bar:
                faults.append("%s: %s %s reads %.1f ps better in the view than flat (%.1f against %.1f), over the bar of %.1f ps" % (
                    view, key[0], key[1], difference, model["ports"][key], flat["ports"][key], bar))

        flat_groups, view_groups = groups(flat["ports"]), groups(model["ports"])
        for key in sorted(set(flat_groups) & set(view_groups)):
            difference = view_groups[key] - flat_groups[key]
            comparison.append("%-14s %-12s %-6s %10.1f %10.1f %9.1f %7.1f%s" % (
                view, key[0], key[1], flat_groups[key], view_groups[key], difference, bars.get(key, float("nan")),
                " *" if difference > bars.get(key, 0.0) else ""))
    comparison.append("* the worst port of the group reads better in the view by more than the bar")

    # pins, outline and TAPS
    lines += constraints + [""] + comparison
    try:
        sections = layout_sections(os.path.join(arguments.work, "pin_check.txt"))
    except ReadbackError as error:
        sections = []
        faults.append(str(error))
    for heading, section_lines, section_faults in sections:
        lines += ["", heading] + section_lines
        faults += section_faults
    lines.append("")
    lines += ["FAIL: %s" % fault for fault in faults]
    lines.append("readback: %s" % ("FAIL, %d faults" % len(faults) if faults else "pass"))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for fault in faults:
        print("FAIL: %s" % fault)
    print("readback: %s, %s" % (arguments.out, "FAIL" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
