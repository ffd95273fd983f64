#!/usr/bin/env python3
"""Crossing report of adair_dpd: every inter-clock endpoint at SS and FF, summarised by crossing structure."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from openroad_sessions import latest_layout, run_sessions  # noqa: E402

DESIGN = "adair_dpd"
CHECK = "crossing_report"
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = ("setup", "hold")
CLOCKS = ("clk_fs", "clk_h", "clk_q", "rsp_clk")
COLUMNS = ("corner", "launch", "capture", "check", "slack", "skew", "endpoint_slack", "startpoint", "endpoint")
LIST_COLUMNS = ("corner", "check", "structure", "launch", "capture", "slack", "skew", "endpoint_slack",
                "startpoint", "endpoint")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


def name_pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_structures(path):
    with open(path, "rb") as file:
        entries = tomllib.load(file).get("structure", [])
    structures = []
    for entry in entries:
        paths = [([name_pattern(name) for name in path["from"]], [name_pattern(name) for name in path["to"]])
                 for path in entry["path"]]
        structures.append({"name": entry["name"], "scheme": entry["scheme"], "paths": paths})
    if not structures:
        raise ValueError("%s lists no structure" % path)
    return structures


def classify(structures, start, end):
    found = []
    for structure in structures:
        for sources, sinks in structure["paths"]:
            if any(p.match(start) for p in sources) and any(p.match(end) for p in sinks):
                found.append(structure["name"])
                break
    return found


def parse_rows(text, corner):
    """Rows of one session, and the lines that could not be read."""
    lines = text.splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        return [], ["header: %s" % (lines[0] if lines else "(empty file)")]
    rows, bad = [], []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        row = dict(zip(COLUMNS, fields))
        if (len(fields) != len(COLUMNS) or row["corner"] != corner or row["check"] not in CHECKS
                or row["launch"] not in CLOCKS or row["capture"] not in CLOCKS or row["launch"] == row["capture"]
                or not NUMBER.match(row["slack"]) or not (row["skew"] == "" or NUMBER.match(row["skew"]))
                or not NUMBER.match(row["endpoint_slack"]) or not row["startpoint"] or not row["endpoint"]):
            bad.append("line %d: %s" % (number, line))
            continue
        row["slack"] = float(row["slack"])
        row["skew"] = float(row["skew"]) if row["skew"] else None
        rows.append(row)
    return rows, bad


def read_pending(path):
    """{key: reason} of the rows that name this check"""
    pending = {}
    if not os.path.exists(path):
        return pending
    for line in open(path):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if words[0].split(":")[1:2] == [CHECK]:
            pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def pending_key(pending, row):
    item = "%s/%s/%s/%s" % (row["corner"], row["launch"], row["capture"], row["check"])
    for key in pending:
        parts = key.split(":", 2)
        pattern = parts[2] if len(parts) > 2 else "*"
        if fnmatch.fnmatchcase(DESIGN, parts[0]) and fnmatch.fnmatchcase(item, pattern):
            return key
    return None


def number(value):
    return "-" if value is None else "%.1f" % value


def summary_lines(structures, rows):
    lines = []
    header = "%-36s %-25s %9s %8s %8s %8s %8s %8s" % ("structure", "clocks", "endpoints", "SS setup", "SS hold",
                                                     "FF setup", "FF hold", "skew")
    lines += [header, "-" * len(header)]
    details = []
    for structure in structures:
        own = [row for row in rows if row["structure"] == structure["name"]]
        pairs = sorted({(row["launch"], row["capture"]) for row in own})
        clocks = ", ".join(sorted({clock for pair in pairs for clock in pair}, key=CLOCKS.index)) or "-"
        endpoints = len({row["endpoint"] for row in own})
        worst = {}
        for row in own:
            key = (row["corner"], row["check"])
            if key not in worst or row["slack"] < worst[key]["slack"]:
                worst[key] = row
        skews = [row for row in own if row["skew"] is not None]
        largest = max(skews, key=lambda row: abs(row["skew"])) if skews else None
        lines.append("%-36s %-25s %9d %8s %8s %8s %8s %8s" % (
            structure["name"], clocks, endpoints,
            *[number(worst[(corner, check)]["slack"]) if (corner, check) in worst else "-"
              for corner, _ in CORNERS for check in CHECKS],
            number(largest["skew"] if largest else None)))

        details += ["", "%s: %s" % (structure["name"], structure["scheme"])]
        details.append("  %d endpoints, %d rows, clock pairs %s" % (
            endpoints, len(own), ", ".join("%s to %s" % pair for pair in pairs) or "none"))
        for corner, label in CORNERS:
            for check in CHECKS:
                row = worst.get((corner, check))
                if row:
                    details.append("  %s %-5s %8s  %s -> %s" % (label, check, number(row["slack"]),
                                                                row["startpoint"], row["endpoint"]))
        if largest:
            label = dict(CORNERS)[largest["corner"]]
            details.append("  largest skew %s ps at %s %s: %s -> %s" % (
                number(largest["skew"]), label, largest["check"], largest["startpoint"], largest["endpoint"]))
    return lines + details


def run(arguments):
    failures = []
    layout = arguments.layout or latest_layout(arguments.flow_dir, ("6_final", "5_route", "4_cts"))
    if not layout or not os.path.exists(layout):
        print("FAIL: no layout with a clock tree in %s" % arguments.flow_dir)
        return 1
    structures = read_structures(arguments.structures)

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossing_report.tcl")
    results = run_sessions(script, layout, [("func", corner) for corner, _ in CORNERS], arguments.out_dir,
                           "crossing", {}, arguments.jobs, arguments.threads)

    # rows of each corner
    rows = []
    for (corner, label), result in zip(CORNERS, results):
        if result["code"] != 0 or not result["report"]:
            failures.append("%s corner missing: %s did not finish (exit %d), see %s%s" % (
                label, result["name"], result["code"], result["log"],
                "".join("\n  " + line for line in result["errors"])))
            continue
        corner_rows, bad = parse_rows(result["report"], corner)
        failures += ["%s rows, unparsed %s" % (label, line) for line in bad]
        if not corner_rows:
            failures.append("%s corner missing: no inter-clock endpoint in %s" % (label, result["name"]))
        for check in CHECKS:
            if corner_rows and not any(row["check"] == check for row in corner_rows):
                failures.append("%s corner has no %s rows" % (label, check))
        rows += corner_rows

    # structure of each row
    for row in rows:
        found = classify(structures, row["startpoint"], row["endpoint"])
        row["structure"] = found[0] if len(found) == 1 else ""
        if not found:
            failures.append("unclassified crossing at %s %s: %s -> %s (%s to %s)" % (
                dict(CORNERS)[row["corner"]], row["check"], row["startpoint"], row["endpoint"],
                row["launch"], row["capture"]))
        elif len(found) > 1:
            failures.append("crossing in %d structures (%s) at %s %s: %s -> %s" % (
                len(found), ", ".join(found), dict(CORNERS)[row["corner"]], row["check"], row["startpoint"],
                row["endpoint"]))

    # slack against the margin
    pending = read_pending(arguments.pending)
    listed = set()
    for row in rows:
        if row["slack"] < arguments.margin:
            key = pending_key(pending, row)
            if key:
                listed.add(key)
            else:
                failures.append("%s %s slack %.1f ps: %s -> %s" % (
                    dict(CORNERS)[row["corner"]], row["check"], row["slack"], row["startpoint"], row["endpoint"]))

    # full list
    os.makedirs(arguments.out_dir, exist_ok=True)
    list_paths = [os.path.join(arguments.out_dir, "crossing_endpoints.tsv")] + arguments.endpoints
    for path in list_paths:
        if os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write("\t".join(LIST_COLUMNS) + "\n")
            for row in rows:
                file.write("\t".join([dict(CORNERS)[row["corner"]], row["check"], row["structure"] or "-",
                                      row["launch"], row["capture"], number(row["slack"]), number(row["skew"]),
                                      row["endpoint_slack"], row["startpoint"], row["endpoint"]]) + "\n")

    # summary
    worst = [row for row in rows if abs(float(row["endpoint_slack"]) - row["slack"]) <= 0.1]
    endpoints = ", ".join("%d at %s" % (len({row["endpoint"] for row in rows if row["corner"] == corner}), label)
                          for corner, label in CORNERS)
    lines = ["Crossing report of %s, written by scripts/crossing_report.py (make crossing-report)" % DESIGN,
             "on the layout of commit %s, run %s." % (arguments.commit or "(not given)",
                                                      arguments.run or "(not given)"),
             "",
             "Layout %s, mode func, one timing session per corner." % layout,
             "An inter-clock endpoint is reached by a path from another clock. Each row of the",
             "full list (%s) is the endpoint's worst path from one other clock at" % os.path.basename(list_paths[0]),
             "one check and corner: %d rows over %d endpoints (%s)." % (
                 len(rows), len({row["endpoint"] for row in rows}), endpoints),
             "In %d rows the path is also the endpoint's worst from any clock (endpoint_slack" % len(worst),
             "within 0.1 ps of the slack), at %d endpoints." % len({row["endpoint"] for row in worst}),
             "Rows are sorted into structures by the register names at both ends, as",
             "scripts/crossing_structures.toml lists them, so an endpoint reached by a data",
             "and a reset crossing counts in both structures.",
             "Slack and skew are in ps. Skew is launch minus capture clock arrival, each the",
             "middle of its early and late arrival, and is blank where a port starts or ends",
             "the path. The report fails on negative slack as well as on an unclassified",
             "crossing, a missing corner or an unparsed row.",
             ""]
    lines += summary_lines(structures, [row for row in rows if row["structure"]])
    lines.append("")
    lines += ["pending: %s" % key for key in sorted(listed)]
    lines += ["FAIL: " + text for text in failures]
    passed = "every crossing classified, every slack at least %.1f ps or pending" % arguments.margin
    lines.append("crossing report: %s" % ("FAIL" if failures else passed))

    report_path = os.path.join(arguments.out_dir, "crossing_report.txt")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("written to %s and %s" % (report_path, ", ".join(list_paths)))
    return 1 if failures else 0


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the latest of the flow)")
    parser.add_argument("--flow-dir", default="build/adair_dpd")
    parser.add_argument("--out-dir", default="build/checks")
    parser.add_argument("--structures", default=os.path.join(here, "crossing_structures.toml"))
    parser.add_argument("--endpoints", action="append", default=[], help="another copy of the full list")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--margin", type=float, default=0.0, help="least slack, ps")
    parser.add_argument("--run", default="", help="run name for the head")
    parser.add_argument("--commit", default="", help="layout commit for the head")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except Exception:
        traceback.print_exc()
        print("FAIL: crossing report crashed")
        print("crossing report: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
