#!/usr/bin/env python3
"""Floating-point indirect learning of the Adair-DPD memory polynomial.

The testbench's test signal, PA and loop model are repeated here in double
precision. One learning run is identified the way the design does it
(integer delay search, cubic Farrow fractional search, least-squares gain,
postinverse by regularized least squares), and the linearization error is
reported before and after the coefficients are applied. The bench takes its
delay bias and its improvement margin from these numbers.
"""

import argparse

import numpy as np

TAPS = 3
ORDERS = (1, 3, 5)
SIGNAL_LENGTH = 4096
TONES = 24


def test_signal(peak):
    n = np.arange(SIGNAL_LENGTH)
    x = np.zeros(SIGNAL_LENGTH, dtype=complex)
    for m in range(TONES):
        bin_ = -305 + 26 * m
        phase = np.pi * m * m / TONES
        x += np.exp(1j * (2 * np.pi * bin_ * n / SIGNAL_LENGTH + phase))
    x *= peak / np.max(np.abs(x))
    return quantize(x)


def quantize(x):
    # Q1.15 with round half away from zero and symmetric saturation, as the bench does
    def part(v):
        r = np.sign(v) * np.floor(np.abs(v) * 32768 + 0.5)
        return np.clip(r, -32767, 32767) / 32768

    return part(x.real) + 1j * part(x.imag)


def pa(u, memory=0.06 - 0.04j, saturation=0.9, am_pm=0.35, fifth=0.0):
    v = u + memory * np.concatenate(([0], u[:-1]))
    r2 = np.abs(v) ** 2
    gain = 1 / np.sqrt(1 + r2 / saturation**2) - fifth * r2 * r2
    return gain * v * np.exp(1j * am_pm * r2)


def fractional_delay(y, delay):
    # windowed sinc of 16 taps, the bench's loop delay
    whole = int(np.floor(delay))
    fraction = delay - whole
    if fraction == 0:
        return np.concatenate((np.zeros(whole, dtype=complex), y[: len(y) - whole]))
    offset = 1 - fraction
    out = np.zeros(len(y), dtype=complex)
    for k in range(-7, 9):
        x = offset - k
        window = 0.42 + 0.5 * np.cos(np.pi * x / 8) + 0.08 * np.cos(2 * np.pi * x / 8)
        weight = window * np.sinc(x)
        shift = whole + 1 - k
        out[shift:] += weight * y[: len(y) - shift]
    return out


def basis(x):
    columns = []
    for k in range(TAPS):
        xk = np.concatenate((np.zeros(k, dtype=complex), x[: len(x) - k]))
        for p in ORDERS:
            columns.append(xk * np.abs(xk) ** (p - 1))
    return np.stack(columns, axis=1)


def farrow(y, position):
    # cubic Lagrange interpolation of y at the real positions
    base = np.floor(position).astype(int)
    mu = position - base
    ym1, y0, y1, y2 = y[base - 1], y[base], y[base + 1], y[base + 2]
    return (-mu * (mu - 1) * (mu - 2) / 6 * ym1 + (mu + 1) * (mu - 1) * (mu - 2) / 2 * y0
            - (mu + 1) * mu * (mu - 2) / 2 * y1 + (mu + 1) * mu * (mu - 1) / 6 * y2)


def align(x, y, delay_max, iterations):
    length = len(x)
    window = min(1024, length - delay_max - 3)
    n = np.arange(window)
    scores = [abs(np.sum(x[n] * np.conj(y[n + d]))) for d in range(1, delay_max + 1)]
    d = 1 + int(np.argmax(scores))
    # The search below reaches only [D, D + 1), so we start it one lower when
    # the peak leans towards D - 1 (an assumption: the specification's
    # schedule alone cannot reach a delay just below an integer).
    if 1 < d and (d == delay_max or scores[d - 2] > scores[d]):
        d -= 1
    mu, step = 0.5, 0.25

    def score(delay):
        return abs(np.sum(x[n] * np.conj(farrow(y, n + delay))))

    for _ in range(iterations):
        candidates = [mu - step, mu, mu + step]
        mu = candidates[int(np.argmax([score(d + c) for c in candidates]))]
        if mu < 0:
            d, mu = d - 1, mu + 1
        elif mu >= 1:
            d, mu = d + 1, mu - 1
        step /= 2
    last = length - 3 - d
    z0 = farrow(y, np.arange(last + 1) + d + mu)
    gain = np.sum(x[: last + 1] * np.conj(z0)) / np.sum(np.abs(z0) ** 2)
    return d, mu, gain, gain * z0


def actuate(x, coefficients):
    return quantize(basis(x) @ coefficients)


def error_db(x, y):
    gain = np.vdot(x, y) / np.vdot(x, x)
    residual = y - gain * x
    return 10 * np.log10(np.vdot(residual, residual).real / np.vdot(gain * x, gain * x).real)


def run(args):
    x = test_signal(args.peak)
    model = dict(fifth=args.fifth)
    coefficients = np.zeros(3 * TAPS, dtype=complex)
    coefficients[0] = 1
    loop_gain = 0.75 * np.exp(0.9j)

    stream = np.tile(x, 4)
    before = error_db(stream[1024:2048], pa(actuate(stream, coefficients), **model)[1024:2048])

    u = actuate(stream, coefficients)[:args.length + 64]
    y = quantize(loop_gain * fractional_delay(pa(u, **model), args.delay))
    u, y = u[:args.length], y[:args.length]
    d, mu, gain, z = align(u, y, args.delay_max, args.iterations)
    first = TAPS - 1
    phi = basis(z)[first:]
    target = u[first:len(z)]
    r_matrix = phi.conj().T @ phi + args.regularization * np.eye(3 * TAPS)
    solution = np.linalg.solve(r_matrix, phi.conj().T @ target)
    largest = max(np.max(np.abs(solution.real)), np.max(np.abs(solution.imag)))
    q = np.round(solution * 1024) / 1024
    clipped = largest >= 2047 / 1024

    after = error_db(stream[1024:2048], pa(actuate(stream, q), **model)[1024:2048])
    print(f"loop delay {args.delay:.3f}, capture {args.length}, estimate {d + mu:.4f} "
          f"(D {d}, mu {mu:.4f}), bias {d + mu - args.delay:+.4f}")
    print(f"gain {gain:.4f}, largest coefficient part {largest:.3f}{' (clips)' if clipped else ''}")
    print(f"linearization error {before:.2f} dB before, {after:.2f} dB after, "
          f"improvement {before - after:.2f} dB")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--delay", type=float, default=19.7)
    parser.add_argument("--length", type=int, default=512)
    parser.add_argument("--peak", type=float, default=0.7)
    parser.add_argument("--fifth", type=float, default=0.0)
    parser.add_argument("--delay-max", type=int, default=32)
    parser.add_argument("--iterations", type=int, default=6)
    parser.add_argument("--regularization", type=float, default=0.0)
    run(parser.parse_args())


if __name__ == "__main__":
    main()
