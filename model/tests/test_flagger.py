# Median-power RFI flagger

import numpy as np
import pytest

from station_model.chain import CoreModel
from station_model.flagger import Flagger
from station_model.settings import Settings

CHANNELS = 8
BINS = 64
IN_BAND = np.array([22 <= k <= 56 for k in range(BINS)])


class TrackerReference:
    """Median tracker, outlier test and zeroing written from the specification."""

    def __init__(self):
        self.median = {}
        self.flag_count = np.zeros((CHANNELS, BINS), dtype=np.int64)

    def hop(self, p, bad, mask, settings, settled=True):
        zero = np.zeros((CHANNELS, BINS), dtype=bool)
        used = np.zeros((CHANNELS, BINS), dtype=np.int64)
        if not settled:
            return used, zero
        floor = settings.median_floor
        for c in range(CHANNELS):
            outlier = []
            for k in range(BINS):
                power = int(p[c, k])
                if (c, k) not in self.median:
                    m = max(power, floor)
                    self.median[(c, k)] = m
                else:
                    m = self.median[(c, k)]
                    step = max(m >> settings.median_step, 1)
                    if power > m:
                        new = m + step
                    elif power < m:
                        new = m - step
                    else:
                        new = m
                    self.median[(c, k)] = min(max(new, floor), (1 << 24) - 1)
                used[c, k] = m
                outlier.append(16 * power > settings.median_ratio * m)
            broadband = sum(o and mask[c, k] for k, o in enumerate(outlier)) > settings.broadband_count
            for k in range(BINS):
                zero[c, k] = (outlier[k] and not broadband) or bool(bad[c, k]) or not mask[c, k]
        self.flag_count = np.minimum(self.flag_count + zero, 65535)
        return used, zero


def mask_of(settings):
    return np.array([[(settings.band_mask(c) >> k) & 1 for k in range(BINS)]
                     for c in range(CHANNELS)], dtype=bool)


def run_hops(flagger, settings, re, im=None, bad=None, first_hop=0):
    """Feed (H, 8, 64) bins hop by hop order; returns the flagger output."""
    re = np.asarray(re, dtype=np.int64)
    im = np.zeros_like(re) if im is None else np.asarray(im, dtype=np.int64)
    bad = np.zeros(re.shape, dtype=bool) if bad is None else bad
    hops = first_hop + np.arange(re.shape[0])
    return flagger.process(re.transpose(1, 0, 2), im.transpose(1, 0, 2),
                           bad.transpose(1, 0, 2), hops, settings)


def constant_bins(hops, value):
    return np.full((hops, CHANNELS, BINS), value, dtype=np.int64)


def test_matches_reference_on_random_powers():
    rng = np.random.default_rng(21)
    settings = Settings()
    settings.write(0x050, 3)
    settings.write(0x051, 40)
    settings.write(0x052, 90)
    settings.write(0x053, 5)
    settings.write(0x040, 0xF0F0F0F0)
    hops = 120
    scale = rng.choice([2, 30, 300], size=(hops, CHANNELS, BINS), p=[0.2, 0.7, 0.1])
    re = np.round(rng.normal(0, 1, (hops, CHANNELS, BINS)) * scale).astype(np.int64)
    im = np.round(rng.normal(0, 1, (hops, CHANNELS, BINS)) * scale).astype(np.int64)
    bad = rng.random((hops, CHANNELS, BINS)) < 0.01
    out = run_hops(Flagger(), settings, re, im, bad)

    reference = TrackerReference()
    mask = mask_of(settings)
    for m in range(hops):
        p = re[m] ** 2 + im[m] ** 2
        used, zero = reference.hop(p, bad[m], mask, settings, settled=m >= 3)
        assert np.array_equal(out.zero[:, m], zero), f"hop {m}"
        if m >= 3:
            assert np.array_equal(out.median[:, m], used), f"hop {m}"
    assert out.zero[:, 3:].any() and out.broadband[:, 3:].any()


def test_seeded_from_first_settled_power():
    settings = Settings()
    flagger = Flagger()
    values = np.zeros((6, CHANNELS, BINS), dtype=np.int64)
    values[:, 0, 30] = [900, 900, 900, 100, 50, 50]
    values[:, 0, 31] = [0, 0, 0, 3, 3, 3]
    out = run_hops(flagger, settings, values)

    # unsettled hops neither seed the tracker nor zero anything, even out of band
    assert not out.zero[:, :3].any()
    assert out.median[0, 3, 30] == 10000 and out.median[0, 3, 31] == 16
    assert not out.zero[0, 3, 30]
    assert out.median[0, 4, 30] == 10000 and out.median[0, 5, 30] == 9844
    assert flagger.median[0, 30] == 9691
    assert flagger.median[0, 31] == 16


def test_step_is_at_least_one_lsb():
    settings = Settings()
    settings.write(0x051, 1)
    flagger = Flagger()
    values = np.zeros((3 + 1 + 140, CHANNELS, BINS), dtype=np.int64)
    values[3, 0, 30] = 1
    values[4:, 0, 30] = 1000
    out = run_hops(flagger, settings, values)
    trace = out.median[0, 3:, 30].tolist()

    # M >> 6 is 0 below 64 and 1 up to 127, so the tracker climbs 1 per hop to 128
    assert trace[:129] == [1] + list(range(1, 129))
    assert trace[129:131] == [130, 132]


def test_floor_holds():
    settings = Settings()
    settings.write(0x051, 50)
    flagger = Flagger()
    values = np.zeros((400, CHANNELS, BINS), dtype=np.int64)
    values[3] = 70
    out = run_hops(flagger, settings, values)
    assert out.median[:, 3:].min() == 50
    assert (flagger.median == 50).all()


def test_power_falling_and_recovering():
    # Turn the broadband exception off so that the tracker alone decides.
    settings = Settings()
    settings.write(0x053, 127)
    flagger = Flagger()
    normal, dip = 45, 1
    recovery = 300 + 600
    re = np.concatenate([constant_bins(300, normal), constant_bins(600, dip),
                         constant_bins(1500, normal)])
    im = np.concatenate([constant_bins(300, 0), constant_bins(600, dip), constant_bins(1500, 0)])
    out = run_hops(flagger, settings, re, im)
    enabled = out.zero[:, :, IN_BAND]

    # The dip of 1,012x walks the tracker to the floor, below 2^s.
    assert (out.median[:, recovery - 1, IN_BAND] == 16).all()
    assert enabled[:, recovery].all()

    # From 16 the tracker climbs by 1 per hop to 64 (48 hops), then by at
    # least M/128 per hop to 2025/10 (148 hops), so zeroing ends by 196 hops.
    last = np.nonzero(enabled.any(axis=(0, 2)))[0].max()
    assert last < recovery + 196, f"bins still zeroed {last - recovery} hops after recovery"
    assert not enabled[:, recovery + 196:].any()


def tone_samples(length, start):
    time = start + np.arange(length)
    bins = [26.0, 33.5, 41.0, 50.25]
    out = np.zeros((CHANNELS, length), dtype=np.int64)
    for channel in range(CHANNELS):
        wave = sum(np.cos(2 * np.pi * (k + 0.5 * (channel % 2)) * time / 128 + channel) for k in bins)
        out[channel] = np.floor(30 * wave + 0.5)
    return out


def test_lowering_the_shift_by_three():
    core = CoreModel()
    for index in range(64):
        core.write_register(index, 6)
    zeroed = []
    for w in range(10):
        if w == 3:
            for index in range(64):
                core.write_register(index, 3)
        result = core.process_window(4096 * w, tone_samples(4096, 4096 * w))
        assert not result.bins_bad.any()
        zero = result.zero[:, result.hop_settled][:, :, IN_BAND]
        zeroed.append(int(zero.any(axis=(0, 2)).sum()))

    # Bin power rises 64x, so tone bins are outliers until the tracker has
    # risen 6.4x, about 120 hops at s = 6.
    assert zeroed[:3] == [0, 0, 0]
    assert zeroed[3] > 0
    assert zeroed[6:] == [0, 0, 0, 0], zeroed


def test_narrowband_tone_is_zeroed():
    rng = np.random.default_rng(8)
    core = CoreModel()
    for index in range(64):
        core.write_register(index, 3)
    tone_bin = 40
    for w in range(3):
        samples = np.floor(rng.normal(0, 30, (CHANNELS, 4096)) + 0.5).astype(np.int64)
        if w == 2:
            time = 4096 * w + np.arange(4096)
            samples[2] += np.floor(200 * np.cos(2 * np.pi * tone_bin * time / 128) + 0.5).astype(np.int64)
        result = core.process_window(4096 * w, samples)
    zero = result.zero
    assert zero[2, :, tone_bin].all()
    assert not result.flagger.broadband[2].any()

    # the tone drops by more than 40 dB in the cleaned channel
    settled = result.clean_settled
    spectrum = np.abs(np.fft.rfft(result.cleaned[2, settled][-2048:]))
    assert spectrum[tone_bin * 16] < 0.01 * 200 * 2048 / 2


def test_broadband_pulse_at_full_scale_is_kept():
    settings = Settings()
    flagger = Flagger()
    quiet = constant_bins(40, 20)
    pulse = constant_bins(1, 2047)
    out = run_hops(flagger, settings, np.concatenate([quiet, pulse, quiet]),
                   np.concatenate([quiet, pulse, quiet]))
    hop = 40
    assert out.outlier[:, hop][:, IN_BAND].all()
    assert out.broadband[:, hop].all()
    assert np.array_equal(out.zero[:, hop], np.broadcast_to(~IN_BAND, (CHANNELS, BINS)))

    # one fewer outlier than the count plus one is still narrowband
    settings.write(0x053, 35)
    out = run_hops(Flagger(), settings, np.concatenate([quiet, pulse]), np.concatenate([quiet, pulse]))
    assert not out.broadband[:, hop].any() and out.zero[:, hop][:, IN_BAND].all()


def test_broadband_impulse_through_the_chain():
    rng = np.random.default_rng(4)
    core = CoreModel()
    for index in range(64):
        core.write_register(index, 3)
    samples = np.floor(rng.normal(0, 30, (CHANNELS, 4096)) + 0.5).astype(np.int64)
    core.process_window(0, samples)
    samples = np.floor(rng.normal(0, 30, (CHANNELS, 4096)) + 0.5).astype(np.int64)
    samples[:, 2000] = 2047
    result = core.process_window(4096, samples)

    # Hops 32 and 33 hold the impulse near the centre of the prototype.
    for m in (32, 33):
        assert result.flagger.broadband[:, m].all()
        assert not (result.zero[:, m][:, IN_BAND] & ~result.bins_bad[:, m][:, IN_BAND]).any()


def test_band_mask_and_bad_flag():
    settings = Settings()
    settings.write(0x040 + 2 * 5, 0x0000FFFF)
    settings.write(0x041 + 2 * 5, 0x00000001)
    values = constant_bins(8, 30)
    bad = np.zeros(values.shape, dtype=bool)
    bad[5, 1, 40] = True
    bad[1, 6, 22] = True
    out = run_hops(Flagger(), settings, values, values, bad)
    for m in range(8):
        for c in range(CHANNELS):
            mask = (settings.band_mask(c) >> np.arange(BINS)) & 1
            expected = (mask == 0) | bad[m, c]
            if m < 3:
                expected[:] = False
            assert np.array_equal(out.zero[c, m], expected), f"channel {c} hop {m}"
    assert np.array_equal(out.re[1, 5], np.where(out.zero[1, 5], 0, values[5, 1]))


def test_flag_counters_and_integrated_power():
    settings = Settings()
    settings.write(0x054, 2)
    core = CoreModel(settings)
    flagger = core.flagger
    values = np.zeros((3 + 9, CHANNELS, BINS), dtype=np.int64)
    values[:, 0, 30] = 300
    values[3:, 0, 31] = np.arange(9) * 100
    run_hops(flagger, settings, values)

    # nine settled hops: out-of-band bins zeroed nine times, in-band never
    assert core.read_register(0x200 + 0) == 9
    assert core.read_register(0x200 + 30) == 0

    # two periods of four settled hops have completed, the second is read
    p31 = [(100 * k) ** 2 >> 8 for k in range(9)]
    assert core.read_register(0x400 + 31) == sum(p31[4:8])
    assert core.read_register(0x400 + 30) == 4 * (90000 >> 8)

    # the counter saturates
    flagger.flag_count[0, 0] = 65534
    run_hops(flagger, settings, values[:3], first_hop=20)
    assert core.read_register(0x200 + 0) == 65535

    # the clear command clears counters and restarts the period
    core.write_register(0x093, 1)
    assert core.read_register(0x200) == 0 and core.read_register(0x400 + 30) == 0
    run_hops(flagger, settings, values[:3], first_hop=30)
    assert core.read_register(0x400 + 30) == 0
    run_hops(flagger, settings, values[:1], first_hop=33)
    assert core.read_register(0x400 + 30) == 4 * (90000 >> 8)


def test_clear_command_and_register_fields():
    core = CoreModel()
    core.flagger.rfi_frames[:] = 5
    core.write_register(0x093, 1)
    assert [core.read_register(0x108 + c) for c in range(CHANNELS)] == [0] * CHANNELS

    # writes keep only the defined bits
    for index, value in ((0x050, 0xF), (0x051, 0xFFFFFF), (0x052, 0xFF), (0x053, 0x7F),
                         (0x055, 0x10F), (0x000, 0x7F), (0x060, 0x1FF), (0x068, 0x3F)):
        core.write_register(index, 0xFFFFFFFF)
        assert core.read_register(index) == value, hex(index)
