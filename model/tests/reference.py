# Specification arithmetic for the model tests

import math
import os

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COEFFS = os.path.join(ROOT, "coeffs")


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, limit):
    return max(-limit, min(limit, value))


def load_taps(name, length):
    with open(os.path.join(COEFFS, name)) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    assert lines[0].startswith("#"), f"{name}: no title line"
    values = [int(line) for line in lines[1:]]
    assert len(values) == length, f"{name}: {len(values)} values"
    return values


ANALYSIS = load_taps("analysis_taps.txt", 256)
SYNTHESIS = load_taps("synthesis_taps.txt", 256)
HILBERT = load_taps("hilbert_taps.txt", 8)


def round_constant(x):
    return math.floor(x + 0.5)


K16 = [(round_constant(2 ** 14 * math.cos(2 * math.pi * q / 16)),
        -round_constant(2 ** 14 * math.sin(2 * math.pi * q / 16))) for q in range(16)]
TWIDDLE = [(round_constant(2 ** 16 * math.cos(2 * math.pi * q / 128)),
            -round_constant(2 ** 16 * math.sin(2 * math.pi * q / 128))) for q in range(128)]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# (-j)^q for q = 0 .. 3
QUARTER_TURN = [(1, 0), (0, -1), (-1, 0), (0, 1)]


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


# Signed digits of the kernel constants and the bias of each truncated part
DIGITS = {
    15137: [(1, 14), (-1, 10), (-1, 8), (1, 5), (1, 0)],
    6270: [(1, 13), (-1, 11), (1, 7), (-1, 1)],
    11585: [(1, 14), (-1, 12), (-1, 10), (1, 8), (1, 6), (1, 0)],
}
KERNEL_FORMS = {
    1: (((1, 15137, "x"), (1, 6270, "y")), ((-1, 6270, "x"), (1, 15137, "y"))),
    2: (((1, 11585, "s"),), ((1, 11585, "d"),)),
    3: (((1, 6270, "x"), (1, 15137, "y")), ((-1, 15137, "x"), (1, 6270, "y"))),
}
KERNEL_BIAS = {1: (4, 4), 2: (5, 5), 3: (4, 3)}


def truncated_kernel(value, q):
    """value K16[q] by 2^-14 with every term floored at bit 11, after the turn by (-j)^(q div 4)."""
    x, y = value
    for _ in range(q // 4):
        x, y = y, -x
    r = q % 4
    if r == 0:
        return (x, y)
    operands = {"x": x, "y": y, "s": x + y, "d": y - x}
    parts = []
    for form, bias in zip(KERNEL_FORMS[r], KERNEL_BIAS[r]):
        total = 0
        for sign, constant, name in form:
            for digit, exponent in DIGITS[constant]:
                total += sign * digit * ((operands[name] << exponent) >> 11)
        parts.append((total + bias) >> 3)
    return tuple(parts)


def truncated_twiddle(value, t):
    """value t by 2^-16 from the three products floored at bit 13."""
    (a, b), (c, d) = value, t
    k1, k2, k3 = c * (a + b) >> 13, a * (d - c) >> 13, b * (c + d) >> 13
    return ((k1 - k3 + 4) >> 3, (k1 + k2 + 4) >> 3)


def two_pass(a, inverse=False, shifts=(14, 16, 14), limits=(None, None, None), split=True, truncate=True):
    """Y, Y' and Z of the two-pass transform.

    shifts round B, Y' and D, and limits clip Y, Y' and Z. With split the
    first pass rotates only the second operand of its radix-2 steps, by
    K16[2 c] and then K16[c + 4 d0], each product scaled by 2^-14. With
    truncate every kernel and twiddle product uses the truncated sums.
    """
    def k16(q):
        return conj(K16[q]) if inverse else K16[q]

    def kernel(value, q, shift):
        if truncate:
            return truncated_kernel(value, (16 - q) % 16 if inverse else q % 16)
        return rounded(cmul(value, k16(q)), shift)

    def turned(value, q):
        if truncate:
            return truncated_twiddle(value, twiddle(q))
        return rounded(cmul(value, twiddle(q)), shifts[1])

    def twiddle(q):
        return conj(TWIDDLE[q]) if inverse else TWIDDLE[q]

    def turn(q):
        return conj(QUARTER_TURN[q % 4]) if inverse else QUARTER_TURN[q % 4]

    def rounded(value, shift):
        return (rnd(value[0], shift), rnd(value[1], shift))

    def clipped(value, limit):
        if limit is None:
            return value
        return (sat(value[0], limit), sat(value[1], limit))

    # first pass, radix-4 steps over a then b
    y = [[None] * 16 for _ in range(8)]
    for n2 in range(8):
        products = {}
        sums = {}
        for b in range(4):
            for c in range(4):
                total = (0, 0)
                for step in range(4):
                    total = cadd(total, cmul(a[8 * (4 * step + b) + n2], turn(step * c)))
                sums[b, c] = total
                products[b, c] = rounded(cmul(total, k16(b * c)), shifts[0])
        if split:
            for c in range(4):
                rotated = [sums[b, c] if b < 2 else kernel(sums[b, c], 2 * c, 14) for b in range(4)]
                for d0 in range(2):
                    sign = -1 if d0 else 1
                    e = [cadd(rotated[b0], (sign * rotated[2 + b0][0], sign * rotated[2 + b0][1])) for b0 in range(2)]
                    g = kernel(e[1], c + 4 * d0, 14)
                    for d1 in range(2):
                        sign = -1 if d1 else 1
                        y[n2][c + 4 * (d0 + 2 * d1)] = clipped(cadd(e[0], (sign * g[0], sign * g[1])), limits[0])
            continue
        for c in range(4):
            for d in range(4):
                total = (0, 0)
                for b in range(4):
                    total = cadd(total, cmul(products[b, c], turn(b * d)))
                y[n2][c + 4 * d] = clipped(total, limits[0])

    # twiddle
    yt = [[clipped(turned(y[n2][k1], n2 * k1), limits[1]) for k1 in range(16)] for n2 in range(8)]

    # second pass, radix-2 over e then radix-4 over f
    z = [None] * 128
    for k1 in range(16):
        products = {}
        for f in range(4):
            for g in range(2):
                total = (0, 0)
                for e in range(2):
                    sign = -1 if e * g else 1
                    total = cadd(total, (sign * yt[4 * e + f][k1][0], sign * yt[4 * e + f][k1][1]))
                products[f, g] = kernel(total, 2 * f * g, shifts[2])
        for g in range(2):
            for h in range(4):
                total = (0, 0)
                for f in range(4):
                    total = cadd(total, cmul(products[f, g], turn(f * h)))
                z[k1 + 16 * (g + 2 * h)] = clipped(total, limits[2])
    return y, yt, z


def filter_hop(x, m):
    """u[n] of hop m; x(j) gives the run sample j, zero before the run."""
    frame = [x(64 * m - 192 + j) for j in range(256)]
    return [sat(rnd(ANALYSIS[n] * frame[n] + ANALYSIS[n + 128] * frame[n + 128], 17), 2047)
            for n in range(128)]


def separate(z, k, m):
    """2H and 2V of bin k after the odd-hop sign change."""
    mirror = (128 - k) % 128
    two_h = (z[k][0] + z[mirror][0], z[k][1] - z[mirror][1])
    two_v = (z[k][1] + z[mirror][1], z[mirror][0] - z[k][0])
    if k % 2 and m % 2:
        two_h = (-two_h[0], -two_h[1])
        two_v = (-two_v[0], -two_v[1])
    return two_h, two_v


def requantize(value, q):
    """Stored value and bad flag of one component."""
    r = rnd(value, q + 1)
    return sat(r, 2047), not -4096 <= r <= 4095


def analysis_hop(x_h, x_v, m, q=1):
    """Bins of both polarizations of one hop: dict with u, z, two and stored values."""
    u_h = filter_hop(x_h, m)
    u_v = filter_hop(x_v, m)
    _, _, z = two_pass(list(zip(u_h, u_v)))
    out = {"u_h": u_h, "u_v": u_v, "z": z, "two_h": [], "two_v": [], "h": [], "v": [],
           "bad_h": [], "bad_v": []}
    for k in range(64):
        shift = q[k // 8] if isinstance(q, (list, tuple)) else q
        two_h, two_v = separate(z, k, m)
        out["two_h"].append(two_h)
        out["two_v"].append(two_v)
        for name, value in (("h", two_h), ("v", two_v)):
            re, bad_re = requantize(value[0], shift)
            im, bad_im = requantize(value[1], shift)
            out[name].append((re, im))
            out["bad_" + name].append(bad_re or bad_im)
    return out


def restore(bin_value, r, k, m):
    scale = 1 << (7 - r)
    sign = -1 if (k % 2 and m % 2) else 1
    return (sign * bin_value[0] * scale, sign * bin_value[1] * scale)


def pack(h, v):
    zs = [(0, 0)] * 128
    for k in range(64):
        zs[k] = (h[k][0] - v[k][1], h[k][1] + v[k][0])
    for k in range(1, 64):
        zs[128 - k] = (h[k][0] + v[k][1], v[k][0] - h[k][1])
    return zs


def inverse(zs):
    return two_pass(zs, inverse=True, shifts=(19, 16, 14), limits=(65535, 65535, 131071), split=False,
                    truncate=False)


def restore_rounded(bin_value, r, k, m):
    """rnd(s b 2^(7 - r), 5) of the split first pass."""
    scale = 1 << (7 - r)
    sign = -1 if (k % 2 and m % 2) else 1
    return (rnd(sign * bin_value[0] * scale, 5), rnd(sign * bin_value[1] * scale, 5))


def inverse_split(zs):
    return two_pass(zs, inverse=True, limits=(65535, 65535, 131071))


def overlap_add(z_hops, hop, i):
    """y[P] for P = 64 hop + i from the IFFT outputs of one polarization."""
    total = 0
    for r in range(4):
        if hop - r < 0:
            continue
        total += SYNTHESIS[i + 64 * r] * z_hops[hop - r][(i + 64 * r) % 128]
    return sat(rnd(total, 25), 2047)


def hilbert(c, s):
    total = 0
    for tap, i in zip(HILBERT, range(1, 16, 2)):
        total += tap * (c(s - i) - c(s + i))
    return sat(rnd(total, 12), 4095)


def envelope(i_value, q_value):
    a, b = max(abs(i_value), abs(q_value)), min(abs(i_value), abs(q_value))
    return a + (b >> 2) + (b >> 3)


def ones_complement_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for offset in range(0, len(data), 2):
        total += (data[offset] << 8) | data[offset + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF
