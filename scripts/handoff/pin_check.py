#!/usr/bin/env python3
"""Checks that the pins of the abstract, the final DEF and the stream agree by name, layer and rectangle."""

import argparse
import re
import sys

import klayout.db as kdb

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}


class PinError(Exception):
    pass


def def_pins(path):
    """{name: (use, {(layer, box)})} in DEF units from the die's lower left corner, and the units"""
    text = open(path).read()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise PinError("%s has no PINS" % path)
    pins = {}
    for statement in section.group(2).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", statement)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        boxes = set()
        # each PORT carries its shapes and then its placement
        for port in re.split(r"\+\s+PORT\b", statement)[1:]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place or place.group(3) not in ORIENTATIONS:
                raise PinError("pin %s has no placement that the check reads" % name.group(1))
            x, y = int(place.group(1)), int(place.group(2))
            a, b, c, d = ORIENTATIONS[place.group(3)]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [(a * int(px) + b * int(py), c * int(px) + d * int(py)) for px, py in ((x1, y1), (x2, y2))]
                xs = sorted(x + cx - die[0] for cx, _ in corners)
                ys = sorted(y + cy - die[1] for _, cy in corners)
                boxes.add((layer, (xs[0], ys[0], xs[1], ys[1])))
        if not boxes:
            raise PinError("pin %s has no shapes in the DEF" % name.group(1))
        pins[name.group(1)] = (use.group(1) if use else "SIGNAL", boxes)
    declared = int(section.group(1))
    if len(pins) != declared:
        raise PinError("%s declares %d pins and holds %d" % (path, declared, len(pins)))
    return pins, units


def lef_pins(path, units):
    """{name: (use, {(layer, box)})} of the one block in the abstract"""
    pins = {}
    name = use = layer = None
    macros = 0
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "PIN":
            name, use, layer = words[1], "SIGNAL", None
            pins[name] = (use, set())
        elif name and words[0] == "USE":
            pins[name] = (words[1], pins[name][1])
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            values = [v for v in words[1:] if re.match(r"-?[\d.]+$", v)][-4:]
            pins[name][1].add((layer, tuple(int(round(float(v) * units)) for v in values)))
        elif name and words[0] == "POLYGON":
            raise PinError("pin %s is a polygon, which the check does not compare" % name)
        elif name and words[:2] == ["END", name]:
            name = None
    if macros != 1:
        raise PinError("%s holds %d blocks, not one" % (path, macros))
    return pins


def gds_pins(path, units, layer_names):
    """{name: {(layer, box)}} from the pin shapes (datatype 251) and the labels (datatype 2) on them"""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PinError("%s has %d top cells" % (path, len(tops)))
    scale = layout.dbu * units
    shapes = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_names or info.datatype not in (2, 251):
            continue
        layer = layer_names[info.layer]
        for shape in tops[0].shapes(index).each():
            if info.datatype == 251 and (shape.is_box() or shape.is_polygon()):
                box = shape.bbox()
                if shape.is_polygon() and not shape.polygon.is_box():
                    raise PinError("a pin shape on %s is no rectangle" % layer)
                shapes.setdefault(layer, []).append(tuple(int(round(v * scale)) for v in (box.left, box.bottom, box.right, box.top)))
            elif info.datatype == 2 and shape.is_text():
                labels.setdefault(layer, []).append((shape.text.string, shape.text.x * scale, shape.text.y * scale))
    return shapes, labels


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # GDS layer numbers of the metals, as the platform's layer map gives them
    layer_names = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
    faults = []
    try:
        design, units = def_pins(arguments.layout)
        abstract = lef_pins(arguments.lef, units)
        shapes, labels = gds_pins(arguments.gds, units, layer_names)
    except (PinError, OSError, ValueError, AttributeError) as error:
        print("FAIL: pin_check: %s" % error)
        return 1

    # names
    for name in sorted(set(design) ^ set(abstract)):
        faults.append("%s is in the %s only" % (name, "DEF" if name in design else "abstract"))

    # shapes of each pin
    for name in sorted(set(design) & set(abstract)):
        use, boxes = design[name]
        if abstract[name][0] != use:
            faults.append("%s is %s in the DEF and %s in the abstract" % (name, use, abstract[name][0]))
        for layer, box in sorted(boxes - abstract[name][1]):
            faults.append("%s: %s %s of the DEF is not in the abstract" % (name, layer, box))
        for layer, box in sorted(abstract[name][1] - boxes):
            faults.append("%s: %s %s of the abstract is not in the DEF" % (name, layer, box))

    # stream: each pin shape once, under a label of its own pin
    expected = {}
    for name, (use, boxes) in design.items():
        for layer, box in boxes:
            expected.setdefault((layer, box), set()).add(name)
    streamed = {(layer, box) for layer, boxes in shapes.items() for box in boxes}
    for layer, box in sorted(set(expected) - streamed):
        faults.append("%s: %s %s of the DEF has no pin shape in the stream" % ("/".join(sorted(expected[(layer, box)])), layer, box))
    for layer, box in sorted(streamed - set(expected)):
        faults.append("stream: pin shape %s %s is no pin of the DEF" % (layer, box))
    labelled = set()
    for layer, texts in labels.items():
        for text, x, y in texts:
            hits = [(layer, box) for box in shapes.get(layer, []) if inside((x, y), box)]
            if not any(text in expected.get(hit, ()) for hit in hits):
                faults.append("stream: label %s on %s at (%.0f, %.0f) is on no shape of that pin" % (text, layer, x, y))
            labelled.add(text)
    for name in sorted(set(design) - labelled):
        faults.append("stream: %s has no label" % name)

    shape_count = sum(len(boxes) for _, boxes in design.values())
    with open(arguments.out, "w") as out:
        out.write("pins %d, shapes %d, compared in the DEF, the abstract and the stream\n" % (len(design), shape_count))
        for fault in faults:
            out.write("FAIL: %s\n" % fault)
        out.write("pin_check: %s\n" % ("FAIL, %d faults" % len(faults) if faults else "pass"))
    for fault in faults[:20]:
        print("FAIL: %s" % fault)
    print("pin_check: %d pins, %d shapes, %s" % (len(design), shape_count, "%d faults" % len(faults) if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
