#!/usr/bin/env python3
"""Equivalence of the final netlist of adair_dpd to its RTL, by gatesyn and eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

LIBRARY_GROUPS = [
    "AO_LVT_SS_nldm_211120.lib.gz", "INVBUF_LVT_SS_nldm_220122.lib.gz",
    "OA_LVT_SS_nldm_211120.lib.gz", "SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "SEQ_LVT_SS_nldm_220123.lib",
    "AO_SLVT_SS_nldm_211120.lib.gz", "INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "OA_SLVT_SS_nldm_211120.lib.gz", "SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]
MACROS = ["fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64"]
CLOCKS = ["clk_fs", "scan_clk"]
CONSTANTS = {"scan_en": 0, "scan_mode": 0}
SCAN_OUTPUT = "scan_out"

# Taps, fill and decap have no Liberty view and no logic.
PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def libraries(platform_dir):
    lib_dir = os.path.join(platform_dir, "lib", "NLDM")
    files = [os.path.join(lib_dir, "asap7sc7p5t_" + group) for group in LIBRARY_GROUPS]
    files += [os.path.join(lib_dir, macro + ".lib") for macro in MACROS]
    for file in files:
        if not os.path.isfile(file):
            sys.exit(f"equiv: missing library {file}")
    return files


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)


def write_netlist(source, target):
    """Copies the netlist without the scan outputs and the physical-only cells."""
    text = open(source).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    ports = re.sub(r"\b%s\s*,\s*" % SCAN_OUTPUT, "", header)
    ports = re.sub(r",\s*%s\s*\)" % SCAN_OUTPUT, ")", ports)
    if re.search(r"\b%s\b" % SCAN_OUTPUT, ports):
        sys.exit(f"equiv: cannot take {SCAN_OUTPUT} out of the port list of {source}")
    body, declared = re.subn(r"^(\s*)output(\s*\[[^]]*\])?\s+%s\s*;" % SCAN_OUTPUT,
                             r"\1wire\2 %s;" % SCAN_OUTPUT, body, count=1, flags=re.M)
    if declared != 1:
        sys.exit(f"equiv: {source} declares no output {SCAN_OUTPUT}")
    kept, dropped = [], 0
    for line in body.split("\n"):
        if PHYSICAL_CELL.match(line):
            dropped += 1
        else:
            kept.append(line)
    with open(target, "w") as out:
        out.write(ports + "\n".join(kept))
    return dropped


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    sources = [os.path.abspath(file) for file in design["files"]]
    libs = libraries(args.platform)
    if not os.path.isfile(args.netlist):
        sys.exit(f"equiv: no netlist {args.netlist}")

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for old in ("job.yaml", "report.json", "eqcheck.log", "run.log", "result.txt"):
        if os.path.exists(os.path.join(work, old)):
            os.remove(os.path.join(work, old))

    # reference
    start = time.time()
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"),
               "--remove-port", SCAN_OUTPUT, "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for name, value in sorted((design.get("defines") or {}).items()):
        command += ["-D", f"{name}={value}"]
    if run(command + sources, os.path.join(work, "ref.log")) != 0:
        sys.exit(f"equiv: gatesyn ref failed, see {work}/ref.log")
    reference_seconds = time.time() - start

    # An x of the reference may take any value only where the findings call for it.
    kinds = {line.split()[0] for line in open(os.path.join(inputs, "ref.findings")) if line.strip()}
    x_sources = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if x_sources else "free"

    # candidate
    dropped = write_netlist(args.netlist, os.path.join(inputs, "netlist.v"))
    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["inputs/stages"]

    # job
    lines = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {yaml_list(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(CLOCKS)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items()) + "}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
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
        f"netlist {os.path.abspath(args.netlist)}",
        f"physical-only cells left out {dropped}",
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
        sys.exit(f"equiv: FAIL, eqcheck exit {code}, see {work}/run.log")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
