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
from top_checks import ARMED, CONTROL, STATUS, core_address
from run_top import (BASE_SETTINGS, FIRST_PPS_SLOT, PULSE_OFFSET, Case,
                     planned_zero, run_events, threshold_between)

RECOVERY_COUNT, SECOND_COUNT, TAG_MISMATCH, PPS_IGNORED, PPS_EDGES = 0x0024, 0x0108, 0x02A0, 0x011C, 0x0124
# TRIGGERS, read from the core itself rather than from the settings copy
CORE_PROBE = core_address(0x100)
ADC0_START_PS = 20000.0
HOST_CLOCK_PS = 8000
# ADC clock outage, fixed in advance because the bench takes it as plusargs
STOP_US = 1150.0
RESUME_US = 1220.0
# PPS edges inside an outage, scaled to microseconds apart (a second is far too long here)
OUTAGE_PPS_US = (1170.0, 1195.0)
# longest time from a loss to the core hold, one window
LOSS_LIMIT_US = 22.76
# checks to break on purpose, to show that they fail
BREAK = set()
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
    checks.check_pps_edges(case, slot, left_bit, right_bit)
    case.log(f"armed on left bit {left_bit}, sample zero at {placement.left_zero}, "
             f"model second count {seconds.second}")
    return placement


def check_windows(case, when):
    """No tag mismatch and no overrun: both sides agree and the core takes every taken window."""
    mismatches = case.host.read1(TAG_MISMATCH)
    overruns = case.host.read(0x0290, 2)
    if "windows" in BREAK:
        overruns[0] += 1
    case.log(f"{when}: TAG_MISMATCH {mismatches}, overruns {overruns}")
    if mismatches != 0 or overruns != [0, 0]:
        case.failures.append(f"{when}: TAG_MISMATCH {mismatches} and overruns {overruns}, 0 and [0, 0] expected")
        case.log(f"FAIL {case.failures[-1]}")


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


def case_outage(args, name, side, outage_pps, seed, fault="clock", replay=False):
    """One ADC stops (or its frame clock fails), station control retrains, replays and re-arms on its own."""
    stop = [f"+adc{side}_stop_us={STOP_US}", f"+adc{side}_resume_us={RESUME_US}"] if fault == "clock" else []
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
        if fault == "frame":
            case.sim.frame_fault(side, STOP_US, RESUME_US)
        checks.boot(case)
        checks.write_settings(case, settings)
        arm_on_pps(case, first, seconds, command=True)
        run_events(case, [3 * WINDOW, 6 * WINDOW])
        if case.sim.time_us > STOP_US - 20:
            raise CheckError(f"first events done at {case.sim.time_us:.0f} us, after the planned outage")
        recoveries = case.host.read1(RECOVERY_COUNT)
        lock_losses = case.host.read(0x0298, 2)
        check_windows(case, "before the loss")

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

        # the core is held within one window of the loss
        held = next((at for at, level in case.sim.holds if level and at >= loss_ps), None)
        if held is None:
            raise CheckError("station control never held the core after the loss")
        delay_us = (held - loss_ps) / 1e6
        what = "clock" if fault == "clock" else "frame clock"
        case.log(f"core held {delay_us:.3f} us after the ADC{side} {what} failed (limit {LOSS_LIMIT_US} us)")
        if fault == "frame":
            after = case.host.read(0x0298, 2)
            case.log(f"LOCK_LOSS went from {lock_losses} to {after}")
            if after[side] <= lock_losses[side]:
                raise CheckError(f"LOCK_LOSS of side {side} stayed {after[side]}: the frame clock fault "
                                 f"did not drop the lane lock")
        limit = 0.1 if "loss-time" in BREAK else LOSS_LIMIT_US
        if delay_us > limit:
            case.failures.append(f"core held {delay_us:.3f} us after the loss, above {limit} us")
            case.log(f"FAIL {case.failures[-1]}")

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
        check_windows(case, "after the recovery")

        # one recovery only, and the station running rather than restarting
        final, status = case.host.read1(RECOVERY_COUNT), case.host.read1(STATUS)
        if final != count or status & 0x48 != 0x08:
            raise CheckError(f"after the events RECOVERY_COUNT {final} (was {count}), STATUS 0x{status:02x}: "
                             f"station control restarted or is not running")

        # one replay of every setting after the loss, none refused, and the hold kept
        if replay:
            epochs = checks.core_epochs(case.sim, loss_ps)
            problems = [] if len(epochs) == 1 else [f"{len(epochs)} core reset releases after one loss"]
            for epoch in epochs:
                problems += checks.check_replay(case, epoch, case.host.reference.registers.master)
            if problems:
                raise CheckError(" | ".join(problems[:3]))
            checks.check_hold_level(case)
        checks.settle(case)
        return case
    finally:
        case.close()


def burst_values(first, count, table, salt):
    """Burst data that differs from every reset value in each defined bit."""
    values = []
    for k in range(count):
        register = table[first + k]
        value = (register.reset ^ (salt + 0x01030507 * (k + 1))) & register.mask
        if value == register.reset:
            value = register.reset ^ (register.mask & -register.mask)
        values.append(value)
    return values


def case_burst(args, name="burst-loss", side=0, fraction=0.5):
    """A burst of core settings meets the loss of an ADC clock at a fraction of its words."""
    case = Case(name, args, seed=61)
    table = protocol.core_registers()
    first, count = 0x000, 0x057
    try:
        case.start(dict(BASE_SETTINGS))
        checks.boot(case)
        host, sim = case.host, case.sim

        # time a burst with the core up, from the request to its first and last word at the core
        calibration = burst_values(first, count, table, 0x11111111)
        sent = sim.time_ps
        host.write(core_address(first), *calibration)
        words = [a for a in sim.accesses if a[0] >= sent and a[1]]
        if len(words) != count:
            raise CheckError(f"{len(words)} of {count} burst words reached the core with the core up")
        start_us, end_us = (words[0][0] - sent) / 1e6, (words[-1][0] - sent) / 1e6
        case.log(f"a {count}-word burst reaches the core {start_us:.2f} to {end_us:.2f} us after it is sent")

        # stop the ADC clock part way through the next burst
        values = burst_values(first, count, table, 0x5A5A5A5A)
        sent = sim.time_ps + 1e6 * 2.0
        stop_us = sent / 1e6 + start_us + fraction * (end_us - start_us)
        sim.outage(side, stop_us, stop_us + 70.0)
        host.idle(2.0)
        response = host.write(core_address(first), *values, accept={protocol.NOT_READY})
        done_us = sim.time_us
        direct = [a for a in sim.accesses if a[0] >= sent and a[1]]
        case.log(f"ADC{side} stopped at {stop_us:.2f} us, {len(direct)} of {count} words reached the core, "
                 f"response {host.describe_response(response)} at {done_us:.2f} us")
        if not 0 < len(direct) < count:
            raise CheckError(f"the loss did not fall inside the burst: {len(direct)} of {count} words reached the core")
        if response.status != protocol.OK:
            case.failures.append(f"burst met by the loss after {len(direct)} of {count} words answered "
                                 f"{protocol.STATUS_NAMES[response.status]}, ok expected")
            case.log(f"FAIL {case.failures[-1]}")
            # a refused request leaves L where it was, so the model follows to check the rest
            host.reference.protocol.last = response.last
            host.reference.protocol.cache = None

        # a burst refused at its first word executes nothing
        refused = burst_values(first, count, table, 0x3C3C3C3C)
        before = len(sim.accesses)
        host.reference.registers.core_no_clock()
        reply = host.write(core_address(first), *refused)
        host.reference.registers.core_state = "ready"
        if len(sim.accesses) != before:
            raise CheckError(f"a burst refused with {host.describe_response(reply)} put "
                             f"{len(sim.accesses) - before} words on the core port")

        # wait for the recovery, then repeat the burst if it was refused, as a host must
        deadline = sim.time_us + 3000
        while (host.read1(STATUS) & 0x4F) != 0x0F:
            if sim.time_us > deadline:
                raise CheckError("station not back 3 ms after the burst")
            host.idle(20)
        case.log(f"station back at {sim.time_us:.0f} us")
        if response.status != protocol.OK:
            host.write(core_address(first), *values)
            case.log("burst repeated after the recovery")

        # every word in the master copy, and at the core exactly once outside the replays
        master = host.read(core_address(first), count)
        if master != values:
            k = next(k for k in range(count) if master[k] != values[k])
            raise CheckError(f"master copy of 0x{first + k:03x} reads 0x{master[k]:x}, burst wrote 0x{values[k]:x}")
        epochs = checks.core_epochs(sim, sent)
        replaying = [(e["release"], e["hold_off"] or e["end"] or sim.time_ps) for e in epochs]
        executed = {}
        for at, write, index, data, acknowledged in sim.accesses:
            if at < sent or not write or not first <= index < first + count or data != values[index - first]:
                continue
            if not any(a <= at < b for a, b in replaying):
                executed[index] = executed.get(index, 0) + 1
        twice = sorted(index for index, times in executed.items() if times > 1)
        if twice:
            case.failures.append(f"{len(twice)} burst words executed twice at the core, "
                                 f"0x{twice[0]:03x} to 0x{twice[-1]:03x}")
            case.log(f"FAIL {case.failures[-1]}")

        # the core holds the burst after the recovery, written by the burst or by the replay
        if not epochs:
            raise CheckError("no core reset release after the loss")
        final = {}
        for at, write, index, data, acknowledged in epochs[-1]["accesses"]:
            if write and acknowledged:
                final[index] = data
        wrong = [i for i in range(first, first + count) if final.get(i) != values[i - first]]
        if wrong:
            raise CheckError(f"{len(wrong)} core registers lack the burst after the recovery, first 0x{wrong[0]:03x} "
                             f"holds {final.get(wrong[0])}")
        case.log(f"{len(epochs)} core reset releases after the loss; the core holds every burst word")
        return case
    finally:
        case.close()


def case_flags(args, name, trigger, seed):
    """Retrain a side, or lose an ADC clock, with no PPS edge: PPS_FLAGS must stay clear."""
    case = Case(name, args, seed=seed)
    # the first bit of a sample, so the arming raises the phase alarm
    slot = 3 * (FIRST_PPS_SLOT // 3)
    try:
        case.start({})
        checks.boot(case)
        checks.arm(case, slot)
        host, sim = case.host, case.sim

        # two pulses 55 us apart, far from the next second, are ignored, and their right edges
        # a bit later than at the arming raise the edge moved flag as well
        spacing = 3 * int(55e6 / BIT_PS / 3)
        for k in (1, 2):
            sim.pps(slot + k * spacing, 0.0, BIT_PS)
        host.idle(max((ADC0_START_PS + (slot + 2 * spacing) * BIT_PS) / 1e6 - sim.time_us + 20, 1))
        ignored = host.read1(PPS_IGNORED)
        if ignored != 2:
            raise CheckError(f"PPS_IGNORED reads {ignored} after two pulses 55 us apart, 2 expected")
        first, second = host.read1(checks.PPS_FLAGS), host.read1(checks.PPS_FLAGS)
        case.log(f"PPS_IGNORED {ignored}, PPS_FLAGS 0x{first:x} and then 0x{second:x}")
        if first != 0xB or second != 0:
            raise CheckError(f"PPS_FLAGS reads 0x{first:x} and then 0x{second:x}, "
                             f"0xb (alarm, edge moved, ignored) and 0 expected")

        # retrain or stop a clock, then wait for the station to run again
        side = 1 if trigger in ("right", "adc1") else 0
        losses = host.read(0x0298, 2)
        recoveries = host.read1(RECOVERY_COUNT)
        if trigger in ("left", "right"):
            host.write(checks.CONTROL, 0x4 if side == 0 else 0x8)
            what = f"CONTROL 0x{0x4 if side == 0 else 0x8:x} (retrain {trigger})"
        else:
            sim.outage(side, sim.time_us + 5.0, sim.time_us + 70.0)
            what = f"ADC{side} clock stopped for 65 us"
        case.log(f"{what} at {sim.time_us:.1f} us, no PPS edge from now on")
        deadline = sim.time_us + 3000
        while host.read(0x0298, 2)[side] == losses[side]:
            if sim.time_us > deadline:
                raise CheckError(f"LOCK_LOSS of side {side} still {losses[side]} 3 ms after {what}")
            host.idle(10)
        host.poll(STATUS, 0x0F, 0x0F, 3000.0, step_us=20.0)
        host.idle(50)
        status = host.read1(STATUS)
        after = host.read(0x0298, 2)
        count = host.read1(RECOVERY_COUNT)
        case.log(f"station back at {sim.time_us:.1f} us, STATUS 0x{status:02x}, LOCK_LOSS {losses} -> {after}, "
                 f"RECOVERY_COUNT {recoveries} -> {count}")
        if count != recoveries + (trigger not in ("left", "right")):
            raise CheckError(f"RECOVERY_COUNT went from {recoveries} to {count} after {what}")

        # no PPS event since the clean read
        flags = host.read1(checks.PPS_FLAGS)
        case.log(f"PPS_FLAGS 0x{flags:x} after {what}")
        if flags != 0:
            case.failures.append(f"PPS_FLAGS reads 0x{flags:x} after {what} with no PPS edge, 0 expected")
            case.log(f"FAIL {case.failures[-1]}")
        return case
    finally:
        case.close()


# PPS edges about 50 us apart, far from the next second, so each is ignored
MOVE_SPACING = int(50e6 / BIT_PS)
# DELAYF steps in one bit, at the specification's assumed 25 ps a step
STEPS_PER_BIT = BIT_PS / 25.0


def case_moved(args, name, seed, moves):
    """Arm on a PPS in bit 1 of an ADC0 sample, then move the edge on both pins alike or on one pin.

    Each move is (left bits, right bits) against the arming edge's place in its sample. Edge
    moved follows (right bit - left bit) mod 3, so a move alike leaves only the ignored flag."""
    case = Case(name, args, seed=seed)
    slot = 3 * (FIRST_PPS_SLOT // 3) + 1
    try:
        case.start({})
        left_delay, right_delay = checks.boot(case)
        host, sim = case.host, case.sim

        # take the skew register from the delays, as the specification defines it
        pps_delay = host.read1(checks.PPS_DELAY)
        left_pps, right_pps = pps_delay & 0x7F, (pps_delay >> 8) & 0x7F
        skew = round(((right_delay - right_pps) - (left_delay - left_pps)) / STEPS_PER_BIT)
        case.log(f"PPS_DELAY 0x{pps_delay:04x}, PPS_SKEW {skew}")
        checks.arm(case, slot, skew=skew)
        timebase = case.expect.timebase
        status = host.read1(STATUS)
        case.log(f"STATUS 0x{status:02x} after the arming")
        if status != 0x3F:
            raise CheckError(f"STATUS 0x{status:02x} after the arming, 0x3f expected")

        # clear the arming's flags
        first, second = host.read1(checks.PPS_FLAGS), host.read1(checks.PPS_FLAGS)
        want = timebase.read_flags()
        case.log(f"PPS_FLAGS 0x{first:x} and then 0x{second:x} after the arming, model 0x{want:x}")
        if first != want or second != 0:
            case.failures.append(f"PPS_FLAGS reads 0x{first:x} and then 0x{second:x} after the arming, "
                                 f"0x{want:x} and 0 expected")
            case.log(f"FAIL {case.failures[-1]}")

        # give each moved edge about 50 us ahead, then read the edges and the flags before the next
        for left_move, right_move in moves:
            edge = 3 * ((sim.slot + MOVE_SPACING) // 3) + 1
            sim.pps(edge + left_move, 0.0, (right_move - left_move) * BIT_PS)
            left_bit, right_bit = edge + left_move, edge + right_move
            timebase.pps(left_bit, right_bit, edge_host_count(left_bit))
            host.idle(max((ADC0_START_PS + (edge + 1) * BIT_PS) / 1e6 - sim.time_us + 20, 1))
            checks.check_pps_edges(case, edge, left_bit, right_bit)
            flags, want = host.read1(checks.PPS_FLAGS), timebase.read_flags()
            what = f"PPS {left_move:+d} bit on the left pin and {right_move:+d} on the right"
            case.log(f"{what}: PPS_FLAGS 0x{flags:x}, model 0x{want:x}")
            if flags != want:
                case.failures.append(f"{what}: PPS_FLAGS 0x{flags:x}, 0x{want:x} expected")
                case.log(f"FAIL {case.failures[-1]}")
        return case
    finally:
        case.close()


# a glitch on the PPS line, the high time of an ordinary pulse, and the pins of tb_top's pps command
GLITCH_PS = 20000.0
PULSE_PS = 3.0e6
LEFT_PIN, RIGHT_PIN, BOTH_PINS = 1, 2, 3


def case_close_edges(args, name, seed, steps, adc1_delay_ps=0.0):
    """Arm on a PPS in bit 1 of an ADC0 sample, then give closely spaced edges about 50 us apart.

    Each step is one of
      ("pair", spacing): a 20 ns pulse on both pins, then a second rising edge spacing bits later;
      ("move", left, right): one PPS moved by left bits on the left pin and right bits on the right;
      ("glitch", pins, lead): a 20 ns pulse on one pin, lead bits ahead of an ordinary PPS.
    Every rising edge on both pins keeps or changes (right bit - left bit) mod 3 as the model
    says, and a rising edge on one pin alone gives no relation."""
    plusargs = [f"+adc1_delay_ps={adc1_delay_ps}"] if adc1_delay_ps else []
    case = Case(name, args, plusargs, seed=seed)
    slot = 3 * (FIRST_PPS_SLOT // 3) + 1
    try:
        case.start({})
        left_delay, right_delay = checks.boot(case)
        host, sim = case.host, case.sim

        # take the skew register from the frame skew and the delays
        pps_delay = host.read1(checks.PPS_DELAY)
        left_pps, right_pps = pps_delay & 0x7F, (pps_delay >> 8) & 0x7F
        skew = round(((right_delay - right_pps) - (left_delay - left_pps)) / STEPS_PER_BIT
                     + adc1_delay_ps / BIT_PS)
        case.log(f"PPS_DELAY 0x{pps_delay:04x}, ADC1 frames {adc1_delay_ps:+.0f} ps against ADC0, PPS_SKEW {skew}")
        checks.arm(case, slot, skew=skew, adc1_delay_ps=adc1_delay_ps)
        timebase = case.expect.timebase
        status = host.read1(STATUS)
        case.log(f"STATUS 0x{status:02x} after the arming")
        if status != 0x3F:
            raise CheckError(f"STATUS 0x{status:02x} after the arming, 0x3f expected")

        # clear the arming's flags
        first, second = host.read1(checks.PPS_FLAGS), host.read1(checks.PPS_FLAGS)
        want = timebase.read_flags()
        case.log(f"PPS_FLAGS 0x{first:x} and then 0x{second:x} after the arming, model 0x{want:x}")
        if first != want or second != 0:
            case.failures.append(f"PPS_FLAGS reads 0x{first:x} and then 0x{second:x} after the arming, "
                                 f"0x{want:x} and 0 expected")
            case.log(f"FAIL {case.failures[-1]}")

        def right_bit_of(left_slot, right_extra_ps):
            return edge_bits(left_slot, 0.0, adc1_delay_ps - right_extra_ps)[1]

        def edge(left_slot, right_extra_ps=0.0, width_ps=PULSE_PS, pins=BOTH_PINS):
            sim.pps(left_slot, 0.0, right_extra_ps, width_ps, pins)
            left_bit = left_slot if pins & LEFT_PIN else None
            right_bit = right_bit_of(left_slot, right_extra_ps) if pins & RIGHT_PIN else None
            timebase.pps(left_bit, right_bit, edge_host_count(left_slot) if left_bit is not None else None)
            return left_bit, right_bit

        for step in steps:
            start = 3 * ((sim.slot + MOVE_SPACING) // 3) + 1
            kind = step[0]

            # give the step's edges, the last one an ordinary PPS on both pins
            if kind == "pair":
                spacing = step[1]
                edge(start, width_ps=GLITCH_PS)
                last = start + spacing
                what = (f"pulse pair {spacing * BIT_PS / 1000:.1f} ns apart, second edge in bit "
                        f"{last % 3} of its sample")
                edge(last)
            elif kind == "move":
                left_move, right_move = step[1], step[2]
                last = start + left_move
                what = f"PPS {left_move:+d} bit on the left pin and {right_move:+d} on the right"
                edge(last, (right_move - left_move) * BIT_PS)
            else:
                pins, lead = step[1], step[2]
                side = "left" if pins == LEFT_PIN else "right"
                what = f"{side} pin glitch {lead * BIT_PS / 1000:.1f} ns ahead of a PPS"
                edge(start - lead, width_ps=GLITCH_PS, pins=pins)
                last = start
                edge(last)
            host.idle(max((ADC0_START_PS + (last + 1) * BIT_PS) / 1e6 - sim.time_us + 20, 1))

            # the last edge, the pulses counted and the flags against the model
            edges = host.read1(PPS_EDGES)
            ignored = host.read1(PPS_IGNORED)
            flags = host.read1(checks.PPS_FLAGS)
            want_edges = timebase.registers()["PPS_EDGES"]
            want_ignored = timebase.samples.counters.ignored
            want = timebase.read_flags()
            case.log(f"{what}: PPS_EDGES 0x{edges:04x}, PPS_IGNORED {ignored}, PPS_FLAGS 0x{flags:x}, "
                     f"model 0x{want_edges:04x}, {want_ignored} and 0x{want:x}")
            for register, value, expected in (("PPS_EDGES", f"0x{edges:04x}", f"0x{want_edges:04x}"),
                                              ("PPS_IGNORED", f"{ignored}", f"{want_ignored}"),
                                              ("PPS_FLAGS", f"0x{flags:x}", f"0x{want:x}")):
                if value != expected:
                    case.failures.append(f"{what}: {register} {value}, {expected} expected")
                    case.log(f"FAIL {case.failures[-1]}")
        return case
    finally:
        case.close()


# Re-arming after close losses and after restarts with an arming pending. No PPS edge is
# given between the first arming and the re-arm, so a core held until a PPS never comes back.
STATION_UP = 0x0F
# first loss of the close pair, a 20 us stop of one DCO
FIRST_STOP_US = 1150.0
FIRST_RESUME_US = 1170.0
# longest wait for the core after a restart, with a margin over a training of both sides
RELEASE_LIMIT_US = 900.0
LOCK_LOSS = 0x0298


def start_armed(case, rearm_us):
    """Arm at the first PPS and take its events; return the re-arm slot, its sample zero and the host counter model."""
    first = 3 * (FIRST_PPS_SLOT // 3) + 1
    zero, _ = planned_zero(first)
    rearm = slot_at(rearm_us)
    zero2, _ = planned_zero(rearm)
    for start in (zero, zero2):
        case.stimulus.add_pulse(start + 3 * WINDOW + PULSE_OFFSET)
    settings = dict(BASE_SETTINGS)
    case.expect = Expectation(case.stimulus, settings)
    case.expect.zero = (zero, zero)
    threshold_between(case, [3 * WINDOW], [6 * WINDOW], settings)
    seconds = TimeBase().host
    if case.args.missing_options:
        raise CheckError(f"the simulator lacks +{', +'.join(case.args.missing_options)}, "
                         f"so tb_top.sv cannot stop an ADC clock")
    case.start(settings)
    checks.boot(case)
    checks.write_settings(case, settings)
    arm_on_pps(case, first, seconds, command=True)
    run_events(case, [3 * WINDOW, 6 * WINDOW])
    check_windows(case, "before the restarts")
    return rearm, zero2, seconds


def wait_released(case, what, limit_us=RELEASE_LIMIT_US):
    """Poll STATUS until the core is released with both sides locked and no recovery running."""
    since = case.sim.time_us
    while True:
        status = case.host.read1(STATUS)
        if status & 0x4F == STATION_UP:
            case.log(f"{what}: core released at {case.sim.time_us:.0f} us with no PPS given, STATUS 0x{status:02x}")
            return status
        if case.sim.time_us > since + limit_us:
            raise CheckError(f"{what}: STATUS 0x{status:02x} at {case.sim.time_us:.0f} us, {limit_us:.0f} us "
                             f"with no PPS, and 0x{STATION_UP:02x} under mask 0x4f never came")
        case.host.idle(10)


def command_acts(case, bit, what):
    """One CONTROL command: the core is reset, every named side loses its lock, and the core comes back."""
    host, sim = case.host, case.sim
    since = sim.time_ps
    losses = host.read(LOCK_LOSS, 2)
    host.write(CONTROL, bit)
    host.idle(20)
    wait_released(case, what)

    # one core reset per command, and one lane reset of each side that the command names
    resets = sum(1 for at, asserted in sim.core_resets if asserted and at >= since)
    after = host.read(LOCK_LOSS, 2)
    named = [side for side in (0, 1) if bit >> (2 + side) & 1]
    want = 1 + ("restart" in BREAK)
    case.log(f"{what}: {resets} core resets, LOCK_LOSS {losses} -> {after}")
    if resets < want or any(after[side] < losses[side] + want for side in named):
        sides = f" and {want} lock loss of side {' and '.join(map(str, named))}" if named else ""
        raise CheckError(f"{what}: CONTROL 0x{bit:x} gave {resets} core resets and LOCK_LOSS {losses} -> {after}, "
                         f"at least {want} core reset{sides} expected")


def watch_status(case, until_us, step_us=10.0):
    """Keep the port busy until a time and log when STATUS first shows a recovery."""
    seen = None
    while case.sim.time_us < until_us:
        if case.host.read1(STATUS) & 0x40 and seen is None:
            seen = case.sim.time_us
        case.host.idle(step_us)
    case.log("no recovery shown in STATUS" if seen is None else f"recovery shown in STATUS from {seen:.0f} us")


def check_recoveries(case, before, what, allowed):
    """RECOVERY_COUNT against the recoveries that the losses may give."""
    count = case.host.read1(RECOVERY_COUNT)
    allowed = [n + 2 * ("restart" in BREAK) for n in allowed]
    case.log(f"{what}: RECOVERY_COUNT {before} -> {count}")
    if count - before not in allowed:
        raise CheckError(f"{what}: RECOVERY_COUNT went from {before} to {count}, "
                         f"{' or '.join(map(str, allowed))} more expected")


def rearm_at(case, rearm, zero2, seconds, rearm_us, since_ps):
    """Give the first PPS after the restarts: armed on it, sample zero there and the events as the model gives them."""
    checks.feed_windows(case, until_ps=since_ps - 69e6)
    log = case.sim.window_log
    while case.fed < len(log) and log[case.fed][1] <= case.sim.time_ps:
        case.fed += 1
    case.expect.core_reset()
    case.last_tag = None
    if case.sim.time_us > rearm_us - 40:
        raise CheckError(f"station back at {case.sim.time_us:.0f} us, too late for the PPS at {rearm_us} us")
    placement = arm_on_pps(case, rearm, seconds, command=False)
    if placement.left_zero != zero2:
        raise CheckError(f"re-arm placed sample zero at {placement.left_zero}, planned {zero2}")
    before = len(case.expect.records)
    run_events(case, [3 * WINDOW, 6 * WINDOW])
    if len(case.expect.records) == before:
        raise CheckError("no event after the re-arm")
    check_windows(case, "after the re-arm")
    status = case.host.read1(STATUS)
    want = 0x7F if "status" in BREAK else 0x3F
    case.log(f"after the re-arm STATUS 0x{status:02x}")
    if status != want:
        raise CheckError(f"STATUS 0x{status:02x} after the events of the re-arm, 0x{want:02x} expected")
    checks.settle(case)


def case_close_losses(args, name, seed, second, offset_us=162.0, left_first=False, rearm_us=2100.0):
    """The right DCO stops, and the left side fails while the right side is being recovered.

    The second loss is a stopped DCO (clock), a frame clock held low until after the right
    side's recovery (frame), or a DCO gap shorter than station control's beat time-out that
    its gearing sequencer still answers with a lane reset (gap)."""
    case = Case(name, args, seed=seed)
    first_side = 0 if left_first else 1
    try:
        rearm, zero2, seconds = start_armed(case, rearm_us)
        host, sim = case.host, case.sim
        if sim.time_us > FIRST_STOP_US - 20:
            raise CheckError(f"first events done at {sim.time_us:.0f} us, after the planned loss")
        before = host.read1(RECOVERY_COUNT)

        # schedule both losses
        start = FIRST_RESUME_US + offset_us
        lengths = {"clock": 20.0, "frame": 150.0, "gap": 1.0}
        end = start + lengths[second]
        sim.outage(first_side, FIRST_STOP_US, FIRST_RESUME_US)
        if second == "frame":
            sim.frame_fault(1 - first_side, start, end)
        else:
            sim.outage(1 - first_side, start, end)
        kinds = {"clock": "DCO stopped", "frame": "frame clock held low", "gap": "DCO stopped"}
        case.log(f"ADC{first_side} DCO stopped from {FIRST_STOP_US:.0f} to {FIRST_RESUME_US:.0f} us, "
                 f"ADC{1 - first_side} {kinds[second]} from {start:.0f} to {end:.0f} us")

        # Ethernet answers through both losses
        watch_status(case, end + 10)
        wait_released(case, "after both losses")

        # the second loss may count as a recovery of its own
        check_recoveries(case, before, "after both losses", (1, 2))
        rearm_at(case, rearm, zero2, seconds, rearm_us, FIRST_STOP_US * 1e6)
        return case
    finally:
        case.close()


def case_pending(args, name, seed, pending, restart, rearm_us=2000.0):
    """With an arming pending, a retrain or a lost DCO: the core comes back before the PPS and commands act."""
    case = Case(name, args, seed=seed)
    try:
        rearm, zero2, seconds = start_armed(case, rearm_us)
        host, sim = case.host, case.sim
        since = sim.time_ps

        # leave an arming pending, by a core reset or by an arm command with no PPS to follow
        if pending == "core reset":
            command_acts(case, 0x2, "core reset of the armed station")
        else:
            host.write(CONTROL, 0x1)
            host.idle(20)
            wait_released(case, "arm command with no PPS")

        # retrain, or lose the left DCO for 30 us with automatic recovery
        if restart == "loss":
            before = host.read1(RECOVERY_COUNT)
            stop = sim.time_us + 5
            sim.outage(0, stop, stop + 30)
            watch_status(case, stop + 40, step_us=5.0)
            wait_released(case, "recovery with the arming pending")
            check_recoveries(case, before, "recovery with the arming pending", (1,))
        else:
            side = "left" if restart == 0x4 else "right"
            command_acts(case, restart, f"{side} retrain with the arming pending")

        # a command while the station waits for the PPS acts too
        command_acts(case, 0x2, "core reset while waiting for the PPS")
        rearm_at(case, rearm, zero2, seconds, rearm_us, since)
        return case
    finally:
        case.close()


def rearm_cases(args):
    listed = [("S10 right then left DCO lost in the right training",
               lambda: case_close_losses(args, "close-clock", 91, "clock")),
              ("S10 left frame clock lost in the right training",
               lambda: case_close_losses(args, "close-frame", 92, "frame")),
              ("S11 core reset then left retrain, arming pending",
               lambda: case_pending(args, "pending-left", 101, "core reset", 0x4)),
              ("S11 core reset then left DCO lost, arming pending",
               lambda: case_pending(args, "pending-loss", 102, "core reset", "loss")),
              ("S11 arm command then right retrain, arming pending",
               lambda: case_pending(args, "pending-arm", 103, "arm", 0x8))]
    if args.full:
        listed += [("S10 left DCO gap in the right training",
                    lambda: case_close_losses(args, "close-gap", 93, "gap")),
                   ("S10 left DCO lost late in the right recovery",
                    lambda: case_close_losses(args, "close-late", 94, "clock", offset_us=260.0)),
                   ("S10 left then right DCO lost",
                    lambda: case_close_losses(args, "close-swapped", 95, "clock", left_first=True)),
                   ("S11 arm command then left DCO lost, arming pending",
                    lambda: case_pending(args, "pending-arm-loss", 104, "arm", "loss"))]
    return listed


# Second edges 100 ns later in the same bit and a bit later, and 218 ns later a bit later, then
# a PPS moved on each pin and on both, and glitches that a wrong pairing would take as moved
CLOSE_STEPS = [("pair", 54), ("pair", 55), ("pair", 118), ("move", 0, 1), ("move", 1, 0), ("move", 1, 1),
               ("glitch", RIGHT_PIN, 55), ("glitch", LEFT_PIN, 56)]
GLITCH_STEPS = [("glitch", RIGHT_PIN, 55), ("glitch", RIGHT_PIN, 19), ("glitch", LEFT_PIN, 56),
                ("glitch", LEFT_PIN, 20), ("move", 0, 1)]
# 35 ns to 300 ns, each bit position of the second edge near 100 ns and 220 ns
CLOSE_SPACINGS = [19, 20, 21, 25, 29, 33, 40, 47, 53, 54, 55, 56, 64, 72, 81, 90, 99, 108, 112, 113, 114, 115,
                  116, 117, 118, 119, 120, 121, 122, 123, 124, 125, 135, 148, 161, 162]


def cases(args):
    listed = [("S4 ADC0 outage with PPS edges", lambda: case_outage(args, "outage-adc0-pps", 0, OUTAGE_PPS_US, 41)),
              ("S5 ADC1 lost alone", lambda: case_outage(args, "lost-adc1", 1, (), 51)),
              ("S5 ADC0 lost alone", lambda: case_outage(args, "lost-adc0", 0, (), 52)),
              ("S6 burst write meets a core loss", lambda: case_burst(args)),
              ("S7 left lane lock lost", lambda: case_outage(args, "lock-left", 0, (), 71, fault="frame")),
              ("S7 right lane lock lost", lambda: case_outage(args, "lock-right", 1, (), 72, fault="frame")),
              ("S8 replay after an ADC1 loss", lambda: case_outage(args, "replay-adc1", 1, (), 81, replay=True)),
              ("S9 PPS flags after a left retrain", lambda: case_flags(args, "flags-left", "left", 91)),
              ("S9 PPS flags after a right retrain", lambda: case_flags(args, "flags-right", "right", 92)),
              ("S9 PPS flags after an ADC0 loss", lambda: case_flags(args, "flags-adc0", "adc0", 93)),
              ("S9 PPS flags after an ADC1 loss", lambda: case_flags(args, "flags-adc1", "adc1", 94)),
              ("S12 edges a bit later on both pins, then on the right pin",
               lambda: case_moved(args, "moved-later", 121, [(0, 0), (1, 1), (0, 1)])),
              ("S12 edges a bit earlier on both pins, then later on the left pin",
               lambda: case_moved(args, "moved-earlier", 122, [(0, 0), (-1, -1), (1, 0)]))]
    listed += [("S13 PPS edges 100 ns and 220 ns apart, then moved edges and a right pin glitch",
                lambda: case_close_edges(args, "close-edges", 131, CLOSE_STEPS))]
    if args.full:
        listed += [("S13 PPS edges 35 ns to 300 ns apart",
                    lambda: case_close_edges(args, "close-sweep", 132, [("pair", n) for n in CLOSE_SPACINGS])),
                   ("S13 PPS glitches on each pin ahead of a PPS, before any pulse pair",
                    lambda: case_close_edges(args, "close-glitches", 133, GLITCH_STEPS)),
                   ("S13 PPS edges close together, ADC1 frames a bit late",
                    lambda: case_close_edges(args, "close-late", 134, CLOSE_STEPS + GLITCH_STEPS, BIT_PS)),
                   ("S13 PPS edges close together, ADC1 frames a bit early",
                    lambda: case_close_edges(args, "close-early", 135, CLOSE_STEPS + GLITCH_STEPS, -BIT_PS)),
                   ("S12 edges moved every way on both pins and on each pin",
                    lambda: case_moved(args, "moved-all", 123,
                                       [(0, 0), (1, 1), (-1, -1), (0, 1), (1, 0), (0, -1), (-1, 0), (1, -1)])),
                   ("S6 burst write meets a core loss early", lambda: case_burst(args, "burst-early", 0, 0.1)),
                   ("S6 burst write meets a core loss late", lambda: case_burst(args, "burst-late", 0, 0.75)),
                   ("S6 burst write meets an ADC1 loss", lambda: case_burst(args, "burst-adc1", 1, 0.5)),
                   ("S8 replay after an ADC0 loss", lambda: case_outage(args, "replay-adc0", 0, (), 82, replay=True))]
    if args.rearm:
        listed = rearm_cases(args)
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
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--rearm", action="store_true",
                        help="run the re-arming cases after close losses and after restarts with an arming pending")
    parser.add_argument("--known", default="tb/top/known_recovery_failures.txt")
    parser.add_argument("--plant", action="store_true",
                        help="add a second to the model's host count during the outage "
                             "to show that the header and SECOND_COUNT compares fail")
    parser.add_argument("--break", dest="broken", nargs="*", default=[], choices=("windows", "loss-time", "pps-edges", "settle", "restart", "status"),
                        help="expect an overrun that never happens, a loss time limit of 0.1 us, another "
                             "PPS edge bit, one more event after idling, more core resets, lock losses "
                             "and recoveries than a restart gives, or a recovery still shown after a "
                             "re-arm, to show that those checks fail")
    args = parser.parse_args()
    BREAK.update(args.broken)
    checks.BREAK.update(args.broken)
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
    return checks.summarize(outcomes, args.known, "test-rearm" if args.rearm else "test-recovery",
                            time.time() - started,
                            honour_list=not args.missing_options)


if __name__ == "__main__":
    sys.exit(main())
