#!/usr/bin/env python3
"""Sums up the read-back of the hand-off views, and compares each Liberty view with the flat block."""

import argparse
import os
import re
import sys

# A view that differs from the flat block by more than this is marked in the summary.
MARK_PS = 10.0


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


def groups(ports):
    """{(port group, check): worst slack}, a bus counting as one group"""
    found = {}
    for (port, check), slack in ports.items():
        key = (re.sub(r"\[\d+\]$", "", port), check)
        found[key] = min(slack, found.get(key, slack))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True, help="MODE_CORNER names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = ["Read-back of the hand-off views of adair_dpd, written by scripts/handoff/readback.py", ""]
    faults = []
    constraints = ["constraints (SDC, netlist and SPEF in a plain session)",
                   "%-14s %9s %12s %11s %12s" % ("view", "warnings", "setup ps", "hold ps", "unannotated")]
    comparison = ["views against the flat block, worst slack of each port group in ps (view minus flat)",
                  "%-14s %-12s %-6s %10s %10s %9s" % ("view", "ports", "check", "flat", "view", "diff")]
    for view in arguments.views.split():
        try:
            flat = read_table(os.path.join(arguments.work, "check_%s.tsv" % view))
            model = read_table(os.path.join(arguments.work, "view_%s.tsv" % view))
        except ReadbackError as error:
            faults.append(str(error))
            continue
        if flat.get("warnings", -1) != 0:
            faults.append("%s: the SDC gave %s warnings" % (view, flat.get("warnings", "unknown")))
        constraints.append("%-14s %9d %12.3f %11.3f %12d" % (view, flat.get("warnings", -1), flat["setup"], flat["hold"],
                                                              flat.get("unannotated", -1)))
        for key in sorted(set(flat["ports"]) ^ set(model["ports"])):
            faults.append("%s: %s %s is timed %s only" % (view, key[0], key[1], "flat" if key in flat["ports"] else "in the view"))
        flat_groups, view_groups = groups(flat["ports"]), groups(model["ports"])
        for key in sorted(set(flat_groups) & set(view_groups)):
            difference = view_groups[key] - flat_groups[key]
            comparison.append("%-14s %-12s %-6s %10.1f %10.1f %9.1f%s" % (
                view, key[0], key[1], flat_groups[key], view_groups[key], difference,
                " *" if abs(difference) > MARK_PS else ""))
    comparison.append("* differs by more than %.0f ps" % MARK_PS)

    pins = os.path.join(arguments.work, "pin_check.txt")
    pin_lines = open(pins).read().splitlines() if os.path.isfile(pins) else []
    if not pin_lines or pin_lines[-1] != "pin_check: pass":
        faults.append("pin check did not pass (%s)" % pins)

    lines += constraints + [""] + comparison + ["", "pins"] + pin_lines + [""]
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
