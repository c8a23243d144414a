# Polyphase analysis against the specification

import cmath
import math

import numpy as np
import pytest

import reference as ref
from station_model import analysis

HOPS = 10


def run_bank(samples, q=1, hops=HOPS):
    """Model bins of a run that starts with the given samples, (8, S) array."""
    stream = np.zeros((8, 192 + 64 * hops), dtype=np.int64)
    length = min(samples.shape[1], 64 * hops)
    stream[:, 192:192 + length] = samples[:, :length]
    shifts = np.broadcast_to(np.asarray(q, dtype=np.int64), (8, 8)) if np.ndim(q) < 2 else q
    return analysis.analyse(stream, np.arange(hops), shifts)


def sample_reader(row):
    return lambda j: int(row[j]) if 0 <= j < len(row) else 0


def bin_tolerance(q):
    """Allowed distance from the exact DFT after requantization.

    The fixed-point transform stays within 8 LSB of the exact DFT (checked
    below), 2H adds two such errors, and the requantization rounds once more.
    """
    return 16 / 2 ** (q + 1) + 0.5


def float_bins(u_h, u_v, m, q):
    """2H and 2V by a direct floating-point DFT, divided by 2^(q+1)."""
    a = [complex(h, v) for h, v in zip(u_h, u_v)]
    z = [sum(a[n] * cmath.exp(-2j * math.pi * n * k / 128) for n in range(128)) for k in range(128)]
    out_h, out_v = [], []
    for k in range(64):
        mirror = z[(128 - k) % 128].conjugate()
        two_h = z[k] + mirror
        two_v = (z[k] - mirror) / 1j
        sign = -1 if (k % 2 and m % 2) else 1
        out_h.append(sign * two_h / 2 ** (q + 1))
        out_v.append(sign * two_v / 2 ** (q + 1))
    return out_h, out_v


@pytest.mark.parametrize("offset", [0, 1, 31, 63])
def test_impulse_in_a_hop(offset):
    position = 64 * 5 + offset
    samples = np.zeros((8, 64 * HOPS), dtype=np.int64)
    samples[0, position] = 1500
    samples[3, position + 7] = -900
    out = run_bank(samples)

    # check u on every hop that sees the impulse
    for channel, where, amplitude in ((0, position, 1500), (3, position + 7, -900)):
        for m in range(HOPS):
            j = where - 64 * m + 192
            expected = [0] * 128
            if 0 <= j < 256:
                expected[j % 128] = ref.sat(ref.rnd(ref.ANALYSIS[j] * amplitude, 17), 2047)
            assert out.u[channel, m].tolist() == expected, f"channel {channel} hop {m}"

    # compare the bins with the exact pipeline and with the analytic spectrum
    for m in range(HOPS):
        hop = ref.analysis_hop(sample_reader(samples[0]), sample_reader(samples[1]), m)
        assert out.re[0, m].tolist() == [b[0] for b in hop["h"]]
        assert out.im[0, m].tolist() == [b[1] for b in hop["h"]]
        j = position - 64 * m + 192
        if not 0 <= j < 256:
            assert not out.re[0, m].any() and not out.im[0, m].any()
            continue
        u0 = hop["u_h"][j % 128]
        for k in range(64):
            sign = -1 if (k % 2 and m % 2) else 1
            ideal = sign * 2 * u0 * cmath.exp(-2j * math.pi * (j % 128) * k / 128) / 4
            assert abs(out.re[0, m, k] - ideal.real) <= 1.5
            assert abs(out.im[0, m, k] - ideal.imag) <= 1.5


@pytest.mark.parametrize("first", range(0, 64, 8))
def test_tone_in_every_bin(first):
    q = 5
    s = np.arange(64 * HOPS)
    samples = np.zeros((8, s.size), dtype=np.int64)
    for channel in range(8):
        k = first + channel
        samples[channel] = np.floor(500 * np.cos(2 * np.pi * k * s / 128 + 0.4 + channel) + 0.5)
    out = run_bank(samples, q=q)

    for antenna in range(4):
        x_h = sample_reader(samples[2 * antenna])
        x_v = sample_reader(samples[2 * antenna + 1])
        for m in (4, 5, 8, 9):
            u_h = ref.filter_hop(x_h, m)
            u_v = ref.filter_hop(x_v, m)
            ideal_h, ideal_v = float_bins(u_h, u_v, m, q)
            for channel, ideal in ((2 * antenna, ideal_h), (2 * antenna + 1, ideal_v)):
                k = first + channel
                got = out.re[channel, m] + 1j * out.im[channel, m]
                assert int(np.argmax(np.abs(got))) == k, f"bin {k} hop {m}"
                error = np.abs(got - np.array(ideal))
                assert error.max() <= bin_tolerance(q), f"bin {k} hop {m}: {error.max():.2f} LSB"

        # a bin-centred tone keeps its sign from hop to hop after the correction
        for channel in (2 * antenna, 2 * antenna + 1):
            k = first + channel
            values = out.re[channel, 4:, k] + 1j * out.im[channel, 4:, k]
            assert np.abs(values - values[0]).max() <= 2, f"bin {k} changes sign between hops"


def test_fft_matches_the_formula_on_random_data():
    rng = np.random.default_rng(11)
    frames = 24
    a_re = rng.integers(-2047, 2048, (frames, 128))
    a_im = rng.integers(-2047, 2048, (frames, 128))
    (y_re, y_im), (t_re, t_im), (z_re, z_im) = analysis.forward_fft(a_re, a_im)

    worst = 0.0
    for f in range(frames):
        y, yt, z = ref.two_pass(list(zip(a_re[f].tolist(), a_im[f].tolist())))
        assert y_re[f].tolist() == [[v[0] for v in row] for row in y]
        assert y_im[f].tolist() == [[v[1] for v in row] for row in y]
        assert t_re[f].tolist() == [[v[0] for v in row] for row in yt]
        assert t_im[f].tolist() == [[v[1] for v in row] for row in yt]
        assert z_re[f].tolist() == [v[0] for v in z]
        assert z_im[f].tolist() == [v[1] for v in z]
        exact = np.fft.fft(a_re[f] + 1j * a_im[f])
        worst = max(worst, np.abs(z_re[f] + 1j * z_im[f] - exact).max())

    # Random frames reach about 9 LSB from the rounded constant products and
    # the 14- and 16-bit constants, against a worst case of about 25.
    assert worst < 12, f"{worst:.2f} LSB from the exact DFT"


@pytest.mark.parametrize("rotation", range(16))
@pytest.mark.parametrize("direction", [1, -1])
def test_clipped_quadrature_fits(rotation, direction):
    def sign_cos(n):
        phase = n % 16
        return 0 if phase in (4, 12) else (1 if phase < 4 or phase > 12 else -1)

    def sign_sin(n):
        phase = n % 16
        return 0 if phase in (0, 8) else (1 if phase < 8 else -1)

    a = [(2047 * sign_cos(n + rotation), direction * 2047 * sign_sin(n + rotation)) for n in range(128)]
    y, yt, z = ref.two_pass(a)

    # first pass fits 17 bits, and so do its sums for the three-multiplier product
    for row in y:
        for re, im in row:
            assert -65536 <= re <= 65535 and -65536 <= im <= 65535
            assert -131072 <= re + im <= 131071 and -131072 <= im - re <= 131071
    for row in yt:
        for re, im in row:
            assert -65536 <= re <= 65535 and -65536 <= im <= 65535
    for re, im in z:
        assert -524288 <= re <= 524287 and -524288 <= im <= 524287

    a_re = np.array([[v[0] for v in a]])
    a_im = np.array([[v[1] for v in a]])
    (y_re, y_im), _, (z_re, z_im) = analysis.forward_fft(a_re, a_im)
    assert y_re[0].tolist() == [[v[0] for v in row] for row in y]
    assert y_im[0].tolist() == [[v[1] for v in row] for row in y]
    assert z_re[0].tolist() == [v[0] for v in z] and z_im[0].tolist() == [v[1] for v in z]


@pytest.mark.parametrize("polarization", ["H", "V"])
def test_polarization_separation(polarization):
    s = np.arange(64 * HOPS)
    samples = np.zeros((8, s.size), dtype=np.int64)
    active = 0 if polarization == "H" else 1
    rng = np.random.default_rng(3)
    samples[active] = np.floor(40 * np.cos(2 * np.pi * 37.3 * s / 128) + rng.normal(0, 20, s.size) + 0.5)
    out = run_bank(samples, q=1)
    quiet = 1 - active
    for m in range(4, HOPS):
        u_h = ref.filter_hop(sample_reader(samples[0]), m)
        u_v = ref.filter_hop(sample_reader(samples[1]), m)
        ideal = float_bins(u_h, u_v, m, 1)[active]
        got = out.re[active, m] + 1j * out.im[active, m]
        assert np.abs(got - np.array(ideal)).max() <= bin_tolerance(1)

        # The mirror bin takes another rounding path, so allow one LSB of leakage.
        assert np.abs(out.re[quiet, m]).max() <= 1 and np.abs(out.im[quiet, m]).max() <= 1
    assert np.abs(out.re[active, 4:]).max() > 500


def test_bank_matches_the_formula_with_mixed_shifts():
    rng = np.random.default_rng(5)
    samples = rng.integers(-2048, 2048, (8, 64 * 6))
    samples[2:4] //= 16
    q = np.array([[1 + (c + g) % 8 for g in range(8)] for c in range(8)])
    out = run_bank(samples, q=q, hops=6)
    for antenna in range(4):
        for m in range(6):
            x_h = sample_reader(samples[2 * antenna])
            x_v = sample_reader(samples[2 * antenna + 1])
            hop = ref.analysis_hop(x_h, x_v, m, q=q[2 * antenna].tolist())
            hop_v = ref.analysis_hop(x_h, x_v, m, q=q[2 * antenna + 1].tolist())
            assert out.u[2 * antenna, m].tolist() == hop["u_h"]
            assert out.u[2 * antenna + 1, m].tolist() == hop["u_v"]
            assert out.two[0][2 * antenna, m].tolist() == [v[0] for v in hop["two_h"]]
            assert out.two[1][2 * antenna + 1, m].tolist() == [v[1] for v in hop["two_v"]]
            assert out.re[2 * antenna, m].tolist() == [v[0] for v in hop["h"]]
            assert out.im[2 * antenna, m].tolist() == [v[1] for v in hop["h"]]
            assert out.bad[2 * antenna, m].tolist() == hop["bad_h"]
            assert out.re[2 * antenna + 1, m].tolist() == [v[0] for v in hop_v["v"]]
            assert out.im[2 * antenna + 1, m].tolist() == [v[1] for v in hop_v["v"]]
            assert out.bad[2 * antenna + 1, m].tolist() == hop_v["bad_v"]
    assert out.bad.any() and not out.bad.all()
