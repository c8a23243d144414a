#!/usr/bin/env python3
# Rate runs of the whole station at full window length, and the sample count wrap

import argparse
import json
import os
import pickle
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

import numpy as np

from station_model import packets
from station_model import events as event_model
from cosim import Simulation, SimulationError
from host import HOST, STATION, CheckError, Host
from scenario import Expectation, Stimulus, band_pulse
import top_checks as checks
from top_checks import core_address

SAMPLE_HZ = 180e6
WINDOW = 4096
CYCLE = 3 * WINDOW
MODULUS = 1 << 48
POOL = 1 << 16
FIRST_PPS_SLOT = 3 * 110_000
PRETRIGGER = 1024
TRACE = 2048
BASE_SETTINGS = {0x091: 0xFF01, 0x090: PRETRIGGER}

# trigger samples of a taken window with default settings, 20 samples in from each end
LIVE_FIRST = 192 + PRETRIGGER + 20
LIVE_LAST = 3903 - (TRACE - 1) + PRETRIGGER - 20

# wire time of one event: 17 datagrams with 74 bytes each of headers, FCS, preamble and gap
EVENT_WIRE_BYTES = 24600 + 17 * 74
SEND_SAMPLES = int(EVENT_WIRE_BYTES * 8e-9 * SAMPLE_HZ) + 1

# count offset of the wrap case, applied in lane window 7, so that lane window 16 is 2^36 - 1
WRAP_AFTER = 3
WRAP_OFFSET = MODULUS - 17 * WINDOW


class RateStimulus:
    """A repeating noise pool with pulses added at listed ADC samples, the same on all channels."""

    def __init__(self, seed):
        self.noise = Stimulus(seed, depth=POOL).codes
        self.codes = self.noise
        self.shape = np.round(900.0 * band_pulse()).astype(np.int64)
        self.pulses = {}
        self.centres = []

    def add_pulse(self, sample):
        self.centres.append(sample)
        start = sample - len(self.shape) // 2
        for j, value in enumerate(self.shape):
            self.pulses[start + j] = self.pulses.get(start + j, 0) + int(value)

    def samples(self, first, count):
        index = np.arange(first, first + count)
        added = np.array([self.pulses.get(int(m), 0) for m in index], dtype=np.int64)
        return np.clip(self.noise[:, index % POOL] + added, -2048, 2047)

    def write(self, work):
        rows = self.noise & 0xFFF
        for adc in range(2):
            words = (rows[4 * adc] | (rows[4 * adc + 1] << 12) | (rows[4 * adc + 2] << 24)
                     | (rows[4 * adc + 3] << 36))
            with open(os.path.join(work, f"adc{adc}.hex"), "w") as handle:
                handle.write("\n".join(f"{int(word):012x}" for word in words) + "\n")
        with open(os.path.join(work, "pulses.txt"), "w") as handle:
            handle.write("".join(f"{m} {value}\n" for m, value in sorted(self.pulses.items()) if value))


class RateExpectation(Expectation):
    """Model fed with every window the core started, the sender freeing buffers one event at a time."""

    def __init__(self, stimulus, settings):
        self.stimulus = stimulus
        self.sender_free = None
        super().__init__(stimulus, settings)

    def new_event_unit(self):
        settings = event_model.TriggerSettings.from_registers(self.core_settings)
        return event_model.EventUnit(settings, free_schedule=self.release)

    def release(self, event):
        start = event.frozen_at
        if self.sender_free is not None and (self.sender_free - start) % MODULUS < MODULUS // 2:
            start = self.sender_free
        self.sender_free = (start + SEND_SAMPLES) % MODULUS
        return self.sender_free

    def window_samples(self, tag):
        left, right = self.zero
        elapsed = (tag - self.shift) % MODULUS
        return np.concatenate([self.stimulus.samples(left + elapsed, WINDOW)[0:4],
                               self.stimulus.samples(right + elapsed, WINDOW)[4:8]])


class Run:
    """One simulation of the whole station with its host, model and figures."""

    def __init__(self, name, args, seed):
        self.name = name
        self.args = args
        self.work = os.path.abspath(os.path.join(args.work, name))
        os.makedirs(self.work, exist_ok=True)
        self.stimulus = RateStimulus(seed)
        self.session = 0x2000 + seed
        self.started = time.time()
        self.arm_times = []
        self.failures = []
        self.figures = {}
        self.sim = None

    def log(self, text):
        print(f"[{self.name} {time.time() - self.started:7.1f} s] {text}", flush=True)

    def check(self, name, ok, detail=""):
        self.log(f"{'PASS' if ok else 'FAIL'} {name}{'' if ok else ': ' + detail}")
        if not ok:
            self.failures.append(f"{name}: {detail}")


def planned_zero():
    from scenario import edge_bits
    left, right, _ = edge_bits(FIRST_PPS_SLOT + 1, 0.0, 0.0)
    return left // 3, (right) // 3


def random_arrivals(count, seed):
    """Poisson arrivals at 1,000 per second of time, placed in the live stretches of taken windows."""
    rng = np.random.default_rng(seed)
    live = LIVE_LAST - LIVE_FIRST + 1
    per_live_sample = 1000.0 * CYCLE / SAMPLE_HZ / live
    positions = np.cumsum(rng.exponential(1.0 / per_live_sample, count)).astype(np.int64)
    windows, offsets = np.divmod(positions, live)
    return [(int(w) + 1, int(o) + LIVE_FIRST) for w, o in zip(windows, offsets)]


def periodic_arrivals(count):
    """One event every 180,000 samples, in the taken window holding that time, mid-stretch."""
    middle = (LIVE_FIRST + LIVE_LAST) // 2
    return [(1 + (k * 180_000) // CYCLE, middle) for k in range(count)]


def choose_threshold(run, settings, tags):
    """Beam threshold halfway between the quiet pool windows and the pulse windows."""
    expect = RateExpectation(run.stimulus, settings)
    expect.zero = run.zero
    expect.shift = 0
    pulse_tags = tags[:6]
    quiet_tags = [CYCLE * k for k in range(1, 40) if CYCLE * k not in tags][:32]
    peaks = expect.beam_peaks(pulse_tags)
    quiet = max(expect.beam_peaks(quiet_tags))
    if min(peaks) <= 1.3 * quiet:
        raise CheckError(f"stimulus gives no clear trigger: pulse peaks {peaks}, quiet {quiet}")
    threshold = (min(peaks) + quiet) // 2
    run.log(f"beam threshold {threshold} (quiet peak {quiet}, pulse peaks {peaks})")
    settings.update({0x088 + b: threshold for b in range(8)})


def simulate(run, arrivals, wrap=False):
    """Place the pulses, bring the station up, arm it and collect every event datagram."""
    run.zero = planned_zero()
    for window, offset in arrivals:
        elapsed = CYCLE * window + offset
        run.stimulus.add_pulse(run.zero[0] + elapsed)
    settings = dict(BASE_SETTINGS)
    choose_threshold(run, settings, sorted({CYCLE * w for w, _ in arrivals}))
    run.settings = settings
    run.stimulus.write(run.work)
    plusargs = [f"+adc0={run.work}/adc0.hex", f"+adc1={run.work}/adc1.hex",
                f"+pulses={run.work}/pulses.txt", f"+stats={run.work}/stats.txt"]
    if wrap:
        plusargs += [f"+wrap_offset={WRAP_OFFSET:012x}", f"+wrap_after={WRAP_AFTER}"]
    run.expect = RateExpectation(run.stimulus, settings)
    run.sim = Simulation(run.args.binary, run.work, plusargs)
    run.host = Host(run.sim, run.log)
    run.fed = 0
    run.last_tag = None
    run.epoch_start = 0
    checks.boot(run)
    checks.write_settings(run, settings)
    placement = checks.arm(run, FIRST_PPS_SLOT + 1)
    if (placement.left_zero, placement.right_zero) != run.zero:
        raise CheckError(f"model places sample zero at {placement.left_zero}, {placement.right_zero}, "
                         f"the stimulus assumed {run.zero}")
    armed_us = run.sim.time_us

    # run past the last pulse window, then let the queue drain
    last_window = max(w for w, _ in arrivals) + 2
    end_us = armed_us + last_window * CYCLE / 180.0 + 1500.0
    step_us = 1000.0
    wall = time.time()
    while run.sim.time_us < end_us:
        run.host.idle(min(step_us, end_us - run.sim.time_us + 1))
        if time.time() - wall > run.args.timeout:
            raise CheckError(f"time-out after {run.args.timeout} s of wall time at {run.sim.time_us / 1000:.1f} ms")
        if int(run.sim.time_us / step_us) % 10 == 0 or run.sim.time_us >= end_us:
            run.log(f"at {run.sim.time_us / 1000:.1f} ms of {end_us / 1000:.1f} ms: "
                    f"{run.sim.windows} windows, {len(run.host.events) // 17} events, "
                    f"{time.time() - wall:.0f} s of wall time")
    run.figures["simulated_ms"] = run.sim.time_us / 1000
    run.figures["armed_ms"] = armed_us / 1000
    run.figures["simulation_wall_s"] = time.time() - wall

    # status after the run
    names = {"TRIGGERS": 0x100, "REFUSED": 0x101, "VETOED": 0x102, "TRUNCATED": 0x103}
    run.status = {name: run.host.read1(core_address(index)) for name, index in names.items()}
    run.status["OVERRUNS_LEFT"], run.status["OVERRUNS_RIGHT"] = run.host.read(0x0290, 2)
    run.status["FCO_ERRORS_LEFT"], run.status["FCO_ERRORS_RIGHT"] = run.host.read(0x0288, 2)
    run.status["TAG_MISMATCH"] = run.host.read1(0x0298)
    run.log(f"status {run.status}")
    run.sim.close()
    run.window_log = list(run.sim.window_log)
    run.received = list(run.host.events)
    with open(os.path.join(run.work, "events.txt"), "w") as handle:
        handle.write("".join(f"{at} {frame.hex()}\n" for at, frame in run.received))
    with open(os.path.join(run.work, "windows.txt"), "w") as handle:
        handle.write("".join(f"{tag} {at}\n" for tag, at in run.window_log))
    with open(os.path.join(run.work, "stats.txt")) as handle:
        run.stats = handle.read().split("\n")
    save(run)


SAVED = ("zero", "settings", "status", "window_log", "received", "stats", "figures")


def save(run):
    """Keep what the checks need, so that they can run again without the simulation."""
    state = {name: getattr(run, name) for name in SAVED}
    state["timebase"] = run.expect.timebase
    with open(os.path.join(run.work, "run.pickle"), "wb") as handle:
        pickle.dump(state, handle)


def simulate_or_load(run, arrivals, wrap=False):
    path = os.path.join(run.work, "run.pickle")
    if not run.args.reuse:
        simulate(run, arrivals, wrap)
        return
    if not os.path.exists(path):
        raise CheckError(f"--reuse given and {path} missing")
    with open(path, "rb") as handle:
        state = pickle.load(handle)
    for name in SAVED:
        setattr(run, name, state[name])
    for window, offset in arrivals:
        run.stimulus.add_pulse(run.zero[0] + CYCLE * window + offset)
    run.expect = RateExpectation(run.stimulus, run.settings)
    run.expect.timebase = state["timebase"]
    run.log(f"checks on the saved simulation in {path}")


def feed_model(run, window_log, expect_shift=0):
    """Run the model over the logged windows; check their spacing and return the tag shift seen."""
    expect = RateExpectation(run.stimulus, run.settings)
    expect.timebase = run.expect.timebase
    expect.timebases = [run.expect.timebase]
    expect.zeros = [run.zero]
    expect.epoch = 0
    expect.zero = run.zero
    expect.shift = 0
    irregular = []
    last = None
    for number, (tag, _) in enumerate(window_log):
        if last is not None and tag != (last + CYCLE) % MODULUS:
            jump = (tag - last - CYCLE) % MODULUS
            if jump == expect_shift and expect.shift == 0 and expect_shift:
                expect.shift = jump
            else:
                irregular.append(f"window {number} tag {tag} after {last}")
        last = tag
        result = expect.core.process_window(tag, expect.window_samples(tag))
        expect.events.process(result)
        for event in expect.events.events[len(expect.records):]:
            try:
                record = event.record(len(expect.records), expect.timebase)
            except ValueError:
                # a count moved without a PPS leaves no record at or before the trace
                record = event.record(len(expect.records))
                record.second = record.latch = None
            expect.records.append(record)
    return expect, irregular


def reassemble(received):
    """Event records from the datagrams, in arrival order, and the time of each first datagram."""
    if len(received) % 17:
        raise CheckError(f"{len(received)} event datagrams, not a whole number of events")
    events = []
    for k in range(0, len(received), 17):
        payloads = [packets.parse_frame(frame).udp["payload"] for _, frame in received[k:k + 17]]
        events.append((received[k][0], packets.reassemble(payloads)))
    return events


def check_events(run, expect, received, arrivals, sample_seed=5):
    """Headers of every event against the model, traces of the first five and a random 20."""
    got = reassemble(received)
    want = expect.records
    run.check("event count against the model", len(got) == len(want),
              f"{len(got)} events received, the model gives {len(want)}")
    rng = np.random.default_rng(sample_seed)
    sample = set(range(min(5, len(got))))
    if len(got) > 5:
        sample |= set(int(k) for k in rng.choice(np.arange(5, len(got)), min(20, len(got) - 5), replace=False))
    header_bad, trace_bad, unplaced = [], [], []
    for number, ((_, event), model) in enumerate(zip(got, want)):
        fields = ("number", "index", "pretrigger", "beams", "rfi", "second", "latch", "alarm", "filled")
        differ = [f"{name} {getattr(event, name)} expected {getattr(model, name)}"
                  for name in fields if getattr(model, name) is not None
                  and getattr(event, name) != getattr(model, name)]
        if model.latch is None:
            unplaced.append(f"{event.second}/{event.latch}")
        if differ:
            header_bad.append(f"event {number}: " + ", ".join(differ))
        if number in sample and list(map(list, event.traces)) != list(map(list, model.traces)):
            trace_bad.append(f"event {number}: {checks.describe_difference(event, model)}")
    run.check(f"headers of all {min(len(got), len(want))} events", not header_bad, "; ".join(header_bad[:3]))
    if unplaced:
        run.log(f"{len(unplaced)} events lie before the arming latch after the count moved; "
                f"their PPS second and latch read {', '.join(unplaced)} and are not compared")
    run.check(f"traces of {len(sample)} sampled events", not trace_bad, "; ".join(trace_bad[:3]))

    # match every pulse with the event whose trigger follows it
    indices = [event.index for _, event in got]
    shift = expect.shift
    found, lost = [], []
    for window, offset in arrivals:
        centre = (CYCLE * window + offset + shift) % MODULUS
        hits = [i for i in indices if 0 <= (centre - (i + PRETRIGGER)) % MODULUS <= 40]
        (found if hits else lost).append((window, offset))
    return got, found, lost


def overlap_losses(arrivals, found):
    """Arrivals lost inside the trace or pre-trigger span of an accepted event before them."""
    times = sorted(CYCLE * w + o for w, o in found)
    explained = []
    for window, offset in arrivals:
        t = CYCLE * window + offset
        if any(0 < t - a <= TRACE + PRETRIGGER for a in times):
            explained.append((window, offset))
    return explained


def link_figures(run, got, received):
    """Share of the link's time on event datagrams and the buffer occupancy."""
    if not received:
        return
    first = run.window_log[0][1]
    last = received[-1][0]
    wire = sum(len(frame) + 8 + 12 for _, frame in received)
    span_s = (last - first) * 1e-12
    run.figures["events"] = len(got)
    run.figures["events_per_s"] = len(got) / span_s
    run.figures["link_share"] = wire * 8e-9 / span_s
    run.figures["link_share_per_event_us"] = wire * 8e-3 / max(len(got), 1)
    stats = dict(line.split(" ", 1) for line in run.stats if line and not line.startswith("occupancy"))
    levels = [line.split() for line in run.stats if line.startswith("occupancy")]
    cycles = int(stats["host_cycles"])
    run.figures["buffer_peak"] = int(stats["peak"])
    run.figures["buffer_share"] = {int(level): int(count) / cycles for _, level, count in levels}
    run.log(f"{len(got)} events in {span_s * 1e3:.1f} ms, {run.figures['events_per_s']:.0f} per s, "
            f"event datagrams {100 * run.figures['link_share']:.1f} % of the link, "
            f"buffers held at most {run.figures['buffer_peak']}, time at 0..4 held "
            + " ".join(f"{100 * v:.2f} %" for v in run.figures["buffer_share"].values()))


def evaluate(run, arrivals, periodic, window_log=None, received=None, expect_shift=0):
    """All checks of a run on its window log and datagrams; returns the failures."""
    run.failures = []
    window_log = run.window_log if window_log is None else window_log
    received = run.received if received is None else received
    expect, irregular = feed_model(run, window_log, expect_shift)
    run.check("taken windows 12,288 samples apart", not irregular, "; ".join(irregular[:3]))
    run.check("no overrun or tag mismatch",
              run.status["OVERRUNS_LEFT"] == 0 and run.status["OVERRUNS_RIGHT"] == 0
              and run.status["TAG_MISMATCH"] == 0, f"{run.status}")
    elapsed = (window_log[-1][1] - window_log[0][1]) * 1e-12 * SAMPLE_HZ
    run.check("a window started every 12,288 samples",
              abs(elapsed / CYCLE + 1 - len(window_log)) < 1.01,
              f"{len(window_log)} windows in {elapsed:.0f} samples")
    try:
        got, found, lost = check_events(run, expect, received, arrivals)
    except (CheckError, packets.FrameError) as error:
        run.check("event datagrams", False, str(error))
        return run.failures
    counters = expect.events.counters
    for name, want in (("TRIGGERS", counters.triggers), ("REFUSED", counters.refused)):
        run.check(f"{name} against the model", run.status[name] == want,
                  f"reads {run.status[name]}, the model counts {want}")
    explained = overlap_losses(arrivals, found)
    blocked = [a for a in lost if a not in explained]
    run.figures.update(arrivals=len(arrivals), delivered=len(found), lost=len(lost),
                       lost_overlap=len([a for a in lost if a in explained]), lost_blocked=len(blocked))
    run.log(f"{len(arrivals)} pulses, {len(found)} delivered, {len(lost)} lost "
            f"({run.figures['lost_overlap']} inside an earlier trace span, {len(blocked)} otherwise)")
    if periodic:
        run.check("periodic events: none lost", not lost, f"lost {lost[:5]}")
    else:
        # the specification's prototype figures: 3.3 % by trace overlap and 0.05 % by blocking
        run.check("random events: every loss lies in an earlier trace span", not blocked,
                  f"{len(blocked)} lost outside any trace span, first {blocked[:3]}; the blocking "
                  f"figure of 0.05 % gives {0.0005 * len(arrivals):.2f}")
        model_lost = len(arrivals) - len(expect.records)
        run.check("random events: losses equal the model's", len(lost) == model_lost,
                  f"{len(lost)} lost, the model loses {model_lost}")
    link_figures(run, got, received)
    return run.failures


def plant_faults(run, arrivals, periodic):
    """Bad inputs that the checks must catch: each returns failures, or the check is broken."""
    planted = []
    received = list(run.received)
    # flip one trace bit of the second event and rebuild its frame, so that the FCS still holds
    at, frame = received[20]
    payload = bytearray(packets.parse_frame(frame).udp["payload"])
    payload[200] ^= 0x04
    source = packets.Endpoint(STATION.mac, STATION.ip, packets.EVENT_SOURCE_PORT)
    destination = packets.Endpoint(HOST.mac, HOST.ip, packets.EVENT_SOURCE_PORT)
    rebuilt = packets.udp_frame(source, destination, bytes(payload))
    planted.append(("one trace bit flipped", None, received[:20] + [(at, rebuilt)] + received[21:]))
    # move the time of the third event by one sample
    at, frame = received[34]
    payload = bytearray(packets.parse_frame(frame).udp["payload"])
    payload[8 + 9] ^= 0x01
    planted.append(("event time one sample off", None,
                    received[:34] + [(at, packets.udp_frame(source, destination, bytes(payload)))]
                    + received[35:]))
    planted.append(("last event dropped", None, received[:-17]))
    log = list(run.window_log)
    tag, at = log[4]
    planted.append(("adjacent window taken", log[:4] + [((tag - WINDOW) % MODULUS, at)] + log[4:], received))
    caught = True
    for label, window_log, datagrams in planted:
        saved = run.figures.copy()
        failures = evaluate(run, arrivals, periodic, window_log, datagrams,
                            expect_shift=WRAP_OFFSET if run.name.startswith("wrap") else 0)
        run.figures = saved
        print(f"[{run.name}] planted fault '{label}': {'caught' if failures else 'NOT caught'}"
              f"{' by ' + failures[0] if failures else ''}", flush=True)
        caught &= bool(failures)
    return caught


def case_rates(args, name, arrivals, periodic, seed):
    run = Run(name, args, seed)
    try:
        simulate_or_load(run, arrivals)
    finally:
        if run.sim is not None:
            run.sim.close()
    failures = evaluate(run, arrivals, periodic)
    if args.plant:
        failures = [] if plant_faults(run, arrivals, periodic) and not failures else failures + ["plant"]
    return run, failures


def case_wrap(args):
    """Count moved to 17 windows before the wrap in lane window 7, pulses on both sides of it."""
    run = Run("wrap", args, seed=23)
    arrivals = [(window // 3, 1800 + 100 * k) for k, window in enumerate((9, 15, 18, 30))]
    try:
        simulate_or_load(run, arrivals, wrap=True)
    finally:
        if run.sim is not None:
            run.sim.close()
    tags = [tag for tag, _ in run.window_log]
    run.log("taken window tags around the wrap: " + ", ".join(f"0x{tag:012x}" for tag in tags[3:8]))
    evaluate(run, arrivals, True, expect_shift=WRAP_OFFSET)
    before = [event for _, event in reassemble(run.received) if event.index >= MODULUS // 2]
    after = [event for _, event in reassemble(run.received) if event.index < MODULUS // 2]
    run.check("events on both sides of the wrap", len(before) >= 2 and len(after) >= 2,
              f"{len(before)} before and {len(after)} after")
    run.check("the count wrapped", any(tag < (tags[0] + 6 * CYCLE) for tag in tags[6:]),
              "no tag after the wrap")
    failures = list(run.failures)
    if args.plant:
        failures = [] if plant_faults(run, arrivals, True) and not failures else failures + ["plant"]
    return run, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", nargs="+", default=["random", "periodic", "wrap"])
    parser.add_argument("--timeout", type=int, default=7200, help="wall time limit of each simulation in seconds")
    parser.add_argument("--reuse", action="store_true",
                        help="run the checks again on the saved results of earlier simulations")
    parser.add_argument("--plant", action="store_true",
                        help="check that planted faults in the received data fail the checks")
    args = parser.parse_args()
    if not os.access(args.binary, os.X_OK):
        print(f"FAIL simulation binary {args.binary} missing\n0 passed, 1 failed")
        return 1
    listed = {
        "random": lambda: case_rates(args, "random", random_arrivals(210, 11), False, 31),
        "periodic": lambda: case_rates(args, "periodic", periodic_arrivals(200), True, 32),
        "short": lambda: case_rates(args, "short", random_arrivals(210, 11)[:8], False, 33),
        "wrap": lambda: case_wrap(args),
    }

    def one(name):
        started = time.time()
        try:
            run, failures = listed[name]()
            with open(os.path.join(run.work, "figures.json"), "w") as handle:
                json.dump({"failures": failures, "status": getattr(run, "status", {}), **run.figures},
                          handle, indent=1)
            ok = not failures
            print(f"{'PASS' if ok else 'FAIL'} {name} ({time.time() - started:.0f} s)"
                  f"{'' if ok else ': ' + failures[0]}", flush=True)
            return ok
        except (CheckError, SimulationError) as error:
            print(f"FAIL {name}: {error} ({time.time() - started:.0f} s)", flush=True)
        except Exception:
            print(f"FAIL {name}: testbench error\n{traceback.format_exc()}", flush=True)
        return False

    with ThreadPoolExecutor(max_workers=len(args.cases)) as pool:
        results = list(pool.map(one, args.cases))
    passed = sum(results)
    print(f"sim-rates: {passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
