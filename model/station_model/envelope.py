# Hilbert envelopes, antenna sums and beams

import numpy as np

from .arith import rnd, sat
from .coeffs import hilbert_taps

HALF = 15
ODD = np.arange(1, 16, 2)
ENVELOPE_SETTLED = 207
ANTENNAS = 4
BEAMS = 8
DELAY_SPAN = 511 + 63


def hilbert(stream):
    """Q of every position of stream that has 15 samples on both sides.

    Returns (..., L - 30) for a stream (..., L).
    """
    stream = np.asarray(stream, dtype=np.int64)
    length = stream.shape[-1] - 2 * HALF
    total = np.zeros(stream.shape[:-1] + (length,), dtype=np.int64)
    for tap, i in zip(hilbert_taps(), ODD):
        total += tap * (stream[..., HALF - i:HALF - i + length] - stream[..., HALF + i:HALF + i + length])
    return sat(rnd(total, 12), 4095)


def envelope(in_phase, quadrature):
    """e = A + (B >> 2) + (B >> 3) with A, B the larger and smaller magnitude."""
    a = np.abs(in_phase)
    b = np.abs(quadrature)
    big = np.maximum(a, b)
    small = np.minimum(a, b)
    return big + (small >> 2) + (small >> 3)


def antenna_sums(env):
    return env[0::2] + env[1::2]


def delays(settings):
    """A_a + D_(b,a) as a (BEAMS, ANTENNAS) array."""
    align = np.asarray(settings.align_delay, dtype=np.int64)
    return np.asarray(settings.beam_delay, dtype=np.int64) + align[None, :]


def beam_sums(history, sums, total_delay):
    """S_b for every item of sums; history holds the DELAY_SPAN items before."""
    stream = np.concatenate([history, sums], axis=-1)
    length = sums.shape[-1]
    beams = np.zeros((BEAMS, length), dtype=np.int64)
    for beam in range(BEAMS):
        for antenna in range(ANTENNAS):
            start = DELAY_SPAN - total_delay[beam, antenna]
            beams[beam] += stream[antenna, start:start + length]
    return beams
