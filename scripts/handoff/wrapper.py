#!/usr/bin/env python3
"""Writes a top that holds adair_dpd as its Liberty cell, and the port budgets of one mode for it."""

import argparse
import re
import sys


def fail(text):
    print("FAIL: wrapper: %s" % text)
    sys.exit(1)


def block_ports(netlist):
    """(direction, range, name) of each port, from the module header of the netlist"""
    ports = []
    with open(netlist) as file:
        for line in file:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and re.match(r"\s*(wire|\w+\s+\\?\S+\s*\()", line):
                break
    if not ports:
        fail("no ports in %s" % netlist)
    return ports


def write_netlist(ports, path):
    lines = ["// Top for reading back the Liberty view of adair_dpd, written by scripts/handoff/wrapper.py",
             "module adair_dpd_wrapper (%s);" % ", ".join(name for _, _, name in ports)]
    for direction, width, name in ports:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for _, _, name in ports)
    lines += ["  adair_dpd u_block (", "    " + connections, "  );", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def read_references(path):
    """{(clock, pin): (early, late)} of the reference pins, from the flat check"""
    found = {}
    with open(path) as file:
        for line in file:
            words = line.rstrip("\n").split("\t")
            if words[0] == "reference":
                found[(words[1], words[2])] = (float(words[3]), float(words[4]))
    return found


def statements(path):
    """The commands of a write_sdc file, continuation lines joined"""
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def translate(commands, references):
    """The block's budgets as seen at the wrapper's ports."""
    inner = {}
    inner_clocks = set()
    ports = {}
    kept = []
    slower = []
    for command in commands:
        if command.startswith(("current_design", "set_timing_derate")):
            continue

        # clocks
        # A clock made on an inner pin is left out, and a port clock made
        # from it takes its definition instead.
        if command.startswith("create_clock"):
            port = re.search(r"-name (\S+) .*\[get_ports \{([^}]+)\}\]$", command)
            if port:
                ports[port.group(1)] = port.group(2)
        if command.startswith("create_generated_clock"):
            name = re.search(r"-name (\S+)", command).group(1)
            target = re.search(r"\[get_(pins|ports) \{([^}]+)\}\]$", command)
            if target.group(1) == "pins":
                definition = re.search(r"(-source .*?) \[get_pins \{[^}]+\}\]$", command).group(1)
                # A copy sourced at an inner pin of a port clock's tree, one to one, is
                # that port clock's copy at the wrapper.
                source_pin = re.match(r"-source \[get_pins \{[^}]+\}\]", definition)
                if source_pin:
                    master = re.search(r"-master_clock \[get_clocks \{([^}]+)\}\]", definition)
                    if not master or master.group(1) not in ports or not re.search(r"-divide_by 1\b", definition):
                        inner_clocks.add(name)
                        continue
                    definition = definition.replace(source_pin.group(0), "-source [get_ports {%s}]" % ports[master.group(1)])
                inner[target.group(2)] = definition
                inner_clocks.add(name)
                continue
            source = re.search(r"-source \[get_pins \{([^}]+)\}\]", command)
            if source:
                if source.group(1) not in inner or not re.search(r"-divide_by 1\b", command):
                    fail("cannot move the clock to a port: %s" % command)
                command = "create_generated_clock -name %s %s %s" % (name, inner[source.group(1)], target.group(0))
                edges = re.search(r"-edges \{1 2 (\d+)\}", command)
                if edges and int(edges.group(1)) > 3:
                    slower.append(name)
            kept.append(command)
            continue
        if command.startswith(("set_clock_uncertainty", "set_propagated_clock")):
            if re.search(r"\{?(\w+)\}?\]?$", command).group(1) not in inner_clocks:
                kept.append(command)
            continue

        # port delays
        reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", command)
        if reference:
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", command).group(1)
            if (clock, reference.group(1)) not in references:
                fail("no arrival of %s at %s" % (clock, reference.group(1)))
            early, late = references[(clock, reference.group(1))]
            value = re.match(r"(set_\w+_delay) (-?[\d.]+) ", command)
            late_side = " -max " in command
            # The flat timing counts a delay from the pin's late arrival on
            # the late side and from its early one on the early side, for
            # inputs and outputs alike.
            shift = late if late_side else early
            if value.group(1) == "set_output_delay":
                shift = -shift
            rest = command[value.end():].replace(reference.group(0), "")
            kept.append("%s %.6f %s" % (value.group(1), float(value.group(2)) + shift, rest))
            continue
        if "[get_pins" in command:
            fail("cannot move to the wrapper: %s" % command)
        kept.append(command)
    return kept, slower


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist, for the port list")
    parser.add_argument("--effective", required=True, help="the hand-off SDC as the flat check wrote it back")
    parser.add_argument("--check", required=True, help="the flat check's table, for the reference pins")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-sdc", help="what the top adds for the views in this mode")
    arguments = parser.parse_args()

    write_netlist(block_ports(arguments.netlist), arguments.verilog)
    commands, slower = translate(statements(arguments.effective), read_references(arguments.check))

    # A port clock slower than clk_fs needs the top's multicycle paths, which
    # are taken from the hand-off file as they stand.
    if arguments.top_sdc:
        top = statements(arguments.top_sdc)
        for name in slower:
            if not any(name in command for command in top):
                fail("%s has no multicycle path for %s" % (arguments.top_sdc, name))
        commands += top
    elif slower:
        fail("%s run slower than their master and need the top's multicycle paths" % ", ".join(slower))
    with open(arguments.sdc, "w") as file:
        file.write("# Budgets of the block at the wrapper's ports, written by scripts/handoff/wrapper.py.\n")
        file.write("# Each delay that counted from a reference pin counts from the clock port, shifted\n")
        file.write("# by that pin's clock arrival, early or late as the check takes it.\n")
        file.write("\n".join(commands) + "\n")
    print("wrapper: %s and %s, %d commands" % (arguments.verilog, arguments.sdc, len(commands)))


if __name__ == "__main__":
    main()
