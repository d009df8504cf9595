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
    path.channel[1] = shaped_channel(1, 2)
    frames = [[100, 20, 21], [20, 3, 1], [21, 1, 2]]
    for powers in frames:
        path.accumulate(powers + [0] * 1021)
    assert path.average[:3] == [65, 11, 12]
    assert path.peak[:3] == [100, 20, 21]
    assert path.power[0] == 20 + 21 + 3 + 1 + 1 + 2
    assert path.power[1] == 10 + 10 + 1 + 0 + 0 + 1
    assert path.frames_done == 3
    assert path.result_stream()[16] == (100 << 32) | 65


def test_video_average_with_no_shift_follows_power():
    path = Partition()
    path.accumulate([5] * 1024)
    path.accumulate([9] * 1024)
    assert path.average[0] == 9 and path.peak[0] == 9
