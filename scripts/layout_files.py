"""DEF and LEF reading for the layout checks of adair_dpd."""

import glob
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms/asap7"))
TECH_LEF = os.path.join(PLATFORM_DIR, "lef/asap7_tech_1x_201209.lef")
MACRO_NAMES = ("fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64")


class LayoutError(Exception):
    pass


def platform_lefs():
    lefs = [TECH_LEF]
    lefs += [os.path.join(PLATFORM_DIR, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "SL", "R")]
    lefs += [os.path.join(PLATFORM_DIR, "lef/%s.lef" % name) for name in MACRO_NAMES]
    return lefs


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.sites = {}
        self.layers = {}
        self.vias = {}
        self.macro_shapes = {}
        for path in paths:
            if not os.path.exists(path):
                raise LayoutError("%s is missing" % path)
            self.read(path)

    def read(self, path):
        lines = open(path).read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                index = self.read_layer(words[1], lines, index)
            elif words[0] == "VIA" and len(words) >= 2:
                index = self.read_via(words[1], lines, index)
            elif words[0] == "SITE" and len(words) == 2:
                index = self.read_site(words[1], lines, index)
            elif words[0] == "MACRO" and len(words) == 2:
                index = self.read_macro(words[1], lines, index)

    def read_layer(self, name, lines, index):
        layer = {}
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if len(words) == 2 and words[0] in ("WIDTH", "PITCH", "TYPE", "DIRECTION"):
                layer[words[0]] = words[1]
            elif len(words) == 2 and words[0] == "SPACING" and "SPACING" not in layer:
                layer["SPACING"] = words[1]
        self.layers[name] = layer
        return index

    def read_via(self, name, lines, index):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
        self.vias[name] = shapes
        return index

    def read_site(self, name, lines, index):
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
        return index

    def read_macro(self, name, lines, index):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ").split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if not words:
                continue
            if words[0] == "SIZE":
                self.sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                self.classes[name] = " ".join(words[1:])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                values = [float(v) for v in words[1:] if re.match(r"-?[\d.]+$", v)]
                if words[1:2] == ["MASK"]:
                    values = values[1:]
                if words[0] == "POLYGON":
                    # a polygon counts as its bounding box
                    xs, ys = values[0::2], values[1::2]
                    values = [min(xs), min(ys), max(xs), max(ys)]
                shapes.append((layer, tuple(values[:4])))
        self.macro_shapes[name] = shapes
        return index

    def is_macro(self, master):
        return self.classes.get(master, "").startswith("BLOCK")

    def kind(self, master):
        """macro, tap, fill, decap or cell"""
        if self.is_macro(master):
            return "macro"
        kind = self.classes.get(master, "")
        if kind == "CORE WELLTAP" or kind.startswith("ENDCAP") or master.startswith("TAPCELL"):
            return "tap"
        if master.startswith("DECAP"):
            return "decap"
        if kind == "CORE SPACER" or master.startswith("FILLER"):
            return "fill"
        return "cell"


def section(text, name):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return None
    end = re.search(r"^\s*END\s+%s\b" % name, text[start.end():], re.M)
    if not end:
        raise LayoutError("section %s has no end" % name)
    return text[start.end():start.end() + end.start()]


class Def:
    def __init__(self, path):
        if not os.path.exists(path):
            raise LayoutError("%s is missing" % path)
        self.path = path
        self.text = open(path).read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.text, re.M)
        if not units or not die:
            raise LayoutError("%s has no UNITS or DIEAREA" % path)
        self.units = int(units.group(1))
        self.die = tuple(int(v) for v in die.groups())
        if not re.search(r"^END DESIGN", self.text, re.M):
            raise LayoutError("%s ends before END DESIGN" % path)

    def rows(self):
        pattern = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
        return [(m.group(1), int(m.group(2)), int(m.group(3)), m.group(4), int(m.group(5)), int(m.group(6)),
                 int(m.group(7) or 0), int(m.group(8) or 0)) for m in pattern.finditer(self.text)]

    def components(self):
        """(name, master, status) of every component"""
        text = section(self.text, "COMPONENTS")
        if text is None:
            raise LayoutError("%s has no COMPONENTS" % self.path)
        declared = int(re.search(r"^\s*COMPONENTS\s+(\d+)", self.text, re.M).group(1))
        found = []
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", text):
            status = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)", match.group(3))
            found.append((match.group(1), match.group(2), status.group(1) if status else None))
        if len(found) != declared:
            raise LayoutError("%s declares %d components and holds %d" % (self.path, declared, len(found)))
        return found

    def tracks(self, layer):
        pattern = re.compile(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?"
                             r"LAYER\s+(\S+)", re.M)
        return [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)))
                for m in pattern.finditer(self.text) if m.group(5) == layer]

    def routing_blockages(self, layer):
        text = section(self.text, "BLOCKAGES") or ""
        boxes = []
        for statement in text.split(";"):
            if not re.search(r"-\s+LAYER\s+%s\b" % re.escape(layer), statement):
                continue
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                boxes.append(tuple(int(v) for v in rect))
        return boxes

    def via_shapes(self):
        """{via name: [(layer, (x1, y1, x2, y2))]} of the DEF's own vias, in DEF units"""
        text = section(self.text, "VIAS") or ""
        vias = {}
        for statement in text.split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if not name:
                continue
            shapes = []
            for layer, *values in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             statement):
                shapes.append((layer, tuple(int(v) for v in values)))
            if "+ VIARULE" in statement:
                shapes += generated_via(statement)
            vias[name.group(1)] = shapes
        return vias


def generated_via(statement):
    """Metal shapes of a DEF via given by + VIARULE, around its origin."""
    def numbers(keyword, count):
        match = re.search(r"\+\s*%s\s+" % keyword + r"\s+".join([r"(-?\d+)"] * count), statement)
        return [int(v) for v in match.groups()] if match else None

    layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
    cut = numbers("CUTSIZE", 2)
    spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rowcol = numbers("ROWCOL", 2) or [1, 1]
    origin = numbers("ORIGIN", 2) or [0, 0]
    offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
    if not (layers and cut and spacing and enclosure):
        raise LayoutError("via rule without its sizes: %s" % statement.strip()[:80])
    rows, columns = rowcol
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    shapes = []
    for layer, (ex, ey), (dx, dy) in ((layers.group(1), enclosure[0:2], offset[0:2]),
                                      (layers.group(3), enclosure[2:4], offset[2:4])):
        x = origin[0] + dx
        y = origin[1] + dy
        shapes.append((layer, (x - width // 2 - ex, y - height // 2 - ey, x + width // 2 + ex, y + height // 2 + ey)))
    return shapes


def routing_shapes(design, layer, lef):
    """Every wire and via shape of the DEF's nets and special nets on one layer, as boxes in DEF units.

    Vias are looked up in the DEF's VIAS section first and in the LEF second.
    """
    units = design.units
    via_boxes = {}
    for name, shapes in design.via_shapes().items():
        via_boxes[name] = [box for shape_layer, box in shapes if shape_layer == layer]
    for name, shapes in lef.vias.items():
        if name not in via_boxes:
            via_boxes[name] = [tuple(int(round(v * units)) for v in box) for shape_layer, box in shapes
                               if shape_layer == layer]
    layer_vias = [name for name, boxes in via_boxes.items() if boxes]
    default_width = int(round(float(lef.layers.get(layer, {}).get("WIDTH", 0)) * units))
    if not default_width:
        raise LayoutError("the LEF gives %s no width" % layer)
    rules = nondefault_widths(design, layer)
    boxes = []
    for name in ("SPECIALNETS", "NETS"):
        text = section(design.text, name)
        if text is None:
            continue
        special = name == "SPECIALNETS"
        for statement in text.split(";"):
            if layer not in statement and not any(via in statement for via in layer_vias):
                continue
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
            width = rules.get(rule.group(1), default_width) if rule else default_width
            boxes += statement_shapes(statement, layer, width, via_boxes, special)
    return boxes


def nondefault_widths(design, layer):
    text = section(design.text, "NONDEFAULTRULES") or ""
    widths = {}
    for statement in text.split("\n    -"):
        name = re.search(r"^\s*-?\s*(\S+)", statement)
        width = re.search(r"\+\s*LAYER\s+%s\s+WIDTH\s+(\d+)" % re.escape(layer), statement)
        if name and width:
            widths[name.group(1)] = int(width.group(1))
    return widths


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"}


def statement_shapes(statement, layer, width, via_boxes, special):
    tokens = re.findall(r"\([^)]*\)|\S+", statement)
    boxes = []
    current = None
    wire_width = width
    last = None
    joined = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in KEYWORDS and index < len(tokens):
            if token == "SHIELD":
                index += 1
            current = tokens[index]
            index += 1
            last = None
            wire_width = width
            if special and index < len(tokens) and re.match(r"\d+$", tokens[index]):
                wire_width = int(tokens[index])
                index += 1
            continue
        if token == "+" or current is None:
            continue
        if token in ("SHAPE", "STYLE", "MASK", "TAPERRULE") and index < len(tokens):
            index += 1
            continue
        if token == "VIRTUAL":
            joined = False
            continue
        if token == "RECT" and last is not None and index < len(tokens):
            values = [int(v) for v in re.findall(r"-?\d+", tokens[index])]
            index += 1
            if current == layer and len(values) == 4:
                boxes.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            continue
        if token.startswith("("):
            match = POINT.match(token)
            if not match or (last is None and "*" in match.group(0)):
                continue
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            if last is not None and joined and current == layer:
                half = wire_width // 2
                boxes.append((min(last[0], x) - half, min(last[1], y) - half,
                              max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            joined = True
            continue
        if token in via_boxes and last is not None:
            for box in via_boxes[token]:
                boxes.append((last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
    return boxes


def find_abstracts(flow_dir, design_name="adair_dpd"):
    return sorted(glob.glob(os.path.join(flow_dir, "*.lef")) + glob.glob(os.path.join(flow_dir, "*", design_name + ".lef")))
