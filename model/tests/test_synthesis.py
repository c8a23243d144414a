# Synthesis bank against the specification

import numpy as np
import pytest

import reference as ref
from station_model import analysis, synthesis


def random_bins(rng, hops, limit=2047):
    re = rng.integers(-limit, limit + 1, (8, hops, 64))
    im = rng.integers(-limit, limit + 1, (8, hops, 64))
    return re, im


def test_restore_shifts_and_sign():
    rng = np.random.default_rng(1)
    re, im = random_bins(rng, 4)
    shifts = rng.integers(0, 8, (8, 8))
    hops = np.array([6, 7, 8, 9])
    out_re, out_im = synthesis.restore(re, im, shifts, hops)
    for c in range(8):
        for h, m in enumerate(hops):
            for k in range(64):
                expected = ref.restore((int(re[c, h, k]), int(im[c, h, k])), int(shifts[c, k // 8]), k, int(m))
                assert (out_re[c, h, k], out_im[c, h, k]) == expected
    assert np.abs(out_re).max() <= 2047 * 128


def test_packing_of_h_and_v():
    rng = np.random.default_rng(2)
    h_re, h_im, v_re, v_im = (rng.integers(-3000, 3000, (3, 64)) for _ in range(4))
    zs_re, zs_im = synthesis.pack(h_re, h_im, v_re, v_im)
    for row in range(3):
        expected = ref.pack(list(zip(h_re[row], h_im[row])), list(zip(v_re[row], v_im[row])))
        assert zs_re[row].tolist() == [v[0] for v in expected]
        assert zs_im[row].tolist() == [v[1] for v in expected]

    # The inverse DFT puts H's real signal in the real part and V's in the imaginary part.
    def hermitian(re, im):
        full = np.zeros(128, dtype=complex)
        full[:64] = re + 1j * im
        full[65:] = np.conj(full[1:64][::-1])
        full[0] = full[0].real
        return full

    for row in range(3):
        h = np.fft.ifft(hermitian(h_re[row], h_im[row]))
        v = np.fft.ifft(hermitian(v_re[row], v_im[row]))
        packed = np.fft.ifft(zs_re[row] + 1j * zs_im[row])
        # bin 0 of a real signal has no imaginary part, so drop it from both
        h0 = np.fft.ifft(np.eye(128)[0] * 1j * h_im[row, 0])
        v0 = np.fft.ifft(np.eye(128)[0] * 1j * v_im[row, 0])
        assert np.allclose(packed.real, h.real - v0.imag, atol=1e-9)
        assert np.allclose(packed.imag, v.real + h0.imag, atol=1e-9)


@pytest.mark.parametrize("limit", [3000, 2047 * 128 * 2])
def test_ifft_matches_the_formula(limit):
    rng = np.random.default_rng(limit)
    frames = 12
    zs_re = rng.integers(-limit, limit + 1, (frames, 128))
    zs_im = rng.integers(-limit, limit + 1, (frames, 128))
    (y_re, y_im), (t_re, t_im), (z_re, z_im) = synthesis.inverse_fft(zs_re, zs_im)
    clipped = 0
    for f in range(frames):
        y, yt, z = ref.inverse(list(zip(zs_re[f].tolist(), zs_im[f].tolist())))
        assert y_re[f].tolist() == [[v[0] for v in row] for row in y]
        assert y_im[f].tolist() == [[v[1] for v in row] for row in y]
        assert t_re[f].tolist() == [[v[0] for v in row] for row in yt]
        assert t_im[f].tolist() == [[v[1] for v in row] for row in yt]
        assert z_re[f].tolist() == [v[0] for v in z]
        assert z_im[f].tolist() == [v[1] for v in z]
        clipped += sum(abs(v[0]) == 131071 or abs(v[1]) == 131071 for v in z)

    if limit > 100000:
        # full-scale input saturates the first pass and the output
        assert np.abs(y_re).max() == 65535 and clipped > 0
        return

    # Unclipped, the output is the inverse DFT scaled by 2^-5. The four
    # products of each first-pass value are rounded by 19 bits, even those
    # with K16[0], and the twiddle rounds once more, each by half an LSB per
    # component. The second pass adds eight of each and rounds three of its
    # four products, so the error stays within
    # 8 (4 x 0.5 + 0.5) sqrt(2) + 3 x 0.5 sqrt(2), about 31 LSB.
    direct = np.fft.ifft(zs_re + 1j * zs_im, axis=1) * 128 / 32
    error = np.abs(z_re + 1j * z_im - direct).max()
    assert np.abs(z_re).max() < 131071 and error < 31.0, f"{error:.2f} LSB"


def test_overlap_add_formula():
    rng = np.random.default_rng(4)
    hops = 6
    z = rng.integers(-131071, 131072, (2, hops + 3, 128))
    y = synthesis.overlap_add(z[:, :3], z[:, 3:])
    for channel in range(2):
        frames = z[channel].tolist()
        for h in range(hops):
            expected = [ref.overlap_add(frames, h + 3, i) for i in range(64)]
            assert y[channel, h].tolist() == expected


def test_whole_bank_on_random_bins():
    rng = np.random.default_rng(6)
    hops = 5
    re, im = random_bins(rng, hops, limit=300)
    shifts = rng.integers(0, 3, (8, 8))
    history = (np.zeros((4, 3, 128), dtype=np.int64), np.zeros((4, 3, 128), dtype=np.int64))
    hop_index = np.arange(3, 3 + hops)
    out, _ = synthesis.synthesise(re, im, shifts, hop_index, history)

    for antenna in range(4):
        z_h, z_v = [], []
        for h, m in enumerate(hop_index):
            bins = []
            for c in (2 * antenna, 2 * antenna + 1):
                bins.append([ref.restore_rounded((int(re[c, h, k]), int(im[c, h, k])), int(shifts[c, k // 8]), k,
                                                 int(m)) for k in range(64)])
            _, _, z = ref.inverse_split(ref.pack(bins[0], bins[1]))
            z_h.append([v[0] for v in z])
            z_v.append([v[1] for v in z])
        for channel, frames in ((2 * antenna, z_h), (2 * antenna + 1, z_v)):
            expected = [ref.overlap_add(frames, h, i) for h in range(hops) for i in range(64)]
            assert out.samples[channel].tolist() == expected


# Restore rule r = q_max - q
WHITENED_H = [2, 4, 1, 3, 5, 2, 4, 3]
WHITENED_V = [1, 1, 6, 2, 3, 1, 4, 2]


def test_restore_shifts_from_requantization():
    q = np.array([WHITENED_H, WHITENED_V, [0, 9, 8, 1, 1, 1, 1, 1]])
    r = synthesis.restore_shifts(q)
    assert r.tolist() == [[3, 1, 4, 2, 0, 3, 1, 2], [5, 5, 0, 4, 3, 5, 2, 4], [7, 0, 0, 7, 7, 7, 7, 7]]


def whitened_spectrum(rng, hops, level=500):
    """Bins of two channels whose groups differ in level by 2^(q + 1)."""
    q = np.array([WHITENED_H, WHITENED_V])
    scale = np.repeat(np.int64(1) << (q + 1), 8, axis=1)[:, None, :]
    v_re = rng.integers(-level, level + 1, (2, hops, 64)) * scale + rng.integers(-3, 4, (2, hops, 64)) * scale // 8
    v_im = rng.integers(-level, level + 1, (2, hops, 64)) * scale + rng.integers(-3, 4, (2, hops, 64)) * scale // 8
    return q, v_re, v_im


def restored_gains(rule, hops=64):
    """Gain of every group of a whitened spectrum rebuilt with the given r."""
    rng = np.random.default_rng(31)
    q, v_re, v_im = whitened_spectrum(rng, hops)
    per_bin = np.repeat(q, 8, axis=1)[:, None, :]
    stored_re, stored_im, bad = analysis.requantize(v_re, v_im, per_bin)
    assert not bad.any()
    re = np.zeros((8, hops, 64), dtype=np.int64)
    im = np.zeros_like(re)
    re[:2], im[:2] = stored_re, stored_im
    r = np.zeros((8, 8), dtype=np.int64)
    r[:2] = rule(q)
    history = (np.zeros((4, 3, 128), dtype=np.int64), np.zeros((4, 3, 128), dtype=np.int64))
    out, _ = synthesis.synthesise(re, im, r, np.arange(hops), history)
    assert np.abs(out.samples[:2]).max() < 2047
    gains, errors = [], []
    for channel in range(2):
        responses = synthesis.group_responses(v_re[channel], v_im[channel], np.arange(hops))
        gain, error = synthesis.group_gains(out.samples[channel], responses, first=2 * 192)
        gains.append(gain)
        errors.append(error)
    return q, r[:2], np.array(gains), np.array(errors)


def test_restored_bins_follow_one_scale():
    rng = np.random.default_rng(30)
    q, v_re, v_im = whitened_spectrum(rng, 6)
    per_bin = np.repeat(q, 8, axis=1)[:, None, :]
    stored_re, stored_im, _ = analysis.requantize(v_re, v_im, per_bin)
    r = synthesis.restore_shifts(q)
    b_re, b_im = synthesis.restore(stored_re, stored_im, r, np.arange(6))
    sign = analysis.phase_sign(np.arange(6))

    # b equals v 2^(6 - q_max) within the rounding of the stored bin, 2^(6 - r)
    for channel in range(2):
        scale = 2.0 ** (6 - q[channel].max())
        bound = 2.0 ** (6 - np.repeat(r[channel], 8))
        assert np.all(np.abs(b_re[channel] * sign - v_re[channel] * scale) <= bound)
        assert np.all(np.abs(b_im[channel] * sign - v_im[channel] * scale) <= bound)


# The quietest group lies 2^5 below the loudest, so its output is a few LSB
# and the output rounding alone gives its gain a standard error near 1 %.
def test_restored_spectrum_has_one_gain():
    q, r, gains, errors = restored_gains(synthesis.restore_shifts)
    for channel in range(2):
        mean = gains[channel].mean()
        spread = gains[channel] / mean - 1
        print(f"channel {channel}: q {q[channel].tolist()}, r {r[channel].tolist()}, "
              f"gain spread {np.abs(spread).max():.4f}, largest error {errors[channel].max() / mean:.4f}")
        assert np.all(np.abs(gains[channel] - mean) <= 5 * errors[channel] + 0.002 * mean)
        assert np.abs(spread).max() < 0.03
    # the two channels differ only by their own 2^-q_max
    ratio = gains[0].mean() / gains[1].mean()
    assert abs(ratio / 2.0 ** (q[1].max() - q[0].max()) - 1) < 0.01


def test_inverted_restore_rule_is_caught():
    # r = q - q_min gives group g the gain 2^(q_min - 2q), which the check above must reject.
    _, _, gains, _ = restored_gains(lambda q: q - q.min(axis=1, keepdims=True))
    for channel in range(2):
        assert np.abs(gains[channel] / gains[channel].mean() - 1).max() > 0.5
