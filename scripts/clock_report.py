#!/usr/bin/env python3
"""Clock insertion, skew and crossing arrivals of adair_dpd, one openroad session per mode and corner."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from openroad_sessions import latest_layout, run_sessions  # noqa: E402

CASES = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the latest routed or CTS DEF)")
    parser.add_argument("--flow-dir", default="build/adair_dpd")
    parser.add_argument("--out-dir", default="build/checks")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--case", action="append", metavar="MODE:CORNER",
                        help="run only this mode and corner, e.g. func:slow (default: all four)")
    parser.add_argument("--insertion-fs", type=float, default=380.0, help="clk_fs insertion limit, ps")
    parser.add_argument("--insertion-divided", type=float, default=450.0, help="clk_h and clk_q insertion limit, ps")
    parser.add_argument("--skew", type=float, default=60.0, help="skew limit within a domain, ps")
    parser.add_argument("--crossing", type=float, default=60.0, help="arrival difference limit at crossings, ps")
    parser.add_argument("--slew", type=float, default=320.0, help="clock-pin slew limit, ps")
    parser.add_argument("--gate-delay", type=float, default=90.0, help="budget from a macro gate's clock pin to its macro's, ps")
    arguments = parser.parse_args()

    layout = arguments.layout or latest_layout(arguments.flow_dir)
    if not layout or not os.path.exists(layout):
        print("FAIL: no layout with a clock tree (%s)" % (layout or arguments.flow_dir + "/4_cts.def or later"))
        return 1
    cases = CASES
    if arguments.case:
        cases = [tuple(case.split(":", 1)) for case in arguments.case]
        unknown = [":".join(case) for case in cases if case not in CASES]
        if unknown:
            print("FAIL: no such case %s, only %s" % (", ".join(unknown), ", ".join(":".join(c) for c in CASES)))
            return 1
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
    settings = {
        "LIMIT_INSERTION_FS": arguments.insertion_fs,
        "LIMIT_INSERTION_DIVIDED": arguments.insertion_divided,
        "LIMIT_SKEW": arguments.skew,
        "LIMIT_CROSSING": arguments.crossing,
        "LIMIT_SLEW": arguments.slew,
        "BUDGET_MACRO_GATE": arguments.gate_delay,
    }
    print("clock report on %s" % layout)
    results = run_sessions(script, layout, cases, arguments.out_dir, "clock", settings, arguments.jobs)

    missed = []
    for result in results:
        print()
        if result["code"] in (0, 1) and result["report"]:
            print(result["report"].rstrip())
            if result["code"]:
                missed.append(result["name"])
        else:
            print("FAIL: %s did not finish (exit %d), see %s" % (result["name"], result["code"], result["log"]))
            for line in result["errors"]:
                print("  " + line)
            missed.append(result["name"])
    print()
    if missed:
        print("clock report: FAIL in %s" % ", ".join(missed))
        return 1
    print("clock report: every target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
