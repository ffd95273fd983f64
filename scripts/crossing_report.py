#!/usr/bin/env python3
"""Hand-off crossing report of adair_dpd: worst slack of every inter-clock path group at each corner."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from openroad_sessions import latest_layout, run_sessions  # noqa: E402

DESIGN = "adair_dpd"
CHECK = "crossing_report"
COLUMNS = ("corner", "launch", "capture", "check", "endpoints", "slack", "skew", "startpoint", "endpoint")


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


def pending_reason(pending, row):
    item = "%s/%s/%s/%s" % (row["corner"], row["launch"], row["capture"], row["check"])
    for key, reason in pending.items():
        parts = key.split(":", 2)
        pattern = parts[2] if len(parts) > 2 else "*"
        if fnmatch.fnmatchcase(DESIGN, parts[0]) and fnmatch.fnmatchcase(item, pattern):
            return key, reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the latest of the flow)")
    parser.add_argument("--flow-dir", default="build/adair_dpd")
    parser.add_argument("--out-dir", default="build/checks")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--margin", type=float, default=0.0, help="least slack, ps")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    layout = arguments.layout or latest_layout(arguments.flow_dir, ("6_final", "5_route", "4_cts"))
    if not layout or not os.path.exists(layout):
        print("FAIL: no layout with a clock tree in %s" % arguments.flow_dir)
        return 1
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossing_report.tcl")
    results = run_sessions(script, layout, [("func", "slow"), ("func", "fast")], arguments.out_dir,
                           "crossing", {}, arguments.jobs)

    rows = []
    failures = []
    for result in results:
        lines = result["report"].splitlines()
        if result["code"] != 0 or not lines or tuple(lines[0].split("\t")) != COLUMNS:
            failures.append("%s did not finish (exit %d), see %s%s" % (
                result["name"], result["code"], result["log"], "".join("\n  " + line for line in result["errors"])))
            continue
        rows += [dict(zip(COLUMNS, line.split("\t"))) for line in lines[1:]]
    if not failures and not rows:
        failures.append("no inter-clock path at any corner")

    pending = read_pending(arguments.pending)
    lines = ["Crossing report of %s" % DESIGN, "",
             "Layout %s, mode func, one timing session per corner." % layout,
             "Slack and skew are in ps. Skew is launch minus capture clock arrival on the worst path,",
             "each the middle of its early and late arrival.", ""]
    header = "%-6s %-8s %-8s %-6s %9s %9s %8s  %s" % ("corner", "launch", "capture", "check", "endpoints",
                                                      "slack", "skew", "worst path")
    lines += [header, "-" * len(header)]
    for row in rows:
        status = ""
        if float(row["slack"]) < arguments.margin:
            listed = pending_reason(pending, row)
            if listed:
                status = "  (pending: %s)" % listed[0]
            else:
                failures.append("%s %s to %s %s slack %s ps at %s" % (row["corner"], row["launch"], row["capture"],
                                                                     row["check"], row["slack"], row["endpoint"]))
        lines.append("%-6s %-8s %-8s %-6s %9s %9s %8s  %s -> %s%s" % (
            row["corner"], row["launch"], row["capture"], row["check"], row["endpoints"], row["slack"],
            row["skew"] or "-", row["startpoint"], row["endpoint"], status))
    lines.append("")
    lines += ["FAIL: " + text for text in failures]
    lines.append("crossing report: %s" % ("FAIL" if failures else
                                          "every slack at least %.1f ps or pending" % arguments.margin))

    os.makedirs(arguments.out_dir, exist_ok=True)
    report_path = os.path.join(arguments.out_dir, "crossing_report.txt")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("written to %s" % report_path)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
