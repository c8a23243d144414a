# Polyphase synthesis bank

from dataclasses import dataclass

import numpy as np

from . import fft, revised
from .analysis import BINS, GROUP_BINS, HOP, phase_sign
from .arith import rnd, sat
from .coeffs import synthesis_taps

OVERLAP = 3


def restore(re, im, shifts, hops):
    """b 2^(7 - r) with the odd-hop sign undone; shifts is r as (8, 8)."""
    per_bin = np.repeat(np.asarray(shifts, dtype=np.int64), GROUP_BINS, axis=1)[:, None, :]
    scale = np.int64(1) << (7 - per_bin)
    sign = phase_sign(hops)
    return re * scale * sign, im * scale * sign


def restore_shifts(requant):
    """r = q_max - q per channel from q as (channels, 8), q clamped to 1 .. 8."""
    q = np.clip(np.asarray(requant, dtype=np.int64), 1, 8)
    return q.max(axis=-1, keepdims=True) - q


def group_responses(re, im, hops):
    """Exact linear synthesis of one channel's bins, group by group.

    re and im are (H, 64) bins at any scale. Returns (8, 64 H) float
    outputs, one row per group, from zero history and without rounding.
    The sum of the rows is the channel's output up to one constant factor.
    """
    sign = phase_sign(hops)
    taps = synthesis_taps().astype(float)
    spectrum = (np.asarray(re, dtype=float) + 1j * np.asarray(im, dtype=float)) * sign
    hops_count = spectrum.shape[0]
    rows = np.zeros((BINS // GROUP_BINS, HOP * hops_count))
    i = np.arange(HOP)
    for group in range(BINS // GROUP_BINS):
        full = np.zeros((hops_count, 128), dtype=complex)
        part = slice(GROUP_BINS * group, GROUP_BINS * (group + 1))
        full[:, part] = spectrum[:, part]
        upper = 128 - np.arange(1, BINS)
        full[:, upper] += np.conj(spectrum[:, 1:BINS]) * (np.arange(1, BINS) // GROUP_BINS == group)
        z = np.concatenate([np.zeros((OVERLAP, 128)), np.fft.ifft(full, axis=1).real * 128])
        for r in range(4):
            index = i + HOP * r
            rows[group] += (taps[index] * z[OVERLAP - r:OVERLAP - r + hops_count][:, index % 128]).ravel()
    return rows


def group_gains(samples, responses, first=0):
    """Least-squares gain of each group's response in samples[first:], with
    the standard error of each gain from the residual."""
    design = responses[:, first:].T
    target = np.asarray(samples[first:], dtype=float)
    gains, *_ = np.linalg.lstsq(design, target, rcond=None)
    residual = target - design @ gains
    variance = residual @ residual / max(len(target) - len(gains), 1)
    errors = np.sqrt(variance * np.diag(np.linalg.inv(design.T @ design)))
    return gains, errors


def pack(h_re, h_im, v_re, v_im):
    """Zs of one antenna from its H and V bins, (..., 64) each."""
    shape = h_re.shape[:-1] + (128,)
    zs_re = np.zeros(shape, dtype=np.int64)
    zs_im = np.zeros(shape, dtype=np.int64)
    zs_re[..., :BINS] = h_re - v_im
    zs_im[..., :BINS] = h_im + v_re
    upper = 128 - np.arange(1, BINS)
    zs_re[..., upper] = h_re[..., 1:] + v_im[..., 1:]
    zs_im[..., upper] = v_re[..., 1:] - h_im[..., 1:]
    return zs_re, zs_im


def inverse_steps(zs_re, zs_im):
    """B, Y, Y', D and z of the IFFT, each a (re, im) pair."""
    _, first_products, y = fft.first_pass_steps(zs_re, zs_im, conjugate=True, shift=19, limit=65535)
    y_twiddled = fft.twiddle(*y, conjugate=True, shift=16, limit=65535)
    _, second_products, z = fft.second_pass_steps(*y_twiddled, conjugate=True, shift=14, limit=131071)
    return first_products, y, y_twiddled, second_products, z


def inverse_fft(zs_re, zs_im):
    _, y, y_twiddled, _, z = inverse_steps(zs_re, zs_im)
    return y, y_twiddled, z


def overlap_add(history, z):
    """y of every new hop; history holds the 3 hops before, (..., 3, 128)."""
    taps = synthesis_taps()
    frames = np.concatenate([history, z], axis=-2)
    hops = z.shape[-2]
    i = np.arange(HOP)
    total = np.zeros(z.shape[:-1] + (HOP,), dtype=np.int64)
    for r in range(4):
        index = i + HOP * r
        total += taps[index] * frames[..., OVERLAP - r:OVERLAP - r + hops, :][..., index % 128]
    return sat(rnd(total, 25), 2047)


@dataclass
class SynthesisOutput:
    zs: tuple          # re, im (4, H, 128)
    y: tuple           # IFFT first pass, (4, H, 8, 16)
    y_twiddled: tuple
    z: tuple           # re (H), im (V), (4, H, 128)
    samples: np.ndarray  # (8, 64 H) filter outputs y[P]
    first_products: tuple   # re, im (4, H, 8, 4, 4), B[n2][b][c]
    second_products: tuple  # re, im (4, H, 16, 4, 2), D[k1][f][g]


def synthesise(re, im, shifts, hops, history, revision=revised.ARITHMETIC):
    """Rebuild the samples of a block of hops.

    re and im are the cleaned bins (8, H, 64), shifts r as (8, 8), hops the
    run hop indices and history the (re, im) IFFT outputs of the three
    hops before, each (4, 3, 128). Returns the output and the new history.
    The revision defaults to the arithmetic of the RTL, in which
    first_products holds the W8 lane output W, and None selects the
    replaced arithmetic.
    """
    if revision is None:
        b_re, b_im = restore(re, im, shifts, hops)
        zs = pack(b_re[0::2], b_im[0::2], b_re[1::2], b_im[1::2])
        first_products, y, y_twiddled, second_products, z = inverse_steps(*zs)
    else:
        per_bin = np.repeat(np.asarray(shifts, dtype=np.int64), GROUP_BINS, axis=1)[:, None, :]
        b_re, b_im = revised.restore(re, im, per_bin, phase_sign(hops))
        zs = pack(b_re[0::2], b_im[0::2], b_re[1::2], b_im[1::2])
        first_products, _, y, y_twiddled, second_products, z = revised.inverse_steps(*zs, revision)
    out_h = overlap_add(history[0], z[0])
    out_v = overlap_add(history[1], z[1])
    samples = np.empty((re.shape[0], re.shape[1] * HOP), dtype=np.int64)
    samples[0::2] = out_h.reshape(out_h.shape[0], -1)
    samples[1::2] = out_v.reshape(out_v.shape[0], -1)
    frames_re = np.concatenate([history[0], z[0]], axis=-2)[..., -OVERLAP:, :]
    frames_im = np.concatenate([history[1], z[1]], axis=-2)[..., -OVERLAP:, :]
    output = SynthesisOutput(zs, y, y_twiddled, z, samples, first_products, second_products)
    return output, (frames_re, frames_im)
