#!/usr/bin/env python3
"""Puts the clock network of the block on cells of its own, for a session that derates clock and data apart.

The netlist copy gives each instance that drives a clock net a master with a
suffix, the LEF holds those masters under the new names, and the SPEF copy
scales the resistance of the clock nets by one factor and of all other nets
by another, since the wire delays take the derates of their paths too.
"""

import argparse
import re
import sys


def fail(text):
    print("FAIL: clock_split: %s" % text)
    sys.exit(1)


def plain(name):
    """A Verilog or SPEF name without its escapes"""
    return re.sub(r"\\(.)", r"\1", name.lstrip("\\"))


def read_names(path):
    with open(path) as file:
        names = {plain(line.strip()) for line in file if line.strip()}
    if not names:
        fail("%s names nothing" % path)
    return names


def split_netlist(source, target, instances, suffix):
    masters = set()
    found = set()
    instance_line = re.compile(r"^(\s+)(\w+)(\s+)(\\\S+|\w+)(\s+\()")
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            match = instance_line.match(line)
            if match and plain(match.group(4)) in instances:
                masters.add(match.group(2))
                found.add(plain(match.group(4)))
                line = "%s%s_%s%s" % (match.group(1), match.group(2), suffix, line[match.end(2):])
            out.write(line)
    missing = instances - found
    if missing:
        fail("%d clock instances are not in %s, for example %s" % (len(missing), source, sorted(missing)[0]))
    return masters


def split_lef(sources, target, masters, suffix):
    copied = set()
    with open(target, "w") as out:
        out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
        for source in sources:
            text = open(source).read()
            for macro in re.finditer(r"^MACRO (\S+)\s*\n.*?^END \1\s*$", text, re.M | re.S):
                name = macro.group(1)
                if name in masters:
                    block = re.sub(r"^(MACRO|END) %s\s*$" % re.escape(name), r"\1 %s_%s" % (name, suffix),
                                   macro.group(0), flags=re.M)
                    out.write(block + "\n\n")
                    copied.add(name)
        out.write("END LIBRARY\n")
    if copied != masters:
        fail("no LEF view of %s" % ", ".join(sorted(masters - copied)))


def split_spef(source, target, clock_nets, data_factor, clock_factor):
    names = {}
    in_map = False
    net_factor = None
    in_resistors = False
    scaled = {"clock": 0, "data": 0}
    found = set()
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif in_map and line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                kind = "clock" if name in clock_nets else "data"
                if kind == "clock":
                    found.add(name)
                net_factor = clock_factor if kind == "clock" else data_factor
                scaled[kind] += 1
                in_resistors = False
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_resistors = False
            elif in_resistors and line.strip():
                words = line.split()
                if len(words) != 4:
                    fail("cannot read the resistor line '%s'" % line.strip())
                line = "%s %s %s %.6g\n" % (words[0], words[1], words[2], float(words[3]) * net_factor)
            out.write(line)
    if clock_nets - found:
        fail("%d clock nets have no parasitics in %s, for example %s" % (
            len(clock_nets - found), source, sorted(clock_nets - found)[0]))
    if scaled["data"] == 0:
        fail("%s holds no data net" % source)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the instances that drive clock nets, one a line")
    parser.add_argument("--nets", required=True, help="the clock nets, one a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the cell LEF files")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--data-factor", type=float, required=True)
    parser.add_argument("--clock-factor", type=float, required=True)
    parser.add_argument("--suffix", default="clock")
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-lef", required=True)
    parser.add_argument("--out-spef", required=True)
    arguments = parser.parse_args()

    masters = split_netlist(arguments.netlist, arguments.out_netlist, read_names(arguments.instances), arguments.suffix)
    split_lef(arguments.lef, arguments.out_lef, masters, arguments.suffix)
    scaled = split_spef(arguments.spef, arguments.out_spef, read_names(arguments.nets),
                        arguments.data_factor, arguments.clock_factor)
    print("clock_split: %d masters, %d clock nets times %g, %d data nets times %g" % (
        len(masters), scaled["clock"], arguments.clock_factor, scaled["data"], arguments.data_factor))


if __name__ == "__main__":
    main()
