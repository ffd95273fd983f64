#!/usr/bin/env python3
"""Placement picture of adair_dpd from a DEF, with the standard cells coloured by unit."""

import argparse
import collections
import glob
import os
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    print("FAIL: this script needs the klayout module (run it with $PYTHON_EXE)")
    sys.exit(1)

# unit prefixes of the flat netlist
UNITS = [
    ("actuator", "#2f6fd0", ("u_actuator", "u_coef_bank")),
    ("correlation engine", "#f08a1c", ("u_correlator",)),
    ("aligner", "#2ea043", ("u_aligner",)),
    ("solver", "#d62f2f", ("u_solver",)),
    ("capture", "#8e5bc7", ("u_capture",)),
    ("ingress and control", "#26b3c4", ("u_ingress", "u_control")),
    ("clock generation and tree", "#000000", ("u_clkgen", "u_rstgen")),
]
OTHER = ("other", "#a0a0a0")
MACRO_FILL = "#e6e6e6"
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_fs_root)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TAP_|PHY_)")

# A net with more pins than this (scan enable, resets) says little about
# where a buffer belongs, so it is left out of the attribution.
WIDE_NET = 64


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """die box, components {name: (master, x, y, orient)} and nets [[instance, ...]] in DEF units"""
    die = None
    scale = None
    components = {}
    nets = []
    section = None
    net = None
    in_connections = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed:
                components[words[1]] = (words[2], float(placed.group(1)), float(placed.group(2)), placed.group(3))
        elif section == "NETS":
            if words[0] == "-":
                net = []
                nets.append(net)
                in_connections = True
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if in_connections:
                head = line.split("+", 1)[0].split(";", 1)[0]
                net += [match.group(1) for match in re.finditer(r"\(\s*(\S+)\s+\S+\s*\)", head)
                        if match.group(1) != "PIN"]
                if "+" in line or ";" in line:
                    in_connections = False
    if die is None or scale is None or not components or not nets:
        raise ValueError("%s has no DIEAREA, UNITS, COMPONENTS or NETS" % path)
    return die, scale, components, nets


def unit_of_name(name):
    if CLOCK_TREE.match(name):
        return "clock generation and tree"
    prefix = name.split(".", 1)[0]
    for unit, _colour, prefixes in UNITS:
        if prefix in prefixes:
            return unit
    return None


def attribute(cells, nets, rounds):
    """{cell: unit}: by name where it has a unit prefix, else by the units of its neighbours"""
    unit = {cell: unit_of_name(cell) for cell in cells}
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [name for name in net if name in unit]
        if len(members) > WIDE_NET:
            continue
        for name in members:
            if unit[name] is None:
                neighbours[name] += [other for other in members if other != name]
    for _round in range(rounds):
        found = {}
        for name, others in neighbours.items():
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[other] for other in others if unit[other] is not None)
            if votes:
                found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not found:
            break
        unit.update(found)
    return {name: value or OTHER[0] for name, value in unit.items()}


def box_of(x, y, orient, size, scale):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / scale, y / scale, x / scale + width, y / scale + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/adair_dpd/6_final.def")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser.add_argument("--png", default="runs/placement.png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--rounds", type=int, default=8, help="attribution rounds through chains of buffers")
    arguments = parser.parse_args()

    lef_paths = sorted(glob.glob(os.path.join(arguments.platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(arguments.platform_dir, "lef", name + ".lef")
                  for name in ("fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64")]
    missing = [path for path in lef_paths + [arguments.layout] if not os.path.exists(path)]
    if missing or len(lef_paths) < 6:
        print("FAIL: missing %s" % (", ".join(missing) or "standard cell LEF views"))
        return 1
    sizes = read_lef_sizes(lef_paths)
    try:
        die, scale, components, nets = read_def(arguments.layout)
    except ValueError as error:
        print("FAIL: %s" % error)
        return 1
    unknown = sorted({master for master, _x, _y, _o in components.values() if master not in sizes})
    if unknown:
        print("FAIL: no LEF size for %s" % ", ".join(unknown[:5]))
        return 1

    macro_masters = {"fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64"}
    macros = [name for name, (master, _x, _y, _o) in components.items() if master in macro_masters]
    cells = [name for name, (master, _x, _y, _o) in components.items()
             if master not in macro_masters and not PHYSICAL.match(master) and not PHYSICAL.match(name)]
    units = attribute(cells, nets, arguments.rounds)
    by_name = sum(1 for name in cells if unit_of_name(name) is not None)
    counts = collections.Counter(units.values())

    # layout of boxes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    entries = [(unit, colour) for unit, colour, _prefixes in UNITS] + [OTHER]
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _colour) in enumerate(entries)}
    macro_layer = layout.layer(50, 0)
    die_layer = layout.layer(51, 0)
    text_layer = layout.layer(52, 0)
    for name in cells:
        master, x, y, orient = components[name]
        top.shapes(layers[units[name]]).insert(box_of(x, y, orient, sizes[master], scale))
    for name in macros:
        master, x, y, orient = components[name]
        top.shapes(macro_layer).insert(box_of(x, y, orient, sizes[master], scale))
    die_box = db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale)
    top.shapes(die_layer).insert(die_box)

    # legend below the die, in two rows
    legend = [("%s (%d)" % (unit, counts.get(unit, 0)), unit) for unit, _colour in entries]
    legend.append(("SRAM macro (%d)" % len(macros), "macro"))
    text_height = die_box.width() / 95.0
    columns = 3
    column_width = die_box.width() / columns
    generator = db.TextGenerator.default_generator()
    for index, (label, key) in enumerate(legend):
        left = die_box.left + (index % columns) * column_width
        bottom = die_box.bottom - (2.2 + 1.9 * (index // columns)) * text_height
        swatch = db.DBox(left, bottom, left + 1.6 * text_height, bottom + text_height)
        top.shapes(macro_layer if key == "macro" else layers[key]).insert(swatch)
        text = generator.text(label, layout.dbu, text_height / generator.dheight())
        text.move(int((left + 2.2 * text_height) / layout.dbu), int(bottom / layout.dbu))
        top.shapes(text_layer).insert(text)
    rows = (len(legend) + columns - 1) // columns
    frame = db.DBox(die_box.left - text_height, die_box.bottom - (1.4 + 1.9 * rows) * text_height,
                    die_box.right + text_height, die_box.top + text_height)

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(layer, fill, frame_colour, dither, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0" % layout.get_info(layer).layer
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame_colour.lstrip("#"), 16)
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # macros first, so the cells draw over them
    add_layer(macro_layer, MACRO_FILL, "#202020", 0, 2)
    for unit, colour in entries:
        add_layer(layers[unit], colour, colour, 0, 2 if unit == "clock generation and tree" else 1)
    add_layer(die_layer, "#ffffff", "#202020", 1, 1)
    add_layer(text_layer, "#000000", "#000000", 0)
    view.max_hier()
    height = int(round(arguments.width * frame.height() / frame.width()))
    view.resize(arguments.width, height)
    view.zoom_box(frame)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.png)), exist_ok=True)
    view.save_image(arguments.png, arguments.width, height)

    print("placement picture of %s: %d standard cells, %d by their unit prefix, %d macros" % (
        arguments.layout, len(cells), by_name, len(macros)))
    for label, _key in legend:
        print("  " + label)
    print("written to %s (%d x %d px, %d bytes)" % (arguments.png, arguments.width, height,
                                                    os.path.getsize(arguments.png)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
