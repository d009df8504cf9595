#!/usr/bin/env python3
"""Vectors for path_accum_tb: power frames in output order and the expected result stream."""
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.datapath import bitrev  # noqa: E402
from model.partition import CHANNELS, SHAPE_ENTRIES, Partition  # noqa: E402

POINTS = 1024
HALF = POINTS // 2
EXTRA_FRAMES = 2


def channel_word(rng, kind):
    start = rng.randrange(POINTS)
    if kind == "wide":
        span = rng.randrange(512, 640)
    elif kind == "full":
        span = POINTS - 1
    elif kind == "single":
        span = 0
    else:
        span = rng.randrange(0, 200)
    stop = (start + span) % POINTS
    shaped = rng.random() < 0.7
    enable = kind != "off"
    return (enable << 31) | (shaped << 20) | (stop << 10) | start


def power_value(rng):
    draw = rng.random()
    if draw < 0.05:
        return 0xFFFFFFFF
    if draw < 0.1:
        return 0
    if draw < 0.4:
        return rng.randrange(1 << 16)
    return rng.getrandbits(32)


def scenario(rng, warmup, frames):
    kinds = ["wide", "wide", "full", "single", "off"] + ["narrow"] * (CHANNELS - 5)
    rng.shuffle(kinds)
    channels = [channel_word(rng, kind) for kind in kinds]
    shape = [rng.choice([0, 0xFFFF, 0x8000, rng.getrandbits(16)]) for _ in range(SHAPE_ENTRIES)]
    video = rng.choice([0, 15, rng.randrange(16)])
    used_warmup = max(warmup, 4)
    used_frames = max(frames, 1)
    total = used_warmup + used_frames + EXTRA_FRAMES
    powers = [[power_value(rng) for _ in range(POINTS)] for _ in range(total)]

    model = Partition()
    model.channel = channels
    model.shape = shape
    model.video = video
    model.clear()
    for f in range(used_warmup, used_warmup + used_frames):
        model.accumulate(powers[f])
    words = model.result_stream()
    return {
        "config": [video, warmup, frames, total] + channels + shape,
        "powers": powers,
        "stream": words,
        "frames_done": model.frames_done,
    }


def write_scenario(out, index, data, corrupt):
    with open(out / f"config{index}.hex", "w") as f:
        for value in data["config"]:
            f.write(f"{value:08x}\n")
    with open(out / f"power{index}.hex", "w") as f:
        for frame in data["powers"]:
            for q in range(HALF):
                k = bitrev(q, 9)
                f.write(f"{frame[k + HALF]:08x}{frame[k]:08x}\n")
    stream = list(data["stream"])
    if corrupt:
        stream[CHANNELS + 700] ^= 1 << 40
    with open(out / f"expect{index}.hex", "w") as f:
        for value in stream:
            f.write(f"{value:016x}\n")
        f.write(f"{data['frames_done']:016x}\n")


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    corrupt = len(sys.argv) > 3 and sys.argv[3] == "corrupt"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)
    # warmup below 4 and frames of 0 are taken as 4 and 1
    write_scenario(out, 0, scenario(rng, 2, 3), corrupt)
    write_scenario(out, 1, scenario(rng, 5, 0), False)


if __name__ == "__main__":
    main()
