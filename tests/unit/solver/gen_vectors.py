"""Test cases of the solver unit test, written as hex words for tb_solver."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import solver  # noqa: E402

NORMAL = 0
BANK_BUSY = 1
DROP_START = 2
RESET_Q = 3
RESET_H = 4

MASK64 = (1 << 64) - 1


def record(sums, regularization, mode, when, taps, exponents):
    n, _ = solver.sizes(taps)
    model = solver.Solver(taps)
    error, coefs = model.run(sums, regularization)
    if model.arith.wraps:
        print("an exponent wrapped")
        sys.exit(1)
    exponents[0] = min(exponents[0], model.arith.exp_range[0])
    exponents[1] = max(exponents[1], model.arith.exp_range[1])
    if mode == BANK_BUSY and error == solver.ERR_NONE:
        error = solver.ERR_BANK_BUSY
    words = [(mode << 56) | (when << 32) | regularization, error]
    for re, im in sums:
        words += [re & MASK64, im & MASK64]
    for cr, ci in coefs or [(0, 0)] * n:
        words.append(((cr & 0xFFF) << 12) | (ci & 0xFFF))
    return words, error


def solve_cycles(taps):
    """clk_q cycles of a solve, with the read-out at 6.5 cycles a sum."""
    n, products = solver.sizes(taps)
    total = int(6.5 * products)
    for i in range(n):
        total += sum(2 + 7 * j + 6 for j in range(i)) + 2 + 7 * i + 65
    total += 2 * sum(1 + 6 * i + 6 for i in range(n))
    return total + n + 2


def cases(rng, taps):
    n, products = solver.sizes(taps)
    out = []

    # well-conditioned systems from random basis data
    for _ in range(10):
        sums, _ = solver.random_system(rng, taps, samples=rng.choice((600, 2000, 8000)),
                                       amplitude=rng.uniform(0.15, 0.45))
        regularization = rng.choice((0, 0, 40, 3000, 1 << 16))
        out.append(("random", sums, regularization, NORMAL, 0))

    # the same system at the top of the sum range
    sums, _ = solver.random_system(rng, taps, samples=2000)
    out.append(("scaled", [(re << 17, im << 17) for re, im in sums], 0, NORMAL, 0))

    # singular and indefinite
    zero = [(0, 0)] * products
    out.append(("zero sums", zero, 0, NORMAL, 0))
    out.append(("zero sums, lambda", zero, 5, NORMAL, 0))
    small = [(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(600 + taps)]
    sums, _, _ = solver.sums_from_samples(small, small, taps)
    out.append(("no order-5 basis", sums, 0, NORMAL, 0))
    sums, _ = solver.random_system(rng, taps, samples=2000)
    diagonal = [q for q, (a, b) in enumerate((a, b) for a in range(n) for b in range(a, n)) if a == b]
    broken = list(sums)
    q = diagonal[5]
    broken[q] = (broken[q][0] // 8, 0)
    out.append(("indefinite", broken, 0, NORMAL, 0))

    # clipping
    sums, _ = solver.random_system(rng, taps, samples=2000, coef_scale=4.0)
    out.append(("large solution", sums, 0, NORMAL, 0))
    sums, _ = solver.random_system(rng, taps, samples=2000)
    gain = list(sums)
    for q in range(n * (n + 1) // 2, products):
        gain[q] = (sums[q][0] * 4, sums[q][1] * 4)
    out.append(("gain 4", gain, 0, NORMAL, 0))

    # unit diagonal, so the solution is the right-hand side, at the rounding edges
    edges = [2047.3, -2048.3, 0.49, -0.51, 1e-6, -1e-6, 1000.5001, -1000.4999, 0, 1, -1, 700.2]
    targets = [complex(edges[(2 * j) % 12], edges[(2 * j + 1) % 12]) for j in range(n)]
    for name, change in (("fits", None), ("clips high", 2047.7), ("clips low", -2048.7)):
        values = list(targets)
        if change is not None:
            values[n - 1] = complex(values[n - 1].real, change)
        unit = []
        for a in range(n):
            for b in range(a, n):
                unit.append((1 << (2 * solver.FRAC[a % 3]), 0) if a == b else (0, 0))
        for a in range(n):
            scale = 2.0 ** (solver.FRAC[a % 3] + solver.U_FRAC) / 1024
            unit.append((round(values[a].real * scale), round(values[a].imag * scale)))
        out.append((f"rounding edge, {name}", unit, 0, NORMAL, 0))

    # bank refusal, start dropped and resets in every part of a solve
    sums, _ = solver.random_system(rng, taps, samples=2000)
    out.append(("bank busy", sums, 0, BANK_BUSY, 0))
    for share in (0.001, 0.01, 0.15, 0.5, 0.8, 0.97):
        when = int(share * solve_cycles(taps))
        out.append((f"start dropped at {when}", sums, 0, DROP_START, when))
    out.append(("rst_q", sums, 0, RESET_Q, int(0.3 * solve_cycles(taps))))
    out.append(("rst_h_q", sums, 0, RESET_H, 100))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed * 100 + args.taps)
    words = []
    names = []
    worst = 0.0
    worst_unrounded = 0.0
    exponents = [0, 0]
    for name, sums, regularization, mode, when in cases(rng, args.taps):
        chunk, error = record(sums, regularization, mode, when, args.taps, exponents)
        words += chunk
        names.append(f"{name}: error {error}")
        if name == "random" or name == "scaled":
            _, diff, unrounded = solver.compare(sums, regularization, args.taps)
            if diff is None:
                continue
            worst = max(worst, diff)
            worst_unrounded = max(worst_unrounded, unrounded)
            if diff > 1.0:
                print(f"model differs from double precision by {diff:.3f} LSB in {name}")
                sys.exit(1)
    with open(args.out + ".hex", "w") as handle:
        handle.write("\n".join(f"{word:016x}" for word in words) + "\n")
    with open(args.out + ".txt", "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"TAPS={args.taps}: {len(names)} cases; against double precision the coefficients "
          f"differ by at most {worst:.3f} LSB, the solution before rounding by "
          f"{worst_unrounded:.1e} LSB; exponents from {exponents[0]} to {exponents[1]}")
    print(len(names), file=open(args.out + ".count", "w"))


if __name__ == "__main__":
    main()
