#!/usr/bin/env python3
"""Core utilization of adair_dpd from a placed or final DEF and the platform LEFs."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, Lef, LayoutError, platform_lefs  # noqa: E402


def core_box(design, lef):
    """Bounding box of the rows, in microns."""
    rows = design.rows()
    if not rows:
        raise LayoutError("%s has no rows" % design.path)
    boxes = []
    for site, x, y, orient, across, up, step_x, step_y in rows:
        if site not in lef.sites:
            raise LayoutError("site %s is in no LEF" % site)
        width, height = lef.sites[site]
        units = design.units
        x2 = x + (across - 1) * step_x + width * units
        y2 = y + (up - 1) * step_y + height * units
        boxes.append((x, y, x2, y2))
    x1 = min(box[0] for box in boxes)
    y1 = min(box[1] for box in boxes)
    x2 = max(box[2] for box in boxes)
    y2 = max(box[3] for box in boxes)
    return tuple(value / design.units for value in (x1, y1, x2, y2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/adair_dpd/3_place.def")
    parser.add_argument("--target", type=float, default=61.0, help="planned utilization, %%")
    parser.add_argument("--band", type=float, default=2.0, help="allowed distance from the target, points")
    arguments = parser.parse_args()

    try:
        lef = Lef(platform_lefs())
        design = Def(arguments.layout)
        components = design.components()
        x1, y1, x2, y2 = core_box(design, lef)
    except (LayoutError, OSError, ValueError) as error:
        print("FAIL: utilization: %s" % error)
        return 1

    areas = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0, "decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    unknown = sorted({master for _, master, _ in components if master not in lef.sizes})
    unplaced = [name for name, _, status in components if status in (None, "UNPLACED")]
    for _, master, _ in components:
        if master in unknown:
            continue
        width, height = lef.sizes[master]
        kind = lef.kind(master)
        areas[kind] += width * height
        counts[kind] += 1
    core = (x2 - x1) * (y2 - y1)
    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilization = 100.0 * used / core

    print("utilization of %s" % design.path)
    print("%-28s %8s %12s" % ("", "count", "area um2"))
    print("%-28s %8s %12.1f" % ("core (%.2f x %.2f um)" % (x2 - x1, y2 - y1), "", core))
    print("%-28s %8d %12.1f" % ("standard cells", counts["cell"], areas["cell"]))
    print("%-28s %8d %12.1f" % ("taps", counts["tap"], areas["tap"]))
    print("%-28s %8d %12.1f" % ("macros", counts["macro"], areas["macro"]))
    print("%-28s %8d %12.1f" % ("fill and decap, left out", counts["fill"] + counts["decap"], areas["fill"] + areas["decap"]))
    print("standard cells exclude taps, fill and decap; utilization counts cells, taps and macros")
    print("utilization %.2f%%, target %.1f%%, difference %+.2f points, band +/- %.1f"
          % (utilization, arguments.target, utilization - arguments.target, arguments.band))

    failures = []
    if unknown:
        failures.append("%d masters are in no LEF: %s" % (len(unknown), " ".join(unknown[:5])))
    if unplaced:
        failures.append("%d components are not placed, first %s" % (len(unplaced), unplaced[0]))
    if abs(utilization - arguments.target) > arguments.band:
        failures.append("utilization %.2f%% is outside %.1f +/- %.1f" % (utilization, arguments.target, arguments.band))
    for text in failures:
        print("FAIL: " + text)
    print("utilization: %s" % ("FAIL" if failures else "target met"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
