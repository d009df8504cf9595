from model.checks import NO_MARGIN, aclr_check, mask_check, window_config

BINS = 1024


def entries(limit=1 << 20, segment=0, enable=1):
    return [(limit, segment, enable)] * 512


def test_window_config_limits():
    assert window_config(0x000) == (1, 0)
    assert window_config(0x07F) == (64, 0)
    assert window_config(0x1F40) == (64, 31)
    assert window_config(0x0304) == (4, 3)


def test_window_sum_and_shift():
    average = list(range(BINS))
    worst, failed = mask_check(average, entries(limit=5000), window=4, shift=1)
    # S' at position b is (4 b + 6) >> 1 = 2 b + 3, largest at the last position
    record = worst[0]
    assert record["position"] == 1020
    assert record["level"] == 2043
    assert record["margin"] == 5000 - 2043
    assert not failed


def test_segments_and_negative_margin():
    average = [10] * BINS
    average[700] = 1000
    table = entries(limit=100)
    for e in range(340, 360):
        table[e] = (100, 5, 1)
    worst, failed = mask_check(average, table, window=2, shift=0)
    assert failed
    assert worst[5]["margin"] == 100 - 1010
    assert worst[5]["position"] == 699
    assert worst[0]["margin"] == 80
    assert worst[1]["valid"] == 0 and worst[1]["margin"] == NO_MARGIN


def test_first_position_of_the_minimum():
    average = [7] * BINS
    table = entries(limit=50)
    for e in range(100, 110):
        table[e] = (50, 3, 1)
    worst, _ = mask_check(average, table, window=8, shift=3)
    assert worst[3]["position"] == 200
    assert worst[0]["position"] == 0
    assert worst[3]["margin"] == 43


def test_disabled_entries_are_skipped():
    average = [0] * BINS
    average[301] = 1 << 31
    table = entries(limit=1000)
    for e in range(148, 152):
        table[e] = (1000, 0, 0)
    for e in range(400, 404):
        table[e] = (0, 9, 0)
    worst, failed = mask_check(average, table, window=4, shift=0)
    assert not failed
    assert worst[0]["margin"] == 1000
    assert worst[9] == {"margin": NO_MARGIN, "level": 0, "position": 0, "valid": 0}


def test_last_position_depends_on_window():
    average = [1] * BINS
    table = entries(enable=0)
    table[511] = (100, 14, 1)
    worst, _ = mask_check(average, table, window=3, shift=0)
    assert worst[14]["valid"] == 0
    worst, _ = mask_check(average, table, window=2, shift=0)
    assert worst[14]["valid"] == 1 and worst[14]["position"] == 1022


def test_level_and_margin_saturate():
    average = [(1 << 32) - 1] * BINS
    worst, failed = mask_check(average, entries(limit=0), window=64, shift=0)
    assert worst[0]["level"] == (1 << 32) - 1
    assert worst[0]["margin"] == -(1 << 31)
    assert failed
    worst, failed = mask_check([0] * BINS, entries(limit=0xFFFFFFFF), window=1, shift=0)
    assert worst[0]["margin"] == 0x7FFFFFFF
    assert worst[0]["valid"] == 1 and worst[0]["position"] == 0


def test_aclr_comparison_is_exact():
    power = [1000, 10, 10, 0] + [0] * 12
    limits = [0, 100, 101, 1 << 23] + [0] * 12
    assert aclr_check(power, limits) == 1 << 2
    power = [1 << 63, 1 << 40, (1 << 40) + 1] + [0] * 13
    limits = [0, 1 << 23, 1 << 23] + [0] * 13
    assert aclr_check(power, limits) == 1 << 2
    assert aclr_check([0, 5] + [0] * 14, [0] * 16) == 0
    power = [(1 << 64) - 1, 1 << 41] + [0] * 14
    assert aclr_check(power, [0, 1 << 23] + [0] * 14) == 1 << 1
