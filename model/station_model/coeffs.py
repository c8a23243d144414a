# Committed coefficient tables

import os
from functools import lru_cache

import numpy as np

COEFF_DIR = os.environ.get(
    "STATION_COEFFS",
    os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "coeffs"))


def load_table(name, length):
    path = os.path.join(COEFF_DIR, name)
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not lines[0].startswith("#"):
        raise ValueError(f"{path}: missing title line")
    values = np.array([int(line) for line in lines[1:]], dtype=np.int64)
    if len(values) != length:
        raise ValueError(f"{path}: {len(values)} values, expected {length}")
    return values


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=float) + 0.5).astype(np.int64)


@lru_cache(maxsize=None)
def tables():
    analysis = load_table("analysis_taps.txt", 256)
    synthesis = load_table("synthesis_taps.txt", 256)
    hilbert = load_table("hilbert_taps.txt", 8)

    # DFT constants as the specification defines them
    angle16 = 2 * np.pi * np.arange(16) / 16
    angle128 = 2 * np.pi * np.arange(128) / 128
    k16 = (round_half_up(2 ** 14 * np.cos(angle16)), -round_half_up(2 ** 14 * np.sin(angle16)))
    twiddle = (round_half_up(2 ** 16 * np.cos(angle128)), -round_half_up(2 ** 16 * np.sin(angle128)))
    for array in (analysis, synthesis, hilbert, *k16, *twiddle):
        array.setflags(write=False)
    return {"analysis": analysis, "synthesis": synthesis, "hilbert": hilbert,
            "k16": k16, "twiddle": twiddle}


def analysis_taps():
    return tables()["analysis"]


def synthesis_taps():
    return tables()["synthesis"]


def hilbert_taps():
    """C[1], C[3], .. C[15]."""
    return tables()["hilbert"]


def k16():
    return tables()["k16"]


def twiddles():
    return tables()["twiddle"]
