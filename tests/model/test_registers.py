import random

import pytest

from model import registers as reg
from model.registers import Chip, log_address, pack_line, path_address, unpack_line


def test_line_layout():
    pairs = [((0, 0), (0, 0))] * 4
    pairs[0] = ((1, -1), (0, 0))
    pairs[3] = ((0, 0), (0, -8192))
    line = pack_line(pairs)
    assert line & 0x3FFF == 1
    assert (line >> 14) & 0x3FFF == 0x3FFF
    assert line >> 210 == 0x2000
    assert line.bit_length() <= 224


def test_line_round_trip():
    rng = random.Random(3)
    for _ in range(100):
        pairs = [
            tuple((rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(2))
            for _ in range(4)
        ]
        assert unpack_line(pack_line(pairs)) == pairs


def test_coefficient_fills_and_single_writes():
    chip = Chip()
    chip.write(reg.COEF_FILL, (1 << 19) | 0x1234)
    chip.write(reg.COEF_FILL, (2 << 16) | 0xFFFE)
    chip.write(reg.COEF + 1024 * 3 + 5, 0x8000)
    assert chip.coef[7] == 0x1234
    assert chip.coef[2048] == -2 and chip.coef[3071] == -2
    assert chip.coef[3077] == -32768
    assert chip.read(reg.COEF + 3077) == 0x8000
    assert chip.read(reg.COEF + 4095) == 0x1234


def test_mask_fill_and_entries():
    chip = Chip()
    chip.write(reg.MASK_FILL_LIMIT, 777)
    chip.write(reg.MASK_FILL, 0x13)
    chip.write(reg.MASK + 2 * 10, 5)
    chip.write(reg.MASK + 2 * 11 + 1, 0x0A)
    assert chip.read(reg.MASK + 2 * 511) == 777
    assert chip.read(reg.MASK + 2 * 511 + 1) == 0x13
    assert chip.read(reg.MASK + 20) == 5
    assert chip.read(reg.MASK + 23) == 0x0A


def test_partition_writes_and_broadcast():
    chip = Chip()
    chip.write(reg.ALL_PATHS + reg.VIDEO, 3)
    chip.write(path_address(2, reg.VIDEO), 0x1F)
    chip.write(path_address(1, reg.CHANNEL + 4), 0xFFFFFFFF)
    assert [chip.read(path_address(p, reg.VIDEO)) for p in range(4)] == [3, 3, 15, 3]
    assert chip.read(reg.ALL_PATHS + reg.VIDEO) == 3
    assert chip.read(path_address(1, reg.CHANNEL + 4)) == 0x801FFFFF
    assert chip.read(path_address(0, 0)) == 0x50415448


def test_frame_counts_and_window_take_their_limits():
    chip = Chip()
    assert chip.effective_frames() == (4, 16)
    chip.write(reg.FRAMES, 0x10000)
    chip.write(reg.WARMUP, 2)
    assert chip.effective_frames() == (4, 1)
    chip.write(reg.WARMUP, 0x109)
    assert chip.effective_frames() == (9, 1)


def test_unlisted_addresses_read_zero():
    chip = Chip()
    chip.write(reg.ACLR_LIMIT, 99)
    chip.write(reg.ACLR_LIMIT + 15, 0x1234567)
    assert chip.read(reg.ACLR_LIMIT) == 0
    assert chip.read(reg.ACLR_LIMIT + 15) == 0x234567
    assert chip.read(0x0030) == 0
    assert chip.read(0x0000) == 0x41434C52
    assert chip.read(path_address(3, 0x7FF)) == 0


def test_log_addresses():
    assert log_address(0, 0, 0, 0) == 0x5000
    assert log_address(0, 1, 2, 1) == 0x5000 + 4 * 18 + 1
    assert log_address(3, 0, 0, 0) == 0x5000 + 3 * 256


def test_measurement_results_and_status():
    rng = random.Random(11)
    chip = Chip()
    chip.write(reg.COEF_FILL, (1 << 19) | 1638)
    chip.write(reg.MASK_FILL_LIMIT, 1000)
    chip.write(reg.MASK_FILL, 0x12)
    chip.write(reg.FRAMES, 1)
    chip.write(reg.ACLR_LIMIT + 1, 2)
    chip.write(reg.ALL_PATHS + reg.CHANNEL + 0, (1 << 31) | (1023 << 10))
    chip.write(path_address(3, reg.CHANNEL + 0), (1 << 31) | (511 << 10))
    chip.write(path_address(3, reg.CHANNEL + 1), (1 << 31) | (1023 << 10))
    lines = []
    for _ in range(512 * 5):
        pairs = [
            tuple((rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(2))
            for _ in range(4)
        ]
        lines.append(pack_line(pairs))
    chip.measure(lines)
    assert chip.read(reg.MEAS_COUNT) == 1
    for p in range(4):
        path = chip.paths[p]
        assert chip.read(path_address(p, reg.POWER)) == path.power[0] & 0xFFFFFFFF
        assert chip.read(path_address(p, reg.POWER + 1)) == path.power[0] >> 32
        assert chip.read(path_address(p, reg.AVERAGE + 2 * 700)) == path.average[700]
        assert chip.read(path_address(p, reg.AVERAGE + 2 * 700 + 1)) == path.peak[700]
        assert chip.read(path_address(p, reg.FRAMES_DONE)) == 1
        assert path.power[0] + path.power[1] == sum(path.average)
    assert [chip.read(reg.ACLR_RESULT + p) for p in range(4)] == [0, 0, 0, 2]
    mask_failed = [chip.mask_result[p][1] for p in range(4)]
    alarm = 8 | sum(1 << p for p in range(4) if mask_failed[p])
    assert chip.read(reg.STATUS) == reg.DONE | (alarm << 16)
    record = chip.mask_result[2][0][2]
    words = [chip.read(log_address(1, 2, 2, w)) for w in range(4)]
    assert words == [record["margin"] & 0xFFFFFFFF, record["level"], (1 << 31) | record["position"], 1]
    chip.write(reg.STATUS, 0xF0004)
    assert chip.read(reg.STATUS) == 0
    with pytest.raises(ValueError):
        chip.write(reg.CONTROL, 1)
