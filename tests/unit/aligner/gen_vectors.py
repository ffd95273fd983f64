"""Writes the aligner unit-test cases and the model's expected results."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import aligner  # noqa: E402

WORDS = 4096
FIELDS = 13
# abort code: drop start a few cycles after the first write-back word
ABORT_IN_WRITE = 0xFFFFFFFF


def pack(samples):
    """64-bit bank words from (I, Q) pairs, sample 2w in bits 31:0.

    Words past the capture are None, unknown to the simulator.
    """
    words = []
    for w in range((len(samples) + 1) // 2):
        word = 0
        for half in range(2):
            n = 2 * w + half
            if n < len(samples):
                re, im = int(samples[n][0]), int(samples[n][1])
                word |= (((re & 0xFFFF) << 16) | (im & 0xFFFF)) << (32 * half)
        words.append(word)
    return words + [None] * (WORDS - len(words))


def stream(rng, length, bandwidth=0.1, amplitude=8000.0):
    return aligner.band_limited(length, bandwidth, rng, amplitude)


def make_case(name, length, delay_max, x, y, energy_min=0x10000, peak_min=0x8000,
              iterations=6, abort=0, expect=None, taps=4):
    """One case: the captured streams, the registers and the model's answer."""
    res = aligner.run(x, y, length, delay_max, energy_min, peak_min, iterations, taps)
    if expect is not None:
        assert res.error == expect, (name, res.error)
    x_words = pack(x[:length])
    y_words = pack(y[:length])
    expected = pack(res.y_out) if abort == 0 else y_words
    fields = [length, delay_max, energy_min, peak_min, iterations, abort, res.error,
              res.delay, res.mu, res.gain_re & 0xFFFF, res.gain_im & 0xFFFF,
              res.corr_last, res.corr_first]
    return name, fields, x_words, y_words, expected, res


def cases(taps):
    rng = np.random.default_rng(7)
    gain = 0.6 * np.exp(0.7j)
    out = []

    def delayed_pair(length, delay, g=gain, bandwidth=0.1, noise=0.0, amplitude=8000.0):
        # a longer period than the capture, so that the delay does not wrap
        total = max(4 * length, 1024)
        signal = stream(rng, total, bandwidth, amplitude)
        x = aligner.to_samples(signal)
        fb = g * aligner.delayed(signal, delay)
        if noise:
            fb = fb + noise * (rng.normal(size=total) + 1j * rng.normal(size=total))
        return x[:length], aligner.to_samples(fb)[:length]

    x, y = delayed_pair(4096, 20.0)
    out.append(make_case("integer_20", 4096, 32, x, y, expect=0, taps=taps))
    x, y = delayed_pair(4096, 19.7)
    out.append(make_case("fraction_19_7", 4096, 32, x, y, expect=0, taps=taps))
    x, y = delayed_pair(4096, 20.3)
    out.append(make_case("fraction_20_3", 4096, 32, x, y, expect=0, taps=taps))
    x, y = delayed_pair(2048, 70.0, bandwidth=0.02)
    out.append(make_case("outside_range", 2048, 63, x, y, expect=4, taps=taps))
    x, _ = delayed_pair(2048, 10.0)
    y = np.zeros_like(x)
    out.append(make_case("muted", 2048, 32, x, y, expect=2, taps=taps))
    x, _ = delayed_pair(2048, 10.0)
    y = aligner.to_samples(stream(rng, 2048))
    out.append(make_case("uncorrelated", 2048, 32, x, y, expect=3, taps=taps))
    x, y = delayed_pair(8192, 11.4, g=1.7 * np.exp(-2.1j), bandwidth=0.08, noise=30.0)
    out.append(make_case("gain_rotated", 8192, 24, x, y, iterations=10, expect=0, taps=taps))

    # an impulse peaks the search at D = 5, and the one feedback sample is
    # too small to survive the interpolation in the gain range
    x = np.zeros((256, 2), dtype=np.int64)
    y = np.zeros((256, 2), dtype=np.int64)
    x[0] = (30000, -12000)
    y[5] = (1, 0)
    out.append(make_case("zero_gain", 256, 12, x, y, energy_min=0, peak_min=0, iterations=0,
                         expect=5, taps=taps))

    x, y = delayed_pair(4096, 15.2)
    out.append(make_case("abort_search", 4096, 32, x, y, abort=9000, taps=taps))
    x, y = delayed_pair(4096, 9.6)
    out.append(make_case("abort_write", 4096, 16, x, y, abort=ABORT_IN_WRITE, taps=taps))

    # shortest captures, an odd window and a search that ends at D = 1
    m = max(24, 6 * taps)
    length = 10 + 3 + (taps - 1) + m
    length += length & 1
    x, y = delayed_pair(length, 5.5)
    out.append(make_case("shortest", length, 10, x, y, energy_min=0x100, peak_min=0x2000,
                         iterations=15, expect=0, taps=taps))
    x, y = delayed_pair(1024, 1.6, bandwidth=0.05)
    out.append(make_case("near_one", 1024, 8, x, y, iterations=0, expect=0, taps=taps))
    x, y = delayed_pair(2048, 25.4, g=0.1 * np.exp(2.0j))
    out.append(make_case("gain_saturated", 2048, 40, x, y, expect=0, taps=taps))
    x, y = delayed_pair(2048, 30.8, g=0.5 * np.exp(-0.4j), amplitude=16000.0)
    out.append(make_case("full_scale", 2048, 40, x, y, expect=0, taps=taps))
    x, y = delayed_pair(8192, 61.3, g=0.25 * np.exp(2.5j))
    out.append(make_case("long_63", 8192, 63, x, y, peak_min=0x4000, iterations=4, expect=0, taps=taps))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    table = []
    for index, (name, fields, x_words, y_words, expected, res) in enumerate(cases(args.taps)):
        for tag, words in (("x", x_words), ("y", y_words), ("e", expected)):
            with open(os.path.join(args.out, f"{tag}{index}.hex"), "w") as f:
                f.write("".join("x" * 16 + "\n" if v is None else f"{v:016x}\n" for v in words))
        table.append(fields)
        print(f"case {index} {name}: error {res.error} delay {res.delay} mu {res.mu} "
              f"gain {res.gain_re} {res.gain_im}")
    with open(os.path.join(args.out, "cases.hex"), "w") as f:
        for fields in table:
            f.write(" ".join(f"{v & 0xFFFFFFFF:08x}" for v in fields) + "\n")
    with open(os.path.join(args.out, "count.hex"), "w") as f:
        f.write(f"{len(table):08x}\n")


if __name__ == "__main__":
    main()
