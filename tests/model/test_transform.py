import math
import random

import numpy as np
import pytest

from model.arith import half, mj, rot, twiddle
from model.datapath import FFT_POINTS, fft512, fft512_bins, transform
from model.partition import Partition

SQRT2 = math.sqrt(2.0)
FULL_SCALE = 32768


def error_bound(halves, rotations):
    # Bound on the complex error against the exact DFT scaled by 1/N, for
    # inputs that never saturate. A half floors both parts (0.5 each). A
    # rotation floors both parts (below 1 each) and uses a twiddle within
    # 0.5/16384 per part, applied to a value of at most 32768 sqrt(2).
    # Butterflies average their inputs, so earlier errors do not grow.
    twiddle_error = SQRT2 * 0.5 / 16384
    half_step = SQRT2 * 0.5
    rotation_step = SQRT2 + FULL_SCALE * SQRT2 * twiddle_error
    growth = (1.0 + twiddle_error) ** rotations
    return (halves * half_step + rotations * rotation_step) * growth


FFT512_BOUND = error_bound(halves=9, rotations=4)
FFT1024_BOUND = error_bound(halves=10, rotations=5)


def as_complex(values):
    return np.array([re + 1j * im for re, im in values])


def random_vector(rng, size, limit=22000):
    # parts below 22000 keep every magnitude below 32767, so nothing saturates
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(size)]


def tone(size, period, k, amplitude, phase=0.3):
    values = []
    for n in range(size):
        angle = 2.0 * math.pi * k * n / period + phase
        values.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return values


def test_twiddle_table_has_no_rounding_ties():
    for length in (8, 32, 128, 512, 1024):
        for e in range(length):
            angle = 2.0 * math.pi * e / length
            for value in (16384.0 * math.cos(angle), -16384.0 * math.sin(angle)):
                assert abs(value - math.floor(value) - 0.5) > 1e-6
    assert twiddle(512, 0) == (16384, 0)
    assert twiddle(8, 2) == (0, -16384)
    assert twiddle(1024, 128) == (11585, -11585)


def test_mj_and_half():
    assert mj((3, -5)) == (-5, -3)
    assert half((-3, 3)) == (-2, 1)
    assert mj(half((-65535, 0))) == (0, 32768)


@pytest.mark.parametrize("seed", range(4))
def test_fft512_against_dft(seed):
    rng = random.Random(seed)
    z = random_vector(rng, FFT_POINTS)
    error = np.abs(as_complex(fft512_bins(z)) - np.fft.fft(as_complex(z)) / FFT_POINTS)
    assert error.max() <= FFT512_BOUND


def test_fft512_positions_are_bit_reversed():
    z = tone(FFT_POINTS, FFT_POINTS, 3, 20000)
    positions = fft512(z)
    magnitude = [abs(complex(*value)) for value in positions]
    assert magnitude.index(max(magnitude)) == 0b110000000


def quadrature_square(k, phase=0.3):
    values = []
    for n in range(FFT_POINTS):
        angle = 2.0 * math.pi * k * n / FFT_POINTS + phase
        values.append((32767 if math.cos(angle) >= 0 else -32768, 32767 if math.sin(angle) >= 0 else -32768))
    return values


def test_rotator_saturates():
    assert rot((30000, 30000), twiddle(8, 1)) == (32767, 0)
    assert rot((-30000, -30000), twiddle(8, 1)) == (-32768, 0)


@pytest.mark.parametrize("k", [1, 37])
def test_fft512_stays_in_16_bits_at_full_scale(k):
    # the fundamental of a full-scale square is 4/pi above full scale, so rotators saturate
    for re, im in fft512(quadrature_square(k)):
        assert -32768 <= re <= 32767 and -32768 <= im <= 32767
    flat = fft512([(32767, -32768)] * FFT_POINTS)
    assert flat[0] == (32767, -32768)
    assert set(flat[1:]) == {(0, 0)}


def test_fft512_carries_mj_result_at_17_bits():
    # a1 - a3 halves to -32768, so mj gives +32768, which must not wrap
    z = [(0, 0)] * FFT_POINTS
    z[128] = (-32768, 0)
    z[384] = (32767, 0)
    bins = fft512_bins(z)
    assert bins[1] == (0, 128)
    error = np.abs(as_complex(bins) - np.fft.fft(as_complex(z)) / FFT_POINTS)
    assert error.max() <= FFT512_BOUND


@pytest.mark.parametrize("seed", range(4))
def test_transform_1024_against_dft(seed):
    rng = random.Random(100 + seed)
    y = random_vector(rng, 2 * FFT_POINTS)
    error = np.abs(as_complex(transform(y)) - np.fft.fft(as_complex(y)) / (2 * FFT_POINTS))
    assert error.max() <= FFT1024_BOUND


def tone_power(lanes, k, amplitude=6000):
    # one tap of 8192 passes the samples unchanged through the filter
    path = Partition(lanes)
    points = path.points
    coef = [0] * (5 * points)
    coef[2 * points:3 * points] = [8192] * points
    samples = tone(5 * points, points, k, amplitude)
    path.measure(samples, coef, warmup=4, frames=1)
    return path.average


@pytest.mark.parametrize("k", [0, 1, 37, 255, 256, 300, 511])
@pytest.mark.parametrize("upper", [0, 512])
def test_tone_lands_in_its_bin(k, upper):
    amplitude = 6000
    power = tone_power(2, k + upper, amplitude)
    peak = power.index(max(power))
    assert peak == k + upper
    assert power[peak] >= (amplitude - FFT1024_BOUND) ** 2
    mirror = (k + upper + 512) % 1024
    assert power[mirror] <= FFT1024_BOUND ** 2
    assert sum(power) - power[peak] <= 1024 * FFT1024_BOUND ** 2


@pytest.mark.parametrize("seed", range(3))
def test_one_lane_transform_against_dft(seed):
    rng = random.Random(200 + seed)
    y = random_vector(rng, FFT_POINTS)
    error = np.abs(as_complex(transform(y, lanes=1)) - np.fft.fft(as_complex(y)) / FFT_POINTS)
    assert error.max() <= FFT512_BOUND


@pytest.mark.parametrize("k", [0, 5, 255, 256, 511])
def test_one_lane_tone_lands_in_its_bin(k):
    amplitude = 6000
    power = tone_power(1, k, amplitude)
    assert len(power) == 512
    assert power.index(max(power)) == k
    assert power[k] >= (amplitude - FFT512_BOUND) ** 2
