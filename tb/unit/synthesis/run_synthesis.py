#!/usr/bin/env python3
"""Synthesis bank test: write bin-stream cases for the four banks, each bank
with its own bins and shifts, run the Verilator testbench and compare every
sample of every bank with the reference, bit for bit."""

import argparse
import os
import random
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "analysis"))
import bank_reference  # noqa: E402
import model_check  # noqa: E402

BANKS = 4
# the first sample of a hop leaves this many clock edges after the hop's bin 63 is taken
LATENCY = 158
# the testbench takes stimulus line c on clock edge c + FIRST_EDGE
FIRST_EDGE = 5


def make_cases(rng):
    """Each case is (name, shifts_h, shifts_v, runs, gap); a run is a list of
    hops, each 64 tuples (h_re, h_im, v_re, v_im)."""
    def random_hop(limit):
        return [tuple(rng.randint(-limit, limit) for _ in range(4)) for _ in range(64)]

    cases = []
    runs = [[random_hop(2047) for _ in range(7)], [random_hop(300) for _ in range(6)]]
    cases.append(("random", [rng.randint(0, 7) for _ in range(8)],
                  [rng.randint(0, 7) for _ in range(8)], runs, 0.2))
    cases.append(("random whitened", [0] * 8, [0] * 8, [[random_hop(2047) for _ in range(6)]], 0.0))

    impulse = [[(0, 0, 0, 0)] * 64 for _ in range(6)]
    impulse[1] = [(2047, 0, 0, -2047) if k == 5 else (0, 0, 0, 0) for k in range(64)]
    cases.append(("impulse", [0] * 8, [3] * 8, [impulse], 0.0))

    tone_runs = []
    for b in range(64):
        hop = [(2047, -2047, -2047, 2047) if k == b else (0, 0, 0, 0) for k in range(64)]
        tone_runs.append([hop] * 5)
    cases.append(("full-scale bins", [0] * 8, [0] * 8, tone_runs, 0.05))
    extreme = [[tuple(rng.choice((-2047, 2047)) for _ in range(4)) for _ in range(64)]
               for _ in range(6)]
    cases.append(("full-scale extremes", [0] * 8, [0] * 8, [extreme], 0.0))
    cases.append(restored_case(rng))
    return cases


def bank_case(case, bank):
    """Bank 0 takes the case as written. The others take the polarizations
    swapped, the bins negated or the hops reversed, and the shifts rotated,
    so that every bank sees different bins in the same runs."""
    name, shift_h, shift_v, runs, gap = case
    turn = lambda shifts: shifts[bank:] + shifts[:bank]
    if bank == 1:
        runs = [[[(vr, vi, hr, hi) for hr, hi, vr, vi in bins] for bins in hops] for hops in runs]
    elif bank == 2:
        runs = [[[tuple(-x for x in b) for b in bins] for bins in hops] for hops in runs]
    elif bank == 3:
        runs = [hops[::-1] for hops in runs]
    return (name, turn(shift_h), turn(shift_v), runs, gap)


# A whitened spectrum whose groups differ in level by 2^(q + 1), stored
# with shift q and restored with r = q_max - q.
RESTORED = "restored groups"
RESTORED_Q = ([2, 4, 1, 3, 5, 2, 4, 3], [1, 1, 6, 2, 3, 1, 4, 2])
RESTORED_HOPS = 64
spectra = {}


def restored_case(rng):
    q = np.array(RESTORED_Q)
    scale = np.repeat(np.int64(1) << (q + 1), 8, axis=1)[:, None, :]
    draw = np.random.default_rng(rng.randrange(1 << 30))
    shape = (2, RESTORED_HOPS, 64)
    v_re = draw.integers(-500, 501, shape) * scale + draw.integers(-3, 4, shape) * scale // 8
    v_im = draw.integers(-500, 501, shape) * scale + draw.integers(-3, 4, shape) * scale // 8
    re, im, bad = model_check.analysis.requantize(v_re, v_im, np.repeat(q, 8, axis=1)[:, None, :])
    assert not bad.any()
    r = model_check.synthesis.restore_shifts(q)
    hops = [[(int(re[0, m, k]), int(im[0, m, k]), int(re[1, m, k]), int(im[1, m, k])) for k in range(64)]
            for m in range(RESTORED_HOPS)]
    spectra[RESTORED] = (v_re, v_im)
    return (RESTORED, r[0].tolist(), r[1].tolist(), [hops], 0.1)


def check_restored_gains(got):
    """Fit each group's exact response to the H and V outputs; every group
    of a channel must show the same gain within five standard errors."""
    v_re, v_im = spectra[RESTORED]
    problems = []
    for channel in range(2):
        samples = np.array([row[1 + channel] for row in got], dtype=float)
        responses = model_check.synthesis.group_responses(v_re[channel], v_im[channel],
                                                          np.arange(RESTORED_HOPS))
        gains, errors = model_check.synthesis.group_gains(samples, responses,
                                                          first=model_check.SETTLED_SAMPLE)
        mean = gains.mean()
        spread = np.abs(gains / mean - 1)
        print(f"     channel {'HV'[channel]}: q {RESTORED_Q[channel]}, gain spread {spread.max():.4f}, "
              f"largest standard error {errors.max() / mean:.4f}", flush=True)
        if np.any(np.abs(gains - mean) > 5 * errors + 0.002 * mean) or spread.max() >= 0.03:
            problems.append(f"channel {'HV'[channel]} group gains {np.round(gains / mean, 4).tolist()}")
    return problems


def write_stimulus(path, case, rng):
    name, shift_h, shift_v, runs, gap = case
    banks = [bank_case(case, b) for b in range(BANKS)]
    idle = " ".join(["0"] * (4 + 4 * BANKS))
    lines = []
    hop_ends = []
    for r, hops in enumerate(runs):
        for m in range(len(hops)):
            for k in range(64):
                while rng.random() < gap:
                    lines.append(idle)
                parts = [x for bank in banks for x in bank[3][r][m][k]]
                lines.append(f"1 {int(m == 0 and k == 0)} {k} {m % 64} " + " ".join(map(str, parts)))
            hop_ends.append(FIRST_EDGE + len(lines) - 1)
        lines.extend([idle] * rng.randint(0, 40))
    with open(path, "w") as handle:
        for bank in banks:
            handle.write(" ".join(map(str, bank[1])) + "\n")
            handle.write(" ".join(map(str, bank[2])) + "\n")
        handle.write(f"{len(lines)}\n")
        handle.write("\n".join(lines) + "\n")
    return hop_ends


def expected_rows(case, taps):
    name, shift_h, shift_v, runs, gap = case
    rows = []
    for hops in runs:
        samples = bank_reference.synthesis(hops, shift_h, shift_v, taps)
        rows += [(int(n == 0),) + s for n, s in enumerate(samples)]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("workdir")
    parser.add_argument("package")
    args = parser.parse_args()
    taps = bank_reference.read_package(args.package)["SYNTHESIS_TAPS"]
    rng = random.Random(77)
    passed = failed = 0
    for index, case in enumerate(make_cases(rng)):
        stim = f"{args.workdir}/synthesis_case{index}.txt"
        out = f"{args.workdir}/synthesis_case{index}.out"
        hop_ends = write_stimulus(stim, case, rng)
        print(f"synthesis: case '{case[0]}' running", flush=True)
        result = subprocess.run([args.binary, f"+in={stim}", f"+out={out}"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            print(f"FAIL {case[0]}: testbench exit {result.returncode}: {result.stderr[-300:]}")
            failed += 1
            continue
        timed = [tuple(int(f) for f in line.split()) for line in open(out)]
        rows = [row[1:] for row in timed]
        firsts = [row[0] for row in timed[::64]]
        late = [edge - end for edge, end in zip(firsts, hop_ends) if edge - end != LATENCY]
        if len(firsts) != len(hop_ends) or late:
            failed += 1
            print(f"FAIL {case[0]}: {len(firsts)} hops out of {len(hop_ends)}, "
                  f"{len(late)} not {LATENCY} edges after their bin 63 {late[:4]}")
        else:
            passed += 1
            print(f"ok   {case[0]}: every hop's first sample leaves {LATENCY} edges after its bin 63",
                  flush=True)
        for b in range(BANKS):
            label = f"{case[0]}, bank {b}"
            bank = bank_case(case, b)
            got = [row[:1] + row[1 + 2 * b:3 + 2 * b] for row in rows]
            want = expected_rows(bank, taps)
            bad = [i for i in range(min(len(got), len(want))) if got[i] != want[i]]
            if len(got) != len(want) or bad:
                failed += 1
                print(f"FAIL {label}: {len(got)} samples, expected {len(want)}, {len(bad)} differ")
                for i in bad[:4]:
                    print(f"  sample {i}: got {got[i]}, want {want[i]}")
            else:
                passed += 1
                print(f"ok   {label}: {len(want)} samples match", flush=True)
            model = []
            for hops in bank[3]:
                model += [(int(n == 0),) + row[1:] for n, row in
                          enumerate(model_check.synthesis_rows(hops, bank[1], bank[2]))]
            rtl = got
            settled = sum(max(0, 64 * len(hops) - model_check.SETTLED_SAMPLE) for hops in bank[3])
            differ = [i for i in range(min(len(rtl), len(model))) if rtl[i] != model[i]]
            if len(rtl) != len(model) or differ:
                failed += 1
                print(f"FAIL {label}: {len(rtl)} samples, model has {len(model)}, "
                      f"{len(differ)} differ from the model")
                for i in differ[:4]:
                    print(f"  sample {i}: rtl {rtl[i]}, model {model[i]}")
            else:
                passed += 1
                print(f"ok   {label}: {len(model)} samples ({settled} settled) match the model", flush=True)
        if case[0] == RESTORED:
            problems = check_restored_gains([row[:3] for row in rows])
            if problems:
                failed += 1
                print(f"FAIL {case[0]}: " + "; ".join(problems))
            else:
                passed += 1
                print(f"ok   {case[0]}: one gain per channel", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
