#!/usr/bin/env python3
# Top-level recovery cases: an ADC clock stops and station control recovers alone

import argparse
import os
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

from station_model import protocol
from station_model.timebase import TimeBase
from cosim import SimulationError
from host import CheckError
from scenario import BIT_PS, WINDOW, Expectation, edge_bits
import top_checks as checks
from top_checks import ARMED, STATUS, core_address
from run_top import (BASE_SETTINGS, FIRST_PPS_SLOT, PULSE_OFFSET, Case,
                     planned_zero, run_events, threshold_between)

RECOVERY_COUNT, SECOND_COUNT, TAG_MISMATCH = 0x0024, 0x0108, 0x02A0
# TRIGGERS, read from the core itself rather than from the settings copy
CORE_PROBE = core_address(0x100)
ADC0_START_PS = 20000.0
HOST_CLOCK_PS = 8000
# ADC clock outage, fixed in advance because the bench takes it as plusargs
STOP_US = 1150.0
RESUME_US = 1220.0
# PPS edges inside an outage, scaled to microseconds apart (a second is far too long here)
OUTAGE_PPS_US = (1170.0, 1195.0)
# PPS on which station control re-arms after the recovery
REARM_US = 1750.0
OUTAGE_OPTIONS = (b"adc0_stop_us", b"adc0_resume_us", b"adc1_stop_us", b"adc1_resume_us")


def bench_can_stop(binary):
    """The simulator takes the outage plusargs only when tb_top.sv has them."""
    with open(binary, "rb") as handle:
        image = handle.read()
    return [name.decode() for name in OUTAGE_OPTIONS if name not in image]


def slot_at(us, position=1):
    """ADC0 bit in the given position of the sample at a time, ignoring the wander."""
    return 3 * int((us * 1e6 - ADC0_START_PS) / BIT_PS / 3) + position


def edge_host_count(slot):
    return int((ADC0_START_PS + slot * BIT_PS) / HOST_CLOCK_PS)


def arm_on_pps(case, slot, seconds, command):
    """Arm (by command, or by station control after a recovery) on one PPS edge.

    The model's host second counter is kept across armings, as the station
    keeps it in the host domain.
    """
    host, sim = case.host, case.sim
    if command:
        host.write(checks.PPS_SKEW, 0)
        host.write(checks.CONTROL, 0x1)
        host.idle(10)
    case.arm_times.append(sim.time_ps)
    if sim.slot >= slot - 3000:
        raise CheckError(f"ready to arm at ADC0 bit {sim.slot}, after the planned PPS at bit {slot}")
    sim.pps(slot)
    left_bit, right_bit, _ = edge_bits(slot, 0.0, 0.0)
    timebase = TimeBase(skew=0)
    timebase.host = seconds
    case.expect.timebase = timebase
    placement = case.expect.arm(left_bit, right_bit, 0, edge_host_count(slot))
    case.epoch_start = len(sim.window_log)
    host.idle(max((slot * BIT_PS - sim.time_ps) / 1e6 + 40, 1))
    host.poll(STATUS, ARMED, ARMED, 200.0, step_us=10.0)
    case.log(f"armed on left bit {left_bit}, sample zero at {placement.left_zero}, "
             f"model second count {seconds.second}")
    return placement


def busy_until(case, until_us, step_us=5.0):
    """Keep the port busy until a time; every request must be answered.

    Returns the requests answered, those met with core not ready, and the
    first time that STATUS showed a recovery.
    """
    answered = not_ready = 0
    seen = None
    while case.sim.time_us < until_us:
        status = case.host.read1(STATUS)
        if status & 0x40 and seen is None:
            seen = case.sim.time_us
        response = case.host.read(CORE_PROBE, accept={protocol.NOT_READY})
        not_ready += not isinstance(response, list)
        answered += 2
        case.host.idle(step_us)
    return answered, not_ready, seen


def case_outage(args, name, side, outage_pps, seed):
    """One ADC stops, station control retrains, replays and re-arms on its own."""
    stop = [f"+adc{side}_stop_us={STOP_US}", f"+adc{side}_resume_us={RESUME_US}"]
    case = Case(name, args, stop, seed=seed)
    first = 3 * (FIRST_PPS_SLOT // 3) + 1
    zero, _ = planned_zero(first)
    rearm = slot_at(REARM_US)
    zero2, _ = planned_zero(rearm)
    for start in (zero, zero2):
        case.stimulus.add_pulse(start + 3 * WINDOW + PULSE_OFFSET)
    settings = dict(BASE_SETTINGS)
    case.expect = Expectation(case.stimulus, settings)
    case.expect.zero = (zero, zero)
    threshold_between(case, [3 * WINDOW], [6 * WINDOW], settings)
    seconds = TimeBase().host
    try:
        if args.missing_options:
            raise CheckError(f"the simulator lacks +{', +'.join(args.missing_options)}, "
                             f"so tb_top.sv cannot stop an ADC clock")
        case.start(settings)
        checks.boot(case)
        checks.write_settings(case, settings)
        arm_on_pps(case, first, seconds, command=True)
        run_events(case, [3 * WINDOW, 6 * WINDOW])
        if case.sim.time_us > STOP_US - 20:
            raise CheckError(f"first events done at {case.sim.time_us:.0f} us, after the planned outage")
        recoveries = case.host.read1(RECOVERY_COUNT)

        # PPS edges inside the outage reach only the host second counter and ADC1's side
        for us in outage_pps:
            slot = slot_at(us)
            case.sim.pps(slot)
            seconds.pulse(edge_host_count(slot))
        if args.plant:
            seconds.second += 1
        answered, _, early = busy_until(case, STOP_US)
        if early is not None:
            raise CheckError(f"recovery under way at {early:.0f} us, before the outage")
        loss_ps = STOP_US * 1e6

        # Ethernet answers through the outage and the recovery
        more, not_ready, seen = busy_until(case, RESUME_US)
        answered += more
        if seen is None:
            raise CheckError(f"no recovery seen in STATUS while the ADC{side} clock was stopped")
        case.log(f"loss seen in STATUS at {seen:.1f} us, {seen - STOP_US:.1f} us into the outage")
        deadline = case.sim.time_us + 2500
        while case.sim.time_us < deadline:
            status = case.host.read1(STATUS)
            response = case.host.read(CORE_PROBE, accept={protocol.NOT_READY})
            answered += 2
            if isinstance(response, list):
                if status & 0x07 == 0x07:
                    break
            else:
                not_ready += 1
            case.host.idle(10)
        else:
            raise CheckError(f"station not back {deadline - RESUME_US:.0f} us after the ADC{side} clock resumed")
        count = case.host.read1(RECOVERY_COUNT)
        case.log(f"back at {case.sim.time_us:.0f} us, STATUS 0x{status:02x}, {answered} requests answered "
                 f"({not_ready} core not ready), RECOVERY_COUNT {recoveries} -> {count}")
        if count != recoveries + 1:
            raise CheckError(f"RECOVERY_COUNT went from {recoveries} to {count}, one recovery expected")

        # the model drops what the loss cut short and restarts the core
        checks.feed_windows(case, until_ps=loss_ps - 69e6)
        log = case.sim.window_log
        while case.fed < len(log) and log[case.fed][1] <= case.sim.time_ps:
            case.fed += 1
        case.expect.core_reset()
        case.last_tag = None

        # station control re-arms on the next PPS without the host
        if case.sim.time_us > REARM_US - 40:
            raise CheckError(f"station back at {case.sim.time_us:.0f} us, too late for the PPS at {REARM_US} us")
        placement = arm_on_pps(case, rearm, seconds, command=False)
        if placement.left_zero != zero2:
            raise CheckError(f"re-arm placed sample zero at {placement.left_zero}, planned {zero2}")
        before = len(case.expect.records)
        run_events(case, [3 * WINDOW, 6 * WINDOW])
        if len(case.expect.records) == before:
            raise CheckError("no event after the recovery")

        # the second count and the headers after recovery follow the host counter
        second = case.host.read1(SECOND_COUNT)
        headers = sorted({record.second for record in case.expect.records[before:]})
        case.log(f"SECOND_COUNT {second}, model {seconds.second}; event headers after recovery "
                 f"carry second {headers} (compared byte for byte)")
        if second != seconds.second:
            raise CheckError(f"SECOND_COUNT reads {second}, the host counter model gives {seconds.second}")
        mismatches = case.host.read1(TAG_MISMATCH)
        case.log(f"TAG_MISMATCH {mismatches}, overruns {case.host.read(0x0290, 2)}")

        # one recovery only, and the station running rather than restarting
        final, status = case.host.read1(RECOVERY_COUNT), case.host.read1(STATUS)
        if final != count or status & 0x48 != 0x08:
            raise CheckError(f"after the events RECOVERY_COUNT {final} (was {count}), STATUS 0x{status:02x}: "
                             f"station control restarted or is not running")
        return case
    finally:
        case.close()


def cases(args):
    listed = [("S4 ADC0 outage with PPS edges", lambda: case_outage(args, "outage-adc0-pps", 0, OUTAGE_PPS_US, 41)),
              ("S5 ADC1 lost alone", lambda: case_outage(args, "lost-adc1", 1, (), 51)),
              ("S5 ADC0 lost alone", lambda: case_outage(args, "lost-adc0", 0, (), 52))]
    if args.only:
        listed = [(name, run) for name, run in listed if any(key in name for key in args.only)]
    return listed


def run_one(name, run):
    started = time.time()
    try:
        case = run()
        if case.failures:
            raise CheckError(f"{len(case.failures)} failed checks, first: {case.failures[0]}")
        print(f"PASS {name} ({time.time() - started:.0f} s)", flush=True)
        return True, None
    except (CheckError, SimulationError) as error:
        print(f"FAIL {name}: {error} ({time.time() - started:.0f} s)", flush=True)
        return False, str(error)
    except Exception:
        print(f"FAIL {name}: testbench error\n{traceback.format_exc()}", flush=True)
        return False, "testbench error"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--known", default="tb/top/known_recovery_failures.txt")
    parser.add_argument("--plant", action="store_true",
                        help="add a second to the model's host count during the outage "
                             "to show that the header and SECOND_COUNT compares fail")
    args = parser.parse_args()
    if not os.access(args.binary, os.X_OK):
        print(f"FAIL simulation binary {args.binary} missing\n0 passed, 1 failed")
        return 1
    args.missing_options = bench_can_stop(args.binary)
    if args.missing_options:
        print(f"recovery: {args.binary} has no ADC outage option; every case fails", flush=True)
    listed = cases(args)
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_one(*item), listed))
    # a bench that cannot stop a clock fails whatever the list says
    outcomes = [(name, ok) for (name, _), (ok, _error) in zip(listed, results)]
    return checks.summarize(outcomes, args.known, "test-recovery", time.time() - started,
                            honour_list=not args.missing_options)


if __name__ == "__main__":
    sys.exit(main())
