# Two-pass 128-point DFT

import numpy as np

from .arith import rnd, sat
from .coeffs import k16, twiddles

N1 = np.arange(16)
N2 = np.arange(8)


def _constants(conjugate):
    k_re, k_im = k16()
    t_re, t_im = twiddles()
    sign = -1 if conjugate else 1
    first = (N1[:, None] * N1[None, :]) % 16          # [n1, k1]
    twiddle = N2[:, None] * N1[None, :]                # [n2, k1]
    second = (2 * N2[:, None] * N2[None, :]) % 16      # [n2, k2]
    return ((k_re[first], sign * k_im[first]),
            (t_re[twiddle], sign * t_im[twiddle]),
            (k_re[second], sign * k_im[second]))


def _limit(value, limit):
    return value if limit is None else sat(value, limit)


def first_pass(a_re, a_im, conjugate=False, shift=14, limit=None):
    """Y[n2][k1] from a[8 n1 + n2]; returns arrays shaped (..., 8, 16)."""
    (k_re, k_im), _, _ = _constants(conjugate)
    a_re = np.asarray(a_re, dtype=np.int64).reshape(*np.shape(a_re)[:-1], 16, 8)
    a_im = np.asarray(a_im, dtype=np.int64).reshape(*np.shape(a_im)[:-1], 16, 8)
    y_re = np.einsum("...an,ak->...nk", a_re, k_re) - np.einsum("...an,ak->...nk", a_im, k_im)
    y_im = np.einsum("...an,ak->...nk", a_re, k_im) + np.einsum("...an,ak->...nk", a_im, k_re)
    return _limit(rnd(y_re, shift), limit), _limit(rnd(y_im, shift), limit)


def twiddle(y_re, y_im, conjugate=False, shift=16, limit=None):
    """Y'[n2][k1] = Y[n2][k1] T[n2 k1]."""
    _, (t_re, t_im), _ = _constants(conjugate)
    p_re = y_re * t_re - y_im * t_im
    p_im = y_re * t_im + y_im * t_re
    return _limit(rnd(p_re, shift), limit), _limit(rnd(p_im, shift), limit)


def second_pass(y_re, y_im, conjugate=False, shift=14, limit=None):
    """Z[k1 + 16 k2]; returns arrays shaped (..., 128)."""
    _, _, (k_re, k_im) = _constants(conjugate)
    z_re = np.einsum("...nk,nm->...mk", y_re, k_re) - np.einsum("...nk,nm->...mk", y_im, k_im)
    z_im = np.einsum("...nk,nm->...mk", y_re, k_im) + np.einsum("...nk,nm->...mk", y_im, k_re)
    z_re = _limit(rnd(z_re, shift), limit)
    z_im = _limit(rnd(z_im, shift), limit)
    return z_re.reshape(*z_re.shape[:-2], 128), z_im.reshape(*z_im.shape[:-2], 128)
