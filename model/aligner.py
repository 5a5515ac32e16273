"""Bit-exact model of the phase aligner's rotation factor."""

import math

ITERATIONS = 17
GUARD_BITS = 4
FACTOR_FRACTION = 16
UNIT_FRACTION = 20
FACTOR_ONE = 1 << FACTOR_FRACTION

# CORDIC gain of the 17 micro-rotations
GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))

# 1/K with 20 fraction bits, the start of the unit vector
UNIT_START = int(math.floor((1 << UNIT_FRACTION) / GAIN + 0.5))

# K * 2^-8 on the magnitude scale (16 + 4 fraction bits)
WEAK_LIMIT = int(math.floor(GAIN * (1 << (FACTOR_FRACTION + GUARD_BITS - 8)) + 0.5))


def cordic(ref_re, ref_im):
    """Vectoring on the reference and the same rotations on 1/K.

    Returns the final (x, y, u, w) registers.
    """
    x = ref_re << GUARD_BITS
    y = ref_im << GUARD_BITS
    u = UNIT_START
    w = 0
    if x < 0:
        if y >= 0:
            x, y = y, -x
            u, w = w, -u
        else:
            x, y = -y, x
            u, w = -w, u
    for i in range(ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            u, w = u + (w >> i), w - (u >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            u, w = u - (w >> i), w + (u >> i)
    return x, y, u, w


def rotation_factor(ref_re, ref_im):
    """Factor that turns the reference entry real and positive.

    ref_re and ref_im are 18-bit integers (value over 2^16). Returns
    (factor_re, factor_im, weak), the factor as 18-bit integers over 2^16.
    A reference under about 2^-8 in magnitude gives the factor 1 and weak set.
    """
    x, _, u, w = cordic(ref_re, ref_im)
    if x < WEAK_LIMIT:
        return FACTOR_ONE, 0, True
    shift = UNIT_FRACTION - FACTOR_FRACTION
    half = 1 << (shift - 1)
    return (u + half) >> shift, (w + half) >> shift, False
