#!/usr/bin/env python3
"""Threshold-voltage shares of the standard cells of adair_dpd, from a DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, Lef, LayoutError, platform_lefs  # noqa: E402
from openroad_sessions import latest_layout  # noqa: E402

# ASAP7 names the flavour in the last letters of the master
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))


def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the latest of the flow)")
    parser.add_argument("--flow-dir", default="build/adair_dpd")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share, %%")
    arguments = parser.parse_args()

    layout = arguments.layout or latest_layout(arguments.flow_dir, ("6_final", "5_route", "4_cts", "3_place"))
    try:
        if not layout:
            raise LayoutError("no layout DEF in %s" % arguments.flow_dir)
        lef = Lef(platform_lefs())
        design = Def(layout)
        components = design.components()
    except (LayoutError, OSError, ValueError) as error:
        print("FAIL: vt_share: %s" % error)
        return 1

    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "other": 0}
    unknown = set()
    for _, master, _ in components:
        if master not in lef.classes:
            unknown.add(master)
            continue
        if lef.kind(master) != "cell":
            continue
        counts[flavour(master)] += 1
    total = sum(counts.values())

    failures = []
    if unknown:
        failures.append("%d masters are in no LEF: %s" % (len(unknown), " ".join(sorted(unknown)[:5])))
    if not total:
        failures.append("no standard cell in %s" % layout)
    print("threshold voltages of %s" % layout)
    print("%-6s %8s %8s" % ("", "cells", "share %"))
    for name in ("LVT", "SLVT", "RVT", "other"):
        print("%-6s %8d %8.2f" % (name, counts[name], 100.0 * counts[name] / total if total else 0.0))
    print("%-6s %8d" % ("all", total))
    print("taps, fill, decap and macros are left out; SLVT limit %.1f%%" % arguments.slvt_limit)
    if total and 100.0 * counts["SLVT"] / total > arguments.slvt_limit:
        failures.append("SLVT share %.2f%% is over %.1f%%" % (100.0 * counts["SLVT"] / total, arguments.slvt_limit))
    for text in failures:
        print("FAIL: " + text)
    print("vt_share: %s" % ("FAIL" if failures else "target met"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
