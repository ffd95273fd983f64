"""Reference model of the aligner (dpd_aligner), bit-exact with the RTL.

Samples are (I, Q) pairs of 16-bit integers. run() takes the two captured
streams and the register values and returns the results and the feedback
stream after the write-back. Running the file checks the model against
fractional delays with a band-limited random signal.
"""

from dataclasses import dataclass, field

import numpy as np

ERR_NONE = 0
ERR_LOW_ENERGY = 2
ERR_LOW_PEAK = 3
ERR_DELAY_AT_LIMIT = 4
ERR_ZERO_GAIN = 5

WINDOW_MAX = 1024
MU_HALF = 1 << 15
SIXTH = 10923
GAIN_MAX = 32767
SAMPLE_MAX = 32767


@dataclass
class Result:
    error: int = ERR_NONE
    delay: int = 0
    mu: int = 0
    gain_re: int = 0
    gain_im: int = 0
    corr_first: int = 0
    corr_last: int = 0
    y_out: list = field(default_factory=list)


def window_length(length, delay_max):
    return min(WINDOW_MAX, length - delay_max - 3)


def correlate(x, y, delay, window):
    """Integer correlation sum x(n) conj(y(n + delay)) over n < window."""
    xr, xi = x[:window, 0], x[:window, 1]
    yr, yi = y[delay:delay + window, 0], y[delay:delay + window, 1]
    re = int(np.sum(xr * yr + xi * yi))
    im = int(np.sum(xi * yr - xr * yi))
    return re, im


def measure(re, im):
    """Magnitude measure of a correlation sum, |C|^2 of the sum over 2^10."""
    r = re >> 10
    i = im >> 10
    return r * r + i * i


def farrow(mu):
    """Cubic Lagrange coefficients for taps n-1 .. n+2, Q1.15, from mu in Q0.16."""
    u = (mu * mu) >> 16
    c = (u * mu) >> 16
    a = 3 * u - c - 2 * mu
    b = c - 2 * u - mu + (2 << 16)
    e = c - mu
    h_m1 = (a * SIXTH + (1 << 16)) >> 17
    h_0 = (b + 2) >> 2
    h_2 = (e * SIXTH + (1 << 16)) >> 17
    h_1 = (1 << 15) - h_m1 - h_0 - h_2
    return [h_m1, h_0, h_1, h_2]


def interpolate(y, delay, mu, first, last):
    """z0(n) for n = first .. last from y(n + delay - 1) .. y(n + delay + 2)."""
    h = farrow(mu)
    n = np.arange(first, last + 1)
    acc = np.zeros((len(n), 2), dtype=np.int64)
    for t in range(4):
        acc += h[t] * y[n + delay - 1 + t]
    return (acc + (1 << 14)) >> 15


def cross(x, z):
    re = int(np.sum(x[:, 0] * z[:, 0] + x[:, 1] * z[:, 1]))
    im = int(np.sum(x[:, 1] * z[:, 0] - x[:, 0] * z[:, 1]))
    return re, im


def divide(num, den):
    """Gain part num / den in Q4.12, rounded half up in magnitude, saturated."""
    mag = abs(num)
    if (mag >> 3) >= den:
        q = GAIN_MAX
    else:
        q = min(GAIN_MAX, (((mag << 13) // den) + 1) >> 1)
    return -q if num < 0 else q


def saturate(v):
    return max(-SAMPLE_MAX, min(SAMPLE_MAX, v))


def run(x, y, length, delay_max, energy_min, peak_min, iterations, taps=4):
    """Align y to x. x and y hold at least length samples as (I, Q) pairs."""
    x = np.asarray(x, dtype=np.int64)[:length]
    y = np.asarray(y, dtype=np.int64)[:length]
    res = Result(corr_first=taps - 1, y_out=[tuple(int(v) for v in s) for s in y])
    window = window_length(length, delay_max)

    # integer search
    best = -1
    for d in range(1, delay_max + 1):
        m = measure(*correlate(x, y, d, window))
        if m > best:
            best = m
            res.delay = d
    d_best = res.delay

    # energy, peak and limit checks
    ex = int(np.sum(x[:window] ** 2)) >> 10
    ey = int(np.sum(y[d_best:d_best + window] ** 2)) >> 10
    floor = ((ex * peak_min) >> 16) * ey
    res.corr_last = length - 3 - d_best
    if ex < energy_min or ey < energy_min:
        res.error = ERR_LOW_ENERGY
        return res
    if best < floor:
        res.error = ERR_LOW_PEAK
        return res
    if d_best == 1 or d_best == delay_max:
        res.error = ERR_DELAY_AT_LIMIT
        return res

    # the larger neighbour picks the unit interval of the fractional search
    left = measure(*correlate(x, y, d_best - 1, window))
    right = measure(*correlate(x, y, d_best + 1, window))
    delay = d_best - 1 if left > right else d_best
    res.delay = delay
    res.corr_last = length - 3 - delay

    def frac_measure(m):
        z = interpolate(y, delay, m, 0, window - 1)
        return measure(*cross(x[:window], z))

    # fractional search
    mu = MU_HALF
    step = MU_HALF >> 1
    current = frac_measure(mu)
    for _ in range(iterations):
        move = 0
        low = frac_measure(mu - step)
        if low > current:
            current = low
            move = -step
        high = frac_measure(mu + step)
        if high > current:
            current = high
            move = step
        mu += move
        step >>= 1
    res.mu = mu

    # gain
    last = length - 3 - delay
    z = interpolate(y, delay, mu, taps - 1, last)
    num_re, num_im = cross(x[taps - 1:last + 1], z)
    den = int(np.sum(z ** 2))
    if den == 0:
        res.error = ERR_ZERO_GAIN
        return res
    res.gain_re = divide(num_re, den)
    res.gain_im = divide(num_im, den)

    # write-back
    z = interpolate(y, delay, mu, 0, last)
    g_re, g_im = res.gain_re, res.gain_im
    for n in range(last + 1):
        zr, zi = int(z[n, 0]), int(z[n, 1])
        out_re = saturate((g_re * zr - g_im * zi + (1 << 11)) >> 12)
        out_im = saturate((g_re * zi + g_im * zr + (1 << 11)) >> 12)
        res.y_out[n] = (out_re, out_im)
    return res


# floating-point checks


def band_limited(count, bandwidth, rng, amplitude=8000.0):
    """Complex Gaussian noise limited to |f| < bandwidth (cycles per sample)."""
    spectrum = rng.normal(size=count) + 1j * rng.normal(size=count)
    f = np.fft.fftfreq(count)
    spectrum[np.abs(f) >= bandwidth] = 0
    signal = np.fft.ifft(spectrum)
    return signal * amplitude / np.sqrt(np.mean(np.abs(signal) ** 2))


def delayed(signal, delay):
    """Circular delay by a fractional number of samples, in the frequency domain."""
    f = np.fft.fftfreq(len(signal))
    return np.fft.ifft(np.fft.fft(signal) * np.exp(-2j * np.pi * f * delay))


def to_samples(signal):
    parts = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1)
    return np.clip(parts, -32767, 32767).astype(np.int64)


def check_fraction(true_delay, gain=0.6 * np.exp(0.7j), seed=1, length=4096):
    """Recover a known fractional delay and gain; returns the errors seen."""
    rng = np.random.default_rng(seed)
    signal = band_limited(length, BANDWIDTH, rng)
    x = to_samples(signal)
    y = to_samples(gain * delayed(signal, true_delay))
    res = run(x, y, length, 32, 0x10000, 0x8000, 8)
    assert res.error == ERR_NONE, res.error
    found = res.delay + res.mu / 65536.0
    g = (res.gain_re + 1j * res.gain_im) / 4096.0
    out = np.array([complex(*s) for s in res.y_out[:res.corr_last + 1]])
    ref = signal[:res.corr_last + 1]
    residual = np.sqrt(np.mean(np.abs(out[3:] - ref[3:]) ** 2) / np.mean(np.abs(ref[3:]) ** 2))
    return res, found - true_delay, abs(g * gain - 1), residual


def check_window_centred(true_delay=19.7, seed=2, length=4096):
    """Compare the centred window against one that starts at y(n + D)."""
    rng = np.random.default_rng(seed)
    signal = band_limited(length, BANDWIDTH, rng)
    y = delayed(signal, true_delay)
    n = np.arange(8, length - 64)
    d = int(np.floor(true_delay))
    mu = true_delay - d
    centred = sum(c * y[n + d - 1 + t] for t, c in enumerate(lagrange(mu)))
    # the window y(n + D) .. y(n + D + 3) for D = round(delay) extrapolates
    d_late = int(round(true_delay))
    late = sum(c * y[n + d_late + t] for t, c in enumerate(lagrange(true_delay - d_late - 1)))
    err_centred = np.sqrt(np.mean(np.abs(centred - signal[n]) ** 2))
    err_late = np.sqrt(np.mean(np.abs(late - signal[n]) ** 2))
    return err_centred, err_late


def lagrange(p):
    """Lagrange weights of nodes -1, 0, 1, 2 at p."""
    nodes = [-1, 0, 1, 2]
    weights = []
    for k in nodes:
        w = 1.0
        for j in nodes:
            if j != k:
                w *= (p - j) / (k - j)
        weights.append(w)
    return weights


# signal band |f| < BANDWIDTH (cycles a sample), and the bounds on the
# recovered delay (samples), gain and residual (relative rms)
BANDWIDTH = 0.1
DELAY_BOUND = 0.025
GAIN_BOUND = 0.01
RESIDUAL_BOUND = 0.01


def self_test():
    for mu in (0, 1, 16384, 32768, 49152, 65535):
        h = farrow(mu)
        assert sum(h) == 1 << 15
        ref = lagrange(mu / 65536.0)
        assert all(abs(a / 32768.0 - b) < 2e-4 for a, b in zip(h, ref)), (mu, h)
    assert farrow(0) == [0, 32768, 0, 0]
    assert divide(4096, 4096) == 4096
    assert divide(-3, 2) == -6144
    assert divide(1 << 20, 1) == GAIN_MAX
    for true_delay in (19.7, 20.3, 7.5, 30.05):
        res, delay_error, gain_error, residual = check_fraction(true_delay)
        print(f"delay {true_delay}: D {res.delay} mu {res.mu} error {delay_error:+.4f} "
              f"gain error {gain_error:.4f} residual {residual:.4f}")
        assert abs(delay_error) < DELAY_BOUND
        assert gain_error < GAIN_BOUND
        assert residual < RESIDUAL_BOUND
        assert res.delay <= true_delay < res.delay + 1
    err_centred, err_late = check_window_centred()
    print(f"window error: centred {err_centred:.2f}, from y(n + D) {err_late:.2f}")
    assert err_centred * 3 < err_late
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
