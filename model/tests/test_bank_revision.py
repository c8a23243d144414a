# Revised bank arithmetic against the specification

import numpy as np
import pytest

from station_model import analysis, fft, revised, synthesis
from station_model.coeffs import k16, twiddles

FULL = 2047

# Terms and biases as tabulated in the specification
TERMS = {
    15137: [(1, 14), (-1, 10), (-1, 8), (1, 5), (1, 0)],
    6270: [(1, 13), (-1, 11), (1, 7), (-1, 1)],
    11585: [(1, 14), (-1, 12), (-1, 10), (1, 8), (1, 6), (1, 0)],
}
KERNEL_BIAS = {1: (4, 4), 2: (5, 5), 3: (4, 3)}
TWIDDLE_BIAS = (4, 4)

# A1: bins 30, 34, 46 and 50 at full scale, signs of (Hr, Hi, Vr, Vi)
A1_BINS = (30, 34, 46, 50)
A1_SIGNS = ((-1, -1, -1, 1), (1, -1, 1, 1), (-1, -1, -1, 1), (-1, -1, 1, -1))

# A4: the sixteen bins of first-pass column n2 = 1 at full scale
A4_BINS = (1, 7, 9, 15, 17, 23, 25, 31, 33, 39, 41, 47, 49, 55, 57, 63)
A4_SIGNS = ((1, 1, 1, -1), (1, 1, -1, 1), (1, -1, -1, -1), (-1, 1, -1, -1), (1, -1, -1, -1), (1, 1, -1, 1),
            (-1, -1, -1, 1), (1, 1, -1, 1), (-1, -1, -1, 1), (-1, -1, 1, -1), (-1, 1, 1, 1), (-1, -1, 1, -1),
            (1, 1, 1, -1), (-1, 1, -1, -1), (1, -1, -1, -1), (1, 1, -1, 1))
A4_OUTPUTS = 11 + 16 * np.arange(8)


def truncated(parts, shift, bias):
    """Sum of (sign, constant, operand) with every term floored at shift - 3."""
    total = 0
    for sign, constant, operand in parts:
        for digit, exponent in TERMS[constant]:
            total += sign * digit * ((operand << exponent) >> (shift - 3))
    return (total + bias) >> 3


def kernel_reference(x, y, q, truncate):
    """x + jy times K16[q], turning the data by (-j)^(q div 4) first."""
    for _ in range(q // 4):
        x, y = y, -x
    r = q % 4
    if r == 0:
        return x, y
    if not truncate:
        c, d = int(k16()[0][r]), int(k16()[1][r])
        return (x * c - y * d + 8192) >> 14, (x * d + y * c + 8192) >> 14
    bias = KERNEL_BIAS[r]
    if r == 2:
        return truncated([(1, 11585, x + y)], 14, bias[0]), truncated([(1, 11585, y - x)], 14, bias[1])
    if r == 1:
        return (truncated([(1, 15137, x), (1, 6270, y)], 14, bias[0]),
                truncated([(-1, 6270, x), (1, 15137, y)], 14, bias[1]))
    return (truncated([(1, 6270, x), (1, 15137, y)], 14, bias[0]),
            truncated([(-1, 15137, x), (1, 6270, y)], 14, bias[1]))


def first_pass_reference(points, conjugate, truncate, clip):
    """Y[k1] of one n2 from a[8 n1 + n2] (16 complex points), step by step."""
    turn = 1 if conjugate else -1

    def rotate(value, power):
        return value * (1j * turn) ** (power % 4)

    def kernel(value, q):
        q = (16 - q) % 16 if conjugate else q
        re, im = kernel_reference(int(value.real), int(value.imag), q, truncate)
        return complex(re, im)

    a = [sum(rotate(points[4 * n + b], n * c) for n in range(4)) for b in range(4) for c in range(4)]
    a = [[a[4 * b + c] for c in range(4)] for b in range(4)]
    w = [[a[b][c] if b < 2 else kernel(a[b][c], 2 * c) for c in range(4)] for b in range(4)]
    y = [0j] * 16
    clipped = 0
    for c in range(4):
        for d0 in range(2):
            e = [w[b0][c] + (-1) ** d0 * w[2 + b0][c] for b0 in range(2)]
            if clip is not None:
                for b0 in range(2):
                    re = min(max(e[b0].real, -clip), clip)
                    im = min(max(e[b0].imag, -clip), clip)
                    clipped += (re != e[b0].real) + (im != e[b0].imag)
                    e[b0] = complex(re, im)
            g = kernel(e[1], c + 4 * d0)
            for d1 in range(2):
                y[c + 4 * (d0 + 2 * d1)] = e[0] + (-1) ** d1 * g
    return y, clipped


def dft16(points, conjugate):
    sign = 1 if conjugate else -1
    n = np.arange(16)
    return np.exp(sign * 2j * np.pi * np.outer(n, n) / 16) @ points


def full_scale_bins(bins, signs):
    re = np.zeros((2, 64), dtype=np.int64)
    im = np.zeros((2, 64), dtype=np.int64)
    for k, sign in zip(bins, signs):
        re[0, k], im[0, k], re[1, k], im[1, k] = (FULL * s for s in sign)
    return re, im


def a1_bins():
    return full_scale_bins(A1_BINS, A1_SIGNS)


def inverse_inputs(re, im, shifts, revision):
    """Zs of one antenna from H and V bins (2, 64) as today and as revised."""
    sign = np.ones(64, dtype=np.int64)
    scale = np.int64(1) << (7 - shifts)
    present = synthesis.pack(re[0] * scale, im[0] * scale, re[1] * scale, im[1] * scale)
    b_re, b_im = revised.restore(re, im, shifts, sign)
    return present, synthesis.pack(b_re[0], b_im[0], b_re[1], b_im[1])


def test_signed_digits_and_biases():
    for constant, terms in TERMS.items():
        assert revised.signed_digits(constant) == terms
        assert sum(s * 2 ** e for s, e in terms) == constant
    assert revised.kernel_biases() == KERNEL_BIAS
    assert revised.twiddle_biases() == TWIDDLE_BIAS


def test_kernel_products_match_the_term_table():
    rng = np.random.default_rng(21)
    x = rng.integers(-2 ** 17, 2 ** 17, 300)
    y = rng.integers(-2 ** 17, 2 ** 17, 300)
    for q in range(16):
        for conjugate in (False, True):
            for truncate in (False, True):
                out = revised.kernel_product(x, y, np.full(300, q), conjugate, truncate)
                used = (16 - q) % 16 if conjugate else q
                for i in range(0, 300, 7):
                    assert (out[0][i], out[1][i]) == kernel_reference(int(x[i]), int(y[i]), used, truncate)
    # without truncation the product equals today's rounded product
    k_re, k_im = k16()
    for q in range(16):
        present = fft._product(x, y, k_re[q], k_im[q], 14)
        out = revised.kernel_product(x, y, np.full(300, q), truncate=False)
        assert np.array_equal(out[0], present[0]) and np.array_equal(out[1], present[1])


def test_truncated_products_noise():
    # mean and variance of the error against the exact product, in output LSB
    rng = np.random.default_rng(3)
    n = 400_000
    x = rng.integers(-2 ** 15, 2 ** 15, n)
    y = rng.integers(-2 ** 15, 2 ** 15, n)
    k_re, k_im = k16()
    for r in (1, 2, 3):
        exact = ((x * k_re[r] - y * k_im[r]) / 2 ** 14, (x * k_im[r] + y * k_re[r]) / 2 ** 14)
        out = revised.kernel_product(x, y, np.full(n, r))
        for part in range(2):
            error = out[part] - exact[part]
            print(f"K16[{r}] part {part}: mean {error.mean():+.4f}, variance {error.var():.4f}")
            assert abs(error.mean()) <= 1 / 16 + 0.005
            assert error.var() <= 0.0900
            assert np.abs(error).max() < 0.875
    t_re, t_im = twiddles()
    q = rng.integers(0, 128, n)
    a = rng.integers(-2 ** 16, 2 ** 16, n)
    b = rng.integers(-2 ** 16, 2 ** 16, n)
    out = revised.twiddle_product(a, b, t_re[q], t_im[q])
    for part, exact in enumerate(((a * t_re[q] - b * t_im[q]) / 2 ** 16, (a * t_im[q] + b * t_re[q]) / 2 ** 16)):
        error = out[part] - exact
        print(f"twiddle part {part}: mean {error.mean():+.4f}, variance {error.var():.4f}")
        assert abs(error.mean()) <= 1 / 16 + 0.005
        assert error.var() <= 0.0830
        assert np.abs(error).max() <= 0.625


def test_right_angle_twiddles_stay_exact():
    t_re, t_im = twiddles()
    a = np.arange(-65535, 65536, 3)
    b = -a[::-1] // 2
    for q in (0, 32):
        for conjugate in (False, True):
            d = -t_im[q] if conjugate else t_im[q]
            out = revised.twiddle_product(a, b, t_re[q], d)
            exact = (a + 1j * b) * (t_re[q] + 1j * d) / 65536
            assert np.array_equal(out[0], exact.real) and np.array_equal(out[1], exact.imag)


@pytest.mark.parametrize("conjugate", [False, True])
@pytest.mark.parametrize("truncate", [False, True])
def test_first_pass_matches_the_step_reference(conjugate, truncate):
    rng = np.random.default_rng(7 + conjugate)
    limit = 16376 if conjugate else FULL
    a_re = rng.integers(-limit, limit + 1, (6, 128))
    a_im = rng.integers(-limit, limit + 1, (6, 128))
    a_re[0] = np.where(rng.random(128) < 0.5, -limit, limit)
    _, _, _, (y_re, y_im) = revised.first_pass_steps(a_re, a_im, conjugate,
                                                      revised.Revision(truncate=truncate))
    for frame in range(6):
        for n2 in range(8):
            points = a_re[frame, n2::8] + 1j * a_im[frame, n2::8]
            expected, clipped = first_pass_reference(points, conjugate, truncate, 131071 if conjugate else None)
            assert clipped == 0
            assert list(y_re[frame, n2]) == [int(v.real) for v in expected]
            assert list(y_im[frame, n2]) == [int(v.imag) for v in expected]
            error = np.abs(y_re[frame, n2] + 1j * y_im[frame, n2] - dft16(points, conjugate))
            assert error.max() <= 3.0


def quadrature(zero):
    """h = 2047 sign(cos), v = 2047 sign(sin) of period 16, clipped sines."""
    n = np.arange(128)

    def sign(value):
        return np.where(np.abs(value) < 1e-9, zero, np.sign(value)).astype(np.int64)

    return FULL * sign(np.cos(2 * np.pi * n / 16)), FULL * sign(np.sin(2 * np.pi * n / 16))


def test_forward_widths_at_full_scale():
    rng = np.random.default_rng(13)
    frames = [quadrature(0), quadrature(1)]
    for _ in range(200):
        frames.append(tuple(np.where(rng.random(128) < 0.5, -FULL, FULL) for _ in range(2)))
    a_re = np.array([f[0] for f in frames])
    a_im = np.array([f[1] for f in frames])
    largest_split = largest_y = 0
    for truncate in (False, True):
        _, _, (e_re, e_im), (y_re, y_im) = revised.first_pass_steps(a_re, a_im,
                                                                    revision=revised.Revision(truncate=truncate))
        general = np.maximum(np.abs(e_re[..., 1, :, :]), np.abs(e_im[..., 1, :, :])).max()
        largest_split = max(largest_split, int(np.maximum(np.abs(e_re), np.abs(e_im)).max()))
        largest_y = max(largest_y, float(np.hypot(y_re, y_im).max()))
        assert general <= 32767
        points = (a_re + 1j * a_im).reshape(-1, 16, 8)
        exact = np.einsum("fnm,nk->fmk", points, np.exp(-2j * np.pi * np.outer(np.arange(16), np.arange(16)) / 16))
        assert np.abs(y_re + 1j * y_im - exact).max() <= 3.0
    print(f"forward first pass: split step {largest_split}, |Y| {largest_y:.1f}")
    assert largest_split <= 23161
    assert 46000 <= largest_y <= 46320


def test_a1_vector_in_19_bits():
    re, im = a1_bins()
    present, zs = inverse_inputs(re, im, np.zeros(64, dtype=np.int64), revised.Revision())
    _, _, (y_re, y_im) = fft.first_pass_steps(*present, conjugate=True, shift=19)
    assert max(np.abs(y_re[6]).max(), np.abs(y_im[6]).max()) == 60518

    # the second operand reaches 79,069, inside 19 bits
    for truncate in (False, True):
        revision = revised.Revision(truncate=truncate)
        _, _, (e_re, e_im), (r_re, r_im) = revised.first_pass_steps(*zs, conjugate=True, revision=revision,
                                                                    limit=65535)
        operand = max(np.abs(e_re[6, 1]).max(), np.abs(e_im[6, 1]).max())
        assert abs(operand - 79069) <= 1
        assert max(np.abs(e_re).max(), np.abs(e_im).max()) <= 158141
        assert np.abs(r_re - y_re).max() <= 3 and np.abs(r_im - y_im).max() <= 3


def test_a1_vector_with_a_16_bit_clip_is_wrong():
    re, im = a1_bins()
    present, zs = inverse_inputs(re, im, np.zeros(64, dtype=np.int64), revised.Revision())
    _, _, (y_re, y_im) = fft.first_pass_steps(*present, conjugate=True, shift=19)
    _, _, _, (r_re, r_im) = revised.first_pass_steps(*zs, conjugate=True,
                                                     revision=revised.Revision(split_clip=65535), limit=65535)
    good = y_re[6] + 1j * y_im[6]
    error = np.abs(r_re[6] + 1j * r_im[6] - good) / np.abs(good)
    print(f"16-bit clip: Y[1] is {error[1]:.3f} off, Y {good[1]}")
    assert int(np.argmax(error)) == 1
    assert 0.155 < error[1] < 0.165


def test_random_inverse_vectors_in_range_never_clip():
    rng = np.random.default_rng(17)
    checked = 0
    largest = 0
    while checked < 300:
        re = np.zeros((2, 64), dtype=np.int64)
        im = np.zeros((2, 64), dtype=np.int64)
        chosen = rng.choice(64, rng.integers(2, 12), replace=False)
        for values in (re, im):
            values[:, chosen] = rng.integers(-FULL, FULL + 1, (2, len(chosen)))
        shifts = rng.integers(0, 3, 64)
        present, zs = inverse_inputs(re, im, shifts, revised.Revision())
        _, _, (y_re, y_im) = fft.first_pass_steps(*present, conjugate=True, shift=19)
        if max(np.abs(y_re).max(), np.abs(y_im).max()) > 65535:
            continue
        checked += 1
        for truncate in (False, True):
            _, _, (e_re, e_im), (r_re, r_im) = revised.first_pass_steps(
                *zs, conjugate=True, revision=revised.Revision(truncate=truncate), limit=65535)
            largest = max(largest, int(np.abs(e_re).max()), int(np.abs(e_im).max()))
            exact = np.array([dft16(zs[0][n2::8] + 1j * zs[1][n2::8], True) for n2 in range(8)])
            assert np.abs(r_re + 1j * r_im - exact).max() <= 3.0
    print(f"{checked} in-range vectors, largest split component {largest}")
    assert largest <= 92682


def a4_outputs(revision):
    """Today's and the revised IFFT output of the A4 vector, and the largest E."""
    re, im = full_scale_bins(A4_BINS, A4_SIGNS)
    present, zs = inverse_inputs(re, im, np.zeros(64, dtype=np.int64), revised.Revision())
    *_, z = synthesis.inverse_steps(*present)
    _, _, (e_re, e_im), _ = revised.first_pass_steps(*zs, conjugate=True, revision=revision, limit=65535)
    *_, z_revised = revised.inverse_steps(*zs, revision)
    error = max(np.abs(z_revised[0][A4_OUTPUTS] - z[0][A4_OUTPUTS]).max(),
                np.abs(z_revised[1][A4_OUTPUTS] - z[1][A4_OUTPUTS]).max())
    return error, int(max(np.abs(e_re).max(), np.abs(e_im).max()))


def test_a4_overflow_of_the_partner_output():
    re, im = full_scale_bins(A4_BINS, A4_SIGNS)
    present, _ = inverse_inputs(re, im, np.zeros(64, dtype=np.int64), revised.Revision())
    _, _, (y_re, y_im) = fft.first_pass_steps(*present, conjugate=True, shift=19)
    print(f"A4 today: Y[1][3] = ({y_re[1, 3]}, {y_im[1, 3]}), Y[1][11] = ({y_re[1, 11]}, {y_im[1, 11]})")
    assert y_im[1, 3] == 261450
    assert max(abs(y_re[1, 11]), abs(y_im[1, 11])) <= 65535

    # an 18-bit clip of E moves the outputs that today's arithmetic gets right
    error, largest = a4_outputs(revised.Revision(split_clip=131071))
    print(f"A4 with an 18-bit clip of E: outputs 11 + 16 k2 off by {error}")
    assert error > 20000


@pytest.mark.parametrize("truncate", [False, True])
def test_a4_split_clip_keeps_in_range_outputs(truncate):
    error, largest = a4_outputs(revised.Revision(truncate=truncate))
    print(f"A4 with E in 19 bits, truncate={truncate}: largest E {largest}, outputs 11 + 16 k2 off by {error}")
    assert 131071 < largest <= 158141
    assert error <= 4


def test_switch_off_keeps_the_present_arithmetic():
    rng = np.random.default_rng(5)
    stream = rng.integers(-600, 601, (8, 192 + 64 * 4))
    shifts = rng.integers(1, 9, (8, 8))
    hops = np.arange(4)
    present = analysis.analyse(stream, hops, shifts, None)
    y = fft.first_pass(present.u[0::2], present.u[1::2])
    assert np.array_equal(present.y[0], y[0]) and np.array_equal(present.y[1], y[1])
    default = analysis.analyse(stream, hops, shifts)
    assert not np.array_equal(present.z[0], default.z[0])
    chosen = analysis.analyse(stream, hops, shifts, revised.ARITHMETIC)
    assert np.array_equal(default.z[0], chosen.z[0])


def test_round_trip_with_the_revised_arithmetic():
    amplitude = 60
    hops = 96
    time = np.arange(192 + 64 * hops)
    freqs = [30.5, 36.0, 42.2, 48.9, 55.0, 61.7, 70.3, 79.5]
    stream = np.array([np.floor(amplitude * np.cos(2 * np.pi * f / 180.0 * time + 0.7 * c) + 0.5)
                       for c, f in enumerate(freqs)], dtype=np.int64)
    numbers = np.arange(hops)
    errors = {}
    for name, revision in (("present", None), ("revised", revised.Revision())):
        bins = analysis.analyse(stream, numbers, np.ones((8, 8), dtype=np.int64), revision)
        assert not bins.bad.any()
        history = (np.zeros((4, 3, 128), dtype=np.int64),) * 2
        output, _ = synthesis.synthesise(bins.re, bins.im, np.zeros((8, 8), dtype=np.int64), numbers, history,
                                         revision)
        errors[name] = output.samples[:, 384:] - stream[:, 384:output.samples.shape[1]]
    for name, error in errors.items():
        rms = np.sqrt((error ** 2).mean())
        print(f"{name} round trip: max {np.abs(error).max()} LSB, rms {rms:.3f} LSB")
        assert np.abs(error).max() <= 3
        assert rms < 0.5
    # the two arithmetics differ by rounding only
    assert np.sqrt(((errors["revised"] - errors["present"]) ** 2).mean()) < 0.5


def test_rounded_restore():
    rng = np.random.default_rng(23)
    re = rng.integers(-FULL, FULL + 1, (8, 64))
    im = rng.integers(-FULL, FULL + 1, (8, 64))
    shifts = np.repeat(np.arange(8), 8)[None, :]
    sign = np.where(rng.random(64) < 0.5, -1, 1)
    out_re, out_im = revised.restore(re, im, shifts, sign)
    for c in range(8):
        for k in range(64):
            r = int(shifts[0, k])
            for value, out in ((re[c, k], out_re[c, k]), (im[c, k], out_im[c, k])):
                v = int(sign[k] * value) * 2 ** (7 - r)
                assert out == (v + 16) // 32
                if r <= 2:
                    assert out == int(sign[k] * value) * 2 ** (2 - r)
    assert np.abs(out_re).max() <= 4 * FULL
