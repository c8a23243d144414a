# Hilbert envelopes and beams

import math

import numpy as np
import pytest

import reference as ref
from station_model import envelope
from station_model.chain import CoreModel
from station_model.settings import Settings


def test_hilbert_formula():
    rng = np.random.default_rng(1)
    stream = rng.integers(-2047, 2048, (3, 300))
    # a full-scale step drives Q to 2 x 2047 x 4195 / 4096, past the clip
    stream[2] = np.where(np.arange(300) < 150, 2047, -2047)
    q = envelope.hilbert(stream)
    for row in range(3):
        reader = lambda j, row=row: int(stream[row, j])
        assert q[row].tolist() == [ref.hilbert(reader, s) for s in range(15, 285)]
    assert np.abs(q).max() == 4095


def test_envelope_formula():
    rng = np.random.default_rng(2)
    i_values = rng.integers(-2047, 2048, 2000)
    q_values = rng.integers(-4095, 4096, 2000)
    e = envelope.envelope(i_values, q_values)
    assert e.tolist() == [ref.envelope(int(a), int(b)) for a, b in zip(i_values, q_values)]


def test_envelope_error_bound():
    # A + 3B/8 against the magnitude: -2.77% at 45 degrees, +6.80005% at
    # tan = 3/8, so the stated figures are taken to the nearest 0.1%.
    low, high = -0.0285, 0.0685
    angles = np.linspace(0, 2 * math.pi, 7201)
    exact = np.maximum(np.abs(np.cos(angles)), np.abs(np.sin(angles)))
    exact = exact + 0.375 * np.minimum(np.abs(np.cos(angles)), np.abs(np.sin(angles)))
    assert low <= exact.min() - 1 and exact.max() - 1 <= high

    # The shifts floor B/4 and B/8, which loses up to 1.75 LSB more.
    for radius in (300, 1000, 2000, 4000):
        i_values = np.round(radius * np.cos(angles)).astype(np.int64)
        q_values = np.round(radius * np.sin(angles)).astype(np.int64)
        e = envelope.envelope(i_values, q_values)
        magnitude = np.hypot(i_values, q_values)
        error = e / magnitude - 1
        assert error.max() <= high
        assert error.min() >= low - 1.75 / magnitude[np.argmin(error)], radius


def delay_settings(align, beam):
    settings = Settings()
    for a in range(4):
        settings.write(0x060 + a, align[a])
        for b in range(8):
            settings.write(0x068 + 4 * b + a, beam[b][a])
    return settings


def run_core(settings, windows, seed=5):
    rng = np.random.default_rng(seed)
    core = CoreModel(settings)
    results = []
    for w in range(windows):
        samples = np.floor(rng.normal(0, 40, (8, 4096)) + 0.5).astype(np.int64)
        results.append(core.process_window(4096 * w, samples))
    return results


def test_hilbert_and_beams_through_the_chain():
    rng = np.random.default_rng(7)
    align = rng.integers(0, 512, 4).tolist()
    beam = rng.integers(0, 64, (8, 4)).tolist()
    results = run_core(delay_settings(align, beam), 2)
    cleaned = np.concatenate([r.cleaned for r in results], axis=1)
    index = np.concatenate([r.sample_index for r in results])
    beams = np.concatenate([r.beams for r in results], axis=1)
    settled = np.concatenate([r.beam_settled for r in results], axis=1)
    hilbert_q = np.concatenate([r.hilbert_q for r in results], axis=1)
    env_settled = np.concatenate([r.envelope_settled for r in results])

    # envelopes from the cleaned stream
    length = cleaned.shape[1]
    sums = np.zeros((4, length), dtype=np.int64)
    for n in range(15, length - 15):
        for c in range(8):
            reader = lambda j, c=c: int(cleaned[c, j])
            q = ref.hilbert(reader, n)
            if env_settled[n]:
                assert hilbert_q[c, n] == q
            sums[c // 2, n] += ref.envelope(int(cleaned[c, n]), q)

    checked = 0
    for b in range(8):
        for n in np.nonzero(settled[b])[0]:
            expected = sum(sums[a, n - align[a] - beam[b][a]] for a in range(4))
            assert beams[b, n] == expected, f"beam {b} sample {index[n]}"
            checked += 1
    assert checked > 8 * 4000


@pytest.mark.parametrize("align, beam, first", [
    ([0] * 4, [[0] * 4] * 8, [207] * 8),
    ([511] * 4, [[63] * 4] * 8, [781] * 8),
    ([0, 511, 3, 0], [[b, b, 63 - b, 0] for b in range(8)], [207 + 511 + b for b in range(8)]),
])
def test_settled_offsets(align, beam, first):
    result = run_core(delay_settings(align, beam), 1)[0]
    index = result.sample_index
    assert index[np.argmax(result.clean_settled)] == 192
    assert index[np.argmax(result.envelope_settled)] == 207
    for b in range(8):
        assert index[np.argmax(result.beam_settled[b])] == first[b]

    # The last 15 envelopes wait for the next window.
    assert not result.envelope_settled[-15:].any() and result.envelope_settled[-16]
