#!/usr/bin/env python3
# Round trip of the bank arithmetic against exact arithmetic
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from station_model import analysis, revised, synthesis  # noqa: E402
from station_model.coeffs import analysis_taps, synthesis_taps  # noqa: E402

SAMPLE_MHZ = 180.0
HOP = 64
CHANNELS = 8
BAND = (30.0, 80.0)
FULL_SCALE = 2047


def integer_round_trip(stream, revision):
    """Cleaned samples of every channel with q = 1, r = 0 and no bin zeroed."""
    hops = (stream.shape[1] - analysis.HISTORY) // HOP
    numbers = np.arange(hops)
    bins = analysis.analyse(stream, numbers, np.ones((CHANNELS, 8), dtype=np.int64), revision)
    assert not bins.bad.any(), "a bin left the 13-bit range"
    history = (np.zeros((4, 3, 128), dtype=np.int64), np.zeros((4, 3, 128), dtype=np.int64))
    output, _ = synthesis.synthesise(bins.re, bins.im, np.zeros((CHANNELS, 8), dtype=np.int64), numbers,
                                     history, revision)
    return output.samples


def exact_round_trip(stream):
    """The same chain without any rounding or clipping, in floating point."""
    hops = (stream.shape[1] - analysis.HISTORY) // HOP
    taps = analysis_taps().astype(float)
    frames = analysis.hop_frames(stream, hops).astype(float)
    u = (frames[..., :128] * taps[:128] + frames[..., 128:] * taps[128:]) / 2 ** 17
    z = np.fft.fft(u[0::2] + 1j * u[1::2], axis=-1)
    k = np.arange(64)
    mirror = (128 - k) % 128
    two_h = (z[..., k] + np.conj(z[..., mirror]))
    two_v = (z[..., k] - np.conj(z[..., mirror])) / 1j
    sign = analysis.phase_sign(np.arange(hops))
    h = two_h * sign / 4 * 2 ** 7 * sign
    v = two_v * sign / 4 * 2 ** 7 * sign
    zs = np.zeros(h.shape[:-1] + (128,), dtype=complex)
    zs[..., :64] = h + 1j * v
    zs[..., 128 - k[1:]] = np.conj(h[..., 1:]) + 1j * np.conj(v[..., 1:])
    signal = np.fft.ifft(zs, axis=-1) * 128 / 32
    g = synthesis_taps().astype(float)
    out = np.zeros((CHANNELS, hops * HOP))
    i = np.arange(HOP)
    for part, rows in ((signal.real, slice(0, None, 2)), (signal.imag, slice(1, None, 2))):
        padded = np.concatenate([np.zeros((4, 3, 128)), part], axis=1)
        total = np.zeros((4, hops, HOP))
        for r in range(4):
            index = i + HOP * r
            total += g[index] * padded[:, 3 - r:3 - r + hops, :][..., index % 128]
        out[rows] = total.reshape(4, -1) / 2 ** 25
    return out


def tone_response(output, frequency, first):
    """Complex amplitude of output[first:] at a frequency in MHz.

    A four-term Blackman-Harris window keeps the leakage of a tone 2.8 MHz
    away below -92 dB."""
    n = np.arange(first, output.shape[-1])
    x = 2 * np.pi * np.arange(len(n)) / len(n)
    window = 0.35875 - 0.48829 * np.cos(x) + 0.14128 * np.cos(2 * x) - 0.01168 * np.cos(3 * x)
    carrier = window * np.exp(-2j * np.pi * frequency / SAMPLE_MHZ * n)
    return 2 * (output[..., first:] @ carrier) / window.sum()


def alias_frequencies(frequency):
    """Output frequencies of the 63 aliases of a real input tone, folded to 0 .. 90 MHz."""
    step = SAMPLE_MHZ / HOP
    shifted = (frequency + step * np.arange(1, HOP)) % SAMPLE_MHZ
    return np.minimum(shifted, SAMPLE_MHZ - shifted)


def db(value):
    return 20 * np.log10(np.maximum(np.abs(value), 1e-30))


def tones(arithmetics, hops, amplitude, seed):
    """Gain and alias of in-band tones against exact arithmetic, eight per block.

    Each arithmetic's gain is taken relative to the exact output and its
    alias level from the output minus the input, which removes the input's
    own rounding spurs."""
    rng = np.random.default_rng(seed)
    frequencies = np.linspace(BAND[0] + 0.37, BAND[1] - 0.41, 4 * CHANNELS)
    length = analysis.HISTORY + HOP * hops
    first = 2 * analysis.HISTORY
    gains = {name: [] for name in arithmetics}
    aliases = {name: [] for name in arithmetics}
    for block in range(0, len(frequencies), CHANNELS):
        chosen = frequencies[block:block + CHANNELS]
        time = np.arange(length)
        phase = rng.uniform(0, 2 * np.pi, CHANNELS)
        stream = np.floor(amplitude * np.cos(2 * np.pi * chosen[:, None] / SAMPLE_MHZ * time + phase[:, None]) + 0.5)
        stream = stream.astype(np.int64)
        exact = exact_round_trip(stream)
        for name, revision in arithmetics.items():
            output = exact if revision == "exact" else integer_round_trip(stream, revision)
            for channel, frequency in enumerate(chosen):
                source = stream[channel, :output.shape[1]].astype(float)
                reference = tone_response(exact[channel], frequency, first)
                if revision == "exact":
                    reference = tone_response(source, frequency, first)
                gains[name].append(abs(tone_response(output[channel], frequency, first) / reference))
                level = max(abs(tone_response(output[channel] - source, alias, first))
                            for alias in alias_frequencies(frequency) if abs(alias - frequency) > 0.5)
                aliases[name].append(level / abs(tone_response(source, frequency, first)))
        print(f"  tones {chosen[0]:.2f} to {chosen[-1]:.2f} MHz done", flush=True)
    rows = {}
    for name in arithmetics:
        gain = np.array(gains[name])
        rows[name] = (db(gain.max()) - db(gain.min()), db(max(aliases[name])))
    return rows


def noise(arithmetics, hops, rms, seed):
    """Error power against exact arithmetic for Gaussian noise, in LSB^2."""
    rng = np.random.default_rng(seed)
    length = analysis.HISTORY + HOP * hops
    stream = np.floor(rng.normal(0.0, rms, (CHANNELS, length)) + 0.5).astype(np.int64)
    exact = exact_round_trip(stream)
    first = 2 * analysis.HISTORY
    spectrum_bins = np.fft.rfftfreq(4096, 1 / SAMPLE_MHZ)
    in_band = (spectrum_bins >= BAND[0]) & (spectrum_bins <= BAND[1])
    rows = {}
    for name, revision in arithmetics.items():
        if revision == "exact":
            continue
        error = integer_round_trip(stream, revision)[:, first:] - exact[:, first:]
        usable = error.shape[1] // 4096 * 4096
        blocks = error[:, :usable].reshape(CHANNELS, -1, 4096)
        density = (np.abs(np.fft.rfft(blocks, axis=-1)) ** 2).mean(axis=(0, 1)) / 4096
        band_power = density[in_band].mean() * (BAND[1] - BAND[0]) / (SAMPLE_MHZ / 2)
        rows[name] = (error.mean(), (error ** 2).mean(), band_power)
        print(f"  noise, {name}: done", flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Measure the round trip of the bank arithmetic")
    parser.add_argument("--hops", type=int, default=1024)
    parser.add_argument("--amplitude", type=float, default=60.0)
    parser.add_argument("--noise-rms", type=float, default=20.0)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()

    arithmetics = {
        "exact": "exact",
        "present": None,
        "split first pass": revised.Revision(truncate=False),
        "revised": revised.Revision(),
    }
    print(f"round trip with {args.hops} hops per block, q = 1, r = 0, no bin zeroed", flush=True)
    tone_rows = tones(arithmetics, args.hops, args.amplitude, args.seed)
    noise_rows = noise(arithmetics, args.hops, args.noise_rms, args.seed)

    print(f"{'arithmetic':18s} {'ripple dB':>10s} {'alias dB':>9s} {'error mean':>11s} "
          f"{'error power':>12s} {'in band':>9s} {'floor dBFS':>11s}")
    for name in arithmetics:
        ripple, alias = tone_rows[name]
        if name in noise_rows:
            mean, power, band = noise_rows[name]
            floor = 10 * np.log10(power / (FULL_SCALE ** 2 / 2))
            extra = f"{mean:11.4f} {power:12.4f} {band:9.4f} {floor:11.1f}"
        else:
            extra = f"{'':11s} {'':12s} {'':9s} {'':11s}"
        print(f"{name:18s} {ripple:10.4f} {alias:9.1f} {extra}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
