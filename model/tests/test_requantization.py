# Requantization of the analysis bins

import numpy as np
import pytest

import reference as ref
from station_model import analysis
from station_model.chain import CoreModel


def edge_values(q):
    """Hand-derived inputs around every edge of r = rnd(v, q + 1), with r."""
    step = 1 << (q + 1)
    half = 1 << q
    cases = [
        (0, 0), (half - 1, 0), (half, 1), (-half, 0), (-half - 1, -1),
        (2047 * step - half, 2047), (2047 * step + half - 1, 2047),
        (2047 * step + half, 2048),
        (4095 * step + half - 1, 4095), (4095 * step + half, 4096),
        (-2047 * step - half, -2047), (-2047 * step - half - 1, -2048),
        (-4096 * step - half, -4096), (-4096 * step - half - 1, -4097),
    ]
    return cases


@pytest.mark.parametrize("q", range(1, 9))
def test_rounding_and_clipping_edges(q):
    cases = edge_values(q)
    values = np.array([v for v, _ in cases], dtype=np.int64)
    quiet = np.zeros_like(values)
    shifts = np.full(values.shape, q)

    # real part carries the edge
    stored, _, bad = analysis.requantize(values, quiet, shifts)
    for (value, r), got, flag in zip(cases, stored.tolist(), bad.tolist()):
        assert got == max(-2047, min(2047, r)), f"q={q} v={value}"
        assert flag == (not -4096 <= r <= 4095), f"q={q} v={value}"

    # imaginary part alone also sets the flag
    _, stored_im, bad_im = analysis.requantize(quiet, values, shifts)
    assert stored_im.tolist() == stored.tolist()
    assert bad_im.tolist() == bad.tolist()


@pytest.mark.parametrize("field, q", [(0, 1), (1, 1), (8, 8), (9, 8), (15, 8)])
def test_shift_field_out_of_range(field, q):
    core = CoreModel()
    core.write_register(0x000, field)
    assert core.shifts()[0][0, 0] == q


def test_full_scale_tone():
    hops = 10
    k = 40
    s = np.arange(64 * hops)
    stream = np.zeros((8, 192 + 64 * hops), dtype=np.int64)
    stream[0, 192:] = np.floor(2047 * np.cos(2 * np.pi * k * s / 128 + 0.2) + 0.5)
    seen = {}
    for q in range(1, 9):
        out = analysis.analyse(stream, np.arange(hops), np.full((8, 8), q))
        reader = lambda j: int(stream[0, 192 + j]) if -192 <= j < 64 * hops else 0
        m = 6
        hop = ref.analysis_hop(reader, lambda j: 0, m, q)
        r = [ref.rnd(v, q + 1) for v in hop["two_h"][k]]
        stored = [ref.sat(v, 2047) for v in r]
        bad = any(not -4096 <= v <= 4095 for v in r)
        assert [out.re[0, m, k], out.im[0, m, k]] == stored, f"q={q}"
        assert bool(out.bad[0, m, k]) == bad, f"q={q}"
        assert out.bad[0, m].tolist() == hop["bad_h"], f"q={q}"
        seen[q] = (max(abs(v) for v in r), bad)

    # 2H of a full-scale bin-centred tone is about 2047 x 107.7 = 220,000
    assert all(seen[q][1] for q in range(1, 5)), seen
    assert 2047 < seen[5][0] <= 4095 and not seen[5][1], seen
    assert all(seen[q][0] <= 2047 and not seen[q][1] for q in range(6, 9)), seen
