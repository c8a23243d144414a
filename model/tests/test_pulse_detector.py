# Pulsed-RFI detector

import math

import numpy as np
import pytest
from scipy.stats import chi2, poisson

from station_model import analysis
from station_model.chain import CoreModel
from station_model.events import EventUnit, TriggerSettings, window_data
from station_model.flagger import Flagger, power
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
    # With S = P_1 = 8,000 the flag needs 8 (P_2 + 8,000) > 22 x 8,000.
    for second, flagged in ((14000, False), (14001, True)):
        frames = run_frames([5000, 8000, second], one_bin_settings())
        assert [f.power for f in frames] == [5000, 8000, second]
        assert [f.flagged for f in frames] == [False, False, flagged]
        assert frames[2].fast == second + 8000 and frames[2].slow == 8000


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
    expected = [reference_flags([int(powers[j][c]) for j in range(12)], 11, 8, 6)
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


@pytest.mark.parametrize("num, den", [(11, 8), (32, 27), (20, 19), (1, 1)])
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


def test_reset_ratio():
    settings = Settings()
    assert (settings.pulse_num, settings.pulse_den) == (11, 8)
    assert settings.read(0x056) == 0x080B


# Reset ratio on a long run of Gaussian noise. No flag in N decisions
# bounds the rate below 3 / N with 95 % confidence (Poisson, -ln 0.05 = 3.0).
LONG_BLOCKS = 96
BLOCK_HOPS = 4096
WARM_FRAMES = 320
LONG_DECISIONS = 194048


@pytest.fixture(scope="module")
def long_frame_powers():
    """Frame powers (8, frames) of 96 blocks of 4,096 hops, 20 ADU RMS, q = 1."""
    rng = np.random.default_rng(2026)
    history = np.zeros((CHANNELS, 192), dtype=np.int64)
    blocks = []
    for block in range(LONG_BLOCKS):
        fresh = np.rint(rng.normal(0, 20, (CHANNELS, 64 * BLOCK_HOPS))).astype(np.int64)
        stream = np.concatenate([history, fresh], axis=1)
        history = stream[:, -192:]
        hops = block * BLOCK_HOPS + np.arange(BLOCK_HOPS)
        bins = analysis.analyse(stream, hops, np.ones((CHANNELS, 8), dtype=np.int64))
        hop_power = power(bins.re, bins.im)[:, :, IN_BAND].sum(axis=2)
        blocks.append(hop_power.reshape(CHANNELS, -1, FRAME_HOPS).sum(axis=2))
        if block % 16 == 15:
            print(f"long noise run: block {block + 1} of {LONG_BLOCKS}", flush=True)
    return np.concatenate(blocks, axis=1)


def long_run_flags(frame_powers, num, den):
    """Flags of every decision after the warm-up, from the model's frame decision."""
    settings = Settings()
    settings.write(0x056, num | den << 8)
    flagger = Flagger()
    flags = []
    for j in range(frame_powers.shape[1]):
        flagger.frame_sum[:] = frame_powers[:, j]
        frames = flagger.frame_end(j, j * FRAME_HOPS >= 3, settings)
        if j >= WARM_FRAMES:
            assert all(f.fast >= 0 and f.slow >= 0 for f in frames)
            flags += [f.flagged for f in frames]
    return flags


def test_no_false_alarm_at_the_reset_ratio(long_frame_powers):
    settings = Settings()
    flags = long_run_flags(long_frame_powers, settings.pulse_num, settings.pulse_den)
    print(f"reset ratio: {sum(flags)} of {len(flags)} decisions flagged, "
          f"rate below {3 / len(flags):.1e} with 95 % confidence")
    assert len(flags) == LONG_DECISIONS
    assert sum(flags) == 0


def test_long_run_catches_the_former_ratio(long_frame_powers):
    # At 32/27 the derived rate is 2.0e-5, about four flags in this run.
    flags = long_run_flags(long_frame_powers, 32, 27)
    print(f"ratio 32/27: {sum(flags)} of {len(flags)} decisions flagged")
    assert sum(flags) >= 1


# One frame at ten times the noise power, with the trigger on the burst
BURST_FRAME = 14
BURST_THRESHOLD = 2500


def burst_events(veto):
    rng = np.random.default_rng(41)
    core = CoreModel()
    registers = {0x055: 6 | veto << 8, 0x090: 1024, 0x091: 0xFF01}
    registers.update({0x088 + b: BURST_THRESHOLD for b in range(8)})
    for index, value in registers.items():
        core.write_register(index, value)
    unit = EventUnit(TriggerSettings.from_registers(registers), continuous=True)
    flags = {}
    for w in range(6):
        samples = rng.normal(0, 100, (CHANNELS, 4096))
        first = BURST_FRAME * 1024 - 4096 * w
        if 0 <= first < 4096:
            samples[:, first:first + 1024] *= np.sqrt(10)
        result = core.process_window(4096 * w, np.clip(np.rint(samples), -2048, 2047).astype(np.int64))
        flags.update(result.frame_flags)
        unit.process(window_data(result))
    unit.finish()
    return unit, flags, core


@pytest.mark.parametrize("veto", [False, True])
def test_burst_is_flagged_and_vetoed(veto):
    unit, flags, core = burst_events(veto)
    flagged = sorted({j for (c, j), flag in flags.items() if flag})
    print(f"veto {veto}: flagged frames {flagged}, triggers {unit.counters.triggers}, "
          f"vetoed {unit.counters.vetoed}, events {len(unit.events)}")

    # every channel flags the burst frame and the next, which carry it in their sums
    assert flagged == [BURST_FRAME, BURST_FRAME + 1]
    assert all(flags[(c, BURST_FRAME)] and flags[(c, BURST_FRAME + 1)] for c in range(CHANNELS))
    assert [core.read_register(0x108 + c) for c in range(CHANNELS)] == [2] * CHANNELS
    assert unit.counters.triggers == 1
    if veto:
        assert unit.counters.vetoed == 1 and not unit.events
        assert unit.counters.register(0x102) == 1
    else:
        assert unit.counters.vetoed == 0 and len(unit.events) == 1
        assert unit.events[0].rfi == 0xFF
