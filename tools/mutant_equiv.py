#!/usr/bin/env python3
"""Proves an RTL mutant of adair_dpd equal at the ports, from reset, to the final netlist, by gatesyn and eqcheck."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

from equiv import libraries, run, write_netlist, yaml_list

CLOCKS = ["clk_fs", "scan_clk"]
SCAN_OUTPUT = "scan_out"


def constants(text):
    held = {}
    for item in filter(None, text.split(",")):
        name, value = item.split("=")
        held[name.strip()] = int(value)
    return held


def reference(top, sources, libs, target, log, threads):
    command = ["gatesyn", "ref", "--top", top, "-o", target, "--findings", target + ".findings",
               "--remove-port", SCAN_OUTPUT, "--threads", str(threads)]
    for lib in libs:
        command += ["--lib", lib]
    if run(command + sources, log) != 0:
        sys.exit(f"mutant_equiv: gatesyn ref failed, see {log}")
    return {line.split()[0] for line in open(target + ".findings") if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--constants", default="scan_mode=0,scan_en=0")
    parser.add_argument("--mode", choices=["replace", "reset"], default="reset")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    sources = [os.path.abspath(file) for file in design["files"]]
    libs = libraries(args.platform)
    patch = os.path.abspath(args.patch)
    if not os.path.isfile(patch):
        sys.exit(f"mutant_equiv: no patch {patch}")

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # mutated copy of the RTL
    copy = os.path.join(work, "mutant")
    for file in design["files"]:
        os.makedirs(os.path.join(copy, os.path.dirname(file)), exist_ok=True)
        shutil.copy(file, os.path.join(copy, file))
    if run(["patch", "-p1", "-d", copy, "-i", patch], os.path.join(work, "patch.log")) != 0:
        sys.exit(f"mutant_equiv: {patch} does not apply, see {work}/patch.log")
    mutated = [os.path.join(copy, file) for file in design["files"]]
    if all(open(a).read() == open(b).read() for a, b in zip(sources, mutated)):
        sys.exit(f"mutant_equiv: {patch} changes nothing")

    # The mutant is the golden design and the signed-off netlist the candidate, which make equiv
    # proves equal to the unchanged RTL.
    start = time.time()
    kinds = reference(top, mutated, libs, os.path.join(inputs, "mutant.v"), os.path.join(work, "mutant.log"),
                      args.threads)
    reference_seconds = time.time() - start
    if not os.path.isfile(args.netlist):
        sys.exit(f"mutant_equiv: no netlist {args.netlist}")
    dropped = write_netlist(args.netlist, os.path.join(inputs, "netlist.v"))
    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["inputs/stages"]
    x_sources = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if x_sources else "free"

    held = constants(args.constants)
    lines = [
        "input_paths:",
        "  - ['inputs/mutant.v', 'inputs/mutant.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/mutant.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {yaml_list(libs)}",
        f"mode: {args.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(CLOCKS)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.mode == "reset":
        lines += ["reset: {rst_n: 0}", f"reset_cycles: {args.reset_cycles}"]
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")

    start = time.time()
    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    check_seconds = time.time() - start

    verdict = "no verdict line"
    for line in open(os.path.join(work, "run.log")):
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
    result = [
        f"patch {os.path.relpath(patch)}",
        f"netlist {os.path.abspath(args.netlist)}, physical-only cells left out {dropped}",
        f"mode {args.mode}, constants {args.constants}"
        + (f", reset rst_n=0 for {args.reset_cycles} cycles" if args.mode == "reset" else ""),
        f"golden_x {golden_x}" + (f" (findings: {', '.join(x_sources)})" if x_sources else ""),
        f"reference {reference_seconds:.0f} s, check {check_seconds:.0f} s",
        f"exit {code}",
        f"verdict {verdict}",
    ]
    with open(os.path.join(work, "result.txt"), "w") as out:
        out.write("\n".join(result) + "\n")
    print("\n".join(result))

    # Exit 2 (no answer) fails as well: only a proof passes.
    if code != 0:
        sys.exit(f"mutant_equiv: FAIL, eqcheck exit {code}, see {work}/run.log")
    print("mutant_equiv: PASS")


if __name__ == "__main__":
    main()
