"""Writes the correlation engine's unit test vectors from the model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import correlator  # noqa: E402

WORDS = 4096

# scenario codes, as the testbench reads them
NORMAL = 0
ABORT = 1
RESET = 2
EARLY_REQUEST = 3
IDLE_READOUT = 4
RESET_HELD = 5


def corner_samples(rng, count):
    parts = [-32768, -32767, 32767, 0, -1, 1]
    return [correlator.join(rng.choice(parts), rng.choice(parts)) for _ in range(count)]


def data_sets(taps, rng, long_run):
    first = taps - 1
    sets = {
        "random": (first, first + 39, None),
        "corner": (first, first + 29, corner_samples),
        "single": (first, first, None),
        "odd": (taps, taps + 24, None),
    }
    if long_run:
        # L = 8192 and D = 20
        sets["long"] = (first, 8169, None)
    for name, (lo, hi, maker) in sets.items():
        y = correlator.random_samples(rng, 2 * WORDS)
        x = correlator.random_samples(rng, 2 * WORDS)
        if maker is not None:
            y[: hi + 1] = maker(rng, hi + 1)
            x[: hi + 1] = maker(rng, hi + 1)
        yield name, lo, hi, y, x


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long", action="store_true")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    cases = []
    for name, first, last, y, x in data_sets(args.taps, rng, args.long):
        sums = correlator.correlate(y, x, first, last, args.taps)
        write_hex(os.path.join(args.out, f"{name}_y.hex"), correlator.pack(y), 16)
        write_hex(os.path.join(args.out, f"{name}_x.hex"), correlator.pack(x), 16)
        write_hex(
            os.path.join(args.out, f"{name}_sums.hex"),
            [((re & correlator.MASK64) << 64) | (im & correlator.MASK64) for re, im in sums],
            32,
        )
        expected = correlator.cycles(first, last, args.taps)
        scenarios = [NORMAL]
        if name == "random":
            scenarios += [ABORT, RESET, IDLE_READOUT, RESET_HELD]
        if name == "corner":
            scenarios += [EARLY_REQUEST]
        for scenario in scenarios:
            cases.append(f"{name} {first} {last} {expected} {scenario} {rng.getrandbits(16)}")

    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")
        handle.write("\n".join(cases) + "\n")


if __name__ == "__main__":
    main()
