#!/usr/bin/env python3
# Bank vector runner

import argparse
import glob
import os
import random
import subprocess
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from station_model import analysis, fft, revised, synthesis  # noqa: E402
from station_model.coeffs import analysis_taps, synthesis_taps  # noqa: E402

import ties  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "bank_vectors")
KNOWN = os.path.join(HERE, "known_failures.txt")

CHANNELS = 8
GROUPS = 8
HOP = 64
LATENCY = 192
SETTLED = 2 * LATENCY
BENCH_SECONDS = 120

# Figures of the specification, and the largest first-pass |Y| from ADC codes derived from the taps
FIRST_PASS_BOUND = 46320
A1_LARGEST_Y = 60518
A1_LARGEST_E = 79069
NOISE_FLOOR = {"present": 0.175, "split": 0.174, "revised": 0.176}

# Clip points of the banks, as the testbenches name them, with their limits
CLIP_POINTS = {"filter": 2047, "store": 2047, "first": 65535, "twiddle": 65535, "inverse": 131071, "output": 2047}
ANALYSIS_POINTS = ("filter", "store")

# Limits of the checks, in LSB, LSB^2 or amplitude ratios
NOISE_FLOOR_LIMIT = 0.20
ROUND_TRIP_LARGEST = 3
ROUND_TRIP_POWER = 0.20
REMOVED_RATIO = 0.01
STEADY_RESIDUAL = 0.2
GAIN_ERRORS = 5
GAIN_MARGIN = 0.001


# Model arithmetic by name: the replaced one, the split first pass with exactly rounded products, and
# the whole revision
ARITHMETICS = {"present": lambda: None,
               "split": lambda: revised.Revision(truncate=False),
               "revised": lambda: revised.Revision()}


class Failure(Exception):
    pass


# Case files

def load_case(path):
    case = {"path": path, "zero": [], "clips": [], "ties": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    case["title"] = lines[0].lstrip("# ")
    for index, line in enumerate(lines):
        if line.startswith("#"):
            continue
        if line == "data":
            rows = [[int(v) for v in row.split()] for row in lines[index + 1:] if row.strip()]
            case["data"] = np.array(rows, dtype=np.int64)
            break
        key, _, value = line.partition(" ")
        case[key] = value.split()
    case["name"] = case["name"][0]
    case["input"] = case["input"][0]
    case["hops"] = int(case["hops"][0])
    case["gap"] = float(case["gap"][0])
    case["requant"] = np.array(case["requant"], dtype=np.int64).reshape(CHANNELS, GROUPS)
    case["restore"] = np.array(case["restore"], dtype=np.int64).reshape(CHANNELS, GROUPS)
    case["zero"] = [int(k) for k in case["zero"]]
    unknown = set(case["clips"]) - set(CLIP_POINTS) | set(case["ties"]) - set(ties.POINTS)
    if unknown:
        raise ValueError(f"{path}: unknown clip or tie points {', '.join(sorted(unknown))}")
    width = CHANNELS if case["input"] == "samples" else 2 * CHANNELS
    if case["data"].shape != (HOP * case["hops"], width):
        raise ValueError(f"{path}: data is {case['data'].shape}, expected {(HOP * case['hops'], width)}")
    return case


def case_bins(case):
    """re and im of a bin case as (channel, hop, bin)."""
    data = case["data"].reshape(case["hops"], HOP, 2 * CHANNELS)
    return data[..., 0::2].transpose(2, 0, 1).copy(), data[..., 1::2].transpose(2, 0, 1).copy()


def known_failures(path, revision):
    listed = {}
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition("|")
            arithmetic, _, check = name.strip().partition(" ")
            if arithmetic == revision:
                listed[check.strip()] = reason.strip()
    return listed


# Testbench runs

def read_clips(path):
    """Clip counts that a testbench wrote, as {point: counts per channel or antenna}."""
    counts = {}
    if not os.path.exists(path):
        raise Failure(f"the testbench wrote no clip counts ({path})")
    for line in open(path):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in CLIP_POINTS:
            raise Failure(f"unreadable clip count line {line.strip()!r} in {path}")
        counts.setdefault(fields[0], {})[int(fields[1])] = int(fields[2])
    return {point: np.array([units[u] for u in sorted(units)], dtype=np.int64) for point, units in counts.items()}


def run_bench(binary, stimulus, output, extra=()):
    clips = output + ".clips"
    if os.path.exists(clips):
        os.remove(clips)
    try:
        result = subprocess.run([binary, f"+in={stimulus}", f"+out={output}", f"+clips={clips}", *extra],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=BENCH_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(binary)} ran past {BENCH_SECONDS} s")
    except OSError as error:
        raise Failure(f"{binary} cannot run: {error}")
    if result.returncode != 0:
        raise Failure(f"{os.path.basename(binary)} exit {result.returncode}: {result.stderr.strip()[-300:]}")
    rows = [[int(v) for v in line.split()] for line in open(output) if line.strip()]
    return np.array(rows, dtype=np.int64).reshape(len(rows), -1), read_clips(clips)


def analysis_bench(binary, work, case, rng):
    lines = []
    for n, row in enumerate(case["data"]):
        while rng.random() < case["gap"]:
            lines.append("0 0 " + " ".join(str(rng.randint(-2048, 2047)) for _ in range(CHANNELS)))
        lines.append(f"1 {int(n == 0)} " + " ".join(map(str, row)))
    lines += ["0 0 " + " ".join(["0"] * CHANNELS)] * 8
    stimulus = os.path.join(work, case["name"] + ".analysis.in")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(" ".join(map(str, shifts)) for shifts in case["requant"]) + "\n")
        handle.write(f"{len(lines)}\n" + "\n".join(lines) + "\n")
    return run_bench(binary, stimulus, os.path.join(work, case["name"] + ".analysis.out"))


def synthesis_bench(binary, work, case, tags, re, im, restore, rng):
    """tags holds (run_start, bin, hop) per item; re and im are (channel, item)."""
    idle = " ".join(["0"] * (4 + 2 * CHANNELS))
    lines = []
    for item, (first, k, hop) in enumerate(tags):
        while rng.random() < case["gap"]:
            lines.append(idle)
        parts = [v for c in range(CHANNELS) for v in (re[c, item], im[c, item])]
        lines.append(f"1 {first} {k} {hop} " + " ".join(map(str, parts)))
    stimulus = os.path.join(work, case["name"] + ".synthesis.in")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(" ".join(map(str, shifts)) for shifts in restore) + "\n")
        handle.write(f"{len(lines)}\n" + "\n".join(lines) + "\n")
    output = os.path.join(work, case["name"] + ".synthesis.out")
    ifft = output + ".ifft"
    rows, clips = run_bench(binary, stimulus, output, [f"+ifft={ifft}"])
    return rows, clips, read_ifft(ifft)


def read_ifft(path):
    """IFFT outputs that the synthesis testbench wrote, as re and im (antenna, frame, n)."""
    if not os.path.exists(path):
        raise Failure(f"the testbench wrote no IFFT outputs ({path})")
    rows = np.array([[int(v) for v in line.split()] for line in open(path) if line.strip()], dtype=np.int64)
    if rows.ndim != 2 or rows.shape[1] != 1 + 4 * 4 or len(rows) % 64:
        raise Failure(f"unreadable IFFT outputs in {path}, {rows.shape}")
    frames = len(rows) // 64
    address = rows[:, 0].reshape(frames, 64)
    z_re = np.zeros((4, frames, 128), dtype=np.int64)
    z_im = np.zeros_like(z_re)
    for bank in range(4):
        for part, (re, im) in enumerate(((1, 2), (3, 4))):
            columns = address + 64 * part
            np.put_along_axis(z_re[bank], columns, rows[:, 4 * bank + re].reshape(frames, 64), axis=1)
            np.put_along_axis(z_im[bank], columns, rows[:, 4 * bank + im].reshape(frames, 64), axis=1)
    return z_re, z_im


# Model expectations

def model_analysis(case, revision):
    stream = np.zeros((CHANNELS, LATENCY + HOP * case["hops"]), dtype=np.int64)
    stream[:, LATENCY:] = case["data"].T
    return analysis.analyse(stream, np.arange(case["hops"]), np.clip(case["requant"], 1, 8), revision)


def analysis_rows(out):
    """Expected testbench rows: run start, hop first, settled, hop, bin, then re, im, bad per channel."""
    hops = out.re.shape[1]
    m, k = np.divmod(np.arange(hops * HOP), HOP)
    rows = [(m == 0) & (k == 0), k == 0, m >= 3, m % 64, k]
    for c in range(CHANNELS):
        rows += [out.re[c].ravel(), out.im[c].ravel(), out.bad[c].ravel()]
    return np.array(rows, dtype=np.int64).T


def model_synthesis(re, im, restore, revision):
    history = (np.zeros((4, 3, 128), dtype=np.int64), np.zeros((4, 3, 128), dtype=np.int64))
    out, _ = synthesis.synthesise(re, im, restore, np.arange(re.shape[1]), history, revision)
    return out.samples


# Clip events of the model, counted from the values ahead of each clip

def beyond(values, limit, axes):
    return (np.abs(np.asarray(values)) > limit).sum(axis=axes)


def analysis_clips(case):
    """Filter and stored-bin clips per channel."""
    stream = np.zeros((CHANNELS, LATENCY + HOP * case["hops"]), dtype=np.int64)
    stream[:, LATENCY:] = case["data"].T
    frames = analysis.hop_frames(stream, case["hops"])
    taps = analysis_taps()
    filtered = analysis.rnd(frames[..., :128] * taps[:128] + frames[..., 128:] * taps[128:], 17)
    return {"filter": beyond(filtered, CLIP_POINTS["filter"], (1, 2))}


def store_clips(out, requant):
    shifts = np.repeat(np.clip(requant, 1, 8), 8, axis=1)[:, None, :]
    stored = [analysis.rnd_var(part, shifts + 1) for part in out.two]
    return beyond(stored[0], CLIP_POINTS["store"], (1, 2)) + beyond(stored[1], CLIP_POINTS["store"], (1, 2))


def synthesis_clips(re, im, restore, revision):
    """IFFT clips per antenna and output clips per channel, from zero history."""
    hops = np.arange(re.shape[1])
    counts = {}

    def clip(point, pair, axes):
        counts[point] = beyond(pair[0], CLIP_POINTS[point], axes) + beyond(pair[1], CLIP_POINTS[point], axes)
        return tuple(revised.sat(part, CLIP_POINTS[point]) for part in pair)

    if revision is None:
        b_re, b_im = synthesis.restore(re, im, restore, hops)
        zs = synthesis.pack(b_re[0::2], b_im[0::2], b_re[1::2], b_im[1::2])
        y = clip("first", fft.first_pass_steps(*zs, conjugate=True, shift=19)[2], (1, 2, 3))
        y = clip("twiddle", fft.twiddle(*y, conjugate=True, shift=16), (1, 2, 3))
        z = clip("inverse", fft.second_pass_steps(*y, conjugate=True, shift=14)[2], (1, 2))
    else:
        per_bin = np.repeat(np.asarray(restore, dtype=np.int64), 8, axis=1)[:, None, :]
        b_re, b_im = revised.restore(re, im, per_bin, analysis.phase_sign(hops))
        zs = synthesis.pack(b_re[0::2], b_im[0::2], b_re[1::2], b_im[1::2])
        y = clip("first", revised.first_pass_steps(*zs, conjugate=True, revision=revision)[3], (1, 2, 3))
        y = clip("twiddle", revised.twiddle(*y, conjugate=True, revision=revision), (1, 2, 3))
        z = clip("inverse", revised.second_pass_steps(*y, conjugate=True, revision=revision)[2], (1, 2))

    # overlap-add ahead of its clip, H from the real and V from the imaginary part
    taps = synthesis_taps()
    i = np.arange(HOP)
    output = np.zeros((CHANNELS, re.shape[1], HOP), dtype=np.int64)
    for part, channels in ((z[0], slice(0, None, 2)), (z[1], slice(1, None, 2))):
        frames = np.concatenate([np.zeros((4, 3, 128), dtype=np.int64), part], axis=1)
        total = np.zeros((4, re.shape[1], HOP), dtype=np.int64)
        for r in range(4):
            total += taps[i + HOP * r] * frames[:, 3 - r:3 - r + re.shape[1]][..., (i + HOP * r) % 128]
        output[channels] = synthesis.rnd(total, 25)
    counts["output"] = beyond(output, CLIP_POINTS["output"], (1, 2))
    return counts, z


def check_ties(run):
    """Each rounding point that the case names must round exact halves."""
    case = run["case"]
    revision = ARITHMETICS[run["revision"]]() or revised.Revision()
    counts = {}
    if case["input"] == "samples":
        counts.update(ties.forward_ties(run["x"], case["requant"], revision))
    counts.update(ties.inverse_ties(run["bins_re"], run["bins_im"], case["restore"], revision))
    text = "exact halves " + ", ".join(f"{point} {counts[point]}" for point in ties.POINTS if point in counts)
    missing = [point for point in case["ties"] if counts.get(point, 0) == 0]
    if missing:
        raise Failure(text + f"; none at {', '.join(missing)}")
    return text


def check_clips(run):
    """Each clip point must count what the model counts, and clip exactly where the case expects."""
    expected = set(run["case"]["clips"])
    notes = []
    faults = []
    for point in CLIP_POINTS:
        if point not in run["model_clips"]:
            continue
        want = run["model_clips"][point]
        got = run["rtl_clips"].get(point)
        if got is None or got.shape != want.shape:
            faults.append(f"{point}: the testbench gave {got}, the model {want.tolist()}")
            continue
        notes.append(f"{point} {int(got.sum())}")
        if (got != want).any():
            faults.append(f"{point}: testbench {got.tolist()}, model {want.tolist()}")
        if point in expected and got.sum() == 0:
            faults.append(f"{point}: no clip, the case expects some")
        if point not in expected and got.sum() != 0:
            faults.append(f"{point}: {int(got.sum())} clips, the case expects none")
    missing = expected - set(run["model_clips"])
    if missing:
        faults.append(f"expected clip points without a count: {', '.join(sorted(missing))}")
    text = "clip events " + ", ".join(notes)
    if faults:
        raise Failure(text + "; " + "; ".join(faults))
    return text + (f", clips expected at {', '.join(p for p in CLIP_POINTS if p in expected)}" if expected
                   else ", none expected")


def compare(label, got, want, what):
    if got.shape != want.shape:
        raise Failure(f"{len(got)} {what}, expected {len(want)}")
    differ = np.flatnonzero((got != want).any(axis=1))
    if len(differ):
        shown = "; ".join(f"row {i}: got {got[i].tolist()}, want {want[i].tolist()}" for i in differ[:2])
        raise Failure(f"{len(differ)} of {len(want)} {what} differ from the model ({shown})")
    return f"{len(want)} {what} match the model"


# Exact arithmetic of the specification

def exact_analysis(x, requant):
    """Stored bins v 2^-(q + 1) without rounding or clipping, with the odd-hop sign, (channel, hop, bin)."""
    taps = analysis_taps().astype(float)
    hops = x.shape[1] // HOP
    stream = np.concatenate([np.zeros((CHANNELS, LATENCY)), x.astype(float)], axis=1)
    frames = stream[:, HOP * np.arange(hops)[:, None] + np.arange(256)[None, :]]
    u = (frames[..., :128] * taps[:128] + frames[..., 128:] * taps[128:]) / 2 ** 17
    z = np.fft.fft(u[0::2] + 1j * u[1::2], axis=-1)
    k = np.arange(64)
    mirror = np.conj(z[..., (128 - k) % 128])
    bins = np.empty((CHANNELS, hops, 64), dtype=complex)
    bins[0::2] = z[..., k] + mirror
    bins[1::2] = -1j * (z[..., k] - mirror)
    bins *= analysis.phase_sign(np.arange(hops))
    return bins / 2.0 ** (np.repeat(np.clip(requant, 1, 8), 8, axis=1)[:, None, :] + 1)


def exact_inverse(bins, restore):
    """IFFT outputs (antenna, hop, n) of complex stored bins (channel, hop, bin) with b 2^(7 - r), exactly."""
    hops = bins.shape[1]
    scale = 2.0 ** (7 - np.repeat(restore, 8, axis=1)[:, None, :])
    restored = bins * scale * analysis.phase_sign(np.arange(hops))
    h, v = restored[0::2], restored[1::2]
    spectrum = np.zeros((4, hops, 128), dtype=complex)
    spectrum[..., :64] = h + 1j * v
    spectrum[..., 128 - np.arange(1, 64)] = np.conj(h[..., 1:]) + 1j * np.conj(v[..., 1:])
    return np.fft.ifft(spectrum, axis=-1) * 128 / 32


def exact_synthesis(bins, restore):
    """Output of complex stored bins (channel, hop, bin) with b 2^(7 - r) and every product exact."""
    taps = synthesis_taps().astype(float)
    hops = bins.shape[1]
    z = np.concatenate([np.zeros((4, 3, 128)), exact_inverse(bins, restore)], axis=1)
    i = np.arange(HOP)
    out = np.zeros((4, hops, HOP), dtype=complex)
    for r in range(4):
        out += taps[i + HOP * r] * z[:, 3 - r:3 - r + hops][..., (i + HOP * r) % 128]
    out = out.reshape(4, -1) / 2 ** 25
    samples = np.empty((CHANNELS, out.shape[1]))
    samples[0::2], samples[1::2] = out.real, out.imag
    return samples


def tone_amplitude(values, frequency):
    n = np.arange(len(values))
    basis = np.stack([np.cos(2 * np.pi * frequency * n), np.sin(2 * np.pi * frequency * n), np.ones(len(n))], axis=1)
    fit, *_ = np.linalg.lstsq(basis, values.astype(float), rcond=None)
    return np.hypot(fit[0], fit[1]), values - basis @ fit


# Checks beyond bit-exact agreement

def check_latency(run):
    x, y = run["x"], run["rtl_samples"]
    lags = np.arange(LATENCY - 40, LATENCY + 41)
    found = []
    for c in range(CHANNELS):
        score = [np.dot(y[c, SETTLED:], x[c, SETTLED - lag:x.shape[1] - lag]) for lag in lags]
        found.append(int(lags[np.argmax(score)]))
    if any(lag != LATENCY for lag in found):
        raise Failure(f"round-trip latency per channel {found} samples, the specification states {LATENCY}")
    return f"rebuilt samples follow the ADC samples by {LATENCY} in every channel"


def check_floor(run):
    exact = exact_synthesis(exact_analysis(run["x"], run["case"]["requant"]), run["case"]["restore"])
    error = run["rtl_samples"][:, SETTLED:] - exact[:, SETTLED:]
    power = float((error ** 2).mean())
    figure = NOISE_FLOOR[run["revision"]]
    text = f"error power against exact arithmetic {power:.3f} LSB^2 (specification {figure}, limit {NOISE_FLOOR_LIMIT})"
    if power > NOISE_FLOOR_LIMIT:
        raise Failure(text)
    return text


def check_round_trip(run):
    x, y = run["x"], run["rtl_samples"]
    error = y[:, SETTLED:] - x[:, SETTLED - LATENCY:x.shape[1] - LATENCY]
    largest, power = int(np.abs(error).max()), float((error ** 2).mean())
    text = f"c[s] - x[s] at most {largest} LSB, power {power:.3f} LSB^2"
    if largest > ROUND_TRIP_LARGEST or power > ROUND_TRIP_POWER:
        raise Failure(text + f" (limits {ROUND_TRIP_LARGEST} and {ROUND_TRIP_POWER})")
    return text


def check_removed(run):
    x, y = run["x"], run["rtl_samples"]
    frequency = np.mean(run["case"]["zero"]) / 128
    ratios = []
    for c in range(CHANNELS):
        before, _ = tone_amplitude(x[c, SETTLED - LATENCY:x.shape[1] - LATENCY], frequency)
        after, _ = tone_amplitude(y[c, SETTLED:], frequency)
        ratios.append(after / before)
    flagged = int(run["flagged"])
    text = (f"tone {20 * np.log10(max(ratios)):.1f} dB after zeroing at worst, "
            f"{flagged} bins flagged bad and zeroed")
    if max(ratios) > REMOVED_RATIO or flagged == 0:
        raise Failure(text + f" (limit {20 * np.log10(REMOVED_RATIO):.0f} dB, flags needed)")
    return text


def check_odd_sign(run):
    rows = run["rtl_bins"]
    hops = run["case"]["hops"]
    spans = []
    for c in range(CHANNELS):
        re = rows[:, 5 + 3 * c].reshape(hops, HOP)[3:]
        im = rows[:, 6 + 3 * c].reshape(hops, HOP)[3:]
        k = int(np.argmax((re.astype(float) ** 2 + im ** 2).sum(axis=0)))
        spans.append((k, int(max(np.ptp(re[:, k]), np.ptp(im[:, k]))), int(np.abs(re[:, k]).max())))
    text = "settled bins of each tone vary by " + ", ".join(f"{span} (bin {k})" for k, span, _ in spans)
    if any(span > 1 or level < 10 for _, span, level in spans):
        raise Failure(text + ", limit 1")
    return text


def check_steady(run):
    re, im = case_bins(run["case"])
    y = run["rtl_samples"]
    residuals = []
    for c in range(CHANNELS):
        k = int(np.argmax(np.abs(re[c]).sum(axis=0) + np.abs(im[c]).sum(axis=0)))
        amplitude, rest = tone_amplitude(y[c, LATENCY:], k / 128)
        residuals.append((k, float(np.sqrt((rest ** 2).mean()) / amplitude)))
    text = "residual after one tone " + ", ".join(f"{share:.3f} (bin {k})" for k, share in residuals)
    if any(share > STEADY_RESIDUAL for _, share in residuals):
        raise Failure(text + f", limit {STEADY_RESIDUAL}")
    return text


def fit_gains(design, target):
    """Least-squares gains of the design columns in target, with their standard errors."""
    gains, *_ = np.linalg.lstsq(design, target, rcond=None)
    residual = target - design @ gains
    variance = residual @ residual / (len(target) - design.shape[1])
    return gains, np.sqrt(variance * np.diag(np.linalg.inv(design.T @ design)))


def check_gains(run):
    """Each group's gain at the IFFT output, and each channel's gain at the bank output, is 2^(1 - q_max).

    The IFFT output of a hop takes that hop's bins alone and carries 18 bits, so a group restored with r = 7
    is measured there to about 0.1 %, most of which is the restore's own rounding."""
    case = run["case"]
    re, im = case_bins(case)
    q = np.clip(case["requant"], 1, 8)
    per_bin = np.repeat(q, 8, axis=1)[:, None, :]
    unity = (re + 1j * im) * 2.0 ** (per_bin + 1) / 4
    unrestored = np.zeros((CHANNELS, GROUPS), dtype=np.int64)
    groups = []
    for group in range(GROUPS):
        part = np.zeros_like(unity)
        part[..., 8 * group:8 * group + 8] = unity[..., 8 * group:8 * group + 8]
        groups.append(exact_inverse(part, unrestored))
    whole = exact_synthesis(unity, unrestored)
    rtl = run["rtl_ifft"]
    worst = 0.0
    lines = []
    for c in range(CHANNELS):
        antenna, part = divmod(c, 2)
        design = np.stack([(column[antenna].imag if part else column[antenna].real).ravel() for column in groups],
                          axis=1)
        gains, errors = fit_gains(design, rtl[part][antenna].ravel().astype(float))
        expected = 2.0 ** (1 - q[c].max())
        allowed = GAIN_ERRORS * errors / expected + GAIN_MARGIN
        worst = max(worst, float((np.abs(gains / expected - 1) / allowed).max()))
        output, output_error = fit_gains(whole[c, LATENCY:, None], run["rtl_samples"][c, LATENCY:].astype(float))
        output, output_error = output[0] / expected, output_error[0] / expected
        worst = max(worst, float(abs(output - 1) / (GAIN_ERRORS * output_error + GAIN_MARGIN)))
        lines.append(f"channel {c} (q_max {q[c].max()}): IFFT gain / 2^(1 - q_max) "
                     f"{np.round(gains / expected, 4).tolist()}, std error up to {(errors / expected).max():.4f}, "
                     f"allowed up to {allowed.max():.4f}; output gain / 2^(1 - q_max) {output:.4f} "
                     f"(std error {output_error:.4f})")
    text = "\n      ".join(lines)
    if worst > 1:
        raise Failure(f"a gain is off 2^(1 - q_max) by more than {GAIN_ERRORS} standard errors and "
                      f"{100 * GAIN_MARGIN} %\n      " + text)
    return text


def largest_from_codes():
    """sqrt(2) times the largest column sum of |u|, each |u| at the code -2048 (taps all positive)."""
    taps = analysis_taps()
    largest = np.minimum(-analysis.rnd(-2048 * (taps[:128] + taps[128:]), 17), 2047)
    return float(np.sqrt(2) * largest.reshape(16, 8).sum(axis=0).max())


def check_bound(run):
    """Columns n2 whose points all carry the quadrature signs must reach their aligned sum, and the case must
    reach the largest |Y| that ADC codes can give."""
    out = run["model_bins"]
    y = np.hypot(*out.y)
    columns = np.abs(out.u).reshape(CHANNELS, out.u.shape[1], 16, 8).sum(axis=2)
    aligned = np.hypot(columns[0::2], columns[1::2])
    signed = [1, 2, 3, 5, 6, 7]
    short = float((aligned[:, 3:, signed] - y.max(axis=3)[:, 3:, signed]).max())
    reachable = largest_from_codes()
    text = (f"largest |Y| {y.max():.1f} (from ADC codes at most {reachable:.1f}, bound {FIRST_PASS_BOUND}), "
            f"every settled column within {max(short, 0):.1f} of its aligned sum")
    if y.max() > FIRST_PASS_BOUND or short > 3 or abs(y.max() - reachable) > 0.5:
        raise Failure(text + ", limit 3, and the largest |Y| must be reached")
    return text


def check_vector(run):
    case = run["case"]
    re, im = case_bins(case)
    scale = 2 ** (7 - np.repeat(case["restore"], 8, axis=1))
    notes = []
    for antenna in range(4):
        h, v = 2 * antenna, 2 * antenna + 1
        zs = synthesis.pack(re[h, 0] * scale[h], im[h, 0] * scale[h], re[v, 0] * scale[v], im[v, 0] * scale[v])
        _, _, (y_re, y_im) = fft.first_pass_steps(*zs, conjugate=True, shift=19)
        b_re, b_im = revised.restore(re[[h, v], 0], im[[h, v], 0], np.repeat(case["restore"][[h, v]], 8, axis=1),
                                     np.ones(64, dtype=np.int64))
        unclipped = revised.Revision(split_clip=10 ** 9)
        _, _, (e_re, e_im), _ = revised.first_pass_steps(*synthesis.pack(b_re[0], b_im[0], b_re[1], b_im[1]),
                                                         conjugate=True, revision=unclipped)
        largest_y = int(max(np.abs(y_re).max(), np.abs(y_im).max()))
        if case["name"] == "ifft_a1":
            largest_e = int(max(np.abs(e_re).max(), np.abs(e_im).max()))
            notes.append(f"antenna {antenna}: Y {largest_y}, E {largest_e}")
            if largest_y != A1_LARGEST_Y or largest_e != A1_LARGEST_E:
                raise Failure(f"antenna {antenna}: largest Y {largest_y} and E {largest_e}, "
                              f"the specification gives {A1_LARGEST_Y} and {A1_LARGEST_E}")
        else:
            over = int(max(abs(y_re[1, 3]), abs(y_im[1, 3])))
            partner = int(max(abs(y_re[1, 11]), abs(y_im[1, 11])))
            largest_e = int(max(np.abs(e_re[1, :, 3, 0]).max(), np.abs(e_im[1, :, 3, 0]).max()))
            notes.append(f"antenna {antenna}: Y[1][3] {over}, Y[1][11] {partner}, E {largest_e}")
            if over <= 65535 or partner > 65535 or largest_e <= 131071:
                raise Failure(f"antenna {antenna}: Y[1][3] {over} must overflow 65,535 while Y[1][11] {partner} "
                              f"stays within it, and E {largest_e} must pass 131,071")
    return "replaced first pass " + "; ".join(notes)


def check_a4(run):
    """Outputs that take only z[11 + 16 k2] must stay within one LSB of the replaced arithmetic."""
    present = run["present_samples"]
    picked = np.arange(present.shape[1]) % 16 == 11
    error = int(np.abs(run["rtl_samples"][:, picked] - present[:, picked]).max())
    text = f"samples P = 11 mod 16, made of z[11 + 16 k2] only, within {error} LSB of the replaced arithmetic"
    if error > 1:
        raise Failure(text + ", limit 1")
    return text


NEEDS = {"latency": "rtl_samples", "floor": "rtl_samples", "round-trip": "rtl_samples", "removed": "rtl_samples",
         "odd-sign": "rtl_bins", "steady": "rtl_samples", "gains": "rtl_ifft", "bound": "model_bins",
         "a4": "rtl_samples", "ties": "bins_re"}
PROPERTY_CHECKS = {"latency": check_latency, "floor": check_floor, "round-trip": check_round_trip,
                   "removed": check_removed, "odd-sign": check_odd_sign, "steady": check_steady,
                   "gains": check_gains, "bound": check_bound, "vector": check_vector, "a4": check_a4,
                   "ties": check_ties}


# Planted faults for the negative run, each with the checks that must catch it

PLANTS = {
    "model-sign": (["odd_hop_tones", "odd_hop_bins"], ["odd_hop_tones: analysis", "odd_hop_bins: synthesis"]),
    "late-sample": (["noise_20"], ["noise_20: latency", "noise_20: floor"]),
    "restore-shift": (["restore_gains"], ["restore_gains: gains"]),
    "quiet-gain": (["restore_gains"], ["restore_gains: gains"]),
    "unmasked-bins": (["zeroed_bins"], ["zeroed_bins: removed"]),
    "split-clip": (["ifft_a4"], ["ifft_a4: a4"]),
    "rtl-sign": (["odd_hop_tones", "odd_hop_bins"], ["odd_hop_tones: odd-sign", "odd_hop_bins: steady"]),
    "noisy-output": (["tone_60"], ["tone_60: round-trip"]),
    "vector-sign": (["ifft_a1", "clipped_quadrature"], ["ifft_a1: vector", "clipped_quadrature: bound"]),
    "half-down": (["forward_ties"], ["forward_ties: analysis", "forward_ties: synthesis"]),
    "exact-halves": (["forward_ties", "rounding_ties"], ["forward_ties: analysis", "rounding_ties: synthesis"]),
    "no-ties": (["forward_ties"], ["forward_ties: ties"]),
    "positive-hold": (["clipped_quadrature"], ["clipped_quadrature: bound"]),
    "missed-clip": (["ifft_a4"], ["ifft_a4: clips"]),
    "spurious-clip": (["noise_20"], ["noise_20: clips"]),
}

# Exact halves of a truncated product are rounded by its own sum, which only the revision has
TRUNCATED_ONLY = {"exact-halves"}


def plant_model_sign():
    """Expected data without the odd-hop sign."""
    def unsigned(hops):
        return np.ones((len(np.asarray(hops)), 64), dtype=np.int64)
    analysis.phase_sign = unsigned
    synthesis.phase_sign = unsigned


def plant_half_down():
    """Expected data with every exact rounding (filter, stored bins, restore, products) rounded half down."""
    exact, exact_var = fft.rnd, analysis.rnd_var
    fft.rnd = revised.rnd = analysis.rnd = synthesis.rnd = \
        lambda value, shift: -exact(-np.asarray(value, dtype=np.int64), shift)
    analysis.rnd_var = lambda value, shift: -exact_var(-np.asarray(value, dtype=np.int64), shift)


def plant_exact_halves():
    """Expected data whose truncated products round an exact half up, as exact rounding would."""
    kernel, twiddle = revised.kernel_product, revised.twiddle_product

    def halves_up(result, exact, shift):
        tie = np.mod(exact, 1 << shift) == 1 << (shift - 1)
        return np.where(tie, (exact + (1 << (shift - 1))) >> shift, result)

    def kernel_product(x, y, index, conjugate=False, truncate=True):
        re, im = kernel(x, y, index, conjugate, truncate)
        x, y = np.asarray(x, dtype=np.int64), np.asarray(y, dtype=np.int64)
        index = np.broadcast_to(np.asarray(index) % 16, np.broadcast_shapes(np.shape(index), x.shape))
        q = (16 - index) % 16 if conjugate else index
        c, d = revised.k16()[0][q], revised.k16()[1][q]
        return (halves_up(re, x * c - y * d, revised.KERNEL_SHIFT),
                halves_up(im, x * d + y * c, revised.KERNEL_SHIFT))

    def twiddle_product(a, b, c, d, truncate=True):
        re, im = twiddle(a, b, c, d, truncate)
        a, b = np.asarray(a, dtype=np.int64), np.asarray(b, dtype=np.int64)
        return (halves_up(re, a * c - b * d, revised.TWIDDLE_SHIFT),
                halves_up(im, a * d + b * c, revised.TWIDDLE_SHIFT))

    revised.kernel_product, revised.twiddle_product = kernel_product, twiddle_product


def plant_case(case, plant):
    if plant == "positive-hold" and case["name"] == "clipped_quadrature":
        case["data"][:, 6:] = np.where(case["data"][:, 6:] == -2048, 2047, case["data"][:, 6:])
    if plant == "no-ties":
        case["data"] = np.minimum(case["data"] + 1, 2047)
    if plant == "restore-shift":
        case["restore"][:, 2] = np.minimum(case["restore"][:, 2] + 1, 7)
    if plant == "unmasked-bins":
        case["zero"] = case["zero"][:1]
    if plant == "vector-sign":
        if case["input"] == "bins":
            case["data"][30 :: 64, 0] *= -1
        else:
            case["data"][509, 1] = -1 - case["data"][509, 1]
    if plant == "rtl-sign" and case["input"] == "bins":
        odd = (np.arange(len(case["data"])) // HOP % 2 == 1) & (np.arange(len(case["data"])) % 2 == 1)
        case["data"][odd] *= -1
    return case


def plant_output(run, plant):
    if plant == "late-sample" and "rtl_samples" in run:
        run["rtl_samples"] = np.concatenate([np.zeros((CHANNELS, 1), dtype=np.int64),
                                             run["rtl_samples"][:, :-1]], axis=1)
    if plant == "noisy-output" and "rtl_samples" in run:
        run["rtl_samples"] = run["rtl_samples"] + np.random.default_rng(1).integers(-2, 3, run["rtl_samples"].shape)
    if plant == "split-clip" and "rtl_samples" in run:
        re, im = case_bins(run["case"])
        run["rtl_samples"] = model_synthesis(re, im, run["case"]["restore"], revised.Revision(split_clip=131071))


def plant_quiet_gain(case, re, im):
    """Bins for the testbench with the groups restored with r = 7 raised by 2 %, which the model does not see."""
    quiet = (np.repeat(case["restore"], 8, axis=1) == 7)[:, None, :]
    raised = [np.where(quiet, np.rint(part * 1.02), part).astype(np.int64).reshape(CHANNELS, -1) for part in (re, im)]
    return raised[0], raised[1]


def plant_clips(run, plant):
    if plant == "missed-clip":
        run["rtl_clips"]["first"][0] -= 1
    if plant == "spurious-clip":
        run["rtl_clips"]["filter"][3] += 1


# One case

def run_case(case, args, revision, plant):
    rng = random.Random(case["name"])
    model_revision = ARITHMETICS[revision]()
    results = []
    run = {"case": case, "revision": revision}

    def record(check, action):
        label = f"{case['name']}: {check}"
        try:
            text = action()
            results.append((label, True, text))
        except Failure as failure:
            results.append((label, False, str(failure)))
        except Exception as error:
            results.append((label, False, f"check could not run: {type(error).__name__} {error}"))

    # analysis bank, then its bins into the synthesis bank
    if case["input"] == "samples":
        run["x"] = case["data"].T
        out = model_analysis(case, model_revision)
        run["model_bins"] = out
        run["model_clips"] = analysis_clips(case)
        run["model_clips"]["store"] = store_clips(out, case["requant"])
        want = analysis_rows(out)
        rows = None
        try:
            rows, run["rtl_clips"] = analysis_bench(args.analysis, args.work, case, rng)
        except Failure as failure:
            results.append((f"{case['name']}: analysis", False, str(failure)))
        if rows is not None:
            if plant == "rtl-sign":
                odd = (rows[:, 4] % 2 == 1) & (rows[:, 5] % 2 == 1)
                rows[odd, 6::3] *= -1
                rows[odd, 7::3] *= -1
            run["rtl_bins"] = rows[:, 1:]
            record("analysis", lambda: compare("analysis", rows[:, 1:], want, "bins"))
        source = rows[:, 1:] if rows is not None and rows.shape == (len(want), want.shape[1] + 1) else want
        tags = np.stack([source[:, 0], source[:, 4], source[:, 3]], axis=1)
        re = source[:, 5::3].T.copy()
        im = source[:, 6::3].T.copy()
        zeroed = (source[:, 7::3].T == 1) | np.isin(source[:, 4], case["zero"])[None, :]
        run["flagged"] = int((source[:, 7::3] == 1).sum())
        re[zeroed], im[zeroed] = 0, 0
        bins_re = re.reshape(CHANNELS, case["hops"], HOP)
        bins_im = im.reshape(CHANNELS, case["hops"], HOP)
    else:
        bins_re, bins_im = case_bins(case)
        k = np.tile(np.arange(HOP), case["hops"])
        m = np.repeat(np.arange(case["hops"]), HOP)
        tags = np.stack([(m == 0) & (k == 0), k, m % 64], axis=1).astype(np.int64)
        re = bins_re.reshape(CHANNELS, -1)
        im = bins_im.reshape(CHANNELS, -1)
        if plant == "quiet-gain":
            re, im = plant_quiet_gain(case, bins_re, bins_im)

    # synthesis bank
    run["bins_re"], run["bins_im"] = bins_re, bins_im
    samples = model_synthesis(bins_re, bins_im, case["restore"], model_revision)
    counts, run["model_ifft"] = synthesis_clips(bins_re, bins_im, case["restore"], model_revision)
    run.setdefault("model_clips", {}).update(counts)
    if "a4" in case["checks"]:
        run["present_samples"] = model_synthesis(bins_re, bins_im, case["restore"], None)
    want = np.concatenate([(np.arange(samples.shape[1]) == 0)[:, None], samples.T], axis=1).astype(np.int64)
    try:
        rows, clips, run["rtl_ifft"] = synthesis_bench(args.synthesis, args.work, case, tags, re, im, case["restore"],
                                                       rng)
        run.setdefault("rtl_clips", {}).update(clips)
        run["rtl_samples"] = rows[:, 2:].T
        plant_output(run, plant)
        got = np.concatenate([rows[:, 1:2], run["rtl_samples"].T], axis=1)
        record("synthesis", lambda: compare("synthesis", got, want, "samples"))
    except Failure as failure:
        results.append((f"{case['name']}: synthesis", False, str(failure)))

    # IFFT outputs
    if "rtl_ifft" in run:
        record("ifft", lambda: compare("ifft", np.concatenate(run["rtl_ifft"], axis=-1).reshape(-1, 256),
                                       np.concatenate(run["model_ifft"], axis=-1).reshape(-1, 256), "IFFT frames"))
    else:
        results.append((f"{case['name']}: ifft", False, "check could not run, no IFFT outputs from the testbench"))

    # clip events of both banks
    if "rtl_clips" in run and (case["input"] == "bins" or all(p in run["rtl_clips"] for p in ANALYSIS_POINTS)):
        plant_clips(run, plant)
        record("clips", lambda: check_clips(run))
    else:
        results.append((f"{case['name']}: clips", False, "check could not run, no clip counts from a testbench"))

    # properties stated by the specification
    for check in case["checks"]:
        if check in ("analysis", "synthesis"):
            continue
        if check not in PROPERTY_CHECKS:
            results.append((f"{case['name']}: {check}", False, "unknown check"))
        elif NEEDS.get(check) and NEEDS[check] not in run:
            results.append((f"{case['name']}: {check}", False, "check could not run, no testbench output"))
        else:
            record(check, lambda: PROPERTY_CHECKS[check](run))
    return results


def run_cases(args, revision, plant=None, only=None):
    cases = [load_case(path) for path in sorted(glob.glob(os.path.join(CASES, "*.txt")))]
    if not cases:
        raise SystemExit(f"no case files in {CASES}")
    if only:
        cases = [case for case in cases if case["name"] in only]
        missing = set(only) - {case["name"] for case in cases}
        if missing:
            raise SystemExit(f"no such case: {', '.join(sorted(missing))}")
    results = []
    for case in cases:
        if plant:
            case = plant_case(case, plant)
        started = time.time()
        print(f"bank vectors: {case['name']} ({case['title']}, {case['hops']} hops)", flush=True)
        outcome = run_case(case, args, revision, plant)
        for label, ok, text in outcome:
            print(f"  {'pass' if ok else 'FAIL'}  {label}: {text}", flush=True)
        print(f"  {time.time() - started:.1f} s", flush=True)
        results += outcome
    return results


def summarize(results, known, revision):
    passed = failed = expected = 0
    for label, ok, _ in results:
        if label in known:
            if ok:
                failed += 1
                print(f"XPASS {label}: listed as a known failure with {revision} arithmetic, remove it from the list")
            else:
                expected += 1
                print(f"known {label}: {known[label]}")
        elif ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL  {label}")
    print(f"bank vectors, {revision} arithmetic: {passed} passed, {failed} failed, {expected} known failures")
    return 1 if failed or not results else 0


def negative(args):
    """Each planted fault must turn its checks from pass to fail."""
    needed = sorted({name for cases, _ in PLANTS.values() for name in cases})
    print("negative: unplanted run", flush=True)
    baseline = {label for label, ok, _ in run_cases(args, args.revision, only=needed) if ok}
    caught = skipped = 0
    for plant, (cases, must_fail) in PLANTS.items():
        unproven = [label for label in must_fail if label not in baseline]
        if unproven:
            print(f"negative: {plant} cannot be shown, {', '.join(unproven)} already fails unplanted")
            continue
        if plant in TRUNCATED_ONLY and args.revision != "revised":
            skipped += 1
            print(f"negative: {plant} applies to truncated products only, not planted")
            continue
        print(f"negative: planting {plant}", flush=True)
        saved = (analysis.phase_sign, synthesis.phase_sign, fft.rnd, revised.rnd, analysis.rnd, analysis.rnd_var,
                 synthesis.rnd, revised.kernel_product, revised.twiddle_product)
        if plant == "model-sign":
            plant_model_sign()
        if plant == "half-down":
            plant_half_down()
        if plant == "exact-halves":
            plant_exact_halves()
        try:
            results = run_cases(args, args.revision, plant, cases)
        finally:
            (analysis.phase_sign, synthesis.phase_sign, fft.rnd, revised.rnd, analysis.rnd, analysis.rnd_var,
             synthesis.rnd, revised.kernel_product, revised.twiddle_product) = saved
        failing = {label for label, ok, _ in results if not ok}
        missed = [label for label in must_fail if label not in failing]
        if missed:
            print(f"negative: {plant} was not caught by {', '.join(missed)}")
        else:
            caught += 1
            print(f"negative: {plant} caught by {', '.join(must_fail)}")
    planted = len(PLANTS) - skipped
    print(f"bank vectors, negative run with {args.revision} arithmetic: {caught} of {planted} planted faults caught")
    return 0 if caught == planted else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--analysis", required=True, help="analysis_tb binary")
    parser.add_argument("--synthesis", required=True, help="synthesis_tb binary")
    parser.add_argument("--work", required=True)
    parser.add_argument("--revision", choices=tuple(ARITHMETICS), default="revised")
    parser.add_argument("--known", default=KNOWN)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--negative", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    if args.negative:
        code = negative(args)
    else:
        results = run_cases(args, args.revision, only=args.only)
        code = summarize(results, known_failures(args.known, args.revision), args.revision)
    print(f"bank vectors: {time.time() - started:.0f} s")
    return code


if __name__ == "__main__":
    sys.exit(main())
