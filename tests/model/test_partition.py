import random

from model.partition import Partition


def shaped_channel(start, stop):
    return (1 << 31) | (1 << 20) | (stop << 10) | start


def test_channel_wraps_over_bin_zero():
    path = Partition()
    path.channel[0] = (1 << 31) | (3 << 10) | 1020
    assert [b for b, _ in path.channel_weights(0)] == [1020, 1021, 1022, 1023, 0, 1, 2, 3]
    path.channel[1] = (1 << 31) | (7 << 10) | 7
    assert path.channel_weights(1) == [(7, 32768)]
    path.channel[2] = (7 << 10) | 7
    assert path.channel_weights(2) == []


def test_shaped_weights_follow_distance_to_edges():
    path = Partition()
    path.shape = [1000 * (i + 1) for i in range(64)]
    path.channel[0] = shaped_channel(1020, 3)
    weights = [w for _, w in path.channel_weights(0)]
    assert weights == [1000, 2000, 3000, 4000, 4000, 3000, 2000, 1000]
    path.channel[1] = shaped_channel(100, 300)
    weights = dict(path.channel_weights(1))
    assert weights[200] == 64000 and weights[163] == 64000 and weights[162] == 63000


def test_channel_power_and_video_statistics():
    path = Partition()
    path.video = 2
    path.shape = [16384] * 64
    path.channel[0] = (1 << 31) | (2 << 10) | 1
    path.channel[1] = shaped_channel(0, 2)
    frames = [[100, 20, 21], [20, 3, 1], [21, 1, 2]]
    for powers in frames:
        path.accumulate(powers + [0] * 1021)
    assert path.average[:3] == [65, 11, 12]
    assert path.peak[:3] == [100, 20, 21]
    assert path.power[0] == 20 + 21 + 3 + 1 + 1 + 2
    # bins 1 and 2 belong to channel 0
    assert path.power[1] == 50 + 10 + 10
    assert path.frames_done == 3
    assert path.result_stream()[16] == (100 << 32) | 65


def test_video_average_with_no_shift_follows_power():
    path = Partition()
    path.accumulate([5] * 1024)
    path.accumulate([9] * 1024)
    assert path.average[0] == 9 and path.peak[0] == 9


# one channel a bin

def rect_channel(start, stop, enable=True):
    return (int(enable) << 31) | (stop << 10) | start


def bins_of(path, j):
    return [b for b, _ in path.channel_weights(j)]


def test_overlapping_channels_share_no_bin():
    path = Partition()
    path.channel[0] = rect_channel(100, 199)
    path.channel[1] = rect_channel(150, 249)
    assert bins_of(path, 0) == list(range(100, 200))
    assert bins_of(path, 1) == list(range(200, 250))
    path.accumulate([1000 + b for b in range(1024)])
    assert path.power[0] == sum(1000 + b for b in range(100, 200))
    assert path.power[1] == sum(1000 + b for b in range(200, 250))


def test_channel_inside_another():
    path = Partition()
    path.shape = [1000 * (i + 1) for i in range(64)]
    path.channel[0] = rect_channel(100, 300)
    path.channel[1] = rect_channel(150, 160)
    path.channel[2] = rect_channel(400, 410)
    path.channel[3] = shaped_channel(390, 420)
    assert path.channel_weights(1) == []
    # the outer shaped channel keeps its own edge distances on both sides of the hole
    weights = path.channel_weights(3)
    assert [b for b, _ in weights] == list(range(390, 400)) + list(range(411, 421))
    assert dict(weights)[399] == 10000 and dict(weights)[411] == 10000
    assert dict(weights)[420] == 1000
    path.accumulate([32768] * 1024)
    assert path.power[:4] == [201 * 32768, 0, 11 * 32768, sum(w for _, w in weights)]


def test_overlap_across_bin_zero():
    path = Partition()
    path.channel[0] = rect_channel(1020, 3)
    path.channel[1] = rect_channel(1000, 10)
    path.channel[2] = rect_channel(8, 1021)
    assert bins_of(path, 0) == [1020, 1021, 1022, 1023, 0, 1, 2, 3]
    assert bins_of(path, 1) == list(range(1000, 1020)) + list(range(4, 11))
    assert bins_of(path, 2) == list(range(11, 1000))
    path.accumulate([1] * 1024)
    assert path.power[:3] == [8, 27, 989]


def test_disabled_channel_takes_no_bins():
    path = Partition()
    path.channel[0] = rect_channel(100, 199, enable=False)
    path.channel[1] = rect_channel(120, 139)
    path.channel[2] = rect_channel(100, 199)
    assert bins_of(path, 0) == []
    assert bins_of(path, 1) == list(range(120, 140))
    assert bins_of(path, 2) == list(range(100, 120)) + list(range(140, 200))
    path.accumulate([3] * 1024)
    assert path.power[:3] == [0, 60, 240]


def test_every_bin_counts_at_most_once():
    rng = random.Random(7)
    for _ in range(20):
        path = Partition()
        covered = set()
        for j in range(16):
            start, stop = rng.randrange(1024), rng.randrange(1024)
            enable = rng.random() < 0.8
            path.channel[j] = rect_channel(start, stop, enable)
            if enable:
                covered |= {(start + d) % 1024 for d in range((stop - start) % 1024 + 1)}
        powers = [rng.randrange(1 << 32) for _ in range(1024)]
        path.accumulate(powers)
        assert sum(path.power) == sum(powers[b] for b in covered)
        counted = [b for j in range(16) for b in bins_of(path, j)]
        assert sorted(counted) == sorted(covered)
