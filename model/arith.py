import functools
import math


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return sat(value, 16)


def sat32(value):
    return sat(value, 32)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def half(a):
    return (a[0] >> 1, a[1] >> 1)


def mj(a):
    return (a[1], -a[0])


@functools.cache
def twiddle(length, exponent):
    angle = 2.0 * math.pi * exponent / length
    cr = math.floor(16384.0 * math.cos(angle) + 0.5)
    ci = math.floor(-16384.0 * math.sin(angle) + 0.5)
    return (cr, ci)


def rot(a, w):
    cr, ci = w
    re = (a[0] * cr - a[1] * ci) >> 14
    im = (a[0] * ci + a[1] * cr) >> 14
    return (sat16(re), sat16(im))
