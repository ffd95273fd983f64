"""Bit-exact model of the solver (dpd_solver): floating point, Cholesky, substitution."""

import random

MANT_BITS = 32
EXP_BITS = 12
SUM_BITS = 66
FRAC = (15, 13, 12)
U_FRAC = 15
LAMBDA_EXP = 15
INV_DIVIDEND = (1 << 61) - 1

ERR_NONE = 0
ERR_PIVOT = 7
ERR_CLIP = 8
ERR_BANK_BUSY = 11

ZERO = (0, 0)
ONE = (1 << 30, 0)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sizes(taps):
    n = 3 * taps
    return n, n * (n + 1) // 2 + n


def tri(x):
    return x * (x + 1) // 2


class Arithmetic:
    """Floating-point operations of the solver's datapath.

    A number is a pair (m, e) of a 32-bit two's complement mantissa and a 12-bit
    two's complement exponent, worth m * 2^(e - 30). A nonzero mantissa has its
    two top bits different, and zero is (0, 0). Exponents wrap; the model
    counts every wrap in `wraps`, so that tests can show it never happens.
    """

    def __init__(self):
        self.wraps = 0
        self.exp_range = (0, 0)

    def exp(self, value):
        wrapped = wrap(value, EXP_BITS)
        if wrapped != value:
            self.wraps += 1
        self.exp_range = (min(self.exp_range[0], value), max(self.exp_range[1], value))
        return wrapped

    def add_normalize(self, p, ep, p_zero, mc, ec, c_zero):
        """Stage 2: align, add and normalize the 66-bit operands p and mc."""
        d = wrap(ep - ec, EXP_BITS)
        use_c = (not c_zero) and (p_zero or d < 0)
        if use_c:
            big, small, e, shift = mc, p, ec, wrap(-d, EXP_BITS)
        else:
            big, small, e, shift = p, mc, ep, d
        if shift < 0 or shift > SUM_BITS - 1:
            shift = SUM_BITS - 1
        total = big + (small >> shift)
        assert -(1 << (SUM_BITS - 1)) <= total < (1 << (SUM_BITS - 1))
        if total == 0:
            return ZERO
        k = 0
        while -(1 << (SUM_BITS - 2)) <= (total << k) < (1 << (SUM_BITS - 2)):
            k += 1
        mantissa = (total << k) >> (SUM_BITS - MANT_BITS)
        return mantissa, self.exp(e + 2 - k)

    def fma(self, a, b, neg, c):
        """(-1)^neg * a * b + c, with c = None for zero."""
        mb = -b[0] if neg else b[0]
        p = a[0] * mb
        ep = self.exp(a[1] + b[1] + 2)
        p_zero = a[0] == 0 or b[0] == 0
        if c is None:
            return self.add_normalize(p, ep, p_zero, 0, 0, True)
        return self.add_normalize(p, ep, p_zero, c[0] << 32, c[1], c[0] == 0)

    def convert(self, value, scale, regularization=None):
        """A 64-bit sum in units of 2^-scale, plus the Q16.16 regularization."""
        ep = 62 - scale
        if regularization is None:
            return self.add_normalize(value, ep, False, 0, 0, True)
        return self.add_normalize(value, ep, False, regularization << 31, LAMBDA_EXP,
                                  regularization == 0)

    @staticmethod
    def rsqrt(d):
        """1 / sqrt(d) for a positive d, by integer square root and division."""
        m, e = d
        assert m > 0
        if e & 1:
            m, e = m << 1, e - 1
        root = isqrt_restoring(m << 30)
        quotient = INV_DIVIDEND // root
        return quotient, -1 - (e >> 1)


def isqrt_restoring(value):
    """Restoring square root of a 62-bit value, two bits a step."""
    remainder = 0
    root = 0
    for step in range(30, -1, -1):
        remainder = (remainder << 2) | ((value >> (2 * step)) & 3)
        trial = (root << 2) | 1
        if remainder >= trial:
            remainder -= trial
            root = (root << 1) | 1
        else:
            root <<= 1
    return root


def to_q2_10(v):
    """Round to nearest Q2.10, or None when it would not fit in 12 bits."""
    m, e = v
    if e >= 2:
        return None
    shift = 31 if e <= -12 else 19 - e
    value = ((m >> shift) + 1) >> 1
    if value > 2047 or value < -2048:
        return None
    return value


def scales(taps):
    """Exponent scale of every sum q, in the read-out order."""
    n, _ = sizes(taps)
    out = []
    for i in range(n):
        for j in range(i, n):
            out.append(FRAC[i % 3] + FRAC[j % 3])
    for i in range(n):
        out.append(FRAC[i % 3] + U_FRAC)
    return out


class Solver:
    """The solve as the RTL runs it, step by step in the same order."""

    def __init__(self, taps=4):
        self.taps = taps
        self.n, self.products = sizes(taps)
        self.arith = Arithmetic()

    def mac(self, acc, a, b, conj_a):
        """acc -= a * b, or acc -= conj(a) * b, as four real steps."""
        f = self.arith.fma
        re, im = acc
        signs = (1, 1, 1, 0) if conj_a else (1, 1, 0, 1)
        re = f(a[0], b[0], signs[0], re)
        im = f(a[0], b[1], signs[1], im)
        re = f(a[1], b[1], signs[2], re)
        im = f(a[1], b[0], signs[3], im)
        return re, im

    def scale(self, acc, inv, conj):
        f = self.arith.fma
        return f(acc[0], inv, 0, None), f(acc[1], inv, int(conj), None)

    def run(self, sums, regularization):
        """Sums as (re, im) integers in read-out order. Returns (error, coefs)."""
        n = self.n
        arith = self.arith
        store = [None] * 128
        vector = [None] * n
        table = scales(self.taps)

        # sums to floating point; R(a, b) goes to the word of (b, a)
        q = 0
        for a in range(n):
            for b in range(a, n):
                re, im = sums[q]
                lam = regularization if a == b else None
                store[tri(b) + a] = (arith.convert(re, table[q], lam), arith.convert(im, table[q]))
                q += 1
        for i in range(n):
            re, im = sums[q]
            vector[i] = (arith.convert(re, table[q]), arith.convert(im, table[q]))
            q += 1

        # factor, row by row; an off-diagonal word holds conj(L) until scaled
        for i in range(n):
            for j in range(i + 1):
                acc = store[tri(i) + j]
                for k in range(j):
                    acc = self.mac(acc, store[tri(i) + k], store[tri(j) + k], True)
                if j < i:
                    store[tri(i) + j] = self.scale(acc, store[tri(j) + j][0], True)
                else:
                    if acc[0][0] <= 0:
                        return ERR_PIVOT, None
                    store[tri(i) + i] = (arith.rsqrt(acc[0]), store[tri(i) + i][1])

        # L v = r
        for i in range(n):
            acc = vector[i]
            for k in range(i):
                acc = self.mac(acc, store[tri(i) + k], vector[k], False)
            vector[i] = self.scale(acc, store[tri(i) + i][0], False)

        # L^H c = v
        for i in range(n - 1, -1, -1):
            acc = vector[i]
            for k in range(i + 1, n):
                acc = self.mac(acc, store[tri(k) + i], vector[k], True)
            vector[i] = self.scale(acc, store[tri(i) + i][0], False)

        self.solution = vector
        coefs = []
        for re, im in vector:
            cr, ci = to_q2_10(re), to_q2_10(im)
            if cr is None or ci is None:
                return ERR_CLIP, None
            coefs.append((cr, ci))
        return ERR_NONE, coefs


def solve(sums, regularization, taps=4):
    return Solver(taps).run(sums, regularization)


# reference in double precision

def real_system(sums, regularization, taps=4):
    """R + lambda I and r in real units, as numpy arrays."""
    import numpy as np
    n, _ = sizes(taps)
    table = scales(taps)
    big_r = np.zeros((n, n), dtype=complex)
    small_r = np.zeros(n, dtype=complex)
    q = 0
    for a in range(n):
        for b in range(a, n):
            value = complex(sums[q][0], sums[q][1]) * 2.0 ** -table[q]
            big_r[a, b] = value
            big_r[b, a] = value.conjugate()
            q += 1
    big_r = big_r + np.eye(n) * regularization * 2.0 ** -16
    for i in range(n):
        small_r[i] = complex(sums[q][0], sums[q][1]) * 2.0 ** -table[q]
        q += 1
    return big_r, small_r


def reference(sums, regularization, taps=4):
    """Complex Cholesky solve in double precision, unrounded."""
    import numpy as np
    big_r, small_r = real_system(sums, regularization, taps)
    factor = np.linalg.cholesky(big_r)
    v = np.linalg.solve(factor, small_r)
    return np.linalg.solve(factor.conj().T, v)


# test systems from basis data, with the correlation engine's formulas

def basis(i, q):
    m2 = (i * i + q * q) >> 15
    m4 = (m2 * m2) >> 15
    return [(i, q), ((i * m2) >> 17, (q * m2) >> 17), ((i * m4) >> 18, (q * m4) >> 18)]


def sums_from_samples(y, u, taps=4):
    """Correlation sums of feedback y and actuator output u, lists of (I, Q)."""
    import numpy as np
    n, _ = sizes(taps)
    count = len(y) - (taps - 1)
    phi = np.zeros((count, n), dtype=np.int64)
    phq = np.zeros((count, n), dtype=np.int64)
    table = [basis(i, q) for i, q in y]
    for k in range(taps):
        for o in range(3):
            column = 3 * k + o
            for t in range(count):
                phi[t, column], phq[t, column] = table[t + taps - 1 - k][o]
    ur = np.array([s[0] for s in u[taps - 1:]], dtype=np.int64)
    uq = np.array([s[1] for s in u[taps - 1:]], dtype=np.int64)
    sums = []
    for a in range(n):
        for b in range(a, n):
            re = int(np.dot(phi[:, a], phi[:, b]) + np.dot(phq[:, a], phq[:, b]))
            im = int(np.dot(phi[:, a], phq[:, b]) - np.dot(phq[:, a], phi[:, b]))
            sums.append((re, im))
    for a in range(n):
        re = int(np.dot(phi[:, a], ur) + np.dot(phq[:, a], uq))
        im = int(np.dot(phi[:, a], uq) - np.dot(phq[:, a], ur))
        sums.append((re, im))
    return sums, phi, phq


def random_system(rng, taps=4, samples=2000, amplitude=0.3, coef_scale=1.0, noise=2.0):
    """Feedback from a random signal, and the output that a known set of
    coefficients makes from it, so the solve should find those coefficients."""
    n, _ = sizes(taps)
    y = []
    for _ in range(samples + taps - 1):
        i = max(-32768, min(32767, int(rng.gauss(0, amplitude * 32768 / 1.4142))))
        q = max(-32768, min(32767, int(rng.gauss(0, amplitude * 32768 / 1.4142))))
        y.append((i, q))
    coefs = [complex(1.0, 0.0) if j == 0 else 0j for j in range(n)]
    for j in range(n):
        spread = coef_scale * (0.4 if j % 3 == 0 else 0.8) / (1 + j // 3)
        coefs[j] += complex(rng.uniform(-spread, spread), rng.uniform(-spread, spread))
    u = []
    table = [basis(i, q) for i, q in y]
    for t in range(len(y)):
        total = 0j
        for j in range(n):
            k, o = divmod(j, 3)
            if t - k < 0:
                continue
            b = table[t - k][o]
            total += coefs[j] * complex(b[0], b[1]) * 2.0 ** (U_FRAC - FRAC[o])
        total += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        u.append((max(-32768, min(32767, round(total.real))),
                  max(-32768, min(32767, round(total.imag)))))
    sums, _, _ = sums_from_samples(y, u, taps)
    return sums, coefs


def compare(sums, regularization, taps=4):
    """Largest differences in LSB from the double-precision solve, of the
    model's coefficients and of its floating-point solution before rounding."""
    model = Solver(taps)
    error, coefs = model.run(sums, regularization)
    if error != ERR_NONE:
        return error, None, None
    exact = reference(sums, regularization, taps) * 1024
    rounded = 0
    unrounded = 0
    for (cr, ci), (vr, vi), value in zip(coefs, model.solution, exact):
        rounded = max(rounded, abs(cr - value.real), abs(ci - value.imag))
        unrounded = max(unrounded, abs(to_float(vr) * 1024 - value.real),
                        abs(to_float(vi) * 1024 - value.imag))
    assert model.arith.wraps == 0
    return error, rounded, unrounded


def _self_test():
    arith = Arithmetic()

    # conversion and exact products
    assert arith.convert(1 << 30, 30) == ONE
    assert arith.convert(-(1 << 30), 30) == (-(1 << 31), -1)
    assert arith.convert(0, 30) == ZERO
    assert arith.convert(0, 30, 1 << 16) == ONE
    assert arith.convert(3 << 29, 30, 1 << 15) == (1 << 30, 1)
    assert arith.fma(ONE, ONE, 0, None) == ONE
    assert arith.fma(ONE, ONE, 1, ONE) == ZERO
    three = arith.convert(3, 0)
    assert arith.fma(three, three, 0, None) == arith.convert(9, 0)
    assert arith.fma(three, ZERO, 1, three) == three
    assert arith.fma(three, three, 1, arith.convert(-1 << 20, 0)) == arith.convert(-(1 << 20) - 9, 0)

    # reciprocal square root
    assert arith.rsqrt(ONE) == ((1 << 31) - 1, -1)
    four = arith.convert(4, 0)
    assert abs(to_float(arith.rsqrt(four)) - 0.5) < 1e-9
    for value in (2.0, 3.0, 0.7, 12345.678, 1e-8):
        d = arith.convert(int(value * 2 ** 40), 40)
        assert abs(to_float(arith.rsqrt(d)) * to_float(d) ** 0.5 - 1) < 2 ** -29

    # rounding to Q2.10
    assert to_q2_10(ONE) == 1024
    assert to_q2_10((-(1 << 31), 0)) == -2048
    assert to_q2_10((1 << 30, 1)) is None
    assert to_q2_10(arith.convert(2047 * 2 + 1, 11)) is None
    assert to_q2_10(arith.convert(2047 * 2, 11)) == 2047
    assert to_q2_10(arith.convert(-3, 11)) == -1
    assert to_q2_10(arith.convert(-1, 11)) == 0
    assert to_q2_10(arith.convert(1, 11)) == 1
    assert to_q2_10(arith.convert(1, 40)) == 0

    # random systems against double precision
    rng = random.Random(3)
    worst = 0
    for taps in (2, 4, 5):
        for _ in range(3):
            sums, _ = random_system(rng, taps, samples=800)
            error, diff, unrounded = compare(sums, rng.choice((0, 0, 50, 6000)), taps)
            assert error == ERR_NONE, error
            assert unrounded < 0.01, unrounded
            worst = max(worst, diff)
    assert worst <= 1.0, worst

    # zero sums: singular without regularization, zero coefficients with it
    n, products = sizes(4)
    zero = [(0, 0)] * products
    assert solve(zero, 0) == (ERR_PIVOT, None)
    assert solve(zero, 1) == (ERR_NONE, [(0, 0)] * n)

    # scaling every sum by 2^17 leaves the unregularized solution
    sums, _ = random_system(rng, 4, samples=500)
    scaled = [(re << 17, im << 17) for re, im in sums]
    assert solve(scaled, 0) == solve(sums, 0)
    assert arith.wraps == 0
    print(f"solver model self-test passed, worst difference {worst:.3f} LSB")


def to_float(v):
    return v[0] * 2.0 ** (v[1] - 30)


if __name__ == "__main__":
    _self_test()
