"""Integer 128-point FFT of the two-pass structure, written from the
specification's formulas and used to check the FFT engine on its own."""

import math


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def sat(value, limit):
    return max(-limit, min(limit, value))


def _round(x):
    return math.floor(x + 0.5)


K16 = [(_round(2**14 * math.cos(2 * math.pi * q / 16)),
        -_round(2**14 * math.sin(2 * math.pi * q / 16))) for q in range(16)]
TWIDDLE = [(_round(2**16 * math.cos(2 * math.pi * q / 128)),
            -_round(2**16 * math.sin(2 * math.pi * q / 128))) for q in range(128)]


def _mul(a, c):
    return (a[0] * c[0] - a[1] * c[1], a[0] * c[1] + a[1] * c[0])


def fft128(points, inverse=False):
    """points: 128 (re, im) integer pairs. Returns the 128 outputs."""
    conj = (lambda c: (c[0], -c[1])) if inverse else (lambda c: c)
    shift1 = 19 if inverse else 14
    first = [[None] * 16 for _ in range(8)]
    for n2 in range(8):
        for k1 in range(16):
            re = im = 0
            for n1 in range(16):
                p = _mul(points[8 * n1 + n2], conj(K16[(n1 * k1) % 16]))
                re += p[0]
                im += p[1]
            y = (rnd(re, shift1), rnd(im, shift1))
            if inverse:
                y = (sat(y[0], 65535), sat(y[1], 65535))
            p = _mul(y, conj(TWIDDLE[n2 * k1]))
            y = (rnd(p[0], 16), rnd(p[1], 16))
            if inverse:
                y = (sat(y[0], 65535), sat(y[1], 65535))
            first[n2][k1] = y
    out = [None] * 128
    for k1 in range(16):
        for k2 in range(8):
            re = im = 0
            for n2 in range(8):
                p = _mul(first[n2][k1], conj(K16[(2 * n2 * k2) % 16]))
                re += p[0]
                im += p[1]
            z = (rnd(re, 14), rnd(im, 14))
            if inverse:
                z = (sat(z[0], 131071), sat(z[1], 131071))
            out[k1 + 16 * k2] = z
    return out
