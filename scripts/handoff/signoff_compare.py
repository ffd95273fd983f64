#!/usr/bin/env python3
"""Compares the worst slacks that the hand-off SDC gives with those of a sign-off run of the same layout."""

import argparse
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def worst(path, kinds):
    """{kind: ps} from the 'worst' lines of a table"""
    found = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "worst" and words[1] in kinds:
            found[kinds[words[1]]] = float(words[2])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the hand-off work folder")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--views", required=True, help="MODE_CORNER names")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    arguments = parser.parse_args()

    faults = 0
    print("%-14s %-6s %10s %10s %8s" % ("view", "check", "hand-off", "sign-off", "diff"))
    for view in arguments.views.split():
        mode, corner = view.split("_")
        ours = os.path.join(arguments.work, "check_%s.tsv" % view)
        theirs = os.path.join(arguments.signoff, "timing", mode, CORNERS[corner], "sta.tsv")
        try:
            handoff = worst(ours, {"setup": "setup", "hold": "hold"})
            # The sign-off table gives seconds times 1e9 (ns).
            signoff = {key: value * 1000.0 for key, value in worst(theirs, {"max": "setup", "min": "hold"}).items()}
        except OSError as error:
            print("FAIL: %s" % error)
            faults += 1
            continue
        for check in ("setup", "hold"):
            if check not in handoff or check not in signoff:
                print("FAIL: %s has no worst %s slack in %s" % (view, check, ours if check not in handoff else theirs))
                faults += 1
                continue
            difference = handoff[check] - signoff[check]
            mark = ""
            if abs(difference) > arguments.tolerance:
                mark = " FAIL"
                faults += 1
            print("%-14s %-6s %10.3f %10.3f %8.3f%s" % (view, check, handoff[check], signoff[check], difference, mark))
    print("signoff_compare: %s" % ("FAIL, %d" % faults if faults else "pass, within %.1f ps" % arguments.tolerance))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
