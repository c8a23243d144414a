# Two-pass 128-point DFT

import numpy as np

from .arith import rnd, sat
from .coeffs import k16, twiddles

N1 = np.arange(16)
N2 = np.arange(8)
QUARTER = np.arange(4)
HALF = np.arange(2)


def _rotation(power, conjugate):
    """(-j)^power as integer re, im; (+j)^power when conjugated."""
    power = np.asarray(power) % 4
    re = np.array([1, 0, -1, 0], dtype=np.int64)[power]
    im = np.array([0, -1, 0, 1], dtype=np.int64)[power]
    return re, -im if conjugate else im


def _k16(index, conjugate):
    k_re, k_im = k16()
    return k_re[index], -k_im[index] if conjugate else k_im[index]


def _limit(value, limit):
    return value if limit is None else sat(value, limit)


def _sum(spec, x_re, x_im, w_re, w_im):
    re = np.einsum(spec, x_re, w_re) - np.einsum(spec, x_im, w_im)
    im = np.einsum(spec, x_re, w_im) + np.einsum(spec, x_im, w_re)
    return re, im


def _product(x_re, x_im, w_re, w_im, shift):
    return rnd(x_re * w_re - x_im * w_im, shift), rnd(x_re * w_im + x_im * w_re, shift)


def first_pass_steps(a_re, a_im, conjugate=False, shift=14, limit=None):
    """A, B and Y of the 16-point pass, from a[8 n1 + n2] with n1 = 4 a + b.

    A and B are shaped (..., 8, 4, 4) as [n2][b][c], Y (..., 8, 16) as [n2][k1].
    """
    shape = np.shape(a_re)[:-1]
    x_re = np.asarray(a_re, dtype=np.int64).reshape(*shape, 4, 4, 8)
    x_im = np.asarray(a_im, dtype=np.int64).reshape(*shape, 4, 4, 8)
    rotation = _rotation(QUARTER[:, None] * QUARTER[None, :], conjugate)

    # radix-4 over a, exact
    s_re, s_im = _sum("...abn,ac->...nbc", x_re, x_im, *rotation)

    # constant product, rounded at once
    p_re, p_im = _product(s_re, s_im, *_k16(QUARTER[:, None] * QUARTER[None, :], conjugate), shift)

    # radix-4 over b, k1 = c + 4 d
    y_re, y_im = _sum("...nbc,bd->...ndc", p_re, p_im, *rotation)
    y_re = _limit(y_re.reshape(*shape, 8, 16), limit)
    y_im = _limit(y_im.reshape(*shape, 8, 16), limit)
    return (s_re, s_im), (p_re, p_im), (y_re, y_im)


def first_pass(a_re, a_im, conjugate=False, shift=14, limit=None):
    """Y[n2][k1] from a[8 n1 + n2]; returns arrays shaped (..., 8, 16)."""
    return first_pass_steps(a_re, a_im, conjugate, shift, limit)[2]


def twiddle(y_re, y_im, conjugate=False, shift=16, limit=None):
    """Y'[n2][k1] = Y[n2][k1] T[n2 k1]."""
    t_re, t_im = twiddles()
    index = N2[:, None] * N1[None, :]
    t_re, t_im = t_re[index], -t_im[index] if conjugate else t_im[index]
    p_re, p_im = _product(y_re, y_im, t_re, t_im, shift)
    return _limit(p_re, limit), _limit(p_im, limit)


def second_pass_steps(y_re, y_im, conjugate=False, shift=14, limit=None):
    """C, D and Z of the 8-point pass, from Y'[n2][k1] with n2 = 4 e + f.

    C and D are shaped (..., 16, 4, 2) as [k1][f][g], Z (..., 128) as
    [k1 + 16 k2] with k2 = g + 2 h.
    """
    shape = np.shape(y_re)[:-2]
    x_re = np.asarray(y_re, dtype=np.int64).reshape(*shape, 2, 4, 16)
    x_im = np.asarray(y_im, dtype=np.int64).reshape(*shape, 2, 4, 16)
    sign = 1 - 2 * (HALF[:, None] * HALF[None, :])

    # radix-2 over e, exact
    s_re = np.einsum("...efk,eg->...kfg", x_re, sign)
    s_im = np.einsum("...efk,eg->...kfg", x_im, sign)

    # constant product, rounded at once
    p_re, p_im = _product(s_re, s_im, *_k16(2 * QUARTER[:, None] * HALF[None, :], conjugate), shift)

    # radix-4 over f, k2 = g + 2 h
    rotation = _rotation(QUARTER[:, None] * QUARTER[None, :], conjugate)
    z_re, z_im = _sum("...kfg,fh->...hgk", p_re, p_im, *rotation)
    z_re = _limit(z_re.reshape(*shape, 128), limit)
    z_im = _limit(z_im.reshape(*shape, 128), limit)
    return (s_re, s_im), (p_re, p_im), (z_re, z_im)


def second_pass(y_re, y_im, conjugate=False, shift=14, limit=None):
    """Z[k1 + 16 k2]; returns arrays shaped (..., 128)."""
    return second_pass_steps(y_re, y_im, conjugate, shift, limit)[2]
