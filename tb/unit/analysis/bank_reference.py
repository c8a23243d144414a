"""Spec-level integer reference of the analysis and synthesis banks,
written from the specification's formulas. The testbenches compare the
RTL with the project model and use this reference as a second opinion."""

import re

from fft_reference import fft128, rnd, sat


def _literal(text):
    """Value of a plain or sized decimal literal such as -18'sd1404."""
    text = text.strip().replace(" ", "")
    sign = -1 if text.startswith("-") else 1
    return sign * int(re.sub(r"^-?(\d*'s?d)?", "", text))


def read_package(path):
    """Return the integer arrays of the generated coefficient package."""
    text = open(path).read()
    arrays = {}
    for name, body in re.findall(r"(\w+)\s*\[[^\]]*\]\s*=\s*'\{([^}]*)\}", text):
        arrays[name] = [_literal(v) for v in body.split(",")]
    return arrays


def analysis(xh, xv, shift_h, shift_v, taps):
    """Bins of every complete hop of one run: list of hops, each a list of
    64 (h_re, h_im, h_bad, v_re, v_im, v_bad)."""
    hops = []
    for m in range(len(xh) // 64):
        def window(x):
            return [x[64 * m - 192 + j] if 64 * m - 192 + j >= 0 else 0 for j in range(256)]
        wh, wv = window(xh), window(xv)
        a = []
        for n in range(128):
            uh = sat(rnd(taps[n] * wh[n] + taps[n + 128] * wh[n + 128], 17), 2047)
            uv = sat(rnd(taps[n] * wv[n] + taps[n + 128] * wv[n + 128], 17), 2047)
            a.append((uh, uv))
        z = fft128(a, truncate=True)
        bins = []
        for k in range(64):
            kp = (128 - k) % 128
            h2 = (z[k][0] + z[kp][0], z[k][1] - z[kp][1])
            v2 = (z[k][1] + z[kp][1], z[kp][0] - z[k][0])
            if k % 2 and m % 2:
                h2 = (-h2[0], -h2[1])
                v2 = (-v2[0], -v2[1])
            row = []
            for pair, q in ((h2, shift_h[k // 8]), (v2, shift_v[k // 8])):
                r = [rnd(c, q + 1) for c in pair]
                bad = int(any(c < -4096 or c > 4095 for c in r))
                row += [sat(r[0], 2047), sat(r[1], 2047), bad]
            bins.append(tuple(row))
        hops.append(bins)
    return hops


def synthesis(hops, shift_h, shift_v, taps):
    """Samples of one run from its hops of bins, each hop 64 tuples
    (h_re, h_im, v_re, v_im). Returns a list of (h, v) samples."""
    z_history = []
    samples = []
    for m, bins in enumerate(hops):
        zs = [(0, 0)] * 128
        for k, (hr, hi, vr, vi) in enumerate(bins):
            sign = -1 if (k % 2 and m % 2) else 1
            hr, hi = (rnd(sign * c * 2 ** (7 - shift_h[k // 8]), 5) for c in (hr, hi))
            vr, vi = (rnd(sign * c * 2 ** (7 - shift_v[k // 8]), 5) for c in (vr, vi))
            zs[k] = (hr - vi, hi + vr)
            if k:
                zs[128 - k] = (hr + vi, vr - hi)
        z_history.insert(0, fft128(zs, inverse=True, truncate=True))
        for i in range(64):
            acc_h = acc_v = 0
            for r in range(4):
                if r < len(z_history):
                    z = z_history[r][(i + 64 * r) % 128]
                    acc_h += taps[i + 64 * r] * z[0]
                    acc_v += taps[i + 64 * r] * z[1]
            samples.append((sat(rnd(acc_h, 25), 2047), sat(rnd(acc_v, 25), 2047)))
    return samples
