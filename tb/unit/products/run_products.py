#!/usr/bin/env python3
"""Kernel and twiddle product test: drive every unit of the product
testbench with corner and random operands for every index or frame phase,
and compare each output of both lanes with the reference model bit for
bit. Lane 1 of every unit takes the two parts of lane 0 swapped."""

import argparse
import os
import random
import subprocess
import sys

import numpy as np

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model")
sys.path.insert(0, os.path.abspath(MODEL_DIR))

from station_model import revised  # noqa: E402
from station_model.arith import rnd, sat  # noqa: E402
from station_model.coeffs import k16, twiddles  # noqa: E402

KERNEL_LATENCY = 3
RANDOM_FULL = 160
RANDOM_SMALL = 64
SWEPT = (1, 2, 3, 10)
SHOWN = 5


def wrap(values, bits):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << (bits - 1))) & ((1 << bits) - 1)) - (1 << (bits - 1))


def corners(width):
    top = (1 << (width - 1)) - 1
    return [0, 1, -1, top, -top, -top - 1]


def list_units(binary):
    result = subprocess.run([binary, "+list"], capture_output=True, text=True, check=True)
    kernels, twiddle_units = [], []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "kernel":
            width, out_width, shift, inverse, even, multiply, truncate = map(int, fields[1:8])
            kernels.append(dict(width=width, out_width=out_width, shift=shift, inverse=bool(inverse),
                                even=bool(even), multiply=bool(multiply), truncate=bool(truncate)))
        elif fields and fields[0] == "twiddle":
            lane, inverse, stages, truncate = map(int, fields[1:5])
            twiddle_units.append(dict(lane=lane, inverse=bool(inverse), stages=stages,
                                      truncate=bool(truncate)))
    if not kernels or not twiddle_units:
        raise SystemExit("products: the testbench listed no units")
    return kernels, twiddle_units


def kernel_name(unit):
    kind = "even" if unit["even"] else "general"
    direction = "inverse" if unit["inverse"] else "forward"
    form = ("truncated" if unit["truncate"] else "exact") + (", multiplier" if unit["multiply"] else "")
    return f"kernel {kind} {unit['width']}->{unit['out_width']} bits, shift {unit['shift']}, {direction}, {form}"


def twiddle_name(unit):
    direction = "inverse" if unit["inverse"] else "forward"
    form = "truncated" if unit["truncate"] else "exact"
    point = "lower" if unit["lane"] else "upper"
    return f"twiddle {point}, {unit['stages']} product stages, {direction}, {form}"


def kernel_operands(unit, rng):
    """(index, re, im) rows: every corner pair and random data for every
    index, shuffled so that the index changes from cycle to cycle."""
    width = unit["width"]
    top = (1 << (width - 1)) - 1
    indices = range(0, 16, 2) if unit["even"] else range(16)
    rows = []
    for index in indices:
        rows += [(index, re, im) for re in corners(width) for im in corners(width)]
        rows += [(index, rng.randint(-top - 1, top), rng.randint(-top - 1, top)) for _ in range(RANDOM_FULL)]
        rows += [(index, rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(RANDOM_SMALL)]
    # every value of the low 11 bits of one operand, on which the floored
    # terms and the corrections of the multiplier form depend
    for index in SWEPT:
        if index % 2 == 0 or not unit["even"]:
                for low in range(2048):
                    high = rng.randint(-(top + 1) >> 11, top >> 11)
                    rows.append((index, rng.randint(-top - 1, top), (high << 11) + low))
    rng.shuffle(rows)
    return rows


def kernel_reference(unit, rows, swapped=False):
    index = np.array([row[0] for row in rows])
    x = np.array([row[2 if swapped else 1] for row in rows], dtype=np.int64)
    y = np.array([row[1 if swapped else 2] for row in rows], dtype=np.int64)
    if unit["truncate"]:
        re, im = revised.kernel_product(x, y, index, conjugate=unit["inverse"], truncate=True)
    else:
        k_re, k_im = k16()
        q = (16 - index) % 16 if unit["inverse"] else index
        c, d = k_re[q], k_im[q]
        re = rnd(x * c - y * d, unit["shift"])
        im = rnd(x * d + y * c, unit["shift"])
    return wrap(re, unit["out_width"]), wrap(im, unit["out_width"])


def twiddle_operands(rng):
    """(phase, re, im) rows. The data of a row belong to the phase of the
    row before, because the table is read a cycle ahead of the data."""
    pairs = [(phase, re, im) for phase in range(64) for re in corners(17) for im in corners(17)]
    pairs += [(phase, rng.randint(-65536, 65535), rng.randint(-65536, 65535))
              for phase in range(64) for _ in range(RANDOM_FULL // 4)]
    rng.shuffle(pairs)
    rows = [(pairs[0][0], 0, 0)]
    for n, (phase, re, im) in enumerate(pairs):
        next_phase = pairs[n + 1][0] if n + 1 < len(pairs) else 0
        rows.append((next_phase, re, im))
    return rows


def twiddle_reference(unit, rows, swapped=False):
    t_re, t_im = twiddles()
    phase = np.array([row[0] for row in rows[:-1]])
    a = np.array([row[2 if swapped else 1] for row in rows[1:]], dtype=np.int64)
    b = np.array([row[1 if swapped else 2] for row in rows[1:]], dtype=np.int64)
    block = phase // 8
    k1 = ((block & 1) << 2) | (block & 2) | (block >> 2)
    q = (phase % 8) * (k1 + 8 * unit["lane"])
    c = t_re[q]
    d = -t_im[q] if unit["inverse"] else t_im[q]
    re, im = revised.twiddle_product(a, b, c, d, truncate=unit["truncate"])
    if unit["inverse"]:
        return sat(re, 65535), sat(im, 65535)
    return wrap(re, 17), wrap(im, 17)


def compare(name, expected, got, operands):
    """Print one line for the unit and its first mismatches; return the
    mismatch count."""
    mismatch = np.nonzero((expected[0] != got[0]) | (expected[1] != got[1]))[0]
    print(f"{'ok  ' if mismatch.size == 0 else 'FAIL'} {name}: {expected[0].size} outputs, "
          f"{mismatch.size} mismatches", flush=True)
    for n in mismatch[:SHOWN]:
        print(f"     operands {operands[n]}: expected ({expected[0][n]}, {expected[1][n]}), "
              f"got ({got[0][n]}, {got[1][n]})")
    return int(mismatch.size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("workdir")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.workdir, exist_ok=True)
    rng = random.Random(args.seed)

    kernels, twiddle_units = list_units(args.binary)
    kernel_rows = [kernel_operands(unit, rng) for unit in kernels]
    twiddle_rows = [twiddle_operands(rng) for _ in twiddle_units]
    latency = max([KERNEL_LATENCY] + [2 + unit["stages"] for unit in twiddle_units])
    cycles = max(len(rows) for rows in kernel_rows + twiddle_rows) + latency
    print(f"products: {len(kernels)} kernel and {len(twiddle_units)} twiddle units, {cycles} cycles",
          flush=True)

    # pad every unit to the same length with zero operands
    in_name = os.path.join(args.workdir, "products_in.txt")
    out_name = os.path.join(args.workdir, "products_out.txt")
    with open(in_name, "w") as handle:
        handle.write(f"{cycles}\n")
        for c in range(cycles):
            fields = []
            for rows in kernel_rows + twiddle_rows:
                fields.append("%d %d %d" % (rows[c] if c < len(rows) else (0, 0, 0)))
            handle.write(" ".join(fields) + "\n")

    subprocess.run([args.binary, f"+in={in_name}", f"+out={out_name}"], check=True,
                   stdout=subprocess.DEVNULL)
    with open(out_name) as handle:
        outputs = np.array([[int(v) for v in line.split()] for line in handle if line.strip()],
                           dtype=np.int64)
    units = len(kernels) + len(twiddle_units)
    if outputs.shape != (cycles, 4 * units):
        print(f"FAIL products: output is {outputs.shape}, expected ({cycles}, {4 * units})")
        return 1

    failures = 0
    for k, unit in enumerate(kernels):
        rows = kernel_rows[k]
        span = slice(KERNEL_LATENCY, KERNEL_LATENCY + len(rows))
        bad = 0
        for lane in (0, 1):
            column = 4 * k + 2 * lane
            got = outputs[span, column], outputs[span, column + 1]
            bad += compare(f"{kernel_name(unit)}, lane {lane}", kernel_reference(unit, rows, lane == 1),
                           got, rows)
        failures += bad != 0
    for t, unit in enumerate(twiddle_units):
        rows = twiddle_rows[t]
        start = 1 + 2 + unit["stages"]
        span = slice(start, start + len(rows) - 1)
        operands = [(rows[n][0],) + rows[n + 1][1:] for n in range(len(rows) - 1)]
        bad = 0
        for lane in (0, 1):
            column = 4 * (len(kernels) + t) + 2 * lane
            got = outputs[span, column], outputs[span, column + 1]
            bad += compare(f"{twiddle_name(unit)}, lane {lane}", twiddle_reference(unit, rows, lane == 1),
                           got, operands)
        failures += bad != 0
    print(f"products: {units - failures} of {units} units match, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
