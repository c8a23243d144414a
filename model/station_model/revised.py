# Revised bank arithmetic

from dataclasses import dataclass
from functools import lru_cache
from typing import Optional

import numpy as np

from .arith import rnd, sat
from .coeffs import k16, twiddles
from .fft import HALF, N1, N2, QUARTER, _rotation

KERNEL_SHIFT = 14
TWIDDLE_SHIFT = 16
GUARD = 3


@dataclass(frozen=True)
class Revision:
    """Switches of the revised arithmetic.

    truncate selects the truncated kernel and twiddle products. split_clip
    clips E after the first radix-2 step of the inverse first pass. The
    specification carries E at 19 bits without a clip, so None is the
    revision, and 131,071 or 65,535 only show why."""
    truncate: bool = True
    split_clip: Optional[int] = None


# The arithmetic of the RTL, which analyse and synthesise use by default.
# None selects the replaced arithmetic of two general kernel lanes.
ARITHMETIC = Revision()


def signed_digits(constant):
    """Non-adjacent form of a positive constant as (sign, exponent) pairs."""
    digits = []
    exponent = 0
    while constant:
        if constant & 1:
            digit = 2 - (constant & 3)
            digits.append((digit, exponent))
            constant -= digit
        constant >>= 1
        exponent += 1
    return digits[::-1]


def _terms(parts):
    """Signed terms of a sum of constant multiples, each (sign, exponent, operand)."""
    terms = []
    for sign, constant, operand in parts:
        for digit, exponent in signed_digits(constant):
            terms.append((sign * digit, exponent, operand))
    return terms


def _bias(terms, shift):
    """Half an output LSB plus the mean loss of the truncated terms, rounded
    down, which leaves a mean error within 1/16 LSB."""
    cut = shift - GUARD
    loss = sum(sign * (1 - 2.0 ** (exponent - cut)) / 2 for sign, exponent, _ in terms if exponent < cut)
    return int(np.floor((1 << (GUARD - 1)) + loss))


def _truncated_sum(terms, operands, shift, bias):
    cut = shift - GUARD
    total = np.zeros(np.shape(operands[0]), dtype=np.int64)
    for sign, exponent, operand in terms:
        value = operands[operand]
        kept = value >> (cut - exponent) if exponent < cut else value << (exponent - cut)
        total = total + sign * kept
    return (total + bias) >> GUARD


# Component forms of x + jy times K16[r], r = 1 .. 3, as (sign, constant, operand)
# with operands x, y, x + y and y - x. K16[2] multiplies the sum and the
# difference, so each component has one constant.
X, Y, SUM, DIFFERENCE = range(4)


@lru_cache(maxsize=None)
def kernel_forms():
    k_re, k_im = k16()
    forms = {}
    for r in (1, 2, 3):
        c, d = int(k_re[r]), int(k_im[r])
        if r == 2:
            assert c == -d
            re = [(1, c, SUM)]
            im = [(1, c, DIFFERENCE)]
        else:
            re = [(1, c, X), (-1 if d > 0 else 1, abs(d), Y)]
            im = [(1 if d > 0 else -1, abs(d), X), (1, c, Y)]
        forms[r] = tuple(tuple(_terms(form)) for form in (re, im))
    return forms


@lru_cache(maxsize=None)
def kernel_biases():
    """Bias constant of the real and imaginary part of K16[1], K16[2], K16[3]."""
    return {r: tuple(_bias(form, KERNEL_SHIFT) for form in kernel_forms()[r]) for r in (1, 2, 3)}


def _turn(x, y, turns):
    """(x + jy) (-j)^turns, exactly, with turns broadcast against the data."""
    turns = np.asarray(turns) % 4
    re = np.select([turns == 0, turns == 1, turns == 2], [x, y, -x], -y)
    im = np.select([turns == 0, turns == 1, turns == 2], [y, -x, -y], x)
    return re, im


def kernel_product(x, y, index, conjugate=False, truncate=True):
    """x + jy times K16[index] (K16* when conjugated), scaled by 2^-14.

    The data are turned by (-j)^(q div 4) first and then multiplied by
    K16[q mod 4], with q the index of the constant that is used."""
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    index = np.broadcast_to(np.asarray(index) % 16, np.broadcast_shapes(np.shape(index), x.shape))
    q = (16 - index) % 16 if conjugate else index
    x, y = _turn(x, y, q // 4)
    base = q % 4
    out_re = x.copy()
    out_im = y.copy()
    k_re, k_im = k16()
    for r in (1, 2, 3):
        chosen = base == r
        if not chosen.any():
            continue
        if truncate:
            operands = (x, y, x + y, y - x)
            forms = kernel_forms()[r]
            biases = kernel_biases()[r]
            re = _truncated_sum(forms[0], operands, KERNEL_SHIFT, biases[0])
            im = _truncated_sum(forms[1], operands, KERNEL_SHIFT, biases[1])
        else:
            c, d = int(k_re[r]), int(k_im[r])
            re = rnd(x * c - y * d, KERNEL_SHIFT)
            im = rnd(x * d + y * c, KERNEL_SHIFT)
        out_re = np.where(chosen, re, out_re)
        out_im = np.where(chosen, im, out_im)
    return out_re, out_im


def twiddle_product(a, b, c, d, truncate=True):
    """(a + jb)(c + jd) scaled by 2^-16 in the three-multiplier form."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    k1 = c * (a + b)
    k2 = a * (d - c)
    k3 = b * (c + d)
    if not truncate:
        return rnd(k1 - k3, TWIDDLE_SHIFT), rnd(k1 + k2, TWIDDLE_SHIFT)
    cut = TWIDDLE_SHIFT - GUARD
    re_bias, im_bias = twiddle_biases()
    re = ((k1 >> cut) - (k3 >> cut) + re_bias) >> GUARD
    im = ((k1 >> cut) + (k2 >> cut) + im_bias) >> GUARD
    return re, im


@lru_cache(maxsize=None)
def twiddle_biases():
    """Bias of the real part (k1 - k3) and the imaginary part (k1 + k2)."""
    return (_bias(((1, 0, 0), (-1, 0, 0)), TWIDDLE_SHIFT), _bias(((1, 0, 0), (1, 0, 0)), TWIDDLE_SHIFT))


def _limit(value, limit):
    return value if limit is None else sat(value, limit)


def first_pass_steps(a_re, a_im, conjugate=False, revision=Revision(), limit=None):
    """A, W, E and Y of the split 16-point pass from a[8 n1 + n2], n1 = 4 a + b.

    A and W are (..., 8, 4, 4) as [n2][b][c], with W the b1 = 1 operands
    rotated by W8^c. E is (..., 8, 2, 4, 2) as [n2][b0][c][d0] after the
    radix-2 step over b1, and Y is (..., 8, 16) as [n2][k1]."""
    shape = np.shape(a_re)[:-1]
    x_re = np.asarray(a_re, dtype=np.int64).reshape(*shape, 4, 4, 8)
    x_im = np.asarray(a_im, dtype=np.int64).reshape(*shape, 4, 4, 8)
    rotation = _rotation(QUARTER[:, None] * QUARTER[None, :], conjugate)

    # radix-4 over a, exact
    s_re = np.einsum("...abn,ac->...nbc", x_re, rotation[0]) - np.einsum("...abn,ac->...nbc", x_im, rotation[1])
    s_im = np.einsum("...abn,ac->...nbc", x_re, rotation[1]) + np.einsum("...abn,ac->...nbc", x_im, rotation[0])

    # W8 lane, b = 2 and 3 rotated by K16[2 c]
    w_re, w_im = s_re.copy(), s_im.copy()
    index = np.broadcast_to(2 * QUARTER[None, :], (2, 4))
    w_re[..., 2:, :], w_im[..., 2:, :] = kernel_product(s_re[..., 2:, :], s_im[..., 2:, :], index,
                                                        conjugate, revision.truncate)

    # radix-2 over b1: E[b0][c][d0] = W[b0][c] + (-1)^d0 W[2 + b0][c]
    sign = np.array([1, -1], dtype=np.int64)
    e_re = w_re[..., :2, :, None] + sign * w_re[..., 2:, :, None]
    e_im = w_im[..., :2, :, None] + sign * w_im[..., 2:, :, None]
    if conjugate and revision.split_clip is not None:
        e_re = sat(e_re, revision.split_clip)
        e_im = sat(e_im, revision.split_clip)

    # general lane, b0 = 1 rotated by K16[c + 4 d0]
    index = QUARTER[:, None] + 4 * HALF[None, :]
    g_re, g_im = kernel_product(e_re[..., 1, :, :], e_im[..., 1, :, :], index, conjugate, revision.truncate)

    # radix-2 over b0: Y[c + 4 (d0 + 2 d1)] = E[0][c][d0] + (-1)^d1 G[c][d0]
    y_re = e_re[..., 0, :, :, None] + sign * g_re[..., None]
    y_im = e_im[..., 0, :, :, None] + sign * g_im[..., None]
    y_re = _limit(np.swapaxes(y_re, -3, -1).reshape(*shape, 8, 16), limit)
    y_im = _limit(np.swapaxes(y_im, -3, -1).reshape(*shape, 8, 16), limit)
    return (s_re, s_im), (w_re, w_im), (e_re, e_im), (y_re, y_im)


def twiddle(y_re, y_im, conjugate=False, revision=Revision(), limit=None):
    """Y'[n2][k1] = Y[n2][k1] T[n2 k1]."""
    t_re, t_im = twiddles()
    index = N2[:, None] * N1[None, :]
    c, d = t_re[index], -t_im[index] if conjugate else t_im[index]
    p_re, p_im = twiddle_product(y_re, y_im, c, d, revision.truncate)
    return _limit(p_re, limit), _limit(p_im, limit)


def second_pass_steps(y_re, y_im, conjugate=False, revision=Revision(), limit=None):
    """C, D and Z of the 8-point pass, shaped as in fft.second_pass_steps."""
    shape = np.shape(y_re)[:-2]
    x_re = np.asarray(y_re, dtype=np.int64).reshape(*shape, 2, 4, 16)
    x_im = np.asarray(y_im, dtype=np.int64).reshape(*shape, 2, 4, 16)
    sign = 1 - 2 * (HALF[:, None] * HALF[None, :])

    # radix-2 over e, exact
    s_re = np.einsum("...efk,eg->...kfg", x_re, sign)
    s_im = np.einsum("...efk,eg->...kfg", x_im, sign)

    # W8 constants K16[2 f g]
    p_re, p_im = kernel_product(s_re, s_im, 2 * QUARTER[:, None] * HALF[None, :], conjugate, revision.truncate)

    # radix-4 over f, k2 = g + 2 h
    rotation = _rotation(QUARTER[:, None] * QUARTER[None, :], conjugate)
    z_re = np.einsum("...kfg,fh->...hgk", p_re, rotation[0]) - np.einsum("...kfg,fh->...hgk", p_im, rotation[1])
    z_im = np.einsum("...kfg,fh->...hgk", p_re, rotation[1]) + np.einsum("...kfg,fh->...hgk", p_im, rotation[0])
    z_re = _limit(z_re.reshape(*shape, 128), limit)
    z_im = _limit(z_im.reshape(*shape, 128), limit)
    return (s_re, s_im), (p_re, p_im), (z_re, z_im)


def forward_steps(a_re, a_im, revision=Revision()):
    """W, Y, Y', D and Z of the revised forward FFT."""
    _, rotated, _, y = first_pass_steps(a_re, a_im, revision=revision)
    y_twiddled = twiddle(*y, revision=revision)
    _, second_products, z = second_pass_steps(*y_twiddled, revision=revision)
    return rotated, y, y_twiddled, second_products, z


def restore(re, im, shifts, sign):
    """rnd(b 2^(7 - r), 5) with the odd-hop sign applied first."""
    scale = np.int64(1) << (7 - shifts)
    return rnd(re * scale * sign, 5), rnd(im * scale * sign, 5)


def inverse_steps(zs_re, zs_im, revision=Revision()):
    """W, E, Y, Y', D and z of the revised IFFT, with the clips of the inverse."""
    _, rotated, split, y = first_pass_steps(zs_re, zs_im, conjugate=True, revision=revision, limit=65535)
    y_twiddled = twiddle(*y, conjugate=True, revision=revision, limit=65535)
    _, second_products, z = second_pass_steps(*y_twiddled, conjugate=True, revision=revision, limit=131071)
    return rotated, split, y, y_twiddled, second_products, z
