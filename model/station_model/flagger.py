# Median-power RFI flagger and pulsed-RFI detector

from dataclasses import dataclass

import numpy as np

CHANNELS = 8
BINS = 64
FRAME_HOPS = 16
SETTLED_HOP = 3
MEDIAN_MAX = (1 << 24) - 1
COUNT_MAX = (1 << 16) - 1


def band_masks(settings):
    return np.array([[(settings.band_mask(c) >> k) & 1 for k in range(BINS)]
                     for c in range(CHANNELS)], dtype=bool)


def power(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return re * re + im * im


@dataclass
class Frame:
    channel: int
    index: int          # frame number from the run start
    settled: bool
    power: int
    fast: int           # P_j + P_(j-1), or -1 when undefined
    slow: int           # S before the update, or -1 before seeding
    flagged: bool


@dataclass
class FlaggerOutput:
    power: np.ndarray       # (8, H, 64)
    median: np.ndarray      # tracker value used by the outlier test (8, H, 64)
    outlier: np.ndarray     # (8, H, 64) bool
    broadband: np.ndarray   # (8, H) bool
    zero: np.ndarray        # (8, H, 64) bool
    re: np.ndarray          # cleaned bins (8, H, 64)
    im: np.ndarray
    frames: list            # Frame for every frame that ended in the block


class Flagger:
    """Flagger state of all channels from one core reset."""

    def __init__(self):
        self.median = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.seeded = np.zeros(CHANNELS, dtype=bool)
        self.slow = np.zeros(CHANNELS, dtype=np.int64)
        self.slow_seeded = np.zeros(CHANNELS, dtype=bool)
        self.clear_counters()
        self.new_run()

    def clear_counters(self):
        self.flag_count = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.integrated = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.integration_sum = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.integration_hops = 0
        self.rfi_frames = np.zeros(CHANNELS, dtype=np.int64)

    def new_run(self):
        self.frame_sum = np.zeros(CHANNELS, dtype=np.int64)
        self.previous_power = None

    # narrowband test and tracker update of one settled hop
    def settled_hop(self, p, bad, mask, settings):
        floor = settings.median_floor
        seed = np.maximum(p, floor)
        median = np.where(self.seeded[:, None], self.median, seed)
        outlier = 16 * p > settings.median_ratio * median
        broadband = (outlier & mask).sum(axis=1) > settings.broadband_count
        zero = (outlier & ~broadband[:, None]) | bad | ~mask

        # Step by at least one LSB so that a tracker below 2^s can still move.
        step = np.maximum(median >> settings.median_step, 1)
        moved = median + np.where(p > median, step, 0) - np.where(p < median, step, 0)
        updated = np.clip(moved, floor, MEDIAN_MAX)
        self.median = np.where(self.seeded[:, None], updated, np.clip(seed, floor, MEDIAN_MAX))
        self.seeded[:] = True

        # counters
        self.flag_count = np.minimum(self.flag_count + zero, COUNT_MAX)
        self.integration_sum += p >> 8
        self.integration_hops += 1
        if self.integration_hops >= 1 << settings.integration:
            self.integrated = self.integration_sum.copy()
            self.integration_sum[:] = 0
            self.integration_hops = 0
        return median, outlier, broadband, zero

    def frame_end(self, index, settled, settings):
        frames = []
        total = self.frame_sum.copy()
        self.frame_sum[:] = 0
        for channel in range(CHANNELS):
            fast = slow = -1
            flagged = False
            if settled:
                if self.previous_power is not None:
                    fast = int(total[channel] + self.previous_power[channel])
                if self.slow_seeded[channel]:
                    slow = int(self.slow[channel])
                    if fast >= 0:
                        flagged = settings.pulse_den * fast > 2 * settings.pulse_num * slow
                    self.slow[channel] += (total[channel] - self.slow[channel]) >> settings.time_constant
                else:
                    self.slow[channel] = total[channel]
                    self.slow_seeded[channel] = True
                self.rfi_frames[channel] += flagged
            frames.append(Frame(channel, index, settled, int(total[channel]), fast, slow, flagged))
        self.previous_power = total if settled else None
        return frames

    def process(self, re, im, bad, hops, settings):
        """Flag a block of hops; re, im, bad are (8, H, 64), hops the run hop indices."""
        p = power(re, im)
        mask = band_masks(settings)
        shape = p.shape
        median = np.zeros(shape, dtype=np.int64)
        outlier = np.zeros(shape, dtype=bool)
        zero = np.zeros(shape, dtype=bool)
        broadband = np.zeros(shape[:2], dtype=bool)
        frames = []
        for column, hop in enumerate(hops):
            hop = int(hop)
            if hop >= SETTLED_HOP:
                result = self.settled_hop(p[:, column], bad[:, column], mask, settings)
                median[:, column], outlier[:, column], broadband[:, column], zero[:, column] = result
            self.frame_sum += (p[:, column] * mask).sum(axis=1)
            if hop % FRAME_HOPS == FRAME_HOPS - 1:
                index = hop // FRAME_HOPS
                frames += self.frame_end(index, index * FRAME_HOPS >= SETTLED_HOP, settings)
        clean_re = np.where(zero, 0, re)
        clean_im = np.where(zero, 0, im)
        return FlaggerOutput(p, median, outlier, broadband, zero, clean_re, clean_im, frames)
