"""Comparison of the bank testbench outputs with the project reference model
(model/station_model). H is placed on channel 0 and V on channel 1 of the
model's antenna 0. Runs start from zero history in both, so every output is
compared, settled or not."""

import os
import sys

import numpy as np

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model")
sys.path.insert(0, os.path.abspath(MODEL_DIR))

from station_model import analysis, synthesis  # noqa: E402

SETTLED_SAMPLE = 2 * 192


def _shifts(shift_h, shift_v, fill):
    shifts = np.full((8, 8), fill, dtype=np.int64)
    shifts[0], shifts[1] = shift_h, shift_v
    return shifts


def analysis_rows(h, v, shift_h, shift_v):
    """Model bins of one run as rows (hop, bin, h_re, h_im, h_bad, v_re,
    v_im, v_bad)."""
    hops = len(h) // 64
    stream = np.zeros((8, 192 + 64 * hops), dtype=np.int64)
    stream[0, 192:] = h[:64 * hops]
    stream[1, 192:] = v[:64 * hops]
    out = analysis.analyse(stream, np.arange(hops), _shifts(shift_h, shift_v, 1))
    rows = []
    for m in range(hops):
        for k in range(64):
            rows.append((m % 64, k,
                         int(out.re[0, m, k]), int(out.im[0, m, k]), int(out.bad[0, m, k]),
                         int(out.re[1, m, k]), int(out.im[1, m, k]), int(out.bad[1, m, k])))
    return rows


def synthesis_rows(hops_of_bins, shift_h, shift_v):
    """Model samples of one run as (index, h, v)."""
    count = len(hops_of_bins)
    re = np.zeros((8, count, 64), dtype=np.int64)
    im = np.zeros((8, count, 64), dtype=np.int64)
    for m, bins in enumerate(hops_of_bins):
        for k, (hr, hi, vr, vi) in enumerate(bins):
            re[0, m, k], im[0, m, k], re[1, m, k], im[1, m, k] = hr, hi, vr, vi
    history = (np.zeros((4, 3, 128), dtype=np.int64), np.zeros((4, 3, 128), dtype=np.int64))
    out, _ = synthesis.synthesise(re, im, _shifts(shift_h, shift_v, 0), np.arange(count), history)
    return [(n, int(out.samples[0, n]), int(out.samples[1, n]))
            for n in range(64 * count)]
