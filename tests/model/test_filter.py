import numpy as np
import pytest

from model.datapath import TAPS, polyphase

FRAMES = 9


def direct_fir(samples, coef, branches, frame):
    # each branch is a five-tap FIR across frames
    output = np.zeros((branches, 2), dtype=np.int64)
    for c in range(branches):
        taps = coef[c::branches]
        for part in range(2):
            branch_input = samples[c::branches, part]
            acc = np.convolve(branch_input, taps)[frame]
            output[c, part] = np.clip(acc >> 13, -32768, 32767)
    return output


def model_filter(samples, coef, branches, frame):
    history = []
    for t in range(TAPS):
        base = branches * (frame - t)
        history.append([tuple(int(v) for v in samples[base + c]) for c in range(branches)])
    return np.array(polyphase(history, [int(h) for h in coef]), dtype=np.int64)


@pytest.mark.parametrize("branches", [1024, 512])
@pytest.mark.parametrize("seed", range(2))
def test_filter_against_direct_fir(branches, seed):
    rng = np.random.default_rng(seed)
    coef = rng.integers(-32768, 32768, TAPS * branches, dtype=np.int64)
    coef[:16] = -32768
    samples = rng.integers(-8192, 8192, (FRAMES * branches, 2), dtype=np.int64)
    saturated = 0
    for frame in range(TAPS - 1, FRAMES):
        expected = direct_fir(samples, coef, branches, frame)
        assert np.array_equal(model_filter(samples, coef, branches, frame), expected)
        saturated += np.count_nonzero(np.abs(expected) >= 32767)
    assert saturated > 0


def test_filter_rounds_toward_minus_infinity():
    history = [[(-1, 3)]] + [[(0, 0)]] * 4
    assert polyphase(history, [1, 0, 0, 0, 0]) == [(-1, 0)]
    assert polyphase(history, [8191, 0, 0, 0, 0]) == [(-1, 2)]
    assert polyphase([[(8191, -8192)]] * 5, [32767] * 5) == [(32767, -32768)]
