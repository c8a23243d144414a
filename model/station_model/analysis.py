# Polyphase analysis bank

from dataclasses import dataclass

import numpy as np

from . import fft, revised
from .arith import rnd_var, rnd, sat
from .coeffs import analysis_taps

HOP = 64
TAPS = 256
HISTORY = TAPS - HOP
BINS = 64
GROUP_BINS = 8


def hop_frames(stream, hops):
    """X for each hop: stream holds the 192 samples before hop 0, then the hops."""
    stream = np.asarray(stream, dtype=np.int64)
    starts = HOP * np.arange(hops)
    return stream[..., starts[:, None] + np.arange(TAPS)[None, :]]


def filter_frames(frames):
    """u[n] = sat(rnd(h[n] X[n] + h[n+128] X[n+128], 17), 2047)."""
    taps = analysis_taps()
    total = frames[..., :128] * taps[:128] + frames[..., 128:] * taps[128:]
    return sat(rnd(total, 17), 2047)


def forward_steps(a_re, a_im, revision=revised.ARITHMETIC):
    """B, Y, Y', D and Z of the forward FFT, each a (re, im) pair.

    With a revision the revised arithmetic is used and B holds the W8 lane
    output W instead. None selects the replaced arithmetic."""
    if revision is not None:
        return revised.forward_steps(a_re, a_im, revision)
    _, first_products, y = fft.first_pass_steps(a_re, a_im)
    y_twiddled = fft.twiddle(*y)
    _, second_products, z = fft.second_pass_steps(*y_twiddled)
    return first_products, y, y_twiddled, second_products, z


def forward_fft(a_re, a_im):
    _, y, y_twiddled, _, z = forward_steps(a_re, a_im)
    return y, y_twiddled, z


def separate(z_re, z_im):
    """2H and 2V for bins 0 .. 63."""
    k = np.arange(BINS)
    mirror = (128 - k) % 128
    two_h = (z_re[..., k] + z_re[..., mirror], z_im[..., k] - z_im[..., mirror])
    two_v = (z_im[..., k] + z_im[..., mirror], z_re[..., mirror] - z_re[..., k])
    return two_h, two_v


def phase_sign(hops):
    """+1 or -1 per (hop, bin): negative when both k and m are odd."""
    hops = np.asarray(hops)
    odd = (hops[:, None] & 1) & (np.arange(BINS)[None, :] & 1)
    return 1 - 2 * odd.astype(np.int64)


def requantize(v_re, v_im, shifts):
    """shifts holds q per bin; returns stored re, im and the bad flag."""
    r_re = rnd_var(v_re, shifts + 1)
    r_im = rnd_var(v_im, shifts + 1)
    bad = (r_re < -4096) | (r_re > 4095) | (r_im < -4096) | (r_im > 4095)
    return sat(r_re, 2047), sat(r_im, 2047), bad


@dataclass
class AnalysisOutput:
    """Checkpoints of one block of hops. Channel-major arrays use the
    channel number (8), antenna arrays the antenna number (4)."""
    hops: np.ndarray       # run hop index m, (H,)
    u: np.ndarray          # (8, H, 128)
    y: tuple               # re, im (4, H, 8, 16), first pass
    y_twiddled: tuple      # re, im (4, H, 8, 16)
    z: tuple               # re, im (4, H, 128)
    two: tuple             # re, im (8, H, 64), 2H or 2V after phase correction
    re: np.ndarray         # (8, H, 64) stored 12-bit values
    im: np.ndarray
    bad: np.ndarray        # (8, H, 64) bool
    first_products: tuple   # re, im (4, H, 8, 4, 4), B[n2][b][c]
    second_products: tuple  # re, im (4, H, 16, 4, 2), D[k1][f][g]


def analyse(stream, hops, shifts, revision=revised.ARITHMETIC):
    """Run hops through the bank.

    stream is (8, 192 + 64 H), the last 192 samples before the first hop
    followed by its samples. hops gives the run hop index of each hop and
    shifts the requantization shift q as an (8, 8) array of channel, group.
    The revision (station_model.revised.Revision) defaults to the
    arithmetic of the RTL, and None selects the replaced arithmetic with
    two general kernel lanes.
    """
    hops = np.asarray(hops, dtype=np.int64)
    u = filter_frames(hop_frames(stream, len(hops)))
    a_re, a_im = u[0::2], u[1::2]
    first_products, y, y_twiddled, second_products, z = forward_steps(a_re, a_im, revision)
    two_h, two_v = separate(*z)
    sign = phase_sign(hops)

    # interleave H and V into channel order
    two_re = np.empty(u.shape[:2] + (BINS,), dtype=np.int64)
    two_im = np.empty_like(two_re)
    two_re[0::2], two_im[0::2] = two_h[0] * sign, two_h[1] * sign
    two_re[1::2], two_im[1::2] = two_v[0] * sign, two_v[1] * sign

    per_bin = np.repeat(np.asarray(shifts, dtype=np.int64), GROUP_BINS, axis=1)[:, None, :]
    re, im, bad = requantize(two_re, two_im, per_bin)
    return AnalysisOutput(hops, u, y, y_twiddled, z, (two_re, two_im), re, im, bad,
                          first_products, second_products)
