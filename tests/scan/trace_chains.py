#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist from scan_out back to scan_in."""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
SCAN_FLOP = re.compile(r"^SDFH")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for line in match.group(2).splitlines():
                if re.match(r"\s*output\b", line):
                    words = re.findall(r"\w+", line)
                    if words:
                        names.add(words[-1])
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path):
    text = open(path).read()
    start = text.index("module ")
    statements = text[start:].split(";")
    instances = {}
    for statement in statements[1:]:
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if not net.startswith("{"):
                pins[pin] = net.strip()
        instances[name.strip()] = (cell, pins)
    return instances


def trace(instances, outputs, chains, out_port):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (name, cell, pin)

    results = []
    for chain in range(chains):
        net = f"{out_port}[{chain}]"
        flops = []
        inversions = 0
        start = None
        while start is None:
            if net not in drivers:
                start = net
                break
            name, cell, pin = drivers[net]
            kind = cell.split("_ASAP7")[0]
            if BUFFER.match(kind):
                net = instances[name][1]["A"]
            elif INVERTER.match(kind):
                inversions += 1
                net = instances[name][1]["A"]
            elif SCAN_FLOP.match(kind) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = instances[name][1].get("SI", "")
                if name in flops[:-1]:
                    start = f"loop at {name}"
            else:
                start = f"{cell} {name} pin {pin}"
        flops.reverse()
        results.append({"chain": chain, "flops": flops, "inverted": inversions % 2, "start": start})
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    parser.add_argument("--table", required=True)
    parser.add_argument("--list")
    args = parser.parse_args()

    outputs = output_pins(args.models)
    instances = read_netlist(args.netlist)
    missing = sorted({cell for cell, _ in instances.values() if cell not in outputs})
    results = trace(instances, outputs, args.chains, args.out_port)

    # chain checks
    problems = []
    if missing:
        problems.append("no model for " + " ".join(missing))
    owner = {}
    for result in results:
        chain = result["chain"]
        if result["start"] != f"{args.in_port}[{chain}]":
            problems.append(f"chain {chain} starts at {result['start']}")
        for flop in result["flops"]:
            if flop in owner:
                problems.append(f"{flop} is in chains {owner[flop]} and {chain}")
            owner[flop] = chain
    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    outside = [name for name in scan_flops if name not in owner]
    if outside:
        problems.append(f"{len(outside)} scan flops on no chain, such as {outside[0]}")
    lengths = [len(result["flops"]) for result in results]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by more than one: {lengths}")

    with open(args.table, "w") as table:
        table.write("chain\tflops\tinverted\tstart\tfirst\tlast\n")
        for result in results:
            flops = result["flops"] or ["-"]
            table.write(f"{result['chain']}\t{len(result['flops'])}\t{result['inverted']}\t"
                        f"{result['start']}\t{flops[0]}\t{flops[-1]}\n")
    if args.list:
        with open(args.list, "w") as listing:
            for result in results:
                for position, flop in enumerate(result["flops"]):
                    listing.write(f"{result['chain']}\t{position}\t{flop}\n")

    print(f"{len(scan_flops)} scan flops, chain lengths {' '.join(map(str, lengths))}")
    for problem in problems:
        print(f"chain error: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
