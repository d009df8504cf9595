#!/usr/bin/env python3
"""Stimulus and expected filter outputs for the polyphase filter testbench."""
import random
import sys

PAIRS = 512
TAPS = 5
FRAMES = 8
CHECKED = range(4, 7)
PRE_ORIGIN = 70
LATE_START = 100
SHIFT = 37


def sat16(value):
    return max(-32768, min(32767, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Stimulus:
    def __init__(self):
        self.rows = []

    def add(self, gate=1, clear=0, run=0, valid=0, first=0, data=0, coef=0):
        word = (1 << 223) | (gate << 220) | (clear << 219) | (run << 218) | (valid << 217) | (first << 216)
        word |= (data << 160) | coef
        self.rows.append(word)


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    coef = [rng.randint(-12000, 12000) for _ in range(1024 * TAPS)]
    # a few extreme coefficients to reach saturation
    for index in rng.sample(range(1024 * TAPS), 200):
        coef[index] = rng.choice([-32768, 32767])

    def coef_word(pair):
        word = 0
        for lane in range(2):
            for tap in range(TAPS):
                value = coef[2 * pair + lane + 1024 * tap]
                word |= to_unsigned(value, 16) << (80 * lane + 16 * tap)
        return word

    def random_sample():
        if rng.random() < 0.1:
            return rng.choice([-8192, 8191])
        return rng.randint(-8192, 8191)

    def pack(branch_samples):
        data = 0
        for lane in range(2):
            i, q = branch_samples[lane]
            data |= (to_unsigned(i, 14) | (to_unsigned(q, 14) << 14)) << (28 * lane)
        return data

    stim = Stimulus()
    stim.add()
    stim.add(clear=1)
    stim.add()
    for _ in range(3):
        stim.add(run=1)

    # samples before the origin
    for _ in range(PRE_ORIGIN):
        stim.add(run=1, valid=1, data=rng.getrandbits(56), coef=rng.getrandbits(160))

    # frames of the first run: x[f][c] = (i, q)
    x = []
    for frame in range(FRAMES):
        x.append([(random_sample(), random_sample()) for _ in range(2 * PAIRS)])
        for pair in range(PAIRS):
            data = pack([x[frame][2 * pair], x[frame][2 * pair + 1]])
            stim.add(run=1, valid=1, first=int(pair == 0), data=data, coef=coef_word(pair))

    # abort after the next mark and close the gate while the mark is inside the filter
    stim.add(run=1, valid=1, first=1, data=rng.getrandbits(56), coef=coef_word(0))
    for _ in range(3):
        stim.add(run=1, valid=1, data=rng.getrandbits(56), coef=rng.getrandbits(160))
    for _ in range(20):
        stim.add(gate=0)

    # second run: gate opens with the clear, first mark late, one mark shifted
    stim.add(clear=1)
    stim.add()
    for _ in range(3):
        stim.add(run=1)
    for _ in range(LATE_START):
        stim.add(run=1, valid=1, data=rng.getrandbits(56), coef=rng.getrandbits(160))
    marks = [0, PAIRS, 2 * PAIRS, 3 * PAIRS + SHIFT, 4 * PAIRS]
    for cycle in range(5 * PAIRS):
        stim.add(run=1, valid=1, first=int(cycle in marks), data=rng.getrandbits(56),
                 coef=rng.getrandbits(160))
    stim.add(run=0)
    for _ in range(20):
        stim.add()

    with open(f"{out}/stimulus.hex", "w") as handle:
        for word in stim.rows:
            handle.write(f"{word:056x}\n")

    expected = []
    for frame in CHECKED:
        for pair in range(PAIRS):
            word = 0
            for lane in range(2):
                branch = 2 * pair + lane
                for part in range(2):
                    acc = sum(coef[branch + 1024 * tap] * x[frame - tap][branch][part]
                              for tap in range(TAPS))
                    assert -(1 << 32) <= acc < (1 << 32)
                    word |= to_unsigned(sat16(acc >> 13), 16) << (32 * lane + 16 * part)
            expected.append(word)
    with open(f"{out}/expected.hex", "w") as handle:
        for word in expected:
            handle.write(f"{word:016x}\n")
    saturated = sum(1 for word in expected for k in range(4)
                    if to_signed(word >> (16 * k), 16) in (-32768, 32767))
    print(f"{len(stim.rows)} stimulus cycles, {len(expected)} expected words, "
          f"{saturated} saturated values")


if __name__ == "__main__":
    main()
