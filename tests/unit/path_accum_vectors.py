#!/usr/bin/env python3
"""Vectors for path_accum_tb: power frames in output order and the expected result stream."""
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.datapath import bitrev  # noqa: E402
from model.partition import CHANNELS, SHAPE_ENTRIES, Partition  # noqa: E402
from path_channels import channel_powers, coverage  # noqa: E402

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


def word(start, stop, shaped, enable=1):
    return (enable << 31) | (shaped << 20) | (stop << 10) | start


# overlaps, a wrap over bin 0, both lanes in one channel, long runs and the clamp
EDGE_CHANNELS = [
    word(10, 40, 1),
    word(30, 90, 1),      # 30 to 40 belong to channel 0
    word(900, 450, 1),    # over bin 0, both lanes for k of 388 to 450
    word(950, 20, 0),     # inside channels 0 and 2: nothing left
    word(600, 700, 1, 0),
    word(600, 600, 1),
    word(520, 899, 0),    # most of lane 1, k of 8 to 387
    word(501, 519, 1),
    word(481, 500, 0),
    word(100, 200, 0),    # inside channel 2
    word(0, 1023, 1, 0),
    word(1000, 5, 1),     # inside channel 2
    word(440, 470, 1),    # keeps 451 to 470 only
    word(600, 600, 0),    # same bin as channel 5
    word(5, 4, 0),        # every bin, keeps 471 to 480
    word(700, 699, 1),    # nothing left
]


def scenario(rng, warmup, frames, edges=False):
    if edges:
        channels = list(EDGE_CHANNELS)
        shape = [min(0xFFFF, 1000 * i + rng.randrange(1000)) for i in range(SHAPE_ENTRIES)]
        shape[SHAPE_ENTRIES - 1] = 0xFFFF
        shape[SHAPE_ENTRIES - 2] = 0
    else:
        kinds = ["wide", "wide", "full", "single", "off"] + ["narrow"] * (CHANNELS - 5)
        rng.shuffle(kinds)
        channels = [channel_word(rng, kind) for kind in kinds]
        shape = [rng.choice([0, 0xFFFF, 0x8000, rng.getrandbits(16)]) for _ in range(SHAPE_ENTRIES)]
    video = rng.choice([0, 15, rng.randrange(16)])
    used_warmup = max(warmup, 4)
    used_frames = max(frames, 1)
    total = used_warmup + used_frames + EXTRA_FRAMES
    powers = [[power_value(rng) for _ in range(POINTS)] for _ in range(total)]
    if edges:
        # the largest terms and the largest sum of both lanes
        powers[used_warmup] = [0xFFFFFFFF] * POINTS

    model = Partition()
    model.channel = channels
    model.shape = shape
    model.video = video
    model.clear()
    accumulated = powers[used_warmup:used_warmup + used_frames]
    for frame in accumulated:
        model.accumulate(frame)
    words = model.result_stream()
    channel_words = channel_powers(channels, shape, accumulated)
    print(f"  {coverage(channels, shape)}; reference model "
          f"{'agrees' if words[:CHANNELS] == channel_words else 'differs'}")
    words[:CHANNELS] = channel_words
    return {
        "old_rule": channel_powers(channels, shape, accumulated, exclusive=False),
        "config": [video, warmup, frames, total] + channels + shape,
        "powers": powers,
        "stream": words,
        "frames_done": model.frames_done,
    }


def write_scenario(out, index, data, mode):
    with open(out / f"config{index}.hex", "w") as f:
        for value in data["config"]:
            f.write(f"{value:08x}\n")
    with open(out / f"power{index}.hex", "w") as f:
        for frame in data["powers"]:
            for q in range(HALF):
                k = bitrev(q, 9)
                f.write(f"{frame[k + HALF]:08x}{frame[k]:08x}\n")
    stream = list(data["stream"])
    if mode == "corrupt":
        stream[CHANNELS + 700] ^= 1 << 40
        stream[2] ^= 1 << 36
    elif mode == "oldrule":
        stream[:CHANNELS] = data["old_rule"]
    with open(out / f"expect{index}.hex", "w") as f:
        for value in stream:
            f.write(f"{value:016x}\n")
        f.write(f"{data['frames_done']:016x}\n")


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    mode = sys.argv[3] if len(sys.argv) > 3 else ""
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)
    # warmup below 4 and frames of 0 are taken as 4 and 1
    print("scenario 0")
    write_scenario(out, 0, scenario(rng, 2, 3), mode)
    print("scenario 1")
    write_scenario(out, 1, scenario(rng, 5, 0), "")
    print("scenario 2")
    write_scenario(out, 2, scenario(rng, 4, 3, edges=True), mode)


if __name__ == "__main__":
    main()
