#!/usr/bin/env python3
"""Placed cells of adair_dpd by origin: kept from synthesis or added by a layout step."""

import argparse
import re
import sys

# name prefixes of the cells that layout steps add, first match wins
ORIGINS = (
    ("tap cells", r"TAP_"),
    ("end caps", r"PHY_EDGE_ROW_"),
    ("fillers and decaps", r"(FILLER_|DECAP_)"),
    ("clock tree buffers", r"(clk(buf|load|inv)_|clk_fs_root\d+$|clk_[hq]_root_delay_)"),
    ("macro gate pad buffers", r"macro_gate_(eco_)?pad_"),
    ("scan-enable tree", r"scan_en_tree_"),
    ("port buffers", r"(input|output)\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("setup repair: rebuffering", r"rebuffer\d+$"),
    ("setup repair: gate remapping", r"remap\d+$"),
    ("slew and load repair", r"(load_slew|max_cap|max_length|wire)\d+$"),
    ("split and cloned gates", r"(split|clone)\d+$"),
)
NOT_PLACED = ("tap cells", "end caps", "fillers and decaps")


def synthesis_names(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*|\\\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            names.add(match.group(2).lstrip("\\"))
    return names


def components(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            yield words[1].replace("\\", ""), words[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesis netlist")
    parser.add_argument("--def", dest="layout", required=True, help="layout DEF")
    parser.add_argument("--macros", default="fakeram_256x64,fakeregfile_64x64,fakeram7_128x64")
    arguments = parser.parse_args()

    macros = set(arguments.macros.split(","))
    kept_names = synthesis_names(arguments.synth)
    if not kept_names:
        print("FAIL: no cell instances read from %s" % arguments.synth)
        return 1

    counts = {}
    placed = 0
    for name, master in components(arguments.layout):
        if master in macros:
            origin = "macros"
        elif name in kept_names:
            origin = "synthesis cells"
        elif master.startswith(("TIEHI", "TIELO")):
            origin = "tie cells, one per load"
        else:
            origin = next((label for label, prefix in ORIGINS if re.match(prefix, name)), None)
            if origin is None:
                print("FAIL: no origin for %s (%s)" % (name, master))
                return 1
        counts[origin] = counts.get(origin, 0) + 1
        if origin not in NOT_PLACED and origin != "macros":
            placed += 1

    if not placed:
        print("FAIL: no placed cells in %s" % arguments.layout)
        return 1
    print("%-32s %9s" % ("origin", "cells"))
    for label in ["synthesis cells"] + [label for label, _ in ORIGINS] + ["tie cells, one per load", "macros"]:
        if label in counts:
            print("%-32s %9d" % (label, counts[label]))
    print("%-32s %9d" % ("placed standard cells", placed))
    print("%-32s %9d" % ("synthesis cells not in the layout", len(kept_names) - counts.get("synthesis cells", 0)
                         - counts.get("macros", 0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
