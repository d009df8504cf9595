#!/usr/bin/env python3
"""Reference of the mask and ACLR check for the top-level unit tests.

Writes, for every case, the result stream, the mask entries, the configuration
and the expected margin-log entries into the folder given on the command line.
"""

import random
import sys
from pathlib import Path

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def check(stream, entries, window, shift, limits):
    """Return the 16 segment records, the failing ACLR channels and the alarm."""
    window = 1 if window == 0 else min(window, 64)
    powers = stream[:16]
    averages = [word & MASK32 for word in stream[16:]]
    records = [[0x7FFFFFFF, 0, 0, 0] for _ in range(16)]
    for position in range(1025 - window):
        level = min(sum(averages[position:position + window]) >> shift, MASK32)
        limit, segment, enable = entries[position >> 1]
        if not enable:
            continue
        margin = sat32(limit - level)
        record = records[segment]
        if not record[3] or margin < record[0]:
            records[segment] = [margin, level, position, 1]
    aclr = 0
    for channel in range(1, 16):
        limit = limits[channel]
        if limit and powers[channel] * limit > powers[0]:
            aclr |= 1 << channel
    mask_fail = any(valid and margin < 0 for margin, _, _, valid in records)
    return records, aclr, int(mask_fail or aclr != 0)


def log_word(record, count):
    margin, level, position, valid = record
    return ((count & MASK32) << 96) | (valid << 95) | (position << 64) | (level << 32) | (margin & MASK32)


def make_case(rng, number):
    window = [1, 0, 64, 100, 7, 33, 2][number]
    shift = [0, 5, 31, 0, 3, 12, 0][number]
    average_bits = [20, 32, 32, 32, 0, 32, 32][number]
    averages = []
    for _ in range(1024):
        if number == 4:
            averages.append(rng.choice([1000, 2000, 3000]))
        elif number in (2, 3):
            averages.append(rng.randrange(MASK32 - 1000, MASK32 + 1))
        elif number == 6:
            averages.append(0 if rng.random() < 0.9 else rng.randrange(1 << 32))
        else:
            averages.append(rng.randrange(0, 1 << average_bits))
    peaks = [rng.randrange(0, 1 << 32) for _ in range(1024)]

    limits = [0] + [rng.randrange(1, 1 << 24) for _ in range(15)]
    limits[3] = 0
    limits[4] = (1 << 24) - 1
    carrier = rng.randrange(1 << 40, 1 << 63)
    quotient = carrier // limits[1]
    carrier = quotient * limits[1]
    powers = [carrier] + [rng.randrange(0, 1 << rng.choice([16, 40, 64])) for _ in range(15)]
    powers[1] = quotient
    limits[2] = limits[1]
    powers[2] = quotient + 1
    powers[3] = MASK64
    powers[4] = MASK64
    powers[5] = 0
    if number == 5:
        limits = [0, limits[1]] + [0] * 14

    level_bits = {0: 20, 1: 27, 2: 8, 4: 12}
    entries = []
    for entry in range(512):
        if number == 3:
            limit = rng.choice([0, MASK32])
        elif number == 4:
            limit = 3000 * window // 8
        elif number in (5, 6):
            limit = rng.choice([MASK32, rng.randrange(1 << 32)]) if number == 6 else MASK32
        else:
            limit = rng.randrange(0, 1 << level_bits[number])
        segment = rng.randrange(16)
        enable = rng.random() < 0.9
        if number == 4 and segment == 5:
            enable = False
        entries.append((limit, segment, int(enable)))

    stream = powers + [(peak << 32) | average for peak, average in zip(peaks, averages)]
    return stream, entries, window, shift, limits


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261225)
    cases = 7
    for number in range(cases):
        stream, entries, window, shift, limits = make_case(rng, number)
        path = number % 4
        count = 0x1234567 * (number + 1) & MASK32
        records, aclr, alarm = check(stream, entries, window, shift, limits)
        (out / f"case{number}_stream.hex").write_text("".join(f"{word:016x}\n" for word in stream))
        (out / f"case{number}_mask.hex").write_text(
            "".join(f"{(enable << 36) | (segment << 32) | limit:016x}\n" for limit, segment, enable in entries))
        config = [window, shift, path, count] + limits[1:]
        (out / f"case{number}_config.hex").write_text("".join(f"{value:08x}\n" for value in config))
        expect = [log_word(record, count) for record in records] + [aclr, alarm]
        (out / f"case{number}_expect.hex").write_text("".join(f"{value:032x}\n" for value in expect))
    (out / "cases.txt").write_text(f"{cases}\n")
    write_top(rng, out)


def write_top(rng, out):
    """One measurement of four paths: path 2 passes, the others fail."""
    window, shift = 9, 4
    limits = [0] + [rng.randrange(0, 1 << 24) for _ in range(15)]
    entries = [(rng.randrange(1 << 12, 1 << 23), rng.randrange(16), int(rng.random() < 0.95))
               for _ in range(512)]
    (out / "top_mask.hex").write_text(
        "".join(f"{(enable << 36) | (segment << 32) | limit:016x}\n" for limit, segment, enable in entries))
    (out / "top_config.hex").write_text("".join(f"{value:08x}\n" for value in [window, shift] + limits[1:]))
    for path in range(4):
        quiet = path == 2
        carrier = (1 << 63) if quiet else rng.randrange(1 << 40, 1 << 50)
        powers = [carrier] + [rng.randrange(0, 1 << (30 if quiet else rng.choice([10, 20, 30]))) for _ in range(15)]
        averages = [rng.randrange(0, 1 << (10 if quiet else 24)) for _ in range(1024)]
        stream = powers + [(rng.randrange(1 << 32) << 32) | average for average in averages]
        records, aclr, alarm = check(stream, entries, window, shift, limits)
        (out / f"top_stream{path}.hex").write_text("".join(f"{word:016x}\n" for word in stream))
        expect = [log_word(record, 0) for record in records] + [aclr, alarm]
        (out / f"top_expect{path}.hex").write_text("".join(f"{value:032x}\n" for value in expect))


if __name__ == "__main__":
    main()
