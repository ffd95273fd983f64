"""Bit-exact model of the correlation engine (dpd_correlator)."""

import random

MASK64 = (1 << 64) - 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(sample):
    """Parts I (bits 31:16) and Q (bits 15:0) of a 32-bit sample word."""
    return wrap(sample >> 16, 16), wrap(sample, 16)


def join(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def _own_basis(i, q):
    m2 = (i * i + q * q) >> 15
    m4 = (m2 * m2) >> 15
    b3 = ((i * m2) >> 17, (q * m2) >> 17)
    b5 = ((i * m4) >> 18, (q * m4) >> 18)
    return [(i, q), b3, b5]


try:
    from model.actuator import basis as _actuator_basis
except ImportError:
    try:
        from actuator import basis as _actuator_basis
    except ImportError:
        _actuator_basis = None


def basis(i, q):
    """Basis values b1, b3 and b5 of one sample, each a pair (re, im)."""
    if _actuator_basis is None:
        return _own_basis(i, q)
    return [tuple(value) for value in _actuator_basis(i, q)]


def sizes(taps):
    n = 3 * taps
    products = n * (n + 1) // 2 + n
    slots = -(-products // taps)
    return n, products, slots


def schedule(taps):
    """Operand pair of every product q: (i, j) for R(i, j), (i, None) for r(i)."""
    n, _, _ = sizes(taps)
    pairs = [(i, j) for i in range(n) for j in range(i, n)]
    pairs += [(i, None) for i in range(n)]
    return pairs


def conj_mul(a, b):
    """conj(a) * b, exact."""
    return a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0]


def correlate(y_samples, x_samples, first, last, taps):
    """Sums of every product q as (re, im), 64-bit two's complement."""
    n, products, _ = sizes(taps)
    pairs = schedule(taps)
    sums = [(0, 0)] * products
    for index in range(first, last + 1):
        phi = []
        for k in range(taps):
            phi += basis(*split(y_samples[index - k]))
        u = split(x_samples[index])
        for q, (i, j) in enumerate(pairs):
            re, im = conj_mul(phi[i], u if j is None else phi[j])
            sums[q] = (wrap(sums[q][0] + re, 64), wrap(sums[q][1] + im, 64))
    return sums


def cycles(first, last, taps):
    """CORR_CYCLES of one complete run."""
    _, _, slots = sizes(taps)
    return slots * (last - first + 1) + taps + 10


def pack(samples):
    """64-bit bank words, sample 2w in bits 31:0."""
    padded = list(samples) + [0] * (len(samples) % 2)
    return [padded[2 * w] | (padded[2 * w + 1] << 32) for w in range(len(padded) // 2)]


def random_samples(rng, count, corner_share=0.05):
    corners = [-32768, 32767, 0, -1]
    samples = []
    for _ in range(count):
        if rng.random() < corner_share:
            samples.append(join(rng.choice(corners), rng.choice(corners)))
        else:
            samples.append(rng.getrandbits(32))
    return samples


def _self_test():
    # corner input from the basis table
    assert _own_basis(-32768, -32768) == [(-32768, -32768), (-16384, -16384), (-16384, -16384)]
    assert basis(-32768, -32768) == _own_basis(-32768, -32768)
    rng = random.Random(1)
    for _ in range(2000):
        i, q = wrap(rng.getrandbits(16), 16), wrap(rng.getrandbits(16), 16)
        assert basis(i, q) == _own_basis(i, q)
        for value in basis(i, q):
            assert all(-32768 <= part < 32768 for part in value)

    # product table and slot counts
    assert sizes(4) == (12, 90, 23)
    assert sizes(2)[2] == 14 and sizes(5)[2] == 27
    pairs = schedule(4)
    assert pairs[0] == (0, 0) and pairs[11] == (0, 11) and pairs[12] == (1, 1)
    assert pairs[77] == (11, 11) and pairs[78] == (0, None) and pairs[89] == (11, None)

    # a sample against a direct complex sum
    taps = 3
    y = random_samples(rng, 40)
    x = random_samples(rng, 40)
    sums = correlate(y, x, taps - 1, 39, taps)
    n = 3 * taps
    for q, (i, j) in enumerate(schedule(taps)):
        total = 0
        for index in range(taps - 1, 40):
            phi = []
            for k in range(taps):
                phi += [complex(*v) for v in basis(*split(y[index - k]))]
            other = complex(*split(x[index])) if j is None else phi[j]
            total += phi[i].conjugate() * other
        assert sums[q] == (int(total.real), int(total.imag)), q
    # diagonal of R is real and not negative
    diagonal = [q for q, (i, j) in enumerate(schedule(taps)) if i == j]
    assert len(diagonal) == n
    assert all(sums[q][1] == 0 and sums[q][0] >= 0 for q in diagonal)

    assert pack([1, 2, 3]) == [1 | (2 << 32), 3]
    print("correlator model self-test passed")


if __name__ == "__main__":
    _self_test()
