# Pulsed-RFI detector

import math

import numpy as np
import pytest
from scipy.stats import chi2, poisson

from station_model.chain import CoreModel
from station_model.flagger import Flagger
from station_model.settings import Settings

CHANNELS = 8
BINS = 64
FRAME_HOPS = 16
IN_BAND = np.array([22 <= k <= 56 for k in range(BINS)])


def frame_bins(power):
    """16 hops of one bin whose p values add up to exactly power."""
    values = []
    remaining = power
    for _ in range(2 * FRAME_HOPS):
        value = min(math.isqrt(remaining), 2047)
        values.append(value)
        remaining -= value * value
    assert remaining == 0, f"cannot place frame power {power}"
    return np.array(values[0::2]), np.array(values[1::2])


def one_bin_settings():
    settings = Settings()
    for channel in range(CHANNELS):
        settings.write(0x040 + 2 * channel, 1 << 30)
        settings.write(0x041 + 2 * channel, 0)
    return settings


def run_frames(powers, settings, flagger=None, first_frame=0):
    """Feed whole frames with the given channel-0 powers; returns the Frame records."""
    flagger = flagger or Flagger()
    hops = FRAME_HOPS * len(powers)
    re = np.zeros((CHANNELS, hops, BINS), dtype=np.int64)
    im = np.zeros_like(re)
    for j, power in enumerate(powers):
        re[0, FRAME_HOPS * j:FRAME_HOPS * (j + 1), 30], im[0, FRAME_HOPS * j:FRAME_HOPS * (j + 1), 30] = frame_bins(power)
    out = flagger.process(re, im, np.zeros(re.shape, dtype=bool),
                          FRAME_HOPS * first_frame + np.arange(hops), settings)
    return [f for f in out.frames if f.channel == 0]


def reference_flags(powers, num, den, shift):
    """Flags of frames 0.. of a run that starts after a reset."""
    flags, slow = [], None
    for j, power in enumerate(powers):
        if j == 0:
            flags.append(False)
            continue
        if slow is None:
            flags.append(False)
            slow = power
            continue
        flags.append(den * (power + powers[j - 1]) > 2 * num * slow)
        slow = slow + ((power - slow) >> shift)
    return flags


def test_edge_of_the_default_ratio():
    # With S = P_1 = 27,000 the flag needs 27 (P_2 + 27,000) > 64 x 27,000.
    for second, flagged in ((37000, False), (37001, True)):
        frames = run_frames([5000, 27000, second], one_bin_settings())
        assert [f.power for f in frames] == [5000, 27000, second]
        assert [f.flagged for f in frames] == [False, False, flagged]
        assert frames[2].fast == second + 27000 and frames[2].slow == 27000


def test_quiet_sky_is_never_flagged():
    frames = run_frames([40000] * 12, one_bin_settings())
    assert not any(f.flagged for f in frames)
    assert all(f.slow in (-1, 40000) for f in frames)


def test_matches_reference_on_random_powers():
    rng = np.random.default_rng(9)
    powers = [int(p) for p in rng.integers(20000, 60000, 60)]
    powers[20] = 200000
    powers[41] = 1000
    for num, den, shift in ((32, 27, 6), (20, 19, 2), (1, 1, 0), (3, 1, 4)):
        settings = one_bin_settings()
        settings.write(0x055, shift)
        settings.write(0x056, num | den << 8)
        frames = run_frames(powers, settings)
        assert [f.flagged for f in frames] == reference_flags(powers, num, den, shift)


def test_slow_power_update_rounds_down():
    settings = one_bin_settings()
    frames = run_frames([0, 6400, 6399, 6399, 6400 + 128], settings)
    # (6399 - 6400) >> 6 is -1, so S steps down by one
    assert [f.slow for f in frames] == [-1, -1, 6400, 6399, 6399]


def test_seeding_and_runs():
    settings = one_bin_settings()
    flagger = Flagger()

    # frame 0 holds unsettled hops, frame 1 seeds S and has no fast power
    frames = run_frames([10 ** 6, 30000, 30000], settings, flagger)
    assert [f.settled for f in frames] == [False, True, True]
    assert frames[1].slow == -1 and frames[1].fast == -1 and not frames[1].flagged
    assert frames[2].slow == 30000

    # A new run restarts the frame sums, but S is kept.
    flagger.new_run()
    frames = run_frames([90000, 30000, 30000], settings, flagger)
    assert frames[1].fast == -1 and frames[1].slow == 30000 and not frames[1].flagged
    assert frames[2].fast == 60000 and frames[2].slow == 30000

    # a core reset seeds again from the first settled frame
    frames = run_frames([0, 100000, 100000], settings)
    assert not any(f.flagged for f in frames)


def test_spark_early_in_a_frame():
    rng = np.random.default_rng(12)
    core = CoreModel()
    for index in range(64):
        core.write_register(index, 4)
    spark = 9 * 1024 + 10
    powers = {}
    for w in range(3):
        samples = np.floor(rng.normal(0, 60, (CHANNELS, 4096)) + 0.5).astype(np.int64)
        if w == 2:
            samples[:, spark - 8192] = 2047
        result = core.process_window(4096 * w, samples)

        # frame powers from the bins, over the enabled bins
        p = result.bins_re.astype(np.int64) ** 2 + result.bins_im.astype(np.int64) ** 2
        for h, m in enumerate(result.hops):
            j = int(m) // FRAME_HOPS
            powers[j] = powers.get(j, 0) + p[:, h][:, IN_BAND].sum(axis=1)
        for frame in result.frames:
            assert frame.power == powers[frame.index][frame.channel]
    flags = {(f.channel, f.index): f.flagged for f in result.frames}

    # Every hop that sees the spark lies in frame 9.
    expected = [reference_flags([int(powers[j][c]) for j in range(12)], 32, 27, 6)
                for c in range(CHANNELS)]
    for c in range(CHANNELS):
        assert flags[(c, 9)] and not flags[(c, 8)]
        for j in (8, 9, 10, 11):
            assert flags[(c, j)] == expected[c][j]
    assert [core.read_register(0x108 + c) for c in range(CHANNELS)] == \
        [sum(expected[c]) for c in range(CHANNELS)]


@pytest.fixture(scope="module")
def noise_bins():
    """Bins of 40 windows of white Gaussian noise, sigma 100, q = 4."""
    rng = np.random.default_rng(2024)
    core = CoreModel()
    for index in range(64):
        core.write_register(index, 4)
    blocks = []
    for w in range(40):
        samples = np.floor(rng.normal(0, 100, (CHANNELS, 4096)) + 0.5).astype(np.int64)
        result = core.process_window(4096 * w, samples)
        assert not result.bins_bad.any()
        blocks.append((result.bins_re, result.bins_im, result.bins_bad, result.hops))
    return blocks


def noise_flags(blocks, num, den):
    settings = Settings()
    settings.write(0x056, num | den << 8)
    flagger = Flagger()

    # Settle S on a first pass, so that the seed frame's own error has gone.
    for re, im, bad, hops in blocks:
        flagger.process(re, im, bad, hops, settings)
    flagger.new_run()
    frames = []
    for re, im, bad, hops in blocks:
        frames += flagger.process(re, im, bad, hops, settings).frames
    return [f.flagged for f in frames if f.fast >= 0 and f.slow >= 0]


# False-alarm rate on Gaussian noise.
#
# White noise of N real samples carries N real degrees of freedom spread
# evenly over the 64 bins of the band, so the 35 enabled bins hold
# 35/64 of them. The fast power covers two frames, 2,048 samples, so it is
# close to chi-square with nu = 2,048 x 35 / 64 = 1,120 degrees of freedom
# and mean 2 S. The slow average over 2^6 frames varies by 0.5% against
# the 4.2% of the fast power, so it is taken as exact. A frame is flagged
# when fast / (2 S) > num / den, with probability chi2.sf(nu num / den, nu).
NU = 2048 * 35 // 64


@pytest.mark.parametrize("num, den", [(32, 27), (20, 19), (1, 1)])
def test_false_alarm_rate_on_noise(noise_bins, num, den):
    flags = noise_flags(noise_bins, num, den)
    count, trials = sum(flags), len(flags)
    rate = chi2.sf(NU * num / den, NU)
    print(f"ratio {num}/{den}: {count} of {trials} frames flagged, derived rate {rate:.2e}")
    if rate * trials < 1:
        # Allow ten times the derived rate and a one-in-a-million tail.
        assert count <= poisson.ppf(1 - 1e-6, 10 * rate * trials)
    else:
        # Neighbouring fast powers share a frame, which doubles the variance.
        sigma = math.sqrt(2 * trials * rate * (1 - rate))
        assert abs(count - rate * trials) <= 5 * sigma, (count, rate * trials)
