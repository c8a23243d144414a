#!/usr/bin/env python3
# Filter bank figures from the committed tables
import os
import sys

import numpy as np

HERE = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
TAPS = 256
HOP = 64
POINTS = 128
BIN_MHZ = 1.40625
SAMPLE_MHZ = 180.0
LATENCY = 192
# outputs depend on inputs up to 63 samples after the main tap minus 192
EARLY = HOP
BAND_MHZ = (30.0, 80.0)
CENTRE = np.arange(TAPS) - (TAPS - 1) / 2.0

results = []


def check(name, ok, detail):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def db(value):
    return 20 * np.log10(np.maximum(np.abs(value), 1e-300))


def load(name, length):
    path = os.path.join(HERE, name)
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines[0].startswith("#") or "gen_coeffs.py" not in lines[0]:
        raise SystemExit(f"figures: {path} has no generated-file title line")
    values = np.array([int(v) for v in lines[1:]], dtype=np.int64)
    if len(values) != length:
        raise SystemExit(f"figures: {path} holds {len(values)} values, expected {length}")
    return values


def response(taps, bins):
    return np.cos(2 * np.pi * np.outer(np.asarray(bins) / POINTS, CENTRE)) @ taps


def prototype_figures(name, taps):
    """Print the shape of a prototype against the bin spacing."""
    bins = np.linspace(0, POINTS / 2, 32769)
    magnitude = np.abs(response(taps.astype(float), bins)) / abs(taps.sum())
    quarter = magnitude[bins <= 0.25]
    stop = magnitude[bins >= 1.5]
    half_power = bins[np.argmax(magnitude < 10 ** (-3 / 20))]
    print(f"{name} prototype")
    print(f"  passband ripple, |f| <= 0.25 bin : {db(quarter.max()) - db(quarter.min()):.3f} dB")
    print(f"  gain at the channel edge, 0.5 bin : {db(magnitude[np.argmin(abs(bins - 0.5))]):.2f} dB")
    print(f"  -3 dB half width                  : {half_power:.3f} bin ({half_power * BIN_MHZ:.3f} MHz)")
    print(f"  gain at 1 bin                     : {db(magnitude[np.argmin(abs(bins - 1.0))]):.2f} dB")
    print(f"  stopband from 1.5 bins            : {-db(stop.max()):.2f} dB attenuation")
    return bins, magnitude


def round_trip(analysis, synthesis):
    """Linear round trip with exact arithmetic and the Nyquist bin dropped.

    Returns t[i, d + EARLY], the weight of x[P - d] in output P = 64 M + i,
    for d from -EARLY.
    """
    h = analysis.astype(float)
    g = synthesis.astype(float)
    span = EARLY + TAPS + 3 * HOP
    weights = np.zeros((HOP, span))
    alternate = (-1.0) ** np.arange(POINTS)
    for i in range(HOP):
        # z_(M-r)[n] as a function of the input, for n = (i + 64 r) mod 128
        for r in range(4):
            n = (i + HOP * r) % POINTS
            # u_(M-r)[n'] = (h[n'] x[P - 192 - 64 r + n' - i] + h[n'+128] x[.. + 128]) / 2^17
            u_weight = np.zeros((POINTS, span))
            for n_prime in range(POINTS):
                for half in (0, 1):
                    offset = EARLY + HOP * r + 192 + i - n_prime - 128 * half
                    assert offset >= 0, "round-trip tap before the first stored delay"
                    u_weight[n_prime, offset] += h[n_prime + 128 * half] / 2 ** 17
            nyquist = alternate @ u_weight / POINTS
            z_weight = 256 * (u_weight[n] - alternate[n] * nyquist)
            weights[i] += g[i + HOP * r] * z_weight / 2 ** 25
    return weights


def alias_transfers(weights, freqs_mhz):
    """A_l(f) for l = 0 .. 63, moving input frequency f to f + l fs/64."""
    delays = np.arange(weights.shape[1]) - EARLY
    spectra = np.exp(-2j * np.pi * np.outer(freqs_mhz / SAMPLE_MHZ, delays)) @ weights.T
    return np.fft.fft(spectra, axis=1) / HOP


def first_pass_bound(part, shift):
    """Largest component of Y when every A component is at most part."""
    q = np.arange(16)
    k_sum = (np.abs(np.floor(2 ** 14 * np.cos(2 * np.pi * q / 16) + 0.5))
             + np.abs(np.floor(2 ** 14 * np.sin(2 * np.pi * q / 16) + 0.5)))
    # K16[0] products are exact only when the shift is 14
    return max(sum(part * k_sum[b * c] / 2 ** shift + (0.5 if b * c or shift != 14 else 0)
                   for b in range(4)) for c in range(4))


def stage_widths():
    """Worst-case magnitude of each FFT and IFFT stage, per component."""
    rows = []

    # Analysis: |u| <= 2047, every input free
    u_max = 2047
    error_first = 3 * np.sqrt(0.5)
    error_twiddle = error_first + np.sqrt(0.5)
    error_output = 8 * error_twiddle + 3 * np.sqrt(0.5)
    rows.append(("FFT first pass Y", first_pass_bound(4 * u_max, 14), 17))
    rows.append(("FFT twiddle Y'", 16 * np.sqrt(2) * u_max + error_twiddle, 17))
    rows.append(("FFT output Z", POINTS * np.sqrt(2) * u_max + error_output, 20))
    separated = 2 * (POINTS * u_max + error_output)
    rows.append(("2H, 2V", separated, 20))
    rows.append(("requantized r, q = 1", separated / 4, 18))

    # Synthesis: |b| <= 2047, r = 0
    bin_max = 2047 * 128
    packed = 2 * bin_max
    rows.append(("restored bin b 2^7", bin_max, 19))
    rows.append(("packed Zs", packed, 20))
    rows.append(("IFFT first pass before clipping", first_pass_bound(4 * packed, 19), 17))
    rows.append(("IFFT twiddle before clipping", np.sqrt(2) * 65535 + 0.5, 17))
    rows.append(("IFFT output before clipping", 8 * np.sqrt(2) * 65535 + 1.5, 18))
    return rows


def bits_signed(value):
    return int(np.ceil(np.log2(np.floor(value) + 1))) + 1


def main():
    analysis = load("analysis_taps.txt", TAPS)
    synthesis = load("synthesis_taps.txt", TAPS)
    hilbert = load("hilbert_taps.txt", 8)

    # Table limits
    pair = np.abs(analysis[:128]) + np.abs(analysis[128:])
    check("analysis headroom", pair.max() <= 131072, f"max |h[n]| + |h[n+128]| = {pair.max()}")
    check("18-bit taps", max(np.abs(analysis).max(), np.abs(synthesis).max()) <= 131071,
          f"max |h| = {np.abs(analysis).max()}, max |g| = {np.abs(synthesis).max()}")
    check("linear phase", np.array_equal(analysis, analysis[::-1])
          and np.array_equal(synthesis, synthesis[::-1]), "h and g symmetric")

    # Prototype shapes
    bins, h_mag = prototype_figures("Analysis", analysis)
    _, g_mag = prototype_figures("Synthesis", synthesis)
    product = g_mag * h_mag
    worst = 0.0
    for shift in (-6, -4, -2, 2, 4, 6):
        moved = np.interp(np.abs(bins + shift), bins, h_mag, right=h_mag[-1])
        worst = max(worst, (g_mag * moved).max() / product.max())
    print(f"  alias of one bin alone           : {db(worst):.2f} dB (g(f) h(f + 2l bins), l != 0)")

    # Reconstruction conditions per phase
    gain = np.array([sum(int(synthesis[i + HOP * r]) * int(analysis[i + HOP * r]) for r in range(4))
                     for i in range(HOP)])
    echo = np.array([[int(synthesis[i]) * int(analysis[i + 128])
                      + int(synthesis[i + 64]) * int(analysis[i + 192]),
                      int(synthesis[i + 128]) * int(analysis[i])
                      + int(synthesis[i + 192]) * int(analysis[i + 64])] for i in range(HOP)])
    gain_error = np.abs(gain / 2.0 ** 34 - 1).max()
    echo_level = np.abs(echo).max() / 2.0 ** 34
    check("unity gain per phase", gain_error < 1e-4, f"max |sum g h / 2^34 - 1| = {gain_error:.2e}")
    check("echo at +-128", echo_level < 1e-4, f"{db(echo_level):.1f} dB")

    # Round trip as a periodically time-varying system
    print("Round trip, q = 1 and r = 0, no bin zeroed, exact arithmetic", flush=True)
    weights = round_trip(analysis, synthesis)
    main_tap = int(np.argmax(np.abs(weights.mean(axis=0)))) - EARLY
    check("latency", main_tap == LATENCY, f"{main_tap} samples")
    others = np.abs(np.delete(weights, EARLY + main_tap, axis=1)).max()
    print(f"  largest tap other than the main   : {db(others):.1f} dB")
    print(f"  echo at -128 and +128 samples     : {db(np.abs(weights[:, EARLY + main_tap - 128]).max()):.1f} dB, "
          f"{db(np.abs(weights[:, EARLY + main_tap + 128]).max()):.1f} dB")
    freqs = np.linspace(*BAND_MHZ, 501)
    transfers = alias_transfers(weights, freqs)
    through = np.abs(transfers[:, 0])
    ripple = db(through.max()) - db(through.min())
    aliases = np.abs(transfers[:, 1:]).max()
    print(f"  gain in band                      : {db(through.min()):+.5f} to {db(through.max()):+.5f} dB")
    print(f"  in-band ripple                    : {ripple:.5f} dB peak to peak")
    print(f"  alias level in band               : {db(aliases):.1f} dB")
    check("in-band ripple", ripple < 0.01, f"{ripple:.2e} dB")
    check("in-band alias", aliases < 10 ** (-60 / 20), f"{db(aliases):.1f} dB")

    # Hilbert response
    freqs = np.linspace(*BAND_MHZ, 2001) / SAMPLE_MHZ
    odd = np.arange(1, 16, 2)
    gain = 2 * np.sin(2 * np.pi * np.outer(freqs, odd)) @ hilbert / 4096
    print("Hilbert filter")
    print(f"  taps C[1..15]                     : {' '.join(str(v) for v in hilbert)}")
    print(f"  gain 30 to 80 MHz                 : {gain.min():.5f} to {gain.max():.5f}")
    check("Hilbert ripple", np.abs(gain - 1).max() < 0.01, f"max |gain - 1| = {np.abs(gain - 1).max():.4f}")

    # Word widths
    print("Worst-case widths, every input at full scale")
    for name, value, width in stage_widths():
        need = bits_signed(value)
        clipped = " (clipped)" if need > width else ""
        print(f"  {name:34s}: {value:12.0f}, {need} bits signed, held in {width}{clipped}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
