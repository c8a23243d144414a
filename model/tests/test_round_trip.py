# Analysis and synthesis round trip

import os
import re
import subprocess
import sys

import numpy as np
import pytest

from station_model.chain import CoreModel
from station_model.settings import Settings

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WINDOW = 4096


@pytest.fixture(scope="module")
def figures():
    """Latency, ripple, alias and side-tap levels printed by coeffs/figures.py."""
    run = subprocess.run([sys.executable, os.path.join(ROOT, "coeffs", "figures.py")],
                         capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stdout + run.stderr
    patterns = {
        "latency": r"latency: (\d+) samples",
        "ripple": r"in-band ripple\s+: ([0-9.]+) dB",
        "alias": r"alias level in band\s+: (-[0-9.]+) dB",
        "side": r"largest tap other than the main\s+: (-[0-9.]+) dB",
    }
    values = {}
    for name, pattern in patterns.items():
        found = re.search(pattern, run.stdout)
        assert found, f"figures.py printed no {name} line"
        values[name] = float(found.group(1))
    return values


def transparent():
    # every bin enabled, q = 1 and r = 0, and any outlier makes the hop broadband
    settings = Settings()
    for channel in range(8):
        settings.write(0x040 + 2 * channel, 0xFFFFFFFF)
        settings.write(0x041 + 2 * channel, 0xFFFFFFFF)
    settings.write(0x053, 0)
    return settings


def run_windows(samples):
    core = CoreModel(transparent())
    results = []
    for w in range(samples.shape[1] // WINDOW):
        results.append(core.process_window(WINDOW * w, samples[:, WINDOW * w:WINDOW * (w + 1)]))
    return results


def errors(results, samples):
    error = []
    for result in results:
        settled = result.clean_settled & (result.sample_index < samples.shape[1])
        index = result.sample_index[settled]
        assert not result.zero[:, result.hop_settled].any()
        assert not result.bins_bad.any()
        error.append(result.cleaned[:, settled] - samples[:, index])
    return np.concatenate(error, axis=1)


def test_tones_reproduce_the_input(figures):
    # A bin-centred tone of amplitude A gives requantized bins near 27 A at
    # q = 1, so 60 stays clear of the 2047 clip that ends the unity round trip.
    amplitude = 60
    time = np.arange(2 * WINDOW)
    freqs = [30.5, 36.0, 42.2, 48.9, 55.0, 61.7, 70.3, 79.5]
    samples = np.array([np.floor(amplitude * np.cos(2 * np.pi * f / 180.0 * time + 0.7 * c) + 0.5)
                        for c, f in enumerate(freqs)], dtype=np.int64)
    results = run_windows(samples)
    error = errors(results, samples)

    gain = 10 ** (figures["ripple"] / 20) - 1
    alias = 63 * 10 ** (figures["alias"] / 20)
    bound = amplitude * (gain + alias) + 2.0
    rms = np.sqrt((error ** 2).mean())
    print(f"tone round trip: max {np.abs(error).max()} LSB, rms {rms:.3f} LSB, bound {bound:.2f}")
    assert np.abs(error).max() <= bound
    assert rms < 0.5


def test_impulses_reproduce_the_input(figures):
    amplitude = 400
    samples = np.zeros((8, WINDOW), dtype=np.int64)
    positions = [700, 1201, 1966, 2543, 3131]
    for channel in range(8):
        for number, position in enumerate(positions):
            samples[channel, position + 3 * channel] = amplitude if number % 2 else -amplitude
    result = run_windows(samples)[0]

    # the peak lands at the stated latency
    assert figures["latency"] == 192
    for channel in range(8):
        for position in positions:
            s = position + 3 * channel
            item = s + int(figures["latency"]) - result.run_offset
            assert result.sample_index[item] == s
            near = result.cleaned[channel, item - 20:item + 21]
            assert int(np.argmax(np.abs(near))) == 20

    # Every other output sample sees one side tap of the round trip and the roundings.
    error = errors([result], samples)
    bound = amplitude * 10 ** (figures["side"] / 20) + 1.5
    print(f"impulse round trip: max {np.abs(error).max()} LSB, bound {bound:.2f}")
    assert np.abs(error).max() <= bound
