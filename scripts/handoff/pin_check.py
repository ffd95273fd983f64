#!/usr/bin/env python3
"""Checks that the pins of the abstract, the final DEF and the stream agree by name, layer and rectangle,
that these and the Liberty views give one outline, and that the netlist and the stream hold the
correlator of the configuration's TAPS."""

import argparse
import json
import math
import os
import re
import sys

import klayout.db as kdb

ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}
CELL = "adair_dpd"
SUM_MACRO = "fakeregfile_64x64"
LANE = re.compile(r"^\\?u_correlator\.g_lane\[(\d+)\]\.")
TAPS_DEFINE = "ADAIR_DPD_TAPS"
# rtl/adair_dpd.sv without the define
RTL_TAPS = 3


class PinError(Exception):
    pass


def def_pins(path):
    """{name: (use, {(layer, box)})} in DEF units from the die's lower left corner, the units, the
    design's name and the die"""
    text = open(path).read()
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    corners = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not design or not corners:
        raise PinError("%s has no DESIGN or no rectangular DIEAREA" % path)
    die = [int(v) for v in corners.groups()]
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
    return pins, units, design.group(1), die


def lef_pins(path, units):
    """{name: (use, {(layer, box)})} of the one block in the abstract, its name and SIZE in um"""
    pins = {}
    name = use = layer = None
    macros = []
    size = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros.append(words[1] if len(words) > 1 else "")
        elif words[0] == "SIZE" and not name:
            if len(words) != 4 or words[2] != "BY" or size:
                raise PinError("%s: cannot read '%s'" % (path, line.strip()))
            size = (float(words[1]), float(words[3]))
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
    if len(macros) != 1:
        raise PinError("%s holds %d blocks, not one" % (path, len(macros)))
    if not size:
        raise PinError("%s gives the block no SIZE" % path)
    return pins, macros[0], size


def gds_pins(path, units, layer_names):
    """{layer: [box]} of the pin shapes (datatype 251), {layer: [label]} of the labels (datatype 2) on
    them, and the top cell's name, bounding box in um and sum macro count"""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PinError("%s has %d top cells" % (path, len(tops)))
    box = tops[0].dbbox()
    top = (tops[0].name, (box.left, box.bottom, box.right, box.top))
    macros = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                 for instance in tops[0].each_inst() if instance.cell.name == SUM_MACRO)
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
    return shapes, labels, top, macros


def liberty_outline(path):
    """(library, cell, area in um2) of a timing view that holds one cell"""
    text = open(path).read()
    library = re.findall(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    cells = [(match.group(1), match.end()) for match in
             re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text, re.M)]
    if len(library) != 1 or len(cells) != 1:
        raise PinError("%s holds %d libraries and %d cells, not one each" % (path, len(library), len(cells)))
    # the cell's own area, ahead of its first pin or bus
    head = re.split(r"^\s*(?:pin|bus|pg_pin)\s*\(", text[cells[0][1]:], maxsplit=1, flags=re.M)[0]
    area = re.findall(r"^\s*area\s*:\s*([-+\d.eE]+)\s*;", head, re.M)
    if len(area) != 1:
        raise PinError("%s gives cell %s %d areas, not one" % (path, cells[0][0], len(area)))
    return library[0], cells[0][0], float(area[0])


def netlist_contents(path):
    """(module, {master: instances}, {lane: instances}) of a flat netlist, every statement read"""
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise PinError("%s holds %d modules, not one" % (path, len(modules)))
    masters = {}
    lanes = {}
    for number, statement in enumerate(text.split(";"), 1):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("module", "input", "output", "inout", "wire", "assign",
                                                            "endmodule"):
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not instance:
            raise PinError("%s: cannot read statement %d, '%s'" % (path, number, statement[:120]))
        masters[instance.group(1)] = masters.get(instance.group(1), 0) + 1
        lane = LANE.match(instance.group(2))
        if lane:
            lanes[int(lane.group(1))] = lanes.get(int(lane.group(1)), 0) + 1
    return modules[0], masters, lanes


def design_taps(path):
    """TAPS of a design description, and where it came from"""
    defines = json.load(open(path)).get("defines", {})
    if TAPS_DEFINE not in defines:
        return RTL_TAPS, "%s (no %s define, so the RTL default)" % (path, TAPS_DEFINE)
    value = str(defines[TAPS_DEFINE])
    if not re.match(r"[1-9]\d*$", value):
        raise PinError("%s: %s is '%s', no number of taps" % (path, TAPS_DEFINE, value))
    return int(value), "%s (%s=%s)" % (path, TAPS_DEFINE, value)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="a Liberty view, once for each")
    parser.add_argument("--design", required=True, help="the configuration's design description, for TAPS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # GDS layer numbers of the metals, as the platform's layer map gives them
    layer_names = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
    faults = []
    try:
        design, units, design_name, die = def_pins(arguments.layout)
        abstract, abstract_name, abstract_size = lef_pins(arguments.lef, units)
        shapes, labels, gds_top, gds_macros = gds_pins(arguments.gds, units, layer_names)
        views = [(os.path.basename(path), liberty_outline(path)) for path in arguments.lib]
        module, masters, lanes = netlist_contents(arguments.netlist)
        taps, taps_source = design_taps(arguments.design)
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

    # outline
    # Every view must give the DEF's die to one DEF unit, and the Liberty
    # area the die's area to one unit on the width and on the height.
    digits = math.ceil(math.log10(units))
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    tolerance = 1.0 / units
    outline_faults = []
    rows = [("DEF DIEAREA", design_name, width, height), ("LEF SIZE", abstract_name) + abstract_size,
            ("GDS top cell", gds_top[0], gds_top[1][2] - gds_top[1][0], gds_top[1][3] - gds_top[1][1])]
    if abs(gds_top[1][0] - die[0] / units) > tolerance or abs(gds_top[1][1] - die[1] / units) > tolerance:
        outline_faults.append("the stream's top cell starts at (%g, %g), the DEF's die at (%g, %g)" % (
            gds_top[1][0], gds_top[1][1], die[0] / units, die[1] / units))
    label = max(len("Liberty " + library) for _, (library, _, _) in views) + 1
    outline = ["outline in um, against the final DEF's DIEAREA to one DEF unit (%g um)" % tolerance,
               "%-*s %-12s %10s %10s %12s" % (label, "view", "cell", "width", "height", "area")]
    for view, cell, view_width, view_height in rows:
        outline.append("%-*s %-12s %10.*f %10.*f %12.*f" % (label, view, cell, digits, view_width, digits, view_height,
                                                            digits, view_width * view_height))
        if abs(view_width - width) > tolerance or abs(view_height - height) > tolerance:
            outline_faults.append("%s is %.*f by %.*f um, the DEF's die %.*f by %.*f" % (
                view, digits, view_width, digits, view_height, digits, width, digits, height))
    for file, (library, cell, area) in views:
        outline.append("%-*s %-12s %10s %10s %12.*f" % (label, "Liberty " + library, cell, "-", "-", digits, area))
        if library != os.path.splitext(file)[0]:
            outline_faults.append("%s holds library %s" % (file, library))
        if abs(area - width * height) > (width + height) * tolerance:
            outline_faults.append("%s gives an area of %.*f um2, the DEF's die %.*f" % (
                file, digits, area, digits, width * height))
    for view, cell in [(row[0], row[1]) for row in rows] + [(file, view[1]) for file, view in views] + [
            ("netlist", module)]:
        if cell != CELL:
            outline_faults.append("the %s names the block %s, not %s" % (view, cell, CELL))

    # correlator lanes and sum macros
    taps_faults = []
    found_lanes = " ".join(str(lane) for lane in sorted(lanes)) or "none"
    expected_lanes = " ".join(str(lane) for lane in range(taps))
    taps_rows = [("netlist", "%s instances" % SUM_MACRO, str(masters.get(SUM_MACRO, 0)), str(2 * taps)),
                 ("GDS", "%s instances" % SUM_MACRO, str(gds_macros), str(2 * taps)),
                 ("netlist", "instances in u_correlator.g_lane[%d]" % (taps - 1), str(lanes.get(taps - 1, 0)),
                  "at least 1"),
                 ("netlist", "instances in u_correlator.g_lane[%d]" % taps, str(lanes.get(taps, 0)), "0"),
                 ("netlist", "lanes of u_correlator.g_lane[N]", found_lanes, expected_lanes)]
    if masters.get(SUM_MACRO, 0) != 2 * taps:
        taps_faults.append("the netlist holds %d %s instances, %d at TAPS = %d" % (
            masters.get(SUM_MACRO, 0), SUM_MACRO, 2 * taps, taps))
    if gds_macros != 2 * taps:
        taps_faults.append("the stream holds %d %s instances, %d at TAPS = %d" % (gds_macros, SUM_MACRO, 2 * taps, taps))
    if not lanes.get(taps - 1):
        taps_faults.append("the netlist has no instance in u_correlator.g_lane[%d]" % (taps - 1))
    if lanes.get(taps):
        taps_faults.append("the netlist has %d instances in u_correlator.g_lane[%d], beyond TAPS = %d" % (
            lanes[taps], taps, taps))
    if found_lanes != expected_lanes:
        taps_faults.append("the netlist has correlator lanes %s, %s at TAPS = %d" % (found_lanes, expected_lanes, taps))
    correlator = ["TAPS %d from %s" % (taps, taps_source),
                  "%-8s %-40s %10s %12s" % ("view", "count", "found", "expected")]
    correlator += ["%-8s %-40s %10s %12s" % row for row in taps_rows]

    shape_count = sum(len(boxes) for _, boxes in design.values())
    sections = [(["pins %d, shapes %d, compared in the DEF, the abstract and the stream" % (len(design), shape_count)],
                 faults, "pin_check"),
                (outline, outline_faults, "outline_check"),
                (correlator, taps_faults, "taps_check")]
    with open(arguments.out, "w") as out:
        for lines, section_faults, name in sections:
            for line in lines:
                out.write(line + "\n")
            for fault in section_faults:
                out.write("FAIL: %s\n" % fault)
            out.write("%s: %s\n" % (name, "FAIL, %d faults" % len(section_faults) if section_faults else "pass"))
    for fault in (faults[:20] + outline_faults + taps_faults):
        print("FAIL: %s" % fault)
    print("pin_check: %d pins, %d shapes, %s" % (len(design), shape_count, "%d faults" % len(faults) if faults else "pass"))
    print("outline_check: %.*f by %.*f um in %d views, %s" % (
        digits, width, digits, height, len(rows) + len(views), "%d faults" % len(outline_faults) if outline_faults else "pass"))
    print("taps_check: TAPS %d, %s" % (taps, "%d faults" % len(taps_faults) if taps_faults else "pass"))
    return 1 if faults or outline_faults or taps_faults else 0


if __name__ == "__main__":
    sys.exit(main())
