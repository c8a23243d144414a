# Rounding ties of the bank arithmetic

import os
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                                "model")))

from station_model import analysis, revised, synthesis  # noqa: E402
from station_model.coeffs import analysis_taps, k16, synthesis_taps, twiddles  # noqa: E402
from station_model.fft import HALF, N1, N2, QUARTER  # noqa: E402

# Rounding points in the order of the signal path
FORWARD_POINTS = ("filter", "w8", "general", "twiddle", "second", "requantizer")
INVERSE_POINTS = ("restore", "inverse-w8", "inverse-general", "inverse-twiddle", "inverse-second", "output")
POINTS = FORWARD_POINTS + INVERSE_POINTS


def halves(values, shift, batch=False):
    """Values exactly half an output LSB above a multiple of 2^shift, in all or per item of the first axis.

    For a truncated kernel or twiddle product the value is the exact product, which the truncated sum
    rounds its own way."""
    hits = np.mod(np.asarray(values, dtype=np.int64), 1 << shift) == 1 << (shift - 1)
    return hits.reshape(len(hits), -1).sum(axis=1) if batch else int(hits.sum())


def kernel_halves(x, y, index, conjugate, batch=False):
    """Exact halves of both parts of (x + jy) K16[index] at 2^14."""
    index = np.broadcast_to(np.asarray(index) % 16, np.shape(x))
    q = (16 - index) % 16 if conjugate else index
    k_re, k_im = k16()
    c, d = k_re[q], k_im[q]
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    return (halves(x * c - y * d, revised.KERNEL_SHIFT, batch)
            + halves(x * d + y * c, revised.KERNEL_SHIFT, batch))


def fft_halves(a_re, a_im, conjugate, revision, batch=False):
    """Exact halves of the W8 lane, general lane, twiddle and second-pass products of one FFT."""
    limit = 65535 if conjugate else None
    (s_re, s_im), _, (e_re, e_im), (y_re, y_im) = revised.first_pass_steps(a_re, a_im, conjugate, revision, limit)
    w8 = kernel_halves(s_re[..., 2:, :], s_im[..., 2:, :], np.broadcast_to(2 * QUARTER, s_re[..., 2:, :].shape),
                       conjugate, batch)
    general_index = np.broadcast_to(QUARTER[:, None] + 4 * HALF[None, :], e_re[..., 1, :, :].shape)
    general = kernel_halves(e_re[..., 1, :, :], e_im[..., 1, :, :], general_index, conjugate, batch)

    t_re, t_im = twiddles()
    index = N2[:, None] * N1[None, :]
    c, d = t_re[index], (-t_im[index] if conjugate else t_im[index])
    twiddle = (halves(y_re * c - y_im * d, revised.TWIDDLE_SHIFT, batch)
               + halves(y_re * d + y_im * c, revised.TWIDDLE_SHIFT, batch))

    y_twiddled = revised.twiddle(y_re, y_im, conjugate, revision, limit)
    (c_re, c_im), _, _ = revised.second_pass_steps(*y_twiddled, conjugate, revision)
    second_index = np.broadcast_to(2 * QUARTER[:, None] * HALF[None, :], c_re.shape)
    second = kernel_halves(c_re, c_im, second_index, conjugate, batch)
    return w8, general, twiddle, second


def forward_ties(x, requant, revision=None):
    """Ties per forward rounding point for ADC samples x (8, 64 H) from the run start."""
    revision = revision or revised.Revision()
    hops = x.shape[1] // 64
    stream = np.concatenate([np.zeros((8, 192), dtype=np.int64), np.asarray(x, dtype=np.int64)], axis=1)
    frames = analysis.hop_frames(stream, hops)
    taps = analysis_taps()
    total = frames[..., :128] * taps[:128] + frames[..., 128:] * taps[128:]
    counts = {"filter": halves(total, 17)}
    out = analysis.analyse(stream, np.arange(hops), np.clip(requant, 1, 8), revision)
    counts.update(zip(("w8", "general", "twiddle", "second"), fft_halves(out.u[0::2], out.u[1::2], False, revision)))
    shifts = np.repeat(np.clip(requant, 1, 8), 8, axis=1)[:, None, :]
    two = np.stack(out.two)
    counts["requantizer"] = int((np.mod(two, 1 << (shifts + 1)) == 1 << shifts).sum())
    return counts


def inverse_ties(re, im, restore, revision=None):
    """Ties per synthesis rounding point for bins (8, H, 64) and shifts r (8, 8)."""
    revision = revision or revised.Revision()
    hops = re.shape[1]
    per_bin = np.repeat(np.asarray(restore, dtype=np.int64), 8, axis=1)[:, None, :]
    sign = analysis.phase_sign(np.arange(hops))
    scaled = [part * (np.int64(1) << (7 - per_bin)) * sign for part in (re, im)]
    counts = {"restore": halves(scaled[0], 5) + halves(scaled[1], 5)}
    b_re, b_im = revised.restore(re, im, per_bin, sign)
    zs = synthesis.pack(b_re[0::2], b_im[0::2], b_re[1::2], b_im[1::2])
    counts.update(zip(INVERSE_POINTS[1:5], fft_halves(*zs, True, revision)))
    z = revised.inverse_steps(*zs, revision)[-1]
    taps = synthesis_taps()
    i = np.arange(64)
    output = 0
    for part in z:
        frames = np.concatenate([np.zeros((4, 3, 128), dtype=np.int64), part], axis=1)
        total = np.zeros((4, hops, 64), dtype=np.int64)
        for r in range(4):
            total += taps[i + 64 * r] * frames[:, 3 - r:3 - r + hops][..., (i + 64 * r) % 128]
        output += halves(total, 25)
    counts["output"] = output
    return counts
