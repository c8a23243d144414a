#!/usr/bin/env python3
# Filter coefficient generator
import argparse
import itertools
import os
import sys

import numpy as np
from scipy.optimize import linprog
from scipy.signal.windows import kaiser

TAPS = 256
FFT_POINTS = 128
HOP = 64
COEFF_MAX = 131071
ANALYSIS_SUM_LIMIT = 131072
ROUND_TRIP_GAIN = 2 ** 34
STOPBAND_EDGE_BINS = 1.5
HILBERT_ODD = np.arange(1, 16, 2)
HILBERT_SCALE = 4096
HILBERT_BETA = 5.1
HILBERT_BAND_MHZ = (30.0, 80.0)
SAMPLE_RATE_MHZ = 180.0
CSD_DIGITS = 3
CSD_RANGE = 0.03

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CENTRE = np.arange(TAPS) - (TAPS - 1) / 2.0


def log(message):
    print(f"gen_coeffs: {message}", flush=True)


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=float) + 0.5).astype(np.int64)


def stopband_grid():
    return np.concatenate([np.linspace(STOPBAND_EDGE_BINS, 4.0, 600, endpoint=False),
                           np.linspace(4.0, FFT_POINTS / 2, 1400)])


def minimax_rows(response):
    rows = response.shape[0]
    return np.vstack([np.hstack([response, -np.ones((rows, 1))]),
                      np.hstack([-response, -np.ones((rows, 1))])])


def design_analysis():
    # Minimize the stopband peak of a symmetric prototype at unit DC gain
    half = CENTRE[:TAPS // 2]
    cosines = 2 * np.cos(2 * np.pi * np.outer(stopband_grid() / FFT_POINTS, half))
    a_ub = minimax_rows(cosines)
    a_eq = np.hstack([2 * np.ones((1, TAPS // 2)), np.zeros((1, 1))])
    cost = np.zeros(TAPS // 2 + 1)
    cost[-1] = 1
    result = linprog(cost, A_ub=a_ub, b_ub=np.zeros(a_ub.shape[0]), A_eq=a_eq, b_eq=[1.0],
                     bounds=[(None, None)] * len(cost), method="highs")
    if result.status != 0:
        sys.exit(f"gen_coeffs: analysis design failed: {result.message}")
    taps = np.concatenate([result.x[:TAPS // 2], result.x[TAPS // 2 - 1::-1]])

    # Scale so that no full-scale input clips the filter output
    pair_sum = np.abs(taps[:TAPS // 2]) + np.abs(taps[TAPS // 2:])
    scale = ANALYSIS_SUM_LIMIT / pair_sum.max()
    while True:
        ints = round_half_up(taps * scale)
        if (np.abs(ints[:128]) + np.abs(ints[128:])).max() <= ANALYSIS_SUM_LIMIT:
            return ints
        scale *= 1 - 1e-6


# Every phase i of the overlap-add couples taps i, i+64, i+128 and i+192.
# Reconstruction needs sum g h = 2^34 and no echo at +-128 samples:
#   g[i] h[i+128] + g[i+64] h[i+192] = 0
#   g[i+128] h[i] + g[i+192] h[i+64] = 0
# For a given h that leaves one free value per phase, and symmetry ties
# phase 63-i to phase i.
PHASES = np.arange(HOP // 2)
QUARTETS = np.stack([PHASES + HOP * r for r in range(4)])


def dual_family(analysis):
    # g = alpha (h3, -h2, 0, 0) + beta (0, 0, h1, -h0) per phase, with
    # alpha = (sigma + 1/2) / det and beta = (sigma - 1/2) / det
    h = analysis.astype(float)
    h0, h1, h2, h3 = (h[QUARTETS[r]] for r in range(4))
    det = h0 * h3 - h1 * h2
    base_parts = [h3 / 2, -h2 / 2, -h1 / 2, h0 / 2]
    slope_parts = [h3, -h2, h1, -h0]
    base = np.zeros(TAPS)
    slope = np.zeros((TAPS, HOP // 2))
    for r in range(4):
        base[QUARTETS[r]] = ROUND_TRIP_GAIN * base_parts[r] / det
        slope[QUARTETS[r], PHASES] = ROUND_TRIP_GAIN * slope_parts[r] / det
    mirror = QUARTETS.ravel()
    base[TAPS - 1 - mirror] = base[mirror]
    slope[TAPS - 1 - mirror] = slope[mirror]
    return base, slope


def design_synthesis(analysis):
    # Pick the free value of each phase for the smallest stopband peak
    base, slope = dual_family(analysis)
    cosines = np.cos(2 * np.pi * np.outer(stopband_grid() / FFT_POINTS, CENTRE))
    a_ub = np.vstack([minimax_rows(cosines @ slope),
                      np.hstack([slope, np.zeros((TAPS, 1))]),
                      np.hstack([-slope, np.zeros((TAPS, 1))])])
    stop = cosines @ base
    b_ub = np.concatenate([-stop, stop, COEFF_MAX - base, COEFF_MAX + base])
    cost = np.zeros(HOP // 2 + 1)
    cost[-1] = 1
    result = linprog(cost, A_ub=a_ub, b_ub=b_ub, bounds=[(None, None)] * len(cost), method="highs")
    if result.status != 0:
        sys.exit(f"gen_coeffs: synthesis design failed: {result.message}")
    ideal = base + slope @ result.x[:-1]
    taps = round_half_up(ideal)

    # Trim each phase by one LSB where that lowers the reconstruction error
    h = analysis.astype(np.int64)
    for i in PHASES:
        index = QUARTETS[:, i]
        best = None
        for step in itertools.product((-1, 0, 1), repeat=4):
            g = taps[index] + np.array(step)
            if np.abs(g).max() > COEFF_MAX:
                continue
            gain = int(np.dot(g, h[index])) - ROUND_TRIP_GAIN
            echo_late = int(g[0] * h[index[2]] + g[1] * h[index[3]])
            echo_early = int(g[2] * h[index[0]] + g[3] * h[index[1]])
            error = (gain * gain + echo_late * echo_late + echo_early * echo_early,
                     int(np.abs(g - ideal[index]).sum() * 1e6))
            if best is None or error < best[0]:
                best = (error, g)
        taps[index] = best[1]
    mirror = QUARTETS.ravel()
    taps[TAPS - 1 - mirror] = taps[mirror]
    return taps


def csd_digits(value):
    value = abs(int(value))
    digits = 0
    while value:
        if value & 1:
            digits += 1
            value = value - 1 if (value & 3) == 1 else value + 1
        value >>= 1
    return digits


def design_hilbert():
    # Window the ideal taps, then move each to a nearby value of few CSD digits
    window = kaiser(31, HILBERT_BETA)[16::2]
    windowed = HILBERT_SCALE * 2 / (np.pi * HILBERT_ODD) * window
    start = round_half_up(windowed)
    freqs = np.linspace(*HILBERT_BAND_MHZ, 121) / SAMPLE_RATE_MHZ
    sines = 2 * np.sin(2 * np.pi * np.outer(freqs, HILBERT_ODD)) / HILBERT_SCALE
    choices = []
    for value in start:
        low = int(np.floor(value * (1 - CSD_RANGE))) - 2
        high = int(np.ceil(value * (1 + CSD_RANGE))) + 2
        choices.append([v for v in range(low, high + 1) if csd_digits(v) <= CSD_DIGITS])
    first = np.array(list(itertools.product(*choices[:4])), dtype=float)
    second = np.array(list(itertools.product(*choices[4:])), dtype=float)
    part_first = first @ sines[:, :4].T
    part_second = second @ sines[:, 4:].T
    best = None
    for row in range(len(first)):
        ripple = np.abs(part_first[row] + part_second - 1).max(axis=1)
        pick = int(np.argmin(ripple))
        if best is None or ripple[pick] < best[0]:
            best = (ripple[pick], np.concatenate([first[row], second[pick]]))
    return best[1].astype(np.int64)


def constant_tables():
    angle16 = 2 * np.pi * np.arange(16) / 16
    angle128 = 2 * np.pi * np.arange(128) / 128
    k16_re = round_half_up(2 ** 14 * np.cos(angle16))
    k16_im = -round_half_up(2 ** 14 * np.sin(angle16))
    twiddle_re = round_half_up(2 ** 16 * np.cos(angle128))
    twiddle_im = -round_half_up(2 ** 16 * np.sin(angle128))
    return k16_re, k16_im, twiddle_re, twiddle_im


def text_table(values, title):
    lines = [f"# {title}, generated by coeffs/gen_coeffs.py"]
    lines += [str(int(v)) for v in values]
    return "\n".join(lines) + "\n"


def sv_literal(value, width):
    value = int(value)
    return f"-{width}'sd{-value}" if value < 0 else f"{width}'sd{value}"


def sv_array(name, values, width, per_line=8):
    items = [sv_literal(v, width) for v in values]
    rows = [", ".join(items[k:k + per_line]) for k in range(0, len(items), per_line)]
    body = ",\n    ".join(rows)
    return (f"  localparam logic signed [{width - 1}:0] {name} [{len(values)}] = '{{\n"
            f"    {body}\n  }};\n")


def sv_package(analysis, synthesis, hilbert, k16_re, k16_im, twiddle_re, twiddle_im):
    parts = [
        "// Filter and FFT coefficient tables\n",
        "// Generated by coeffs/gen_coeffs.py, do not edit by hand\n",
        "package station_coeffs_pkg;\n\n",
        "  // analysis prototype h[n]\n",
        sv_array("ANALYSIS_TAPS", analysis, 18), "\n",
        "  // synthesis prototype g[n]\n",
        sv_array("SYNTHESIS_TAPS", synthesis, 18), "\n",
        "  // Hilbert taps, index i holds C[2i+1]\n",
        sv_array("HILBERT_TAPS", hilbert, 18), "\n",
        "  // 16-point DFT constants\n",
        sv_array("K16_RE", k16_re, 16), "\n",
        sv_array("K16_IM", k16_im, 16), "\n",
        "  // twiddles, T[0] and T[32] bypass the multipliers\n",
        sv_array("TWIDDLE_RE", twiddle_re, 18), "\n",
        sv_array("TWIDDLE_IM", twiddle_im, 18), "\n",
        "endpackage\n",
    ]
    return "".join(parts)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    log(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="write every file flat into this folder instead of the tree")
    args = parser.parse_args()

    log("designing the analysis prototype")
    analysis = design_analysis()
    log("designing the synthesis prototype")
    synthesis = design_synthesis(analysis)
    log("designing the Hilbert taps")
    hilbert = design_hilbert()
    tables = constant_tables()

    # Check ranges before anything is written
    assert (np.abs(analysis[:128]) + np.abs(analysis[128:])).max() <= ANALYSIS_SUM_LIMIT
    assert np.abs(analysis).max() <= COEFF_MAX and np.abs(synthesis).max() <= COEFF_MAX
    assert np.array_equal(analysis, analysis[::-1]) and np.array_equal(synthesis, synthesis[::-1])

    files = {
        "coeffs/analysis_taps.txt": text_table(analysis, "Analysis prototype h[n], n = 0 .. 255"),
        "coeffs/synthesis_taps.txt": text_table(synthesis, "Synthesis prototype g[n], n = 0 .. 255"),
        "coeffs/hilbert_taps.txt": text_table(hilbert, "Hilbert taps C[i], i = 1, 3, .. 15"),
        "rtl/core/station_coeffs_pkg.sv": sv_package(analysis, synthesis, hilbert, *tables),
    }
    for name, text in files.items():
        path = os.path.join(args.out, os.path.basename(name)) if args.out else os.path.join(REPO, name)
        write(path, text)
    log("done")


if __name__ == "__main__":
    main()
