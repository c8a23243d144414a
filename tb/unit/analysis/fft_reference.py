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
MINUS_J = [(1, 0), (0, -1), (-1, 0), (0, 1)]


def _mul(a, c):
    return (a[0] * c[0] - a[1] * c[1], a[0] * c[1] + a[1] * c[0])


def _add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def _rnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def _sat(a, limit):
    return a if limit is None else (sat(a[0], limit), sat(a[1], limit))


def fft128(points, inverse=False):
    """points: 128 (re, im) integer pairs. Returns the 128 outputs."""
    conj = (lambda c: (c[0], -c[1])) if inverse else (lambda c: c)
    shift_first = 19 if inverse else 14
    clip_first = 65535 if inverse else None
    clip_out = 131071 if inverse else None

    # first pass: radix-4 over a, rounded K16 product, radix-4 over b
    twiddled = [[None] * 16 for _ in range(8)]
    for n2 in range(8):
        big_a = [[(0, 0)] * 4 for _ in range(4)]
        for b in range(4):
            for c in range(4):
                for a in range(4):
                    term = _mul(points[8 * (4 * a + b) + n2], conj(MINUS_J[(a * c) % 4]))
                    big_a[b][c] = _add(big_a[b][c], term)
        big_b = [[_rnd(_mul(big_a[b][c], conj(K16[b * c])), shift_first) for c in range(4)]
                 for b in range(4)]
        for c in range(4):
            for d in range(4):
                y = (0, 0)
                for b in range(4):
                    y = _add(y, _mul(big_b[b][c], conj(MINUS_J[(b * d) % 4])))
                y = _sat(y, clip_first)
                k1 = c + 4 * d
                t = _rnd(_mul(y, conj(TWIDDLE[n2 * k1])), 16)
                twiddled[n2][k1] = _sat(t, clip_first)

    # second pass: radix-2 over e, rounded K16 product, radix-4 over f
    out = [None] * 128
    for k1 in range(16):
        big_c = [[(0, 0)] * 2 for _ in range(4)]
        for f in range(4):
            for g in range(2):
                for e in range(2):
                    y = twiddled[4 * e + f][k1]
                    big_c[f][g] = _add(big_c[f][g], y if e * g == 0 else (-y[0], -y[1]))
        big_d = [[_rnd(_mul(big_c[f][g], conj(K16[2 * f * g])), 14) for g in range(2)]
                 for f in range(4)]
        for g in range(2):
            for h in range(4):
                z = (0, 0)
                for f in range(4):
                    z = _add(z, _mul(big_d[f][g], conj(MINUS_J[(f * h) % 4])))
                out[k1 + 16 * (g + 2 * h)] = _sat(z, clip_out)
    return out
