#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import registers as reg  # noqa: E402
from model.checks import SEGMENTS  # noqa: E402
from model.registers import Chip, log_address, pack_line, path_address  # noqa: E402

GENERATOR = "model/make_cases.py"
PATHS = 4
BINS = 1024
SAMPLE_MAX = 8191
SAMPLE_MIN = -8192
FULL = 0xFFFFFFFF
STATUS_FIELDS = reg.DONE | reg.GAP | reg.MISALIGN | (0xF << reg.ALARM_SHIFT)
SPREAD_BINS = (0, 1, 255, 256, 511, 512, 767, 768, 1023)
UNIT = [cmath.exp(2j * math.pi * n / BINS) for n in range(BINS)]


# register writes

def coef_tap_fill(tap, value):
    return (reg.COEF_FILL, (tap << 16) | (value & 0xFFFF))


def coef_all_fill(value):
    return (reg.COEF_FILL, (1 << 19) | (value & 0xFFFF))


def coef_singles(rng, taps, count, spread):
    # scattered single coefficients over both lanes and every tap
    writes = []
    chosen = set()
    while len(writes) < count:
        tap = len(writes) % len(taps)
        n = 1024 * tap + 2 * rng.randrange(512) + (len(writes) // len(taps)) % 2
        if n in chosen:
            continue
        chosen.add(n)
        value = round(taps[tap] * (1.0 + rng.uniform(-spread, spread))) + rng.randint(-64, 64)
        value = max(-32768, min(32767, value))
        writes.append((reg.COEF + n, value & 0xFFFF))
    return writes


def channel(start, stop, shaped=False):
    return (1 << 31) | (int(shaped) << 20) | ((stop % BINS) << 10) | (start % BINS)


def mask_entry(entry, limit=None, segment=0, enable=True):
    writes = []
    if limit is not None:
        writes.append((reg.MASK + 2 * entry, limit))
    writes.append((reg.MASK + 2 * entry + 1, (int(enable) << 4) | segment))
    return writes


def mask_config(window, shift):
    return (reg.MASK_CONFIG, (shift << 8) | window)


def frame_writes(warmup, frames):
    return [(reg.WARMUP, warmup), (reg.FRAMES, frames)]


# stimulus

def quantize(value):
    i = max(SAMPLE_MIN, min(SAMPLE_MAX, round(value.real)))
    q = max(SAMPLE_MIN, min(SAMPLE_MAX, round(value.imag)))
    return (i, q)


def multitone(count, tones):
    # tones are (bin, amplitude, phase) and repeat every frame
    phasors = [(k % BINS, amplitude * cmath.exp(1j * phase)) for k, amplitude, phase in tones]
    return [sum(a * UNIT[(k * n) % BINS] for k, a in phasors) for n in range(count)]


def carrier(rng, bins, amplitude):
    return [(k, amplitude, rng.uniform(0.0, 2.0 * math.pi)) for k in bins]


def band(center, half_width):
    return [center + d for d in range(-half_width, half_width + 1)]


def uniform_noise(rng, count, level):
    return [complex(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(count)]


def gaussian_noise(rng, count, sigma):
    return [complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for _ in range(count)]


def mix(*signals):
    return [sum(values) for values in zip(*signals)]


def lines_from_paths(paths):
    samples = [[quantize(v) for v in signal] for signal in paths]
    lines = []
    for j in range(len(samples[0]) // 2):
        pairs = [(samples[p][2 * j], samples[p][2 * j + 1]) for p in range(PATHS)]
        lines.append(pack_line(pairs))
    return lines


# one case

class Case:
    def __init__(self, name, warmup, frames):
        self.name = name
        self.warmup = warmup
        self.frames = frames
        self.writes = frame_writes(warmup, frames)
        self.lines = []
        self.bins = [list(SPREAD_BINS) for _ in range(PATHS)]
        self.readback = []
        self.chip = None

    @property
    def samples(self):
        return 2 * 512 * (self.warmup + self.frames)

    def run(self):
        chip = Chip()
        for address, data in self.writes:
            chip.write(address, data)
        assert chip.effective_frames() == (self.warmup, self.frames)
        chip.measure(self.lines)
        self.chip = chip
        return chip

    def mask_segments(self):
        segments = {e & 0xF for e in self.chip.mask_segment if e & 0x10}
        unused = min(set(range(SEGMENTS)) - segments)
        return sorted(segments), unused

    def expected_reads(self):
        chip = self.chip
        slot = chip.meas_count % reg.LOG_SLOTS
        reads = [(reg.STATUS, STATUS_FIELDS)]
        for p in range(PATHS):
            reads.append((path_address(p, reg.FRAMES_DONE), 0xFFFF))
            for register in range(reg.POWER, reg.POWER + 32):
                reads.append((path_address(p, register), FULL))
            for b in sorted(set(self.bins[p])):
                reads.append((path_address(p, reg.AVERAGE + 2 * b), FULL))
                reads.append((path_address(p, reg.AVERAGE + 2 * b + 1), FULL))
        for p in range(PATHS):
            reads.append((reg.ACLR_RESULT + p, 0xFFFE))
        segments, unused = self.mask_segments()
        log = []
        for p in range(PATHS):
            for g in segments + [unused]:
                for word, mask in enumerate((FULL, FULL, 0x800003FF)):
                    log.append((log_address(slot, p, g, word), log_address(0, p, g, word), mask))
        expect = [(address, chip.read(address), mask) for address, mask in reads]
        expect += [(slot0, chip.read(address), mask) for address, slot0, mask in log]
        expect += [(address, chip.read(address), mask) for address, mask in self.readback]
        return expect

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        expect = self.expected_reads()
        title = f"// {GENERATOR}, case {self.name}\n"
        params = [
            len(self.lines),
            len(self.writes),
            len(expect),
            self.chip.irq_alarm(),
            self.warmup,
            self.frames,
            0,
            0,
        ]
        files = {
            "params.hex": [f"{value:08x}" for value in params],
            "setup.hex": [f"{address:04x}{data:08x}" for address, data in self.writes],
            "stim.hex": [f"{line:056x}" for line in self.lines],
            "expect.hex": [f"{a:04x}{d & FULL:08x}{m:08x}" for a, d, m in expect],
        }
        for name, rows in files.items():
            (folder / name).write_text(title + "\n".join(rows) + "\n")

    def summary(self):
        chip = self.chip
        segments, _ = self.mask_segments()
        fails = []
        for p in range(PATHS):
            worst, mask_failed = chip.mask_result[p]
            failing_segments = [g for g in segments if worst[g]["valid"] and worst[g]["margin"] < 0]
            fails.append(
                f"path {p}: mask {'fail' if mask_failed else 'pass'} {failing_segments}, "
                f"aclr {chip.aclr_result[p]:#06x}"
            )
        return fails


def path_reads(case, paths, register, mask=FULL):
    case.readback += [(path_address(p, register), mask) for p in paths]


# cases

def workload():
    rng = random.Random(1001)
    case = Case("workload", warmup=4, frames=8)
    taps = [-2400, 11000, 16384, 11000, -2400]
    case.writes += [coef_all_fill(taps[2])]
    case.writes += [coef_tap_fill(t, taps[t]) for t in (0, 1, 3, 4)]
    case.writes += coef_singles(rng, taps, 20, 0.3)
    case.writes += [mask_config(16, 4), (reg.MASK_FILL_LIMIT, 0x00400000), (reg.MASK_FILL, 0x10)]
    case.writes += mask_entry(100, 0x00060000, 1) + mask_entry(101, None, 1)
    case.writes += mask_entry(400, 0x00058000, 2)
    limits = ((1, 2), (2, 6), (3, 4), (15, 0xFFFFFF))
    case.writes += [(reg.ACLR_LIMIT + j, limit) for j, limit in limits]

    # overlapping channels, each still holding bins
    # Channel 15 spans all 1,024 bins and collects only the gaps left by the lower channels.
    bands = [
        (1000, 275),
        (260, 330),
        (340, 420),
        (430, 460),
        (470, 480),
        (462, 520),
        (500, 560),
        (570, 640),
        (600, 700),
        (710, 780),
        (790, 850),
        (860, 920),
        (930, 970),
        (960, 20),
        (325, 345),
        (512, 511),
    ]
    for j, (start, stop) in enumerate(bands):
        case.writes.append((reg.ALL_PATHS + reg.CHANNEL + j, channel(start, stop)))
    for p, shift in enumerate((0, 3, 7, 15)):
        case.writes.append((path_address(p, reg.VIDEO), shift))

    count = case.samples
    paths = [
        [complex(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(count)]
        for _ in range(PATHS)
    ]
    case.lines = lines_from_paths(paths)
    for p in range(PATHS):
        case.bins[p] += [rng.randrange(BINS) for _ in range(4)]
    path_reads(case, range(PATHS), reg.VIDEO, 0xF)
    case.readback += [(reg.COEF + 2048, 0xFFFF), (reg.COEF + 0, 0xFFFF)]
    return case


def rect():
    rng = random.Random(2002)
    case = Case("rect", warmup=4, frames=2)
    taps = [-1024, 9216, 16384, 9216, -1024]
    case.writes += [coef_tap_fill(t, taps[t]) for t in range(5)]
    case.writes += coef_singles(rng, taps, 24, 0.1)

    # one segment with a coarse shift, so that quiet positions tie
    case.writes += [mask_config(1, 12), (reg.MASK_FILL_LIMIT, 0x00100000), (reg.MASK_FILL, 0x10)]
    case.writes += mask_entry(450, None, 1) + mask_entry(451, None, 1)
    case.writes += [(reg.ACLR_LIMIT + 1, 2), (reg.ACLR_LIMIT + 2, 1000)]

    # path 2 is overdriven, so that its clipped tones saturate rotators
    tones = [(0, 3000, 2000), (200, 2500, 2500), (311, 12000, 6000), (480, 1500, 3500)]
    paths = []
    for p, (k, lower, upper) in enumerate(tones):
        case.writes.append((path_address(p, reg.CHANNEL + 0), channel(k - 4, k + 4)))
        case.writes.append((path_address(p, reg.CHANNEL + 1), channel(k + 508, k + 516)))
        case.writes.append((path_address(p, reg.CHANNEL + 2), channel(k + 250, k + 270)))
        pair = [(k, lower, rng.uniform(0.0, 6.28)), (k + 512, upper, rng.uniform(0.0, 6.28))]
        paths.append(mix(multitone(case.samples, pair), uniform_noise(rng, case.samples, 8)))
        case.bins[p] += [k, k + 512, (k - 4) % BINS, k + 516, k + 1, k + 511, (3 * k) % BINS]
    case.lines = lines_from_paths(paths)
    case.readback += [(path_address(p, reg.CHANNEL + 1), FULL) for p in range(PATHS)]
    return case


def rrc_table(rolloff=12):
    table = {}
    for d in range(rolloff):
        table[d] = round(32768 * 0.5 * (1.0 - math.cos(math.pi * (d + 0.5) / rolloff)))
    for d in range(rolloff, 24):
        table[d] = 32768
    table[63] = 32768
    return table


def rrc():
    rng = random.Random(3003)
    case = Case("rrc", warmup=4, frames=2)
    taps = [-256, 2304, 4096, 2304, -256]
    case.writes += [coef_tap_fill(t, taps[t]) for t in range(5)]
    case.writes += coef_singles(rng, taps, 8, 0.1)
    case.writes += [(reg.ALL_PATHS + reg.VIDEO, 2)]
    case.writes += [mask_config(8, 3), (reg.MASK_FILL_LIMIT, 0x00200000), (reg.MASK_FILL, 0x14)]
    case.writes += [(reg.ACLR_LIMIT + j, limit) for j, limit in ((1, 3162), (2, 3162), (3, 100))]

    # entries 24 to 62 keep their reset value 0, so the wide channel shows the clamp at 63
    for d, weight in sorted(rrc_table().items()):
        case.writes.append((reg.ALL_PATHS + reg.SHAPE + d, weight))

    # channel 5 surrounds channel 4 and weighs its remaining bins by its own edges
    channels = [
        channel(1004, 20, True),
        channel(28, 68, True),
        channel(956, 996, True),
        channel(200, 359, True),
        channel(500, 523, False),
        channel(490, 530, True),
    ]
    case.writes += [(reg.ALL_PATHS + reg.CHANNEL + j, word) for j, word in enumerate(channels)]

    paths = []
    for p in range(PATHS):
        level = 300 + 60 * p
        tones = carrier(rng, band(0, 20), level)
        tones += carrier(rng, band(48, 20), level * (0.004 + 0.008 * p))
        tones += carrier(rng, band(976, 20), level * 0.01)
        tones += carrier(rng, range(200, 360, 3), 40 + 10 * p)
        tones += carrier(rng, [494, 505, 511, 512, 517, 527], 300)
        signal = multitone(case.samples, tones)
        paths.append(mix(signal, gaussian_noise(rng, case.samples, 3.0)))
        case.bins[p] += [0, 20, 28, 48, 200, 263, 264, 359, 494, 505, 517, 527]
    case.lines = lines_from_paths(paths)
    case.readback += [(reg.ALL_PATHS + reg.SHAPE + d, 0xFFFF) for d in (0, 11, 63)]
    return case


def alarm():
    rng = random.Random(4004)
    case = Case("alarm", warmup=4, frames=2)
    taps = [-256, 2304, 4096, 2304, -256]
    case.writes += [coef_tap_fill(t, taps[t]) for t in range(5)]
    case.writes += coef_singles(rng, taps, 8, 0.1)

    carrier_channels = [(1004, 20), (28, 68), (956, 996), (76, 116), (908, 948)]
    case.writes += [
        (reg.ALL_PATHS + reg.CHANNEL + j, channel(start, stop))
        for j, (start, stop) in enumerate(carrier_channels)
    ]
    # Channel 7 spans channels 5 and 6, so it keeps no bin and its limit never fails.
    test_channels = [(5, 600, 649), (6, 650, 700), (7, 600, 700)]
    for j, start, stop in test_channels:
        case.writes.append((path_address(2, reg.CHANNEL + j), channel(start, stop)))

    count = case.samples
    paths = []
    for p in range(PATHS):
        tones = carrier(rng, band(0, 20), 350)
        if p == 1:
            tones.append((229, 90, 0.0))
        if p == 0:
            tones.append((604, 200, 1.0))
        if p == 2:
            tones += carrier(rng, band(34, 6), 40)
            tones += carrier(rng, band(650, 50), 3)
        if p == 3:
            tones.append((231, 70, 2.0))
            tones += carrier(rng, band(976, 20), 2.5)
        paths.append(mix(multitone(count, tones), uniform_noise(rng, count, 2)))
        case.bins[p] += [0, 34, 229, 231, 604, 650, 976]
    case.lines = lines_from_paths(paths)

    # limits follow from the powers, which no limit changes
    trial = Case("trial", case.warmup, case.frames)
    trial.writes = case.writes + [(reg.MASK_FILL_LIMIT, 0), (reg.MASK_FILL, 0x10)]
    trial.lines = case.lines
    chip = trial.run()

    def level(p, first, last):
        return max(sum(chip.paths[p].average[b:b + 4]) >> 2 for b in range(first, last + 1))

    spur_limit = level(3, 224, 231) + 40
    assert level(1, 224, 231) > spur_limit
    adjacent_limit = 2 * max(level(p, 28, 35) for p in range(PATHS))
    quiet_limit = 2 * max(level(p, 596, 611) for p in (1, 2, 3))
    assert level(0, 603, 605) > quiet_limit
    fill_limit = 2 * max(level(p, 0, 1020) for p in range(PATHS))

    # channel 5 passes at its largest limit and channel 6 fails at its smallest
    power = chip.paths[2].power
    assert power[7] == 0
    passing = power[0] // power[5]
    failing = power[0] // power[6] + 1
    assert 1000 < passing < 1 << 24 and 1000 < failing < 1 << 24

    case.writes += [mask_config(4, 2), (reg.MASK_FILL_LIMIT, fill_limit), (reg.MASK_FILL, 0x10)]
    case.writes += mask_entry(0, None, 15) + mask_entry(1, None, 15)
    case.writes += mask_entry(511, None, 14)
    for e in range(14, 18):
        case.writes += mask_entry(e, adjacent_limit, 1)
    for e in range(112, 116):
        case.writes += mask_entry(e, spur_limit, 3)
    for e in (298, 303):
        case.writes += mask_entry(e, quiet_limit, 5)
    for e in range(300, 303):
        case.writes += mask_entry(e, None, 5, enable=False)
    limits = [(1, 10000), (2, 10000), (3, 31623), (4, 31623)]
    limits += [(5, passing), (6, failing), (7, 0xFFFFFF)]
    case.writes += [(reg.ACLR_LIMIT + j, limit) for j, limit in limits]
    case.readback += [(reg.MASK + 2 * 112, FULL), (reg.MASK + 2 * 300 + 1, 0x1F)]
    return case


def short():
    rng = random.Random(5005)
    case = Case("short", warmup=4, frames=1)
    case.writes += [coef_all_fill(1638)]
    case.writes += coef_singles(rng, [1638] * 5, 8, 0.5)
    case.writes += [mask_config(8, 3), (reg.MASK_FILL_LIMIT, 60000), (reg.MASK_FILL, 0x12)]
    case.writes += [(reg.ACLR_LIMIT + 1, 2), (reg.ACLR_LIMIT + 2, 2)]
    case.writes += [
        (reg.ALL_PATHS + reg.CHANNEL + 0, channel(100, 299)),
        (reg.ALL_PATHS + reg.CHANNEL + 1, channel(300, 399)),
        (reg.ALL_PATHS + reg.CHANNEL + 2, channel(1000, 50)),
        # disabled channel 3 leaves its bins to channel 4
        (reg.ALL_PATHS + reg.CHANNEL + 3, channel(350, 420) & ~(1 << 31)),
        (reg.ALL_PATHS + reg.CHANNEL + 4, channel(390, 450)),
    ]
    paths = [gaussian_noise(rng, case.samples, 1200 + 500 * p) for p in range(PATHS)]
    case.lines = lines_from_paths(paths)
    for p in range(PATHS):
        case.bins[p] += [rng.randrange(BINS) for _ in range(3)]
    return case


CASES = {"workload": workload, "rect": rect, "rrc": rrc, "alarm": alarm, "short": short}


def main():
    parser = argparse.ArgumentParser(description="write the test cases of the reference model")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        case = CASES[name]()
        case.run()
        case.save(args.out / name)
        alarm_bits = case.chip.irq_alarm()
        print(f"{name}: {len(case.lines)} stimulus lines, {len(case.writes)} writes, alarm {alarm_bits:04b}")
        for line in case.summary():
            print("  " + line)


if __name__ == "__main__":
    main()
