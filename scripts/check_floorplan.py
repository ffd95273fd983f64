#!/usr/bin/env python3
"""Holds a placed DEF of adair_dpd to its floorplan and scan targets.

Usage: check_floorplan.py DEF [--settings flow/adair_dpd/setup.tcl] [--scan flow/adair_dpd/scan.tcl]
       [--lef-dir DIR] [--unstitched] [--gates]

Exits 1 with a message for each target that is missed.
"""

import argparse
import math
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
TOLERANCE = 0.001
# Macros go on the M4 tracks, so flush means within one track pitch.
TRACK = 0.048
BUFFER_PREFIXES = ("BUF", "INV", "HB", "CKINV")


def read_tcl_settings(path):
    """Plain `set name value` lines, with braced values joined over lines."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        position = match.end()
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[position + 1:end]
        else:
            value = text[position:text.index("\n", position)].strip()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(folder):
    sizes = {}
    classes = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".lef"):
            continue
        master = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS":
                classes[master] = " ".join(w for w in words[1:] if w != ";")
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, classes


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.routing_blockages = []
        self.nets = {}
        self.parse(open(path).read())

    def parse(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) for v in die.groups())
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_blockages(self.section(text, "BLOCKAGES"))
        self.parse_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        start = re.search(r"^%s \d+ ;" % name, text, re.M)
        if not start:
            return ""
        end = text.index("END %s" % name, start.end())
        return text[start.end():end]

    def parse_components(self, text):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
        for match in pattern.finditer(text):
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            self.components[name] = {
                "master": master,
                "status": placed.group(1) if placed else None,
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
            }

    def parse_pins(self, text):
        for chunk in text.split(";\n"):
            name = re.search(r"-\s+(\S+)", chunk)
            if not name:
                continue
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", chunk)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", chunk)
            special = "+ SPECIAL" in chunk or re.search(r"\+\s+USE\s+(POWER|GROUND)", chunk)
            self.pins[name.group(1)] = {
                "x": int(placed.group(1)) if placed else None,
                "y": int(placed.group(2)) if placed else None,
                "layer": layer.group(1) if layer else None,
                "direction": direction.group(1) if direction else None,
                "supply": bool(special),
            }

    def parse_blockages(self, text):
        for chunk in text.split(";"):
            rects = [tuple(int(v) for v in r) for r in
                     re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)]
            if not rects:
                continue
            layer = re.search(r"-\s+LAYER\s+(\S+)", chunk)
            if layer:
                self.routing_blockages += [(layer.group(1), rect) for rect in rects]
            elif "PLACEMENT" in chunk:
                self.placement_blockages += rects

    def parse_nets(self, text):
        for chunk in text.split(";\n"):
            name = re.match(r"\s*-\s+(\S+)", chunk)
            if not name:
                continue
            body = chunk.split("+ ROUTED")[0]
            self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)


def unescape(name):
    return name.replace("\\", "")


def matches(name, pattern):
    """Glob with * and ? only; brackets are literal, as in port names."""
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


class Checker:
    def __init__(self, design, settings, scan, sizes, classes):
        self.design = design
        self.settings = settings
        self.scan = scan
        self.sizes = sizes
        self.classes = classes
        self.failures = []
        self.notes = []
        self.um = 1.0 / design.units
        margin = float(settings["core_margin"])
        x1, y1, x2, y2 = (v * self.um for v in design.die)
        self.die = (x1, y1, x2, y2)
        self.core = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)

    def fail(self, text):
        self.failures.append(text)

    def box(self, name):
        component = self.design.components[name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x = component["x"] * self.um
        y = component["y"] * self.um
        return (x, y, x + width, y + height)

    def is_macro(self, master):
        return self.classes.get(master, "").startswith("BLOCK")

    def check_outline(self):
        x1, y1, x2, y2 = self.die
        width, height = x2 - x1, y2 - y1
        ratio = width / height
        self.notes.append("die %.3f x %.3f um, %.3f:1" % (width, height, ratio))
        if abs(ratio - 2.0) > 0.02:
            self.fail("die is %.3f:1, not 2:1 east to west" % ratio)

    def check_utilization(self):
        cells = taps = macros = 0.0
        for name, component in self.design.components.items():
            master = component["master"]
            if master not in self.sizes:
                self.fail("no LEF size for %s (%s)" % (master, name))
                continue
            width, height = self.sizes[master]
            kind = self.classes.get(master, "")
            if component["status"] is None:
                self.fail("%s is not placed" % name)
            if self.is_macro(master):
                macros += width * height
            elif kind in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") or master.startswith("TAPCELL"):
                taps += width * height
            elif kind == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
                continue
            else:
                cells += width * height
        x1, y1, x2, y2 = self.core
        core = (x2 - x1) * (y2 - y1)
        utilization = 100.0 * (cells + taps + macros) / core
        target = 100.0 * float(self.settings["target_utilization"])
        self.notes.append("utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f over %.1f um2)"
                          % (utilization, cells, taps, macros, core))
        if abs(utilization - target) > 2.0:
            self.fail("utilization %.2f%% is outside %.0f%% +/- 2 points" % (utilization, target))

    def find_macros(self, setting):
        master, pattern = self.settings[setting].split()
        found = [name for name, c in self.design.components.items()
                 if c["master"] == master and matches(unescape(name), pattern)]
        if not found:
            self.fail("no %s macro matches %s" % (master, pattern))
        return sorted(found, key=lambda name: self.box(name)[0])

    def check_macro_grid(self):
        macros = [n for n, c in self.design.components.items() if self.is_macro(c["master"])]
        counts = {}
        for name in macros:
            counts[self.design.components[name]["master"]] = counts.get(self.design.components[name]["master"], 0) + 1
        self.notes.append("macros: " + ", ".join("%d %s" % (v, k) for k, v in sorted(counts.items())))
        grid = self.design.units // 1000 or 1
        for name in macros:
            component = self.design.components[name]
            if component["status"] not in ("FIXED", "FIRM", "PLACED"):
                self.fail("macro %s is not placed" % name)
            if component["x"] % grid or component["y"] % grid:
                self.fail("macro %s is off the manufacturing grid" % name)
            x1, y1, x2, y2 = self.box(name)
            if x1 < self.core[0] - TOLERANCE or y1 < self.core[1] - TOLERANCE or \
               x2 > self.core[2] + TOLERANCE or y2 > self.core[3] + TOLERANCE:
                self.fail("macro %s leaves the core" % name)
        boxes = [(self.box(n), n) for n in macros]
        boxes.sort()
        for index, (box, name) in enumerate(boxes):
            for other, other_name in boxes[index + 1:]:
                if other[0] >= box[2] - TOLERANCE:
                    break
                if overlap(box, other) > TOLERANCE ** 2:
                    self.fail("macros %s and %s overlap" % (name, other_name))
        return macros

    def check_row(self, setting, edge):
        names = self.find_macros(setting)
        if not names:
            return []
        boxes = [self.box(n) for n in names]
        halo = float(self.settings["halo"])
        double = float(self.settings["double_channel"])
        end = float(self.settings["end_channel"])
        if edge == "north":
            flush = [-TOLERANCE < self.core[3] - b[3] < TRACK for b in boxes]
        elif edge == "south":
            flush = [-TOLERANCE < b[1] - self.core[1] < TRACK for b in boxes]
        else:
            middle = (self.core[1] + self.core[3]) / 2.0
            flush = [b[1] > self.core[1] + 14.0 and b[3] < self.core[3] - 14.0 and
                     abs((b[1] + b[3]) / 2.0 - middle) < 5.0 for b in boxes]
        if not all(flush):
            self.fail("%s macros (%s) are not %s" % (setting, len(names),
                      "flush with the %s edge of the core" % edge if edge in ("north", "south")
                      else "in the middle band"))
        if len({round(b[1], 3) for b in boxes}) != 1:
            self.fail("%s macros do not stand in one row" % setting)
        channels = []
        for index, name in enumerate(names):
            orient = self.design.components[name]["orient"]
            wanted = "FN" if index % 2 else "N"
            if orient != wanted:
                self.fail("%s is %s, wanted %s (pairs R0 and MY back to back)" % (name, orient, wanted))
            if index % 2:
                if abs(boxes[index][0] - boxes[index - 1][2]) > TOLERANCE:
                    self.fail("%s does not stand back to back with %s" % (name, names[index - 1]))
            elif index:
                gap = boxes[index][0] - boxes[index - 1][2]
                if abs(gap - double) > 0.1:
                    self.fail("channel of %.3f um before %s, wanted %.1f" % (gap, name, double))
                channels.append((boxes[index - 1][2], boxes[index][1], boxes[index][0], boxes[index][3]))
        first, last = boxes[0], boxes[-1]
        channels.append((first[0] - end, first[1], first[0], first[3]))
        channels.append((last[2], last[1], last[2] + end, last[3]))
        if first[0] - end < self.core[0] - TOLERANCE or last[2] + end > self.core[2] + TOLERANCE:
            self.fail("%s row leaves no end channel of %.1f um" % (setting, end))
        self.notes.append("%s: %d macros from x %.2f to %.2f, y %.2f to %.2f"
                          % (setting, len(names), first[0], last[2], first[1], first[3]))
        self.check_keepouts(channels, boxes, halo, setting)
        return boxes

    def check_keepouts(self, channels, boxes, halo, setting):
        blockages = [tuple(v * self.um for v in rect) for rect in self.design.placement_blockages]
        for channel in channels:
            covered = sum(overlap(channel, blockage) for blockage in blockages)
            area = (channel[2] - channel[0]) * (channel[3] - channel[1])
            if covered < area * 0.999:
                self.fail("%s channel at x %.2f to %.2f has no placement blockage"
                          % (setting, channel[0], channel[2]))
        keepouts = channels + [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
        self.keepouts.extend(keepouts)

    def check_keepouts_empty(self):
        cells = [(self.box(n), n) for n, c in self.design.components.items()
                 if not self.is_macro(c["master"]) and c["x"] is not None]
        cells.sort()
        starts = [box[0] for box, _ in cells]
        intruders = 0
        for keepout in self.keepouts:
            for box, name in cells[bisect_left(starts, keepout[0] - 5.0):]:
                if box[0] >= keepout[2]:
                    break
                if overlap(box, keepout) > 1e-6:
                    intruders += 1
                    if intruders <= 5:
                        self.fail("%s lies in a keep-out at (%.2f %.2f %.2f %.2f)" % ((name,) + keepout))
        if intruders > 5:
            self.fail("%d cells lie in keep-outs in all" % intruders)
        self.notes.append("keep-outs: %d, cells in them: %d" % (len(self.keepouts), intruders))

    def check_gates(self, reach):
        """Each macro clock gate stands beside its macro, out of every channel and halo."""
        gates = sorted(name for name, component in self.design.components.items()
                       if component["master"].startswith("ICG") and not unescape(name).startswith("u_clkgen."))
        if not gates:
            self.fail("no macro clock gate in the layout")
            return
        farthest = 0.0
        for name in gates:
            if self.design.components[name]["x"] is None:
                self.fail("clock gate %s is not placed" % unescape(name))
                continue
            box = self.box(name)
            for keepout in self.keepouts:
                if overlap(box, keepout) > 1e-6:
                    self.fail("clock gate %s lies in a channel or halo at (%.2f %.2f %.2f %.2f)"
                              % ((unescape(name),) + keepout))
                    break
            macro = re.sub(r"\.u_(read_|write_)?gate\.u_icg$", ".u_macro", name)
            if macro == name or macro not in self.design.components:
                self.fail("clock gate %s has no macro %s" % (unescape(name), unescape(macro)))
                continue
            macro_box = self.box(macro)
            dx = max(macro_box[0] - box[2], box[0] - macro_box[2], 0.0)
            dy = max(macro_box[1] - box[3], box[1] - macro_box[3], 0.0)
            distance = math.hypot(dx, dy)
            farthest = max(farthest, distance)
            if distance > reach:
                self.fail("clock gate %s stands %.2f um from its macro, over %.1f um" % (unescape(name), distance, reach))
        self.notes.append("macro clock gates: %d, farthest %.2f um from its macro" % (len(gates), farthest))

    def check_middle_band(self, centre, solver):
        if not centre or not solver:
            return
        middle = (self.core[0] + self.core[2]) / 2.0
        left, right = centre[0][0], centre[-1][2]
        if abs((left + right) / 2.0 - middle) > 5.0:
            self.fail("two-port macros are not at the centre (%.2f against %.2f)" % ((left + right) / 2.0, middle))
        if solver[-1][2] > left:
            self.fail("solver macros are not west of the correlator's")

    def check_pins(self):
        edges = tcl_dict(self.settings["pin_edges"])
        x1, y1, x2, y2 = self.die
        placed = 0
        for name, pin in self.design.pins.items():
            if pin["supply"]:
                continue
            port = unescape(name)
            edge = next((e for e, patterns in edges.items()
                         if any(matches(port, p) for p in patterns.split())), None)
            if edge is None:
                self.fail("port %s has no edge in the settings" % port)
                continue
            if pin["x"] is None:
                self.fail("port %s is not placed" % port)
                continue
            x, y = pin["x"] * self.um, pin["y"] * self.um
            side = {"left": abs(x - x1) < 1.0, "right": abs(x - x2) < 1.0,
                    "bottom": abs(y - y1) < 1.0, "top": abs(y - y2) < 1.0}
            if not side[edge]:
                self.fail("port %s is at (%.2f %.2f), not on the %s edge" % (port, x, y, edge))
            placed += 1
        self.notes.append("pins: %d on their edges" % placed)

    def check_layers(self):
        layers = self.settings.get("signal_layers", "")
        if layers != "M2-M7":
            self.fail("signal layers are '%s' in the settings, not M2-M7" % layers)
        pitch = float(self.settings["m7_pitch"])
        x1, _, x2, _ = self.die
        tracks = [0.016 + i * pitch for i in range(int((x2 - x1 - 0.016) / pitch) + 1)]
        blocked = [rect for layer, rect in self.design.routing_blockages if layer == "M7"]
        boxes = [tuple(v * self.um for v in rect) for rect in blocked]
        inside = sum(1 for t in tracks if any(b[0] <= t <= b[2] for b in boxes))
        share = inside / len(tracks)
        self.notes.append("M7: %d of %d tracks blocked (%.2f%%) in %d blockages"
                          % (inside, len(tracks), 100 * share, len(boxes)))
        if 3 * inside < len(tracks):
            self.fail("M7 blockages cover %.2f%% of the tracks, under a third" % (100 * share))
        starts = sorted(b[0] for b in boxes)
        steps = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
        if len(steps) > 1:
            self.fail("M7 blockages are not evenly spaced (steps %s)" % sorted(steps))

    def check_scan(self, stitched):
        scan_masters = self.settings["scan_masters"].split()
        flop_masters = self.settings["flop_masters"].split()
        exclude = self.scan["scan_exclude"].split()
        chains = int(self.scan["scan_chains"])
        scan_flops = {n for n, c in self.design.components.items() if c["master"] in scan_masters}
        plain = [n for n, c in self.design.components.items() if c["master"] in flop_masters]
        for name in plain:
            if not any(matches(unescape(name), p) for p in exclude):
                self.fail("flop %s was not swapped for a scan flop" % name)
        for name in scan_flops:
            if any(matches(unescape(name), p) for p in exclude):
                self.fail("excluded register %s is a scan flop" % name)
        self.notes.append("scan flops: %d, plain flops left: %d" % (len(scan_flops), len(plain)))
        if not stitched:
            return
        pins_of = {}
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                pins_of.setdefault((instance, pin), net)
        sinks = {net: connections for net, connections in self.design.nets.items()}
        seen = set()
        lengths = []
        for chain in range(chains):
            start = pins_of.get(("PIN", "scan_in[%d]" % chain)) or pins_of.get(("PIN", "scan_in\\[%d\\]" % chain))
            if start is None:
                self.fail("scan_in[%d] drives nothing" % chain)
                continue
            length, last, end = self.trace_chain(start, sinks, scan_flops, seen, chain)
            lengths.append(length)
            if end != "scan_out[%d]" % chain:
                self.fail("chain %d ends at %s, not at scan_out[%d]" % (chain, end, chain))
            if last and re.search(r"u_sync\.stages\[0\]", unescape(last)):
                self.fail("chain %d ends on a synchronizer's first stage" % chain)
        missing = len(scan_flops - seen)
        if missing:
            self.fail("%d scan flops are in no chain" % missing)
        if len(lengths) != chains:
            self.fail("%d chains found, wanted %d" % (len(lengths), chains))
        elif max(lengths) - min(lengths) > 1:
            self.fail("chain lengths %s differ by more than one" % lengths)
        self.notes.append("scan chains: %d, lengths %s" % (len(lengths), lengths))

    def trace_chain(self, net, sinks, scan_flops, seen, chain):
        length = 0
        last = None
        while True:
            found = self.next_in_chain(net, sinks, scan_flops)
            if len(found) != 1:
                where = last or "scan_in[%d]" % chain
                if len(found) > 1:
                    self.fail("chain %d forks after %s" % (chain, where))
                return length, last, None
            kind, name = found[0]
            if kind == "port":
                return length, last, name
            if name in seen:
                self.fail("chain %d passes %s twice" % (chain, name))
                return length, last, None
            seen.add(name)
            length += 1
            last = name
            net = self.output_net(name, "QN")

    def next_in_chain(self, net, sinks, scan_flops, depth=0):
        """Scan inputs and scan_out ports that the net reaches, through buffers and inverters."""
        found = []
        for instance, pin in sinks.get(net, []):
            if instance == "PIN":
                if unescape(pin).startswith("scan_out"):
                    found.append(("port", unescape(pin)))
                continue
            if instance in scan_flops and pin == "SI":
                found.append(("flop", instance))
            elif depth < 16 and pin == "A" and \
                    self.design.components[instance]["master"].startswith(BUFFER_PREFIXES):
                found += self.next_in_chain(self.output_net(instance, "Y"), sinks, scan_flops, depth + 1)
        return found

    def output_net(self, instance, pin):
        if not hasattr(self, "_drivers"):
            self._drivers = {}
            for net, connections in self.design.nets.items():
                for inst, pin_name in connections:
                    self._drivers[(inst, pin_name)] = net
        return self._drivers.get((instance, pin))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def bisect_left(values, target):
    low, high = 0, len(values)
    while low < high:
        middle = (low + high) // 2
        if values[middle] < target:
            low = middle + 1
        else:
            high = middle
    return low


def tcl_dict(text):
    words = re.findall(r"\{[^{}]*\}|\S+", text)
    return {words[i]: words[i + 1].strip("{}") for i in range(0, len(words) - 1, 2)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append",
                        help="settings files, later ones overriding (default flow/adair_dpd/setup.tcl)")
    parser.add_argument("--scan", default="flow/adair_dpd/scan.tcl")
    parser.add_argument("--lef-dir", default=PLATFORM_LEF)
    parser.add_argument("--unstitched", action="store_true", help="a floorplan before stitching")
    parser.add_argument("--gates", action="store_true", help="a layout with its clock tree, whose macro gates are hung")
    parser.add_argument("--gate-reach", type=float, default=10.0, help="farthest a macro gate may stand from its macro, um")
    arguments = parser.parse_args()
    if not arguments.settings:
        arguments.settings = ["flow/adair_dpd/setup.tcl"]

    for path in (arguments.def_file, *arguments.settings, arguments.scan, arguments.lef_dir):
        if not os.path.exists(path):
            print("check_floorplan: %s is missing" % path)
            return 1
    settings = {}
    for path in arguments.settings:
        settings.update(read_tcl_settings(path))
    scan = read_tcl_settings(arguments.scan)
    sizes, classes = read_lef_sizes(arguments.lef_dir)
    design = Def(arguments.def_file)
    if not design.components:
        print("check_floorplan: %s has no components" % arguments.def_file)
        return 1

    checker = Checker(design, settings, scan, sizes, classes)
    checker.keepouts = []
    checker.check_outline()
    checker.check_utilization()
    checker.check_macro_grid()
    checker.check_row("north_banks", "north")
    checker.check_row("south_banks", "south")
    centre = checker.check_row("centre_macros", "middle")
    solver = checker.check_row("solver_macros", "middle")
    checker.check_middle_band(centre, solver)
    checker.check_keepouts_empty()
    if arguments.gates:
        checker.check_gates(arguments.gate_reach)
    checker.check_pins()
    checker.check_layers()
    checker.check_scan(not arguments.unstitched)

    for line in checker.notes:
        print(line)
    for line in checker.failures:
        print("FAIL: " + line)
    print("%s: %s" % (arguments.def_file, "FAIL, %d problems" % len(checker.failures)
                      if checker.failures else "floorplan and scan targets met"))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
