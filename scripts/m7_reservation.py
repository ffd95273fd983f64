#!/usr/bin/env python3
"""Share of the M7 tracks over adair_dpd that no block wire or via touches."""

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Def, Lef, LayoutError, find_abstracts, platform_lefs, routing_shapes  # noqa: E402

LAYER = "M7"


def track_positions(design, lef):
    tracks = design.tracks(LAYER)
    direction = lef.layers.get(LAYER, {}).get("DIRECTION")
    if direction not in ("VERTICAL", "HORIZONTAL"):
        raise LayoutError("the LEF gives %s no direction" % LAYER)
    # Vertical wires sit on the X tracks.
    axis = "X" if direction == "VERTICAL" else "Y"
    found = [track for track in tracks if track[0] == axis]
    if not found:
        raise LayoutError("%s has no %s tracks on %s" % (design.path, axis, LAYER))
    positions = set()
    for _, start, count, step in found:
        positions.update(start + index * step for index in range(count))
    return axis, sorted(positions)


def used_tracks(positions, boxes, axis, clearance):
    """Tracks that a min-width wire could not take without touching or crowding a shape."""
    used = set()
    for box in boxes:
        low, high = (box[0], box[2]) if axis == "X" else (box[1], box[3])
        first = bisect.bisect_right(positions, low - clearance)
        last = bisect.bisect_left(positions, high + clearance)
        used.update(range(first, last))
    return used


def blocked_tracks(positions, boxes, axis):
    covered = set()
    for box in boxes:
        low, high = (box[0], box[2]) if axis == "X" else (box[1], box[3])
        covered.update(range(bisect.bisect_left(positions, low), bisect.bisect_right(positions, high)))
    return covered


def abstract_share(path, positions, axis, design, clearance):
    """Free share of the same tracks by the pins and obstructions of the block's LEF abstract."""
    abstract = Lef([path])
    blocks = [name for name in abstract.macro_shapes if abstract.is_macro(name)]
    if len(blocks) != 1:
        raise LayoutError("%s holds %d blocks, not one" % (path, len(blocks)))
    # The abstract's origin is the lower left corner of the die.
    x0, y0 = design.die[0], design.die[1]
    units = design.units
    boxes = [(x0 + round(box[0] * units), y0 + round(box[1] * units), x0 + round(box[2] * units),
              y0 + round(box[3] * units)) for layer, box in abstract.macro_shapes[blocks[0]] if layer == LAYER]
    used = used_tracks(positions, boxes, axis, clearance)
    return blocks[0], 1.0 - len(used) / len(positions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/adair_dpd/6_final.def")
    parser.add_argument("--abstract", action="append", help="LEF abstract of the block (default: any in the flow folder)")
    parser.add_argument("--flow-dir", default="build/adair_dpd")
    parser.add_argument("--minimum", type=float, default=100.0 / 3, help="least free share, %%")
    arguments = parser.parse_args()

    try:
        lef = Lef(platform_lefs())
        design = Def(arguments.layout)
        components = design.components()
        for master in {master for _, master, _ in components}:
            if any(layer == LAYER for layer, _ in lef.macro_shapes.get(master, [])):
                raise LayoutError("master %s has %s shapes, which this check does not place" % (master, LAYER))
        axis, positions = track_positions(design, lef)
        layer = lef.layers[LAYER]
        units = design.units
        width = int(round(float(layer["WIDTH"]) * units))
        spacing = int(round(float(layer["SPACING"]) * units))
        # A track counts as free only if a wire of the least width on it keeps the least spacing.
        clearance = width // 2 + spacing
        boxes = routing_shapes(design, LAYER, lef)
        used = used_tracks(positions, boxes, axis, clearance)
        blocked = blocked_tracks(positions, design.routing_blockages(LAYER), axis)
        abstracts = arguments.abstract or find_abstracts(arguments.flow_dir)
        abstract_results = [(path,) + abstract_share(path, positions, axis, design, clearance) for path in abstracts]
    except (LayoutError, OSError, ValueError, KeyError) as error:
        print("FAIL: m7_reservation: %s" % error)
        return 1

    total = len(positions)
    free = total - len(used)
    share = 100.0 * free / total
    failures = []
    print("M7 tracks of %s" % design.path)
    print("%-34s %10s %9s" % ("", "tracks", "share %"))
    print("%-34s %10d %9.2f" % ("over the block", total, 100.0))
    print("%-34s %10d %9.2f" % ("under routing blockages", len(blocked), 100.0 * len(blocked) / total))
    print("%-34s %10d %9.2f" % ("touched by a wire or via", len(used), 100.0 * len(used) / total))
    print("%-34s %10d %9.2f" % ("free", free, share))
    print("%-34s %10d %9.2f" % ("under blockages but touched", len(used & blocked), 100.0 * len(used & blocked) / total))
    print("shapes on %s: %d, least free share %.1f%%" % (LAYER, len(boxes), arguments.minimum))
    if share < arguments.minimum:
        failures.append("%.2f%% of the M7 tracks are free, under %.1f%%" % (share, arguments.minimum))
    if used & blocked:
        failures.append("%d tracks under the routing blockages carry a wire or via" % len(used & blocked))
    if not abstracts:
        print("no LEF abstract of the block in %s, so none is checked" % arguments.flow_dir)
    for path, block, abstract_free in abstract_results:
        print("LEF abstract %s (%s): %.2f%% of the M7 tracks free" % (path, block, 100.0 * abstract_free))
        if 100.0 * abstract_free < arguments.minimum:
            failures.append("the abstract %s leaves %.2f%% of the M7 tracks free" % (path, 100.0 * abstract_free))
    for text in failures:
        print("FAIL: " + text)
    print("m7_reservation: %s" % ("FAIL" if failures else "target met"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
