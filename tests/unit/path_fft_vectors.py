#!/usr/bin/env python3
"""Write stimulus and expected outputs of path_fft_tb into FOLDER.

usage: tests/unit/path_fft_vectors.py FOLDER [SEED]

The expected bins come from the FFT512 pseudocode and the final stage of the
Transform section of the specification, written out here on their own.
"""

import math
import pathlib
import random
import sys

LATENCY = 542
FRAME = 512
STAGE_ONE_DWELL = 257

saturations = 0


def sat16(value):
    global saturations
    if value > 32767 or value < -32768:
        saturations += 1
    return max(-32768, min(32767, value))


def half(a):
    return (a[0] >> 1, a[1] >> 1)


def mj(a):
    return (a[1], -a[0])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def twiddle(length, exponent):
    angle = 2.0 * math.pi * exponent / length
    return (math.floor(16384.0 * math.cos(angle) + 0.5), math.floor(-16384.0 * math.sin(angle) + 0.5))


def rot(a, w):
    re = (a[0] * w[0] - a[1] * w[1]) >> 14
    im = (a[0] * w[1] + a[1] * w[0]) >> 14
    return (sat16(re), sat16(im))


def bitrev9(value):
    return int(f"{value:09b}"[::-1], 2)


def fft512(z):
    d = list(z)
    for s in range(4):
        length = 512 >> (2 * s)
        q = length // 4
        for b in range(0, 512, length):
            for n in range(q):
                a0, a1, a2, a3 = d[b + n], d[b + n + q], d[b + n + 2 * q], d[b + n + 3 * q]
                u0 = half(add(a0, a2))
                u2 = half(sub(a0, a2))
                u1 = half(add(a1, a3))
                u3 = mj(half(sub(a1, a3)))
                v0 = half(add(u0, u1))
                v1 = half(sub(u0, u1))
                v2 = half(add(u2, u3))
                v3 = half(sub(u2, u3))
                d[b + n] = v0
                d[b + n + q] = rot(v1, twiddle(length, 2 * n))
                d[b + n + 2 * q] = rot(v2, twiddle(length, n))
                d[b + n + 3 * q] = rot(v3, twiddle(length, 3 * n))
    for b in range(0, 512, 2):
        d[b], d[b + 1] = half(add(d[b], d[b + 1])), half(sub(d[b], d[b + 1]))
    return d


def transform(y):
    # returns, by output position q, (X[k], X[k + 512]) with k = bitrev9(q)
    lane0 = fft512(y[0::2])
    lane1 = fft512(y[1::2])
    result = []
    for q in range(FRAME):
        k = bitrev9(q)
        t = rot(lane1[q], twiddle(1024, k))
        result.append((half(add(lane0[q], t)), half(sub(lane0[q], t))))
    return result


def pack(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * i)
    return word


class Stream:
    def __init__(self):
        self.cycles = []

    def idle(self, count, valid=0):
        for _ in range(count):
            self.cycles.append({"clear": 0, "valid": valid, "first": 0, "data": 0})

    def clear(self, valid=0):
        self.cycles.append({"clear": 1, "valid": valid, "first": 0, "data": 0})

    def frame(self, y, count=FRAME):
        for p in range(count):
            data = pack([y[2 * p][0], y[2 * p][1], y[2 * p + 1][0], y[2 * p + 1][1]])
            self.cycles.append({"clear": 0, "valid": 1, "first": int(p == 0), "data": data})


def expected(cycles):
    total = len(cycles)
    clears = [t for t, c in enumerate(cycles) if c["clear"]]
    marks = [t for t, c in enumerate(cycles) if c["first"] and c["valid"] and not c["clear"]]
    for earlier, later in zip(marks, marks[1:]):
        cleared = any(earlier <= c < later for c in clears)
        assert cleared or later - earlier >= STAGE_ONE_DWELL, "marks closer than the first stage are merged"
    rows = [{"check_data": 0, "first": 0, "bin": 0, "data": 0} for _ in range(total)]
    frames = 0
    for t in marks:
        if any(t <= c <= t + LATENCY - 1 for c in clears):
            continue
        out = t + LATENCY
        assert out + FRAME <= total, "stream too short"
        rows[out]["first"] = 1
        window = cycles[t:t + FRAME]
        complete = all(c["valid"] for c in window) and not any(c["first"] for c in window[1:])
        if not complete:
            continue
        y = []
        for c in window:
            word = c["data"]
            parts = [((word >> (16 * i)) & 0xFFFF) for i in range(4)]
            parts = [p - 0x10000 if p & 0x8000 else p for p in parts]
            y.append((parts[0], parts[1]))
            y.append((parts[2], parts[3]))
        frames += 1
        for q, (low, high) in enumerate(transform(y)):
            if q > 0 and cycles[out + q - 1]["clear"]:
                break
            row = rows[out + q]
            row["check_data"] = 1
            row["bin"] = bitrev9(q)
            row["data"] = pack([low[0], low[1], high[0], high[1]])
    valid = 0
    for t in range(total):
        if t > 0 and cycles[t - 1]["clear"]:
            valid = 0
        valid |= rows[t]["first"]
        rows[t]["valid"] = valid
    return rows, frames, len(marks)


def tone(bins, amplitude, phase=0.3):
    y = []
    for c in range(1024):
        re = 0.0
        im = 0.0
        for k in bins:
            angle = 2.0 * math.pi * k * c / 1024 + phase
            re += amplitude * math.cos(angle)
            im += amplitude * math.sin(angle)
        y.append((max(-32768, min(32767, round(re))), max(-32768, min(32767, round(im)))))
    return y


def impulse(where, value):
    y = [(0, 0)] * 1024
    y[where] = value
    return y


def noise(rng, limit=32768):
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(1024)]


def extremes(rng):
    choices = (-32768, -32767, 32767, 32766, 0)
    return [(rng.choice(choices), rng.choice(choices)) for _ in range(1024)]


def build(rng):
    s = Stream()
    s.clear()
    s.idle(9)

    # run of whole frames
    for y in (
        impulse(0, (32767, 0)),
        impulse(357, (-32768, 12345)),
        tone([5], 30000),
        extremes(rng),
        [(-32768, -32768)] * 1024,
        noise(rng),
        tone([100, 700], 15000, 1.1),
        tone([513], 23000, 2.0),
    ):
        s.frame(y)

    # clear 10 cycles into a frame: two marks in flight are dropped
    s.frame(noise(rng), count=10)
    s.clear(valid=1)
    s.idle(23)

    # new run at another phase, then a clear 300 cycles into its third frame
    for _ in range(2):
        s.frame(noise(rng))
    s.frame(noise(rng), count=300)
    s.clear(valid=1)
    s.idle(7, valid=1)

    # new run; a mark 300 cycles into the second frame restarts the counters
    s.frame(extremes(rng))
    s.frame(noise(rng), count=300)
    for _ in range(3):
        s.frame(noise(rng))
    s.idle(LATENCY + 20)
    return s.cycles


def main():
    folder = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    folder.mkdir(parents=True, exist_ok=True)
    cycles = build(random.Random(seed))
    rows, frames, marks = expected(cycles)
    with open(folder / "stimulus.hex", "w") as f:
        for t, c in enumerate(cycles):
            last = int(t == len(cycles) - 1)
            word = (last << 67) | (c["clear"] << 66) | (c["valid"] << 65) | (c["first"] << 64) | c["data"]
            f.write(f"{word:017x}\n")
    with open(folder / "expected.hex", "w") as f:
        for t, r in enumerate(rows):
            control = int(t > 0)
            word = (r["check_data"] << 76) | (control << 75) | (r["valid"] << 74) | (r["first"] << 73)
            word |= (r["bin"] << 64) | r["data"]
            f.write(f"{word:020x}\n")
    print(f"{len(cycles)} cycles, {marks} marks, {frames} frames checked, {saturations} saturations in rot")


if __name__ == "__main__":
    main()
