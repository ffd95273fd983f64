#!/usr/bin/env python3
"""Worst setup (SS) and hold (FF) paths of adair_dpd by clock, clock pair, port interface and clock gate enable, on the sign-off's parasitics."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from openroad_sessions import latest_layout, run_sessions  # noqa: E402

COLUMNS = ("mode", "corner", "check", "group", "launch", "capture", "slack", "data", "depth", "wire", "adders",
           "skew", "start_kind", "end_kind", "kind", "startpoint", "endpoint")
NUMBERS = ("slack", "data", "wire")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECKS = {"slow": "setup", "fast": "hold"}
MODES = ("func", "shift")
GATE_GROUPS = {"gate enable divider": "divider gates", "gate enable macro": "macro gates"}

# what limits a path
LONG_WIRE_SHARE = 0.4
ADDER_TREE = 3
SKEW = 20.0

# Gate enable slacks are the sign-off's own to this, in ps, or the report fails.
GATE_TOLERANCE = 0.1


def limit_of(row):
    """short reason from the path's own figures, by the first rule that holds"""
    share = row["wire"] / row["data"] if row["data"] > 0 else 0.0
    skew = float(row["skew"]) if row["skew"] else 0.0
    if row["kind"] == "max_delay":
        return "reset bound"
    if row["check"] == "setup":
        if row["start_kind"] == "port":
            return "input budget"
        if row["end_kind"] == "port":
            return "output budget"
        if row["kind"] == "gating":
            return "clock gate enable"
        if row["start_kind"] == "macro":
            return "SRAM read"
        if row["end_kind"] == "macro":
            return "SRAM input setup"
        if share >= LONG_WIRE_SHARE:
            return "long wire"
        if int(row["adders"]) >= ADDER_TREE:
            return "adder tree"
        if skew > SKEW:
            return "clock skew"
        return "logic depth"
    if row["start_kind"] == "port":
        return "input hold budget"
    if row["end_kind"] == "port":
        return "output hold budget"
    if row["kind"] == "gating":
        return "clock gate enable"
    if skew < -SKEW / 2:
        return "clock skew"
    if int(row["depth"]) == 0:
        return "no logic between registers"
    return "short path"


def write_sequential_libraries(platform_dir, out_dir):
    """copies of the sequential Liberty with unconditional clock gate arcs, in out_dir"""
    os.makedirs(out_dir, exist_ok=True)
    for corner in CORNER_NAMES.values():
        for flavour in ("LVT", "SLVT", "RVT"):
            name = "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (flavour, corner)
            source = os.path.join(platform_dir, "lib", "NLDM", name)
            groups, lines, removed = [], [], 0
            for line in open(source):
                text = line.strip()
                gate_output = (any(group == "cell" and argument.startswith("ICG") for group, argument in groups)
                               and ("pin", "GCLK") in groups)
                if (text.startswith("when") and "!SE" not in text and groups and groups[-1][0] == "timing"
                        and gate_output):
                    removed += 1
                    continue
                lines.append(line)
                opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
                if opened:
                    groups.append((opened.group(1), opened.group(2)))
                elif text.startswith("}") and groups:
                    groups.pop()
            if not removed:
                raise ValueError("%s has no conditional clock gate arc" % source)
            with open(os.path.join(out_dir, name), "w") as copy:
                copy.writelines(lines)


def read_rows(result):
    """rows of one session, or an error text"""
    lines = result["report"].splitlines()
    if result["code"] != 0 or not lines:
        return None, "%s did not finish (exit %d), see %s%s" % (
            result["name"], result["code"], result["log"], "".join("\n  " + line for line in result["errors"]))
    if tuple(lines[0].split("\t")) != COLUMNS:
        return None, "%s: unexpected header in its report" % result["name"]
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            return None, "%s: line %d has %d fields" % (result["name"], number, len(fields))
        row = dict(zip(COLUMNS, fields))
        if row["kind"] == "none":
            row["limit"] = "no register path" if row["group"].startswith(("clock", "crossing")) else "no path"
            rows.append(row)
            continue
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            int(row["depth"])
            int(row["adders"])
            if row["skew"]:
                float(row["skew"])
        except ValueError:
            return None, "%s: cannot read line %d: %s" % (result["name"], number, line)
        row["limit"] = limit_of(row)
        rows.append(row)
    if not any(row["group"].startswith("timer group") for row in rows):
        return None, "%s: no path group in its report" % result["name"]
    missing = [group for group in GATE_GROUPS if not any(row["group"] == group for row in rows)]
    if missing:
        return None, "%s: no %s row in its report" % (result["name"], " or ".join(missing))
    return rows, None


def read_gates(path):
    """{group: set of enable pins} of the gate list that a session writes beside its rows"""
    gates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError("no gate list: %s" % error)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in GATE_GROUPS:
            raise ValueError("%s line %d: %s" % (path, number, line))
        gates.setdefault(fields[0], set()).add(fields[1])
    missing = [group for group in GATE_GROUPS if group not in gates]
    if missing:
        raise ValueError("%s lists no pin of %s" % (path, " or ".join(missing)))
    return gates


def read_signoff_groups(path):
    """{path group: worst slack in ps} of a sign-off timing report"""
    groups = {}
    group = None
    for line in open(path):
        found = re.match(r"\s*Path Group:\s*(.+?)\s*$", line)
        if found:
            group = found.group(1)
            continue
        found = re.match(r"\s*(-?\d+\.\d+)\s+slack\b", line)
        if found and group is not None:
            slack = float(found.group(1)) * 1000.0
            groups[group] = min(slack, groups.get(group, slack))
            group = None
    return groups


def read_signoff_ends(path, side):
    """{endpoint pin: worst slack in ps} of one side (max or min) of a sign-off timing record"""
    ends = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            raise ValueError("%s line %d has %d fields" % (path, number, len(fields)))
        if fields[1] != side:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise ValueError("%s line %d: no slack in %s" % (path, number, fields[4]))
        ends[fields[5]] = min(slack, ends.get(fields[5], slack))
    if not ends:
        raise ValueError("%s has no %s slack" % (path, side))
    return ends


def compare_gates(rows, gates, signoff_dir, mode, corner_name, check):
    """comparison lines of the gate enable rows of one session with the sign-off's slack at the same pins"""
    lines, errors = [], []
    record = os.path.join(signoff_dir, "timing", mode, corner_name, "sta.tsv")
    try:
        ends = read_signoff_ends(record, {"setup": "max", "hold": "min"}[check])
    except (OSError, ValueError) as error:
        return lines, ["cannot read the sign-off's end slacks: %s" % error]
    for group, label in GATE_GROUPS.items():
        row = rows.get(group)
        if row is None:
            errors.append("%s %s has no %s row" % (mode, corner_name, group))
            continue
        here = None if row["kind"] == "none" else row["slack"]
        timed = [ends[pin] for pin in gates[group] if pin in ends]
        there = min(timed) if timed else None
        lines.append("%-6s %-6s %-5s %-14s %10s %10s %8s" % (
            mode, corner_name, check, label, "-" if here is None else number(here, 3),
            "-" if there is None else number(there, 3),
            "-" if here is None or there is None else number(here - there, 3)))
        if here is None and there is None:
            continue
        if here is None or there is None:
            errors.append("%s %s %s: %s has a path and %s has none" % (
                mode, corner_name, label, "the sign-off" if here is None else "the report",
                "the report" if here is None else "the sign-off"))
        elif abs(here - there) > GATE_TOLERANCE:
            errors.append("%s %s %s: %s ps here and %s ps in the sign-off" % (
                mode, corner_name, label, number(here, 3), number(there, 3)))
    return lines, errors


def compare(rows, gates, signoff_dir):
    """lines of the comparison with the sign-off's figures, and errors"""
    lines, errors = [], []
    report_path = os.path.join(signoff_dir, "report.json")
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        return lines, ["cannot read the sign-off figures in %s: %s" % (report_path, error)]
    header = "%-6s %-6s %-5s %-14s %10s %10s %8s" % ("mode", "corner", "check", "path group", "here", "sign-off",
                                                   "diff")
    lines += [header, "-" * len(header)]
    for mode in MODES:
        for corner, corner_name in CORNER_NAMES.items():
            check = CHECKS[corner]
            groups = {row["group"][len("timer group "):]: row["slack"] for row in rows
                      if row["mode"] == mode and row["corner"] == corner and row["group"].startswith("timer group")}
            if not groups:
                continue
            key = "%s_slack_%s_%s_ns" % (check, mode, corner_name)
            if key not in figures:
                errors.append("the sign-off figures have no %s" % key)
                continue
            theirs = figures[key] * 1000.0
            ours = min(groups.values())
            lines.append("%-6s %-6s %-5s %-14s %10s %10s %8s" % (mode, corner_name, check, "worst", number(ours, 3),
                                                                number(theirs, 3), number(ours - theirs, 3)))
            report = os.path.join(signoff_dir, "timing", mode, corner_name, check + ".rpt")
            if not os.path.exists(report):
                errors.append("%s is missing" % report)
                continue
            signoff_groups = read_signoff_groups(report)
            if not signoff_groups:
                errors.append("no path group read from %s" % report)
                continue
            for group in sorted(set(groups) | set(signoff_groups)):
                here = groups.get(group)
                there = signoff_groups.get(group)
                lines.append("%-6s %-6s %-5s %-14s %10s %10s %8s" % (
                    mode, corner_name, check, group, "-" if here is None else number(here),
                    "-" if there is None else number(there),
                    "-" if here is None or there is None else number(here - there)))
                # a gated clock group on either side has no other row to check it, so it must agree here
                if group == "gated clock" and (here is None or there is None or abs(here - there) > GATE_TOLERANCE):
                    errors.append("%s %s gated clock group: %s ps here and %s ps in %s" % (
                        mode, corner_name, "-" if here is None else number(here),
                        "-" if there is None else number(there), report))
            session_rows = {row["group"]: row for row in rows if row["mode"] == mode and row["corner"] == corner
                            and row["group"] in GATE_GROUPS}
            if (mode, corner) not in gates:
                errors.append("no gate list of %s %s" % (mode, corner_name))
                continue
            gate_lines, gate_errors = compare_gates(session_rows, gates[(mode, corner)], signoff_dir, mode,
                                                    corner_name, check)
            lines += gate_lines
            errors += gate_errors
    return lines, errors


def number(value, digits=1):
    """value rounded for the report, without a negative zero"""
    return "%.*f" % (digits, round(value, digits) + 0.0)


def table(rows):
    header = "%-5s %-5s %-5s %-28s %8s %7s %5s %5s %7s  %-26s %s" % (
        "mode", "corn.", "check", "group", "slack", "data", "depth", "wire", "skew", "limit", "startpoint -> endpoint")
    lines = [header, "-" * len(header)]
    unconnected = []
    for row in rows:
        if row["group"].startswith("timer group"):
            continue
        if row["kind"] == "none" and row["group"].startswith("crossing"):
            unconnected.append("%s %s %s" % (row["mode"], row["check"], row["group"].split()[1]))
            continue
        if row["kind"] == "none":
            lines.append("%-5s %-5s %-5s %-28s %8s %7s %5s %5s %7s  %-26s" % (
                row["mode"], CORNER_NAMES[row["corner"]], row["check"], row["group"], "-", "-", "-", "-", "-",
                row["limit"]))
            continue
        share = 100.0 * row["wire"] / row["data"] if row["data"] > 0 else 0.0
        skew = number(float(row["skew"])) if row["skew"] else "-"
        lines.append("%-5s %-5s %-5s %-28s %8s %7s %5s %4.0f%% %7s  %-26s %s -> %s" % (
            row["mode"], CORNER_NAMES[row["corner"]], row["check"], row["group"], number(row["slack"]),
            number(row["data"]), row["depth"], share, skew, row["limit"], row["startpoint"], row["endpoint"]))
    if unconnected:
        lines += ["", "Clock pairs without a register path: %s." % ", ".join(unconnected)]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the final one of the flow)")
    parser.add_argument("--flow-dir", default="build/adair_dpd")
    parser.add_argument("--config", help="configuration of the layout (default: the flow folder's name)")
    parser.add_argument("--signoff-dir", default="build/signoff/adair_dpd",
                        help="outputs of a whole sign-off: parasitics/, timing/ and report.json")
    parser.add_argument("--spef-dir", help="SS.spef and FF.spef (default: SIGNOFF_DIR/parasitics)")
    parser.add_argument("--out-dir", default="build/checks")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--no-compare", action="store_true", help="leave out the comparison with the sign-off")
    arguments = parser.parse_args()

    config = arguments.config or os.path.basename(os.path.normpath(arguments.flow_dir))
    layout = arguments.layout or latest_layout(arguments.flow_dir, ("6_final",))
    if not layout or not os.path.exists(layout):
        print("FAIL: no final layout (%s)" % (layout or arguments.flow_dir + "/6_final.def"))
        return 1
    modes = [mode for mode in arguments.modes.split(",") if mode]
    if not modes or any(mode not in MODES for mode in modes):
        print("FAIL: modes are %s, not %s" % (", ".join(MODES), arguments.modes))
        return 1
    spef_dir = arguments.spef_dir or os.path.join(arguments.signoff_dir, "parasitics")
    spef_files = {corner: os.path.abspath(os.path.join(spef_dir, name + ".spef")) for corner, name in CORNER_NAMES.items()}
    missing = [path for path in spef_files.values() if not os.path.exists(path)]
    if missing:
        print("FAIL: no parasitics for the corner: %s" % ", ".join(missing))
        return 1

    # The clock gate's arc to GCLK is conditional on its enables. With the test
    # enable held by case analysis, the timer drops that arc, and the clocks
    # generated at the gate outputs lose their source latency. The sessions
    # read copies of the sequential Liberty in which the open gate's arc has no
    # condition, as the sign-off's timing does.
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    library_dir = os.path.abspath(os.path.join(arguments.out_dir, "liberty"))
    try:
        write_sequential_libraries(platform_dir, library_dir)
    except (OSError, ValueError) as error:
        print("FAIL: cannot copy the sequential Liberty: %s" % error)
        return 1

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "path_report.tcl")
    print("path report of %s on %s" % (config, layout))
    rows, gates, failures = [], {}, []
    for corner in CORNER_NAMES:
        cases = [(mode, corner) for mode in modes]
        gate_files = {case: os.path.join(arguments.out_dir, "paths_%s_%s.gates.txt" % case) for case in cases}
        for path in gate_files.values():
            if os.path.exists(path):
                os.remove(path)
        results = run_sessions(script, layout, cases, arguments.out_dir, "paths",
                               {"SPEF_FILE": spef_files[corner], "SEQUENTIAL_LIB_DIR": library_dir}, arguments.jobs,
                               arguments.threads)
        for case, result in zip(cases, results):
            found, error = read_rows(result)
            if error:
                failures.append(error)
                continue
            try:
                gates[case] = read_gates(gate_files[case])
            except ValueError as error:
                failures.append("%s: %s" % (result["name"], error))
                continue
            rows += found

    lines = ["Worst paths of %s" % config, "",
             "Layout %s, parasitics %s, setup at SS and hold at FF." % (layout, spef_dir),
             "Slack, data path delay and skew are in ps. The data path runs from the launch clock pin",
             "or input port to the endpoint, depth counts its cells and wire is the share of its delay",
             "on wires. Skew is launch minus capture clock arrival, each the middle of early and late.", ""]
    lines += table(rows)
    if not arguments.no_compare and rows:
        compared, errors = compare(rows, gates, arguments.signoff_dir)
        failures += errors
        lines += ["", "Worst slack against the sign-off (%s), in ps, of each mode" % arguments.signoff_dir,
                  "from its figures, of each path group from its timing reports, and of each kind",
                  "of clock gate from the slacks that its timing records at the gates' ENA pins:", ""]
        lines += compared
    lines.append("")
    lines += ["FAIL: " + text for text in failures]
    lines.append("path report: %s" % ("FAIL" if failures else "%d paths written" % len(rows)))

    os.makedirs(arguments.out_dir, exist_ok=True)
    report_path = os.path.join(arguments.out_dir, "path_report.txt")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("written to %s" % report_path)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
