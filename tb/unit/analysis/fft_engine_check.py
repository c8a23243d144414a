#!/usr/bin/env python3
"""Drive the FFT engine testbench with random and edge frames, a different
frame on each lane, and compare every output point with the two-pass
reference."""

import math
import random
import subprocess
import sys

from fft_reference import fft128

LANES = 4


def sign(value, zero):
    return zero if abs(value) < 1e-9 else (1 if value > 0 else -1)


def quadrature(zero):
    """Clipped quadrature vector h = 2047 sign(cos), v = 2047 sign(sin) of
    period 16, the largest first-pass output (|Y| near 46,000)."""
    return [(2047 * sign(math.cos(2 * math.pi * n / 16), zero),
             2047 * sign(math.sin(2 * math.pi * n / 16), zero)) for n in range(128)]


def main():
    binary, workdir, inverse = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
    limit = 16376 if inverse else 2047
    rng = random.Random(11)
    frames = []
    for f in range(12):
        kind = f % 4
        if kind == 0:
            pts = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(128)]
        elif kind == 1:
            pts = [(rng.choice((-limit, limit)), rng.choice((-limit, limit))) for _ in range(128)]
        elif kind == 2:
            pts = [(0, 0)] * 128
            pts[rng.randrange(128)] = (limit, -limit)
        else:
            pts = [(limit if (n // 4) % 2 == 0 else -limit, -limit) for n in range(128)]
        frames.append(pts)
    if not inverse:
        frames += [quadrature(0), quadrature(1)]
    gaps = [0 if f % 3 else rng.randint(0, 90) for f in range(len(frames))]
    in_name = f"{workdir}/engine_in.txt"
    out_name = f"{workdir}/engine_out.txt"
    # lane l takes frame f + l, so every lane sees different data
    lane_frames = [[frames[(f + l) % len(frames)] for l in range(LANES)] for f in range(len(frames))]
    with open(in_name, "w") as handle:
        handle.write(f"{len(frames)}\n")
        for f, gap in enumerate(gaps):
            handle.write(f"{gap}\n")
            for p in range(64):
                for pts in lane_frames[f]:
                    handle.write(f"{pts[p][0]} {pts[p][1]} {pts[p + 64][0]} {pts[p + 64][1]}\n")
    print(f"fft engine: {len(frames)} frames on {LANES} lanes, inverse={int(inverse)}", flush=True)
    subprocess.run([binary, f"+in={in_name}", f"+out={out_name}"], check=True,
                   stdout=subprocess.DEVNULL)
    rows = [list(map(int, line.split())) for line in open(out_name)]
    passed = failed = 0
    if len(rows) != 64 * LANES * len(frames):
        print(f"FAIL: {len(rows)} output points, expected {64 * LANES * len(frames)}")
        failed += 1
    for f in range(len(frames)):
        for lane, pts in enumerate(lane_frames[f]):
            want = fft128(pts, inverse, truncate=True)
            bad = 0
            for row in rows[64 * LANES * f:64 * LANES * (f + 1)]:
                index, last, addr, ur, ui, lr, li = row
                if index != lane:
                    continue
                if (ur, ui) != want[addr] or (lr, li) != want[addr + 64]:
                    bad += 1
                    if bad <= 3:
                        print(f"  frame {f} lane {lane} address {addr}: got {(ur, ui)} {(lr, li)}, "
                              f"want {want[addr]} {want[addr + 64]}")
            if bad:
                failed += 1
                print(f"FAIL frame {f} lane {lane}: {bad} of 64 output pairs differ")
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
