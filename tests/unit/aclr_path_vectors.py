#!/usr/bin/env python3
"""Vectors for aclr_path_tb: samples, coefficients, partition registers and the expected stream."""
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.datapath import TAPS  # noqa: E402
from model.partition import CHANNELS, SHAPE_ENTRIES, Partition  # noqa: E402
from path_channels import channel_powers, coverage  # noqa: E402

PAIRS = 512
POINTS = 1024
WARMUP = 4
FRAMES = 2
EXTRA_FRAMES = 2


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    mode = sys.argv[3] if len(sys.argv) > 3 else ""
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)

    # a windowed prototype with some noise, and two tones in noise
    coef = []
    for n in range(POINTS * TAPS):
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / (POINTS * TAPS))
        coef.append(int(round(26000 * window)) + rng.randint(-300, 300))
    total = WARMUP + FRAMES + EXTRA_FRAMES
    samples = []
    for n in range(POINTS * total):
        i = 3000 * math.cos(2 * math.pi * 0.1234 * n) + 40 * math.cos(2 * math.pi * 0.3517 * n)
        q = 3000 * math.sin(2 * math.pi * 0.1234 * n) + 40 * math.sin(2 * math.pi * 0.3517 * n)
        samples.append((int(round(i)) + rng.randint(-20, 20), int(round(q)) + rng.randint(-20, 20)))

    channels = []
    for j in range(CHANNELS):
        start = rng.randrange(POINTS)
        span = rng.choice([rng.randrange(4, 60), rng.randrange(500, 640)])
        shaped = j % 2
        channels.append((1 << 31) | (shaped << 20) | (((start + span) % POINTS) << 10) | start)
    shape = [min(65535, int(32768 * (i + 1) / 40)) for i in range(SHAPE_ENTRIES)]
    video = 3

    model = Partition()
    model.channel = channels
    model.shape = shape
    model.video = video
    model.clear()
    accumulated = []
    for frame in range(WARMUP, WARMUP + FRAMES):
        accumulated.append(model.frame_power(samples, coef, frame))
        model.accumulate(accumulated[-1])
    stream = model.result_stream()
    channel_words = channel_powers(channels, shape, accumulated)
    print(f"{coverage(channels, shape)}; reference model "
          f"{'agrees' if stream[:CHANNELS] == channel_words else 'differs'}")
    stream[:CHANNELS] = channel_words
    if mode == "oldrule":
        stream[:CHANNELS] = channel_powers(channels, shape, accumulated, exclusive=False)

    with open(out / "config.hex", "w") as f:
        for value in [video, WARMUP, FRAMES, total] + channels + shape:
            f.write(f"{value:08x}\n")
    with open(out / "coef.hex", "w") as f:
        for p in range(PAIRS):
            word = 0
            for lane in range(2):
                for tap in range(TAPS):
                    word |= unsigned(coef[2 * p + lane + POINTS * tap], 16) << (80 * lane + 16 * tap)
            f.write(f"{word:040x}\n")
    with open(out / "samples.hex", "w") as f:
        for n in range(0, len(samples), 2):
            word = 0
            for lane in range(2):
                i, q = samples[n + lane]
                word |= (unsigned(q, 14) << 14 | unsigned(i, 14)) << (28 * lane)
            f.write(f"{word:014x}\n")
    with open(out / "expect.hex", "w") as f:
        for value in stream:
            f.write(f"{value:016x}\n")


if __name__ == "__main__":
    main()
