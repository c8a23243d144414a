# Integer rounding and clipping

import numpy as np


def rnd(value, shift):
    """Round half up by shift bits: floor((v + 2^(s-1)) / 2^s)."""
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (np.int64(1) << (shift - 1))) >> shift


def rnd_var(value, shift):
    """rnd with a per-element shift array (every shift >= 1)."""
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    return (value + (np.int64(1) << (shift - 1))) >> shift


def sat(value, limit):
    return np.clip(np.asarray(value, dtype=np.int64), -limit, limit)
