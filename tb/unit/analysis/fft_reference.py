"""Integer 128-point FFT of the two-pass structure with the split first
pass, written from the specification's formulas and used to check the FFT
engine on its own."""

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


# Signed digits of the kernel constants and the bias of each truncated part
DIGITS = {
    15137: [(1, 14), (-1, 10), (-1, 8), (1, 5), (1, 0)],
    6270: [(1, 13), (-1, 11), (1, 7), (-1, 1)],
    11585: [(1, 14), (-1, 12), (-1, 10), (1, 8), (1, 6), (1, 0)],
}
KERNEL_BIAS = {1: (4, 4), 2: (5, 5), 3: (4, 3)}


def _terms(parts, bias):
    """(sum + bias) >> 3 of terms floored at bit 11, each part (sign, constant, operand)."""
    total = 0
    for sign, constant, operand in parts:
        for digit, exponent in DIGITS[constant]:
            total += sign * digit * ((operand << exponent) >> 11)
    return (total + bias) >> 3


def kernel(a, q, inverse, truncate):
    """a K16[q] (K16* inverse) scaled by 2^-14: a turn by (-j)^(q div 4), then K16[q mod 4]."""
    q = (16 - q) % 16 if inverse else q % 16
    x, y = a
    for _ in range(q // 4):
        x, y = y, -x
    r = q % 4
    if r == 0:
        return (x, y)
    if not truncate:
        return _rnd(_mul((x, y), K16[r]), 14)
    bias = KERNEL_BIAS[r]
    if r == 2:
        return (_terms([(1, 11585, x + y)], bias[0]), _terms([(1, 11585, y - x)], bias[1]))
    if r == 1:
        return (_terms([(1, 15137, x), (1, 6270, y)], bias[0]),
                _terms([(-1, 6270, x), (1, 15137, y)], bias[1]))
    return (_terms([(1, 6270, x), (1, 15137, y)], bias[0]),
            _terms([(-1, 15137, x), (1, 6270, y)], bias[1]))


def twiddle(a, t, truncate):
    """a t scaled by 2^-16 in the three-multiplier form."""
    (re, im), (c, d) = a, t
    k1, k2, k3 = c * (re + im), re * (d - c), im * (c + d)
    if not truncate:
        return (rnd(k1 - k3, 16), rnd(k1 + k2, 16))
    return (((k1 >> 13) - (k3 >> 13) + 4) >> 3, ((k1 >> 13) + (k2 >> 13) + 4) >> 3)


def fft128(points, inverse=False, truncate=False):
    """points: 128 (re, im) integer pairs. Returns the 128 outputs."""
    conj = (lambda c: (c[0], -c[1])) if inverse else (lambda c: c)
    clip_first = 65535 if inverse else None
    clip_out = 131071 if inverse else None

    def sub(a, b):
        return (a[0] - b[0], a[1] - b[1])

    # first pass: radix-4 over a, W8 lane on b = 2, 3, radix-2 over b1,
    # general lane on b0 = 1, radix-2 over b0
    twiddled = [[None] * 16 for _ in range(8)]
    for n2 in range(8):
        big_a = [[(0, 0)] * 4 for _ in range(4)]
        for b in range(4):
            for c in range(4):
                for a in range(4):
                    term = _mul(points[8 * (4 * a + b) + n2], conj(MINUS_J[(a * c) % 4]))
                    big_a[b][c] = _add(big_a[b][c], term)
        w = [[big_a[b][c] if b < 2 else kernel(big_a[b][c], 2 * c, inverse, truncate) for c in range(4)]
             for b in range(4)]
        for c in range(4):
            for d0 in range(2):
                e = [_add(w[b0][c], w[2 + b0][c]) if d0 == 0 else sub(w[b0][c], w[2 + b0][c]) for b0 in range(2)]
                g = kernel(e[1], c + 4 * d0, inverse, truncate)
                for d1 in range(2):
                    k1 = c + 4 * (d0 + 2 * d1)
                    y = _sat(_add(e[0], g) if d1 == 0 else sub(e[0], g), clip_first)
                    t = twiddle(y, conj(TWIDDLE[n2 * k1]), truncate)
                    twiddled[n2][k1] = _sat(t, clip_first)

    # second pass: radix-2 over e, W8 constants, radix-4 over f
    out = [None] * 128
    for k1 in range(16):
        big_c = [[(0, 0)] * 2 for _ in range(4)]
        for f in range(4):
            for g in range(2):
                for e in range(2):
                    y = twiddled[4 * e + f][k1]
                    big_c[f][g] = _add(big_c[f][g], y if e * g == 0 else (-y[0], -y[1]))
        big_d = [[kernel(big_c[f][g], 2 * f * g, inverse, truncate) for g in range(2)] for f in range(4)]
        for g in range(2):
            for h in range(4):
                z = (0, 0)
                for f in range(4):
                    z = _add(z, _mul(big_d[f][g], conj(MINUS_J[(f * h) % 4])))
                out[k1 + 16 * (g + 2 * h)] = _sat(z, clip_out)
    return out
