#!/usr/bin/env python3
# Reference model round-trip self-check
import sys

import numpy as np

from station_model.analysis import forward_fft
from station_model.chain import CoreModel
from station_model.settings import Settings

results = []


def check(name, ok, detail):
    results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def transparent_settings():
    # Enable every bin and let no narrowband outlier be zeroed
    settings = Settings()
    for channel in range(8):
        settings.write(0x040 + 2 * channel, 0xFFFFFFFF)
        settings.write(0x041 + 2 * channel, 0xFFFFFFFF)
    settings.write(0x053, 0)
    return settings


def expected(result, samples):
    index = result.sample_index
    inside = (index >= 0) & (index < samples.shape[1])
    return np.where(inside, samples[:, np.clip(index, 0, samples.shape[1] - 1)], 0)


def main():
    rng = np.random.default_rng(7)

    # Compare the two-pass FFT with a floating-point DFT
    print("selfcheck: FFT", flush=True)
    a_re = rng.integers(-2047, 2048, (16, 128))
    a_im = rng.integers(-2047, 2048, (16, 128))
    _, _, (z_re, z_im) = forward_fft(a_re, a_im)
    reference = np.fft.fft(a_re + 1j * a_im, axis=-1)
    error = max(np.abs(z_re - reference.real).max(), np.abs(z_im - reference.imag).max())
    check("FFT against the DFT", error <= 12, f"max error {error:.2f} LSB")

    # Impulses in every channel, at several phases of the hop
    print("selfcheck: impulse round trip", flush=True)
    samples = np.zeros((8, 4096), dtype=np.int64)
    positions = [1000, 1617, 2063, 3001]
    for channel in range(8):
        for number, position in enumerate(positions):
            samples[channel, position + channel] = 400 if number % 2 == 0 else -400
    result = CoreModel(transparent_settings()).process_window(0, samples)
    error = (result.cleaned - expected(result, samples))[:, result.clean_settled]
    peaks = result.cleaned[:, np.isin(result.sample_index, positions)]
    check("no bin zeroed or bad", not result.zero[:, result.hop_settled].any()
          and not result.bins_bad.any(), "transparent settings")
    # The dropped Nyquist bin takes about 0.9% of an impulse, so allow 5 LSB.
    check("impulse round trip", np.abs(error).max() <= 5,
          f"max error {np.abs(error).max()} LSB at amplitude 400, rms {np.sqrt((error ** 2).mean()):.3f}")
    check("impulse peak", np.abs(np.abs(result.cleaned[0, result.sample_index == 1000]) - 400).max() <= 4,
          f"c[1000] = {int(result.cleaned[0, result.sample_index == 1000][0])}")

    # In-band tones, small enough that no bin clips at q = 1
    print("selfcheck: tone round trip", flush=True)
    time = np.arange(4096)
    freqs = [32.0, 45.5, 55.0, 67.3, 78.0, 40.0, 60.0, 75.0]
    samples = np.array([np.floor(60 * np.cos(2 * np.pi * f / 180.0 * time + c) + 0.5)
                        for c, f in enumerate(freqs)], dtype=np.int64)
    result = CoreModel(transparent_settings()).process_window(0, samples)
    error = (result.cleaned - expected(result, samples))[:, result.clean_settled]
    rms = np.sqrt((error ** 2).mean())
    check("tone round trip", np.abs(error).max() <= 2 and rms < 0.4,
          f"max error {np.abs(error).max()} LSB, rms {rms:.3f} LSB at amplitude 60")

    # Check every phase of the overlap-add on its own
    phase = (result.sample_index[result.clean_settled] + 192) % 64
    worst = max(np.sqrt((error[:, phase == i] ** 2).mean()) for i in range(64))
    check("tone round trip per phase", worst < 0.6, f"worst phase rms {worst:.3f} LSB")
    settled = result.envelope_settled
    ratio = result.envelopes[:, settled] / 60.0
    # At the worst angle the envelope loses 2.8 % and 1.625 LSB of truncation,
    # and I and Q each carry about 1 LSB of round-trip error, so 0.91 is the floor.
    check("tone envelope", ratio.min() > 0.91 and ratio.max() < 1.09,
          f"envelope / amplitude {ratio.min():.3f} to {ratio.max():.3f}")

    # Two contiguous short windows against one long one
    print("selfcheck: run continuation", flush=True)
    samples = rng.integers(-200, 201, (8, 2048))
    whole = CoreModel(transparent_settings()).process_window(4096, samples)
    model = CoreModel(transparent_settings())
    first = model.process_window(4096, samples[:, :1024])
    second = model.process_window(4096 + 1024, samples[:, 1024:])
    same = (np.array_equal(np.concatenate([first.cleaned, second.cleaned], axis=1), whole.cleaned)
            and second.run_offset == 1024 and not second.new_run)
    check("streaming across windows", same, "two 1,024-sample windows equal one of 2,048")
    beams_equal = np.array_equal(second.beams[:, :-15], whole.beams[:, 1024:-15])
    check("beam history across windows", beams_equal, "beam sums of the second window")
    third = model.process_window(0, samples[:, :1024])
    check("new run on a tag jump", third.new_run and third.run_offset == 0, "tag 0 after 5,120")

    # Deterministic results
    again = CoreModel(transparent_settings()).process_window(4096, samples)
    check("deterministic", np.array_equal(again.cleaned, whole.cleaned)
          and np.array_equal(again.beams, whole.beams), "same input, same output")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
