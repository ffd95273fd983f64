#!/usr/bin/env python3
"""Clock trees of adair_dpd level by level at SS and FF, against a budget per level."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from openroad_sessions import latest_layout, run_sessions  # noqa: E402

CASES = [("func", "slow"), ("func", "fast")]
DOMAINS = ("clk_fs", "clk_h", "clk_q")
LEVELS = ("root_mux", "root_cell", "trunk", "branches", "leaves", "registers", "macro_gates")
COLUMNS = ("cells", "depth", "arr_min", "arr_mean", "arr_max", "delay_min", "delay_max", "fanout", "span_um")
# arrival and delay bound the latest arrival and the largest delay of a
# level, earliest bounds its earliest arrival from below
BUDGET_KEYS = ("arrival", "delay", "earliest")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
DEPTH = re.compile(r"\d+(-\d+)?$")


class ReportError(Exception):
    pass


def read_budget(path):
    """{(corner, domain, level): {key: value}} from a TOML table [corner.domain] of level = {key = ps}"""
    with open(path, "rb") as file:
        data = tomllib.load(file)
    corners = [corner for _, corner in CASES]
    rows = {}
    for corner, domains in data.items():
        if corner not in corners or not isinstance(domains, dict):
            raise ValueError("[%s] is no corner, only %s" % (corner, ", ".join(corners)))
        for domain, levels in domains.items():
            if domain not in DOMAINS or not isinstance(levels, dict):
                raise ValueError("[%s.%s] is no domain, only %s" % (corner, domain, ", ".join(DOMAINS)))
            for level, limits in levels.items():
                if level not in LEVELS:
                    raise ValueError("%s.%s.%s is no level, only %s" % (corner, domain, level, ", ".join(LEVELS)))
                if not isinstance(limits, dict) or not limits:
                    raise ValueError("%s.%s.%s must be a table of limits" % (corner, domain, level))
                for key, value in limits.items():
                    if key not in BUDGET_KEYS:
                        raise ValueError("%s.%s.%s.%s is no limit, only %s"
                                         % (corner, domain, level, key, ", ".join(BUDGET_KEYS)))
                    if isinstance(value, bool) or not isinstance(value, (int, float)):
                        raise ValueError("%s.%s.%s.%s is not a number" % (corner, domain, level, key))
                rows[(corner, domain, level)] = {key: float(value) for key, value in limits.items()}
    if not rows:
        raise ValueError("no budget row")
    return rows


def value(text, integer=False):
    if text == "-":
        return None
    if not NUMBER.match(text):
        raise ValueError(text)
    return int(text) if integer else float(text)


def parse_report(text, corner):
    """{domain: {"levels": {level: row}, "paths": ..., "feeds": ..., ...}} of one session's report"""
    lines = text.splitlines()
    if not lines or not lines[0].startswith("clock levels, func mode, %s corner, " % corner):
        raise ReportError("head line: %s" % (lines[0] if lines else "(empty report)"))
    domains = {}
    current = None
    closing = None
    notes = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if not words:
                continue
            if words[0] == "domain" and len(words) == 6 and words[1] in DOMAINS and words[1] not in domains:
                current = {"registers": value(words[3], True), "macro_pins": value(words[5], True), "levels": {}}
                domains[words[1]] = current
                current["name"] = words[1]
            elif words[0] == "level" and tuple(words[1:]) == COLUMNS and current:
                pass
            elif words[0] in LEVELS and len(words) == len(COLUMNS) + 1 and current:
                if words[0] in current["levels"] or not (words[2] == "-" or DEPTH.match(words[2])):
                    raise ValueError(line)
                row = {"cells": value(words[1], True), "depth": words[2]}
                for column, text in zip(COLUMNS[2:], words[3:]):
                    row[column] = value(text)
                current["levels"][words[0]] = row
            elif words[0] in ("paths", "feeds") and len(words) >= 3 and current and words[1] == current["name"]:
                current[words[0]] = " ".join(words[2:])
            elif (words[0] == "late" and len(words) == 9 and current and words[1] == current["name"]
                  and words[3::2] == ["gate_in", "delay", "pin"] and all(NUMBER.match(w) for w in words[4::2])):
                current.setdefault("late", []).append(words[2:])
            elif line.startswith(("root mux clock input: ", "cells on two levels: ",
                                  "buffers feeding macro gates alone: ", "sink pins left out: ")):
                notes.append(line)
            elif line == "clock levels func %s: measured" % corner:
                closing = line
            else:
                raise ValueError(line)
        except ValueError:
            raise ReportError("line %d cannot be read: %s" % (number, line))
    if closing is None:
        raise ReportError("no closing line")
    for domain in DOMAINS:
        if domain not in domains:
            raise ReportError("no section for %s" % domain)
        missing = [level for level in LEVELS if level not in domains[domain]["levels"]]
        missing += [part for part in ("paths", "feeds") if part not in domains[domain]]
        if missing:
            raise ReportError("%s lacks %s" % (domain, ", ".join(missing)))
    return {"head": lines[0], "domains": domains, "notes": notes}


def judge(row, limits):
    """(verdict text, met) of one measured row against its budget limits"""
    measured = {"arrival": row["arr_max"], "delay": row["delay_max"], "earliest": row["arr_min"]}
    missed = []
    for key, limit in limits.items():
        figure = measured[key]
        if figure is None:
            missed.append("%s not measured" % key)
        elif key == "earliest" and figure < limit:
            missed.append("earliest %.1f < %g" % (figure, limit))
        elif key != "earliest" and figure > limit:
            missed.append("%s %.1f > %g (+%.1f)" % (key, figure, limit, figure - limit))
    if missed:
        return "missed: " + ", ".join(missed), False
    return "met", True


def budget_text(limits):
    marks = {"arrival": "arr<=", "delay": "dly<=", "earliest": "arr>="}
    return " ".join("%s%g" % (marks[key], limits[key]) for key in BUDGET_KEYS if key in limits)


def show(text):
    return "-" if text is None else "%.1f" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the latest routed or CTS DEF)")
    parser.add_argument("--flow-dir", default="build/adair_dpd")
    parser.add_argument("--out-dir", default="build/checks/levels")
    parser.add_argument("--budget", help="TOML budget: [corner.domain] tables of level = {arrival, delay, ...}")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, at most 4")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session, 1 or 2")
    arguments = parser.parse_args()

    budget = {}
    if arguments.budget:
        try:
            budget = read_budget(arguments.budget)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print("FAIL: budget %s: %s" % (arguments.budget, error))
            return 1
    layout = arguments.layout or latest_layout(arguments.flow_dir)
    if not layout or not os.path.exists(layout):
        print("FAIL: no layout with a clock tree (%s)" % (layout or arguments.flow_dir + "/4_cts.def or later"))
        return 1
    jobs = min(max(arguments.jobs, 1), 4)
    threads = min(max(arguments.threads, 1), 2)

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_levels.tcl")
    print("clock levels on %s" % layout)
    if arguments.budget:
        print("budget %s" % arguments.budget)
    results = run_sessions(script, layout, CASES, arguments.out_dir, "levels", {}, jobs, threads)

    failures = []
    measured = {}
    for (mode, corner), result in zip(CASES, results):
        if result["code"] != 0 or not result["report"]:
            failures.append("%s did not finish (exit %d), see %s%s" % (
                result["name"], result["code"], result["log"],
                "".join("\n  " + line for line in result["errors"])))
            continue
        try:
            measured[corner] = parse_report(result["report"], corner)
        except ReportError as error:
            failures.append("%s: %s" % (result["name"], error))

    checked = 0
    missed = 0
    for _, corner in CASES:
        if corner not in measured:
            continue
        report = measured[corner]
        print()
        print(report["head"])
        for domain in DOMAINS:
            section = report["domains"][domain]
            print()
            print("%s: %d registers, %d macro pins; register paths by tree buffers %s; macro gate feeds %s"
                  % (domain, section["registers"], section["macro_pins"], section["paths"], section["feeds"]))
            print("%-11s %6s %5s %8s %8s %8s %8s %8s %6s %8s  %s" % (
                "level", "cells", "depth", "arr min", "mean", "max", "dly min", "max", "fanout", "span um",
                "budget" if budget else ""))
            for level in LEVELS:
                row = section["levels"][level]
                verdict = ""
                limits = budget.get((corner, domain, level))
                if limits:
                    verdict, met = judge(row, limits)
                    verdict = "%-32s %s" % (budget_text(limits), verdict)
                    checked += 1
                    if not met:
                        missed += 1
                        failures.append("%s %s %s %s" % (corner, domain, level, verdict.split("missed: ", 1)[1]))
                print("%-11s %6d %5s %8s %8s %8s %8s %8s %6s %8s  %s" % (
                    level, row["cells"], row["depth"], show(row["arr_min"]), show(row["arr_mean"]),
                    show(row["arr_max"]), show(row["delay_min"]), show(row["delay_max"]),
                    "-" if row["fanout"] is None else "%d" % row["fanout"], show(row["span_um"]), verdict))
            for gate, _, gate_time, _, delay, _, pin_time in section.get("late", []):
                print("latest macro pin %s ps, gate %s clock pin %s ps, delay %s ps" % (pin_time, gate, gate_time, delay))
        print()
        for note in report["notes"]:
            print(note)

    # A budget row of a corner whose session failed is not measured either.
    for (corner, domain, level) in sorted(budget):
        if corner not in measured:
            failures.append("%s %s %s not measured, the %s session failed" % (corner, domain, level, corner))

    print()
    for text in failures:
        print("FAIL: %s" % text)
    if failures:
        print("clock levels: FAIL, %d budget rows missed of %d checked, %d other failures"
              % (missed, checked, len(failures) - missed))
        return 1
    if budget:
        print("clock levels: every budget row met (%d)" % checked)
    else:
        print("clock levels: measured, no budget given")
    return 0


if __name__ == "__main__":
    sys.exit(main())
