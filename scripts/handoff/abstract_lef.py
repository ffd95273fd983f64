#!/usr/bin/env python3
"""Opens the M7 tracks reserved for the top in the LEF abstract of adair_dpd, and checks them."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from layout_files import Def, Lef, LayoutError  # noqa: E402

LAYER = "M7"


def subtract(box, hole):
    """Parts of box outside hole, as boxes."""
    x1, y1, x2, y2 = box
    h1, h2, h3, h4 = hole
    if h1 >= x2 or h3 <= x1 or h2 >= y2 or h4 <= y1:
        return [box]
    parts = []
    if h1 > x1:
        parts.append((x1, y1, h1, y2))
    if h3 < x2:
        parts.append((h3, y1, x2, y2))
    left, right = max(x1, h1), min(x2, h3)
    if h2 > y1:
        parts.append((left, y1, right, h2))
    if h4 < y2:
        parts.append((left, h4, right, y2))
    return parts


def overlaps(box, hole):
    return box[0] < hole[2] and hole[0] < box[2] and box[1] < hole[3] and hole[1] < box[3]


def open_reservation(lines, holes, units):
    """Cuts the reserved boxes out of every obstruction on the layer."""
    result = []
    in_obs = False
    layer = None
    removed = 0
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif words[:1] == ["END"] and in_obs and len(words) == 1:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == LAYER and words[:1] == ["POLYGON"]:
            raise LayoutError("a polygon obstruction on %s cannot be cut: %s" % (LAYER, line.strip()))
        elif in_obs and layer == LAYER and words[:1] == ["RECT"]:
            values = [v for v in words[1:] if re.match(r"-?[\d.]+$", v)]
            box = tuple(int(round(float(v) * units)) for v in values[-4:])
            parts = [box]
            for hole in holes:
                parts = [piece for part in parts for piece in subtract(part, hole)]
            if parts != [box]:
                removed += 1
                indent = line[:len(line) - len(line.lstrip())]
                for part in parts:
                    result.append("%sRECT  %s ;" % (indent, " ".join("%.3f" % (v / units) for v in part)))
                continue
        result.append(line)
    return result, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the routing blockages")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = Def(arguments.layout)
        units = design.units
        x0, y0 = design.die[0], design.die[1]
        # The abstract's origin is the lower left corner of the die.
        holes = [(b[0] - x0, b[1] - y0, b[2] - x0, b[3] - y0) for b in design.routing_blockages(LAYER)]
        if not holes:
            raise LayoutError("%s has no routing blockage on %s" % (arguments.layout, LAYER))
        lines = open(arguments.raw).read().splitlines()
        lines, cut = open_reservation(lines, holes, units)
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines) + "\n")

        # check
        abstract = Lef([arguments.out])
        blocks = [name for name in abstract.macro_shapes if abstract.is_macro(name)]
        if len(blocks) != 1:
            raise LayoutError("%s holds %d blocks, not one" % (arguments.out, len(blocks)))
        shapes = [tuple(int(round(v * units)) for v in box)
                  for layer, box in abstract.macro_shapes[blocks[0]] if layer == LAYER]
    except (LayoutError, OSError, ValueError) as error:
        print("FAIL: abstract_lef: %s" % error)
        return 1

    covered = [(shape, hole) for shape in shapes for hole in holes if overlaps(shape, hole)]
    reserved = sum(hole[2] - hole[0] for hole in holes) / units
    print("%s: %d reserved boxes on %s, %.3f um wide in all" % (arguments.out, len(holes), LAYER, reserved))
    print("obstructions cut: %d, %s shapes left: %d" % (cut, LAYER, len(shapes)))
    if covered:
        for shape, hole in covered[:10]:
            print("FAIL: %s shape %s over the reserved box %s" % (LAYER, shape, hole))
        print("abstract_lef: FAIL, %d %s shapes over the reservation" % (len(covered), LAYER))
        return 1
    print("abstract_lef: reserved %s tracks free" % LAYER)
    return 0


if __name__ == "__main__":
    sys.exit(main())
