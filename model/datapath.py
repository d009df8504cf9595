from .arith import add, half, mj, rot, sat16, sub, twiddle

TAPS = 5
FFT_POINTS = 512
FILTER_SHIFT = 13


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def polyphase(history, coef):
    # history[t][c] is x_{f-t}[c] as (I, Q)
    branches = len(history[0])
    output = []
    for c in range(branches):
        acc_i = 0
        acc_q = 0
        for t in range(TAPS):
            h = coef[c + branches * t]
            sample = history[t][c]
            acc_i += h * sample[0]
            acc_q += h * sample[1]
        output.append((sat16(acc_i >> FILTER_SHIFT), sat16(acc_q >> FILTER_SHIFT)))
    return output


def fft512(z):
    # radix-2^2 decimation in frequency, leaving bin bitrev9(q) at position q
    d = list(z)
    size = len(d)
    assert size == FFT_POINTS
    for s in range(4):
        length = size >> (2 * s)
        quarter = length // 4
        for b in range(0, size, length):
            for n in range(quarter):
                a0 = d[b + n]
                a1 = d[b + n + quarter]
                a2 = d[b + n + 2 * quarter]
                a3 = d[b + n + 3 * quarter]
                u0 = half(add(a0, a2))
                u2 = half(sub(a0, a2))
                u1 = half(add(a1, a3))
                u3 = mj(half(sub(a1, a3)))
                v0 = half(add(u0, u1))
                v1 = half(sub(u0, u1))
                v2 = half(add(u2, u3))
                v3 = half(sub(u2, u3))
                d[b + n] = v0
                d[b + n + quarter] = rot(v1, twiddle(length, 2 * n))
                d[b + n + 2 * quarter] = rot(v2, twiddle(length, n))
                d[b + n + 3 * quarter] = rot(v3, twiddle(length, 3 * n))
    for b in range(0, size, 2):
        d[b], d[b + 1] = half(add(d[b], d[b + 1])), half(sub(d[b], d[b + 1]))
    return d


def fft512_bins(z):
    positions = fft512(z)
    bins = [None] * FFT_POINTS
    for q, value in enumerate(positions):
        bins[bitrev(q, 9)] = value
    return bins


def transform(y, lanes=2):
    if lanes == 1:
        return fft512_bins(y)
    assert lanes == 2
    lane0 = fft512_bins(y[0::2])
    lane1 = fft512_bins(y[1::2])
    spectrum = [None] * (2 * FFT_POINTS)
    for k in range(FFT_POINTS):
        rotated = rot(lane1[k], twiddle(2 * FFT_POINTS, k))
        spectrum[k] = half(add(lane0[k], rotated))
        spectrum[k + FFT_POINTS] = half(sub(lane0[k], rotated))
    return spectrum


def power(spectrum):
    return [re * re + im * im for re, im in spectrum]
