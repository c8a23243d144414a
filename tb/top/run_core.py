#!/usr/bin/env python3
# Core-level testbench: contiguous windows, triggers near window boundaries

import argparse
import os
import subprocess
import sys
import time

import numpy as np

from station_model import events as event_model
from station_model.chain import CoreModel
from scenario import Stimulus
from top_checks import known_failures

WINDOW = 4096
BASE_SETTINGS = {0x091: 0xFF01, 0x090: 1024}
PLANT_WRITE = False


def model_run(codes, windows, settings, reset_window=None, after_reset=None):
    """Model of the core on the concatenated stream, with an optional reset mid-window.

    after_reset gives the settings written after the reset, the same as before when None.
    """
    def fresh(values):
        core = CoreModel()
        for index, value in values.items():
            core.write_register(index, value)
        return core

    core = fresh(settings)
    unit = event_model.EventUnit(event_model.TriggerSettings.from_registers(settings),
                                 continuous=True, free_after=0)
    results = []
    for w in range(windows):
        if reset_window is not None and w == reset_window:
            values = after_reset or settings
            core = fresh(values)
            unit.core_reset()
            unit.settings = event_model.TriggerSettings.from_registers(values)
            continue
        result = core.process_window(w * WINDOW, codes[:, w * WINDOW:(w + 1) * WINDOW])
        unit.process(result)
        results.append(result)
    return unit, results


def choose_threshold(codes, windows, settings, pulses):
    _, results = model_run(codes, windows, settings)
    beams = np.concatenate([r.beams * r.beam_settled for r in results], axis=1)
    near = np.zeros(beams.shape[1], dtype=bool)
    for pulse in pulses:
        near[max(pulse - 100, 0):pulse + 200] = True
    quiet = int(beams[:, ~near].max())
    peaks = [int(beams[:, pulse - 100:pulse + 200].max()) for pulse in pulses]
    if min(peaks) < 1.3 * quiet:
        raise SystemExit(f"no clear trigger: quiet {quiet}, peaks {peaks}")
    return (quiet + min(peaks)) // 2, quiet, peaks


def parse(path):
    events, status, reads, errors = [], {}, {}, None
    with open(path) as handle:
        lines = handle.read().splitlines()
    with open(path + ".status") as handle:
        lines += handle.read().splitlines()
    k = 0
    while k < len(lines):
        fields = lines[k].split()
        if fields[0] == "event":
            traces = []
            for c in range(8):
                words = [int(word, 16) for word in lines[k + 1 + c].split()]
                traces.append([w - 4096 if w & 0x800 else w for w in words])
            events.append({"buffer": int(fields[1]), "index": int(fields[2]), "beams": int(fields[3]),
                           "rfi": int(fields[4]), "traces": traces})
            k += 9
            continue
        if fields[0] == "status":
            status[int(fields[1])] = int(fields[2])
        elif fields[0] in ("first_read", "second_read"):
            reads[fields[0]] = int(fields[1])
        elif fields[0] == "errors":
            errors = int(fields[1])
        k += 1
    return events, status, reads, errors


def compare(name, got, unit, check):
    want = unit.events
    check(f"{name}: event count", len(got) == len(want), f"{len(got)} events, the model gives {len(want)}")
    for number, (event, model) in enumerate(zip(got, want)):
        fields = [("index", event["index"], model.index), ("beams", event["beams"], model.beams),
                  ("rfi", event["rfi"], model.rfi)]
        bad = [f"{field} {a} expected {b}" for field, a, b in fields if a != b]
        traces = np.array(event["traces"])
        differ = traces != model.traces
        if differ.any():
            channel, sample = np.argwhere(differ)[0]
            a, b = traces[channel], model.traces[channel]
            shifts = [k for k in range(-40, 41) if k and np.array_equal(a[max(k, 0):len(a) + min(k, 0)],
                                                                         b[max(-k, 0):len(b) + min(-k, 0)])]
            hint = f", trace equals the model shifted by {shifts[0]} samples" if shifts else ""
            bad.append(f"channel {channel} sample {sample}: {traces[channel, sample]} expected "
                       f"{model.traces[channel, sample]} ({int(differ.sum())} samples differ{hint})")
        window, offset = divmod(model.index, WINDOW)
        check(f"{name}: event {number} at sample {model.index} (window {window} offset {offset}, "
              f"trigger {model.trigger})", not bad, "; ".join(bad))


def run(args, name, windows, pulses, reset_window=None, seed=11):
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    stimulus = Stimulus(seed, depth=windows * WINDOW)
    for pulse in pulses:
        stimulus.add_pulse(pulse)
    codes = stimulus.codes
    settings = dict(BASE_SETTINGS)
    threshold, quiet, peaks = choose_threshold(codes, windows, settings, pulses)
    settings.update({0x088 + b: threshold for b in range(8)})
    print(f"[{name}] threshold {threshold}, quiet beam peak {quiet}, pulse peaks {peaks}", flush=True)

    # files for the testbench
    words = np.zeros(codes.shape[1], dtype=object)
    for channel in range(8):
        words = words + ((codes[channel] & 0xFFF).astype(object) << (12 * channel))
    with open(os.path.join(work, "samples.hex"), "w") as handle:
        handle.write("\n".join(f"{int(word):024x}" for word in words) + "\n")
    with open(os.path.join(work, "settings.txt"), "w") as handle:
        handle.write("".join(f"{index:x} {value:x}\n" for index, value in sorted(settings.items())))

    plusargs = [f"+samples={work}/samples.hex", f"+settings={work}/settings.txt",
                f"+windows={windows}", f"+out={work}/events.txt"]
    if reset_window is not None:
        plusargs.append(f"+reset_window={reset_window}")
    started = time.time()
    with open(os.path.join(work, "sim.log"), "w") as log:
        code = subprocess.call([args.binary, *plusargs], stdout=log, stderr=subprocess.STDOUT,
                               timeout=args.timeout)
    print(f"[{name}] simulation of {windows} windows took {time.time() - started:.0f} s, exit {code}",
          flush=True)
    return code, work, codes, settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--known", default="tb/top/known_core_failures.txt")
    parser.add_argument("--plant", action="store_true",
                        help="change one received trace sample to show that the compare fails")
    parser.add_argument("--plant-write", action="store_true",
                        help="expect PRETRIGGER 768 after the reset to show that the write check fails")
    args = parser.parse_args()
    global PLANT_WRITE
    PLANT_WRITE = args.plant_write
    results = []
    known = known_failures(args.known)
    expected = []
    checked = set()

    # A listed check that fails is a known failure; one that passes fails
    # the run, so that the list is kept up to date.
    def check(name, ok, detail=""):
        checked.add(name)
        listed = name if name in known else None
        if listed is not None and not ok:
            expected.append(name)
            print(f"known {name}: {detail} ({known[listed]})", flush=True)
            return
        if listed is not None and ok:
            results.append(False)
            print(f"XPASS {name}: listed as a known failure, remove it from {args.known}", flush=True)
            return
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}{'' if ok else ': ' + detail}", flush=True)

    if not os.access(args.binary, os.X_OK):
        check("core testbench binary", False, f"{args.binary} missing")
    else:
        # triggers just before, just after and across window boundaries
        pulses = [2 * WINDOW - 30, 5 * WINDOW + 20, 7 * WINDOW + 4000, 10 * WINDOW + 1100, 12 * WINDOW + 3950]
        windows = 14
        if args.full:
            pulses += [15 * WINDOW - 2, 17 * WINDOW + 1, 20 * WINDOW - 1024, 22 * WINDOW + 2000]
            windows = 24
        code, work, codes, settings = run(args, "boundaries", windows, pulses)
        check("boundaries: simulation ran", code == 0, f"exit {code}")
        if code == 0:
            got, status, _, errors = parse(os.path.join(work, "events.txt"))
            check("boundaries: register acknowledges", errors == 0, f"{errors} missing")
            unit, _ = model_run(codes, windows, settings)
            if args.plant and got:
                got[0]["traces"][3][700] ^= 1
            compare("boundaries", got, unit, check)
            counters = unit.counters
            for index, name, want in ((0x100, "TRIGGERS", counters.triggers),
                                      (0x101, "REFUSED", counters.refused),
                                      (0x103, "TRUNCATED", counters.truncated),
                                      (0x104, "WINDOWS", windows), (0x105, "RUNS", 1)):
                check(f"boundaries: {name}", status.get(index) == want,
                      f"reads {status.get(index)}, expected {want}")

        # core reset in the middle of window 3, during the readout of the first event
        pulses = [WINDOW + 1800, 6 * WINDOW + 2500]
        code, work, codes, settings = run(args, "reset", 9, pulses, reset_window=3, seed=12)
        check("reset: simulation ran", code == 0, f"exit {code}")
        if code == 0:
            got, status, reads, errors = parse(os.path.join(work, "events.txt"))
            check("reset: register acknowledges", errors == 0, f"{errors} missing")
            check("reset: read in the first cycle after reset", reads.get("first_read") == 0,
                  f"RUNS read {reads.get('first_read')}, 0 expected after the reset")
            # PRETRIGGER 512, written in the second access after the reset, sets the trace
            # start of the events after it, which the settings before the reset would not
            after = dict(settings)
            after[0x090] = 768 if PLANT_WRITE else 512
            unit, _ = model_run(codes, 9, settings, reset_window=3, after_reset=after)
            unchanged, _ = model_run(codes, 9, settings, reset_window=3)
            later = [e for e in unit.events if e.index >= 4 * WINDOW]
            before = [e.index for e in unchanged.events if e.index >= 4 * WINDOW]
            got_later = [e["index"] for e in got if e["index"] >= 4 * WINDOW]
            check("reset: write right after the reset takes effect",
                  bool(later) and [e.index for e in later] != before and got_later == [e.index for e in later],
                  f"events after the reset start at samples {got_later}, PRETRIGGER {after[0x090]} gives "
                  f"{[e.index for e in later]} and the old value {before}")
            compare("reset", got, unit, check)
            check("reset: RUNS after the reset", status.get(0x105) == 1,
                  f"reads {status.get(0x105)}, one run after the reset expected")

    # a listed name that no check carries is stale and fails
    for name in sorted(set(known) - checked):
        results.append(False)
        print(f"FAIL {name}: listed in {args.known}, but no check has this name", flush=True)
    passed = sum(results)
    print(f"{len(expected)} known failures listed in {args.known}")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
