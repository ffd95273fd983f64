#!/usr/bin/env python3
"""Expected results of the testbench's exact learning runs.

The bench drives integer samples from its own xorshift generator through the
identity bank, so the captured actuator output is the input itself, and
makes the feedback from the same samples with integer arithmetic. This script
repeats both streams and runs them through the reference models of the
aligner, the correlation engine and the solver. It prints the expected
results of each case at one TAPS, or with --write writes the testbench's
tables for TAPS = 2 to 5 (tb/adair_dpd_exact_tables.sv), which are written
only by this script.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import aligner  # noqa: E402
import correlator  # noqa: E402
import solver  # noqa: E402

LENGTH = 512
DELAY_MAX = 32
PEAK_MIN = 0x8000
FEEDBACK_DELAY = 12
MASK64 = (1 << 64) - 1

# seed, amplitude shift, ALIGN_ITERATIONS, ENERGY_MIN, REGULARIZATION
CASES = [
    (0x0000_0001_2345_6789, 2, 6, 0x0001_0000, 0),
    (0x0000_0002_2345_6789, 12, 0, 1, 1),
]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def samples(seed, shift, count):
    state = seed
    out = []
    for _ in range(count):
        state ^= (state << 13) & MASK64
        state ^= state >> 7
        state ^= (state << 17) & MASK64
        word = state & 0xFFFF_FFFF
        out.append((signed16(word >> 16) >> shift, signed16(word) >> shift))
    return out


def feedback(x):
    """j x(k - 12) plus a quarter of x(k - 13), per part, floor shifts."""
    y = []
    for k in range(len(x)):
        a = x[k - FEEDBACK_DELAY] if k >= FEEDBACK_DELAY else (0, 0)
        b = x[k - FEEDBACK_DELAY - 1] if k > FEEDBACK_DELAY else (0, 0)
        y.append((-a[1] + (b[0] >> 2), a[0] + (b[1] >> 2)))
    return y


def word(sample):
    return correlator.join(*sample)


# the TAPS that the testbench's tables cover: the range that the requirements accept
TABLE_TAPS = range(2, 6)
TABLE_WIDTH = 2 * 3 * max(TABLE_TAPS)


def run_case(taps, seed, shift, iterations, energy_min, regularization, out):
    """One exact learning case at one TAPS; returns (DELAY_RESULT, GAIN_RESULT, coefficients) or None."""
    x = samples(seed, shift, LENGTH)
    y = feedback(x)
    result = aligner.run(x, y, LENGTH, DELAY_MAX, energy_min, PEAK_MIN, iterations, taps=taps)
    print(f"seed {seed:#x}, shift {shift}, iterations {iterations}, energy_min {energy_min:#x}, "
          f"regularization {regularization:#x}", file=out)
    print(f"  aligner error {result.error}, D {result.delay}, mu {result.mu:#06x}, "
          f"gain {result.gain_re & 0xFFFF:#06x} {result.gain_im & 0xFFFF:#06x}", file=out)
    if result.error:
        return None
    first, last = result.corr_first, result.corr_last
    sums = correlator.correlate([word(s) for s in result.y_out], [word(s) for s in x], first, last, taps)
    error, coefs = solver.solve(sums, regularization, taps=taps)
    print(f"  CORR_CYCLES {correlator.cycles(first, last, taps)}, solver error {error}", file=out)
    if error or not coefs:
        return None
    print("  coefficients " + ", ".join(f"{re} {im}" for re, im in coefs), file=out)
    delay_result = (result.delay << 16) | (result.mu & 0xFFFF)
    gain_result = ((result.gain_re & 0xFFFF) << 16) | (result.gain_im & 0xFFFF)
    return delay_result, gain_result, [part for pair in coefs for part in pair]


def sv_int(value):
    return f"-{-value}" if value < 0 else f"{value}"


def write_tables(path):
    """The SystemVerilog package of expected results for every TAPS of TABLE_TAPS."""
    rows = {}
    quiet = open(os.devnull, "w")
    for taps in TABLE_TAPS:
        for index, case in enumerate(CASES):
            found = run_case(taps, *case, out=quiet)
            if found is None:
                sys.exit(f"exact_learning: TAPS = {taps}, case {index} gives no result, so no table can be written")
            rows[taps, index] = found
    lines = [
        "// Expected results of the testbench's exact learning runs (test=errors), for TAPS = "
        f"{min(TABLE_TAPS)} to {max(TABLE_TAPS)}.",
        "// Generated file: written by `python3 tb/exact_learning.py --write tb/adair_dpd_exact_tables.sv`",
        "// from the reference models in model/; do not edit. make tables writes it again and fails on any",
        "// difference.",
        "package adair_dpd_exact_tables;",
        "",
        f"  localparam int TABLE_WIDTH = {TABLE_WIDTH};",
        "",
        "  // true when a table was written for taps",
        "  function automatic bit exact_known(input int taps);",
        f"    return taps >= {min(TABLE_TAPS)} && taps <= {max(TABLE_TAPS)};",
        "  endfunction",
        "",
    ]
    for name, field in (("exact_delay_result", 0), ("exact_gain_result", 1)):
        word_name = "DELAY_RESULT" if field == 0 else "GAIN_RESULT"
        lines.append(f"  // {word_name} of case run (0 or 1) at taps")
        lines.append(f"  function automatic logic [31:0] {name}(input int taps, input int run);")
        lines.append("    case (taps * 2 + run)")
        for (taps, index), found in sorted(rows.items()):
            lines.append(f"      {taps * 2 + index}: return 32'h{found[field] >> 16:04X}_{found[field] & 0xFFFF:04X};"
                         f"  // TAPS = {taps}, case {index}")
        lines.append("      default: return 32'hXXXX_XXXX;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("  // the 3 * taps coefficients of case run at taps as real and imaginary parts, zero beyond them")
    lines.append("  function automatic int exact_coefficient(input int taps, input int run, input int index);")
    lines.append(f"    int row [TABLE_WIDTH];")
    lines.append("    case (taps * 2 + run)")
    for (taps, index), found in sorted(rows.items()):
        parts = found[2] + [0] * (TABLE_WIDTH - len(found[2]))
        text = ", ".join(sv_int(v) for v in parts)
        lines.append(f"      {taps * 2 + index}: row = '{{{text}}};  // TAPS = {taps}, case {index}")
    lines.append("      default: row = '{default: 0};")
    lines.append("    endcase")
    lines.append("    return row[index];")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, default=3, help="memory taps of the printed results")
    parser.add_argument("--write", metavar="FILE", help="write the testbench's tables for TAPS = 2 to 5 to FILE")
    arguments = parser.parse_args()
    if arguments.write:
        write_tables(arguments.write)
        return
    for case in CASES:
        run_case(arguments.taps, *case, out=sys.stdout)


if __name__ == "__main__":
    main()
