#!/usr/bin/env python3
"""Expected results of the testbench's exact learning runs.

The bench drives integer samples from its own xorshift generator through the
identity bank, so the captured actuator output is the input itself, and
makes the feedback from the same samples with integer arithmetic. This script
repeats both streams and runs them through the reference models of the
aligner, the correlation engine and the solver. It prints the constants that
test_errors holds for each case.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, default=3, help="memory taps; the bench's constants are those of 3")
    taps = parser.parse_args().taps
    for seed, shift, iterations, energy_min, regularization in CASES:
        x = samples(seed, shift, LENGTH)
        y = feedback(x)
        result = aligner.run(x, y, LENGTH, DELAY_MAX, energy_min, PEAK_MIN, iterations, taps=taps)
        print(f"seed {seed:#x}, shift {shift}, iterations {iterations}, energy_min {energy_min:#x}, "
              f"regularization {regularization:#x}")
        print(f"  aligner error {result.error}, D {result.delay}, mu {result.mu:#06x}, "
              f"gain {result.gain_re & 0xFFFF:#06x} {result.gain_im & 0xFFFF:#06x}")
        if result.error:
            continue
        first, last = result.corr_first, result.corr_last
        sums = correlator.correlate([word(s) for s in result.y_out], [word(s) for s in x], first, last, taps)
        error, coefs = solver.solve(sums, regularization, taps=taps)
        print(f"  CORR_CYCLES {correlator.cycles(first, last, taps)}, solver error {error}")
        if coefs:
            print("  coefficients " + ", ".join(f"{re} {im}" for re, im in coefs))


if __name__ == "__main__":
    main()
