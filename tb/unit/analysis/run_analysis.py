#!/usr/bin/env python3
"""Analysis bank test: write stimulus cases for the four banks, each bank with
its own samples and shifts, run the Verilator testbench and compare every
bin of every bank with the reference, bit for bit."""

import argparse
import math
import random
import subprocess
import sys

import bank_reference
import model_check

FULL = 2047
BANKS = 4
# bin 0 of a hop leaves this many clock edges after the hop's last sample is taken
LATENCY = 157
# the testbench takes stimulus line c on clock edge c + FIRST_EDGE
FIRST_EDGE = 5


def tone(bin_number, phase, count):
    return [math.floor(FULL * math.cos(2 * math.pi * bin_number * n / 128 + phase) + 0.5)
            for n in range(count)]


def make_cases(rng):
    """Each case is (name, shifts_h, shifts_v, runs, gap_probability); a run
    is (h samples, v samples) and starts with the run marker."""
    cases = []
    runs = [([rng.randint(-2048, 2047) for _ in range(64 * 9)],
             [rng.randint(-2048, 2047) for _ in range(64 * 9)]),
            ([rng.randint(-2048, 2047) for _ in range(64 * 7 + 23)],
             [rng.randint(-2048, 2047) for _ in range(64 * 7 + 23)]),
            ([rng.randint(-300, 300) for _ in range(64 * 8)],
             [rng.randint(-300, 300) for _ in range(64 * 8)])]
    shifts = ([rng.randint(1, 8) for _ in range(8)], [rng.randint(1, 8) for _ in range(8)])
    cases.append(("random", shifts[0], shifts[1], runs, 0.2))

    impulse = [0] * (64 * 8)
    impulse[300] = FULL
    step = [0] * 200 + [-2048] * (64 * 8 - 200)
    cases.append(("impulse", [1] * 8, [4] * 8, [(impulse, step)], 0.0))

    tone_runs = []
    for b in range(64):
        count = 64 * 5
        tone_runs.append((tone(b, 0.0, count), tone(63 - b, 0.3, count)))
    cases.append(("tones q=8", [8] * 8, [8] * 8, tone_runs, 0.05))
    cases.append(("tones q=1", [1] * 8, [2] * 8, tone_runs[::5], 0.0))

    extreme = [rng.choice((-2048, 2047)) for _ in range(64 * 8)]
    cases.append(("full-scale extremes", [3] * 8, [6] * 8,
                  [(extreme, extreme[::-1])], 0.0))
    return cases


def bank_case(case, bank):
    """Bank 0 takes the case as written. The others take the polarizations
    swapped, the samples reversed or negated, and the shifts rotated, so
    that every bank sees different data in the same runs."""
    name, shift_h, shift_v, runs, gap = case
    turn = lambda shifts: shifts[bank:] + shifts[:bank]
    negate = lambda samples: [min(-x, 2047) for x in samples]
    pick = [lambda h, v: (h, v), lambda h, v: (v, h),
            lambda h, v: (h[::-1], v[::-1]), lambda h, v: (negate(v), negate(h))][bank]
    return (name, turn(shift_h), turn(shift_v), [pick(h, v) for h, v in runs], gap)


def write_stimulus(path, case, rng):
    name, shift_h, shift_v, runs, gap = case
    banks = [bank_case(case, b) for b in range(BANKS)]
    lines = []
    hop_ends = []
    for r, (h, v) in enumerate(runs):
        for n in range(len(h)):
            while rng.random() < gap:
                lines.append("0 0 " + " ".join(str(rng.randint(-2048, 2047)) for _ in range(2 * BANKS)))
            samples = [x for bank in banks for x in (bank[3][r][0][n], bank[3][r][1][n])]
            lines.append(f"1 {int(n == 0)} " + " ".join(map(str, samples)))
            if n % 64 == 63:
                hop_ends.append(FIRST_EDGE + len(lines) - 1)
        lines.extend(["0 0 " + " ".join(["0"] * 2 * BANKS)] * rng.randint(0, 40))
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
    for h, v in runs:
        for m, bins in enumerate(bank_reference.analysis(h, v, shift_h, shift_v, taps)):
            for k, b in enumerate(bins):
                rows.append((int(m == 0 and k == 0), int(k == 0), int(m >= 3), m % 64, k) + b)
    return rows


def model_rows(case):
    name, shift_h, shift_v, runs, gap = case
    rows = []
    for h, v in runs:
        rows += model_check.analysis_rows(h, v, shift_h, shift_v)
    return rows


def bank_rows(got, bank):
    """Split one bank's columns from the testbench rows."""
    return [row[:5] + row[5 + 6 * bank:11 + 6 * bank] for row in got]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("workdir")
    parser.add_argument("package")
    args = parser.parse_args()
    taps = bank_reference.read_package(args.package)["ANALYSIS_TAPS"]
    rng = random.Random(2024)
    passed = failed = 0
    for index, case in enumerate(make_cases(rng)):
        stim = f"{args.workdir}/analysis_case{index}.txt"
        out = f"{args.workdir}/analysis_case{index}.out"
        hop_ends = write_stimulus(stim, case, rng)
        print(f"analysis: case '{case[0]}' running", flush=True)
        result = subprocess.run([args.binary, f"+in={stim}", f"+out={out}"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0:
            print(f"FAIL {case[0]}: testbench exit {result.returncode}: {result.stderr[-300:]}")
            failed += 1
            continue
        timed = [tuple(int(f) for f in line.split()) for line in open(out)]
        rows = [row[1:] for row in timed]
        firsts = [row[0] for row in timed if row[2]]
        late = [edge - end for edge, end in zip(firsts, hop_ends) if edge - end != LATENCY]
        if len(firsts) != len(hop_ends) or late:
            failed += 1
            print(f"FAIL {case[0]}: {len(firsts)} hops out of {len(hop_ends)}, "
                  f"{len(late)} not {LATENCY} edges after their last sample {late[:4]}")
        else:
            passed += 1
            print(f"ok   {case[0]}: every hop's bin 0 leaves {LATENCY} edges after its last sample",
                  flush=True)
        for b in range(BANKS):
            label = f"{case[0]}, bank {b}"
            bank = bank_case(case, b)
            got = bank_rows(rows, b)
            want = expected_rows(bank, taps)
            bad = [i for i in range(min(len(got), len(want))) if got[i] != want[i]]
            settled = sum(1 for w in want if w[2])
            if len(got) != len(want) or bad:
                failed += 1
                print(f"FAIL {label}: {len(got)} bins, expected {len(want)}, {len(bad)} differ")
                for i in bad[:4]:
                    print(f"  bin row {i}: got {got[i]}\n  {'':>{len(str(i)) + 9}}want {want[i]}")
            else:
                passed += 1
                print(f"ok   {label}: {len(want)} bins ({settled} settled) match", flush=True)
            model = model_rows(bank)
            rtl = [(g[3],) + tuple(g[4:]) for g in got]
            differ = [i for i in range(min(len(rtl), len(model))) if rtl[i] != model[i]]
            if len(rtl) != len(model) or differ:
                failed += 1
                print(f"FAIL {label}: {len(rtl)} bins, model has {len(model)}, "
                      f"{len(differ)} differ from the model")
                for i in differ[:4]:
                    print(f"  bin row {i}: rtl {rtl[i]}, model {model[i]}")
            else:
                passed += 1
                print(f"ok   {label}: {len(model)} bins ({settled} settled) match the model", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
