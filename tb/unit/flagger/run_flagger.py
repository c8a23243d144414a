#!/usr/bin/env python3
"""Flagger unit test: drives the Verilator build of rfi_flagger and compares with the model."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

from flagger_cases import CASES, write_stimulus

# A missing model fails every case instead of skipping it.
try:
    from flagger_reference import reference
except ImportError as error:
    reference = None
    reference_error = error

STAT_LIMIT = 16


def parse_results(path):
    outputs, frames, acks, resets = [], [], [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            values = [int(x) for x in fields[1:]]
        except ValueError:
            raise RuntimeError(f"{path}:{number}: unparsed line {line!r}")
        if fields[0] == "O" and len(values) == 8:
            outputs.append(values)
        elif fields[0] == "F" and len(values) == 4:
            frames.append(values)
        elif fields[0] == "A" and len(values) == 3:
            acks.append(values)
        elif fields[0] == "R" and len(values) == 1:
            resets.append(values[0])
        else:
            raise RuntimeError(f"{path}:{number}: unparsed line {line!r}")
    if not resets:
        raise RuntimeError(f"{path}: no reset marker")
    return outputs, frames, acks, resets


def segment_of(cycle, resets):
    return sum(1 for reset in resets if reset < cycle) - 1


def group_hops(outputs):
    hops = []
    for cycle, run, first, settled, index, hop, re, im in outputs:
        if first:
            hops.append({"run": run, "settled": settled, "hop": hop, "bins": [], "re": [], "im": [],
                         "cycles": []})
        if not hops:
            raise RuntimeError(f"output at cycle {cycle} before any hop start")
        current = hops[-1]
        current["bins"].append(index)
        current["re"].append(re)
        current["im"].append(im)
        current["cycles"].append(cycle)
    return hops


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def compare_hops(hops, want_hops, prefix, checker, label):
    complete = [h for h in hops if len(h["bins"]) == 64]
    partial = hops[len(complete):]
    if prefix:
        checker.expect(len(complete) <= len(want_hops) and len(partial) <= 1
                       and len(hops) == len(complete) + len(partial),
                       f"{label}: {len(hops)} output hops before the reset, model has {len(want_hops)}")
    else:
        checker.expect(len(hops) == len(want_hops) and not partial,
                       f"{label}: {len(hops)} output hops, model has {len(want_hops)}")
    mismatched = 0
    for index, (got, want) in enumerate(zip(hops, want_hops)):
        where = f"{label} output hop {index} (run hop {want['hop']})"
        count = len(got["bins"])
        if not checker.expect(got["bins"] == list(range(count)), f"{where}: bins out of order"):
            continue
        if got["cycles"][-1] - got["cycles"][0] != count - 1:
            checker.expect(False, f"{where}: burst not contiguous")
        checker.expect(got["run"] == want["run_start"] and got["settled"] == want["settled"]
                       and got["hop"] == want["hop"] % 64, f"{where}: markers differ")
        if got["re"] != want["re"][:count] or got["im"] != want["im"][:count]:
            mismatched += 1
            if mismatched <= 3:
                bad = [k for k in range(count)
                       if (got["re"][k], got["im"][k]) != (want["re"][k], want["im"][k])]
                checker.expect(False, f"{where}: bins {bad[:8]} differ, "
                               f"rtl {[(got['re'][k], got['im'][k]) for k in bad[:3]]} "
                               f"model {[(want['re'][k], want['im'][k]) for k in bad[:3]]}")
    checker.expect(mismatched == 0, f"{label}: {mismatched} hops differ from the model")


def check_case(case, results_path, checker):
    outputs, frames, acks, resets = parse_results(results_path)
    if reference is None:
        raise RuntimeError(f"reference model not available: {reference_error}")
    expected = reference(case)
    checker.expect(len(resets) == len(expected), f"{len(resets)} resets, model has {len(expected)} segments")
    all_hops = []

    for number, want in enumerate(expected):
        label = f"segment {number}"
        hops = group_hops([o for o in outputs if segment_of(o[0], resets) == number])
        all_hops.extend(hops)
        compare_hops(hops, want["hops"], want["cut"], checker, label)

        # frame flags and counts
        got_frames = [tuple(f[1:]) for f in frames if segment_of(f[0], resets) == number]
        want_frames = [tuple(f) for f in want["frames"]]
        if want["cut"]:
            want_frames = want_frames[:len(got_frames)]
        if got_frames != want_frames:
            first = next((i for i, (a, b) in enumerate(zip(got_frames, want_frames)) if a != b),
                         min(len(got_frames), len(want_frames)))
            checker.expect(False, f"{label}: frames differ from entry {first}: "
                           f"rtl {got_frames[first:first + 3]} model {want_frames[first:first + 3]} "
                           f"({len(got_frames)} vs {len(want_frames)})")

    # status reads: latency always, zero straight after a reset, values after the drain
    for cycle, request, data in acks:
        checker.expect(0 < cycle - request <= STAT_LIMIT, f"status ack {cycle - request} cycles after request")
        if request in resets:
            checker.expect(data == 0, f"status read in the first cycle after a reset returned {data}")
    checker.expect(sum(1 for a in acks if a[1] in resets) == len(resets), "no status read after a reset")
    final = acks[-128:] if case.final_status else []
    checker.expect(len(final) == (128 if case.final_status else 0), "final status reads missing")
    if final:
        counts = [a[2] for a in final[:64]]
        integrated = [a[2] for a in final[64:]]
        for label, got, want in (("flag counter", counts, expected[-1]["flag_counts"]),
                                 ("integrated power", integrated, expected[-1]["integrated"])):
            wrong = [k for k in range(64) if got[k] != want[k]]
            checker.expect(not wrong, f"{label} differs in {len(wrong)} bins, first bin {wrong[:1]}: "
                           f"rtl {[got[k] for k in wrong[:3]]} model {[want[k] for k in wrong[:3]]}")
    return all_hops, [f for f in frames if segment_of(f[0], resets) == len(expected) - 1], expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--case", action="append", help="run only these cases")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for case in CASES:
        if args.case and case.name not in args.case:
            continue
        start = time.time()
        checker = Checker(case.name)
        stimulus = args.work / f"{case.name}.stim"
        results = args.work / f"{case.name}.out"
        try:
            write_stimulus(case, stimulus)
            run = subprocess.run([str(args.sim), str(stimulus), str(results)], capture_output=True,
                                 text=True, timeout=600)
            if run.returncode != 0:
                raise RuntimeError(f"simulator exited {run.returncode}: {run.stderr.strip()[-400:]}")
            hops, frames, expected = check_case(case, results, checker)
            for message in case.check(hops, frames, expected):
                checker.expect(False, message)
        except Exception as error:  # a case that cannot run fails
            checker.expect(False, f"{type(error).__name__}: {error}")
        seconds = time.time() - start
        if checker.failures:
            failed += 1
            print(f"FAIL {case.name} ({seconds:.1f} s)")
            for message in checker.failures[:10]:
                print(f"     {message}")
        else:
            passed += 1
            note = case.note() if case.note else ""
            print(f"ok   {case.name} ({seconds:.1f} s) {note}")
        sys.stdout.flush()

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
