# Checks shared by the top-level cases

import os

import numpy as np

from station_model import packets, protocol
from host import HOST, STATION, CheckError
from scenario import BIT_PS, WINDOW, expected_frames

CORE = protocol.CORE_BASE
STATUS, CONTROL, PPS_FLAGS, PPS_DELAY, PPS_SKEW = 0x0008, 0x000C, 0x0114, 0x0128, 0x0104
LOCKED_ALL = 0x0F
ARMED = 0x30


def core_address(index):
    return CORE + 4 * index


# checks to break on purpose, to show that they fail
BREAK = set()


def boot(case, timeout_us=3000.0):
    """ARP, open a session and wait for both sides locked and the core released."""
    host, sim = case.host, case.sim
    sim.run_us(30)
    host.arp()
    host.open(case.session, 0)
    identity = host.read(0x0000, 2)
    if identity != [0x4F4D4E49, 0x00010000]:
        raise CheckError(f"ID and VERSION read {identity}")
    status = host.poll(STATUS, LOCKED_ALL, LOCKED_ALL, timeout_us, step_us=50.0)
    case.log(f"station up at {sim.time_us:.0f} us, STATUS 0x{status:02x}")

    # put the PPS sampling on the same delay as the trained frame clock
    left, right = host.read(0x0280, 2)
    host.write(PPS_DELAY, (left & 0x7F) | ((right & 0x7F) << 8))
    case.log(f"FCO delays {left} and {right} taps, PPS delays set to match")
    return left, right


def write_settings(case, settings):
    for index, value in sorted(settings.items()):
        case.host.write(core_address(index), value)


def arm(case, slot, fraction=0.0, skew=0, right_extra_ps=0.0, adc1_delay_ps=0.0):
    """Arm, give one PPS edge and return the placement the model expects."""
    from scenario import edge_bits
    host, sim = case.host, case.sim
    host.write(PPS_SKEW, skew & 0xFF)
    host.write(CONTROL, 0x1)
    case.arm_times.append(sim.time_ps)
    host.idle(10)
    if sim.slot >= slot - 3000:
        raise CheckError(f"arming finished at ADC0 bit {sim.slot}, after the planned PPS at bit {slot}")
    sim.pps(slot, fraction, right_extra_ps)
    left_bit, right_bit, margin = edge_bits(slot, fraction, adc1_delay_ps - right_extra_ps)
    host_count = int(sim.time_ps / 8000)
    from station_model.timebase import TimeBase
    case.expect.timebase = TimeBase(skew=skew)
    scaled = getattr(case, "pps_interval", None)
    if scaled is not None:
        for tracker, nominal in ((case.expect.timebase.samples, scaled[0]), (case.expect.timebase.host, scaled[1])):
            tracker.nominal = tracker.interval = nominal
    placement = case.expect.arm(left_bit, right_bit, skew, host_count)
    case.epoch_start = len(sim.window_log)
    wait_us = (slot * BIT_PS - sim.time_ps) / 1e6 + 40
    host.idle(max(wait_us, 1))
    host.poll(STATUS, ARMED, ARMED, 200.0, step_us=10.0)
    check_pps_edges(case, slot, left_bit, right_bit)
    case.log(f"armed on left bit {left_bit} (position {left_bit % 3}), right bit {right_bit}, "
             f"skew register {skew}, sample zero at ADC0 {placement.left_zero} and ADC1 {placement.right_zero}")
    return placement


def check_pps_edges(case, slot, left_bit, right_bit):
    """PPS_EDGES after an arming against the edge bits of the model."""
    edges = case.host.read1(0x0124)
    case.log(f"PPS_EDGES 0x{edges:04x}: station saw the edge at left bit {edges & 0xF}, "
             f"right bit {(edges >> 8) & 0xF}; the model expects {left_bit % 3} and {right_bit % 3}")
    expected = (left_bit % 3) | ((right_bit % 3) << 8)
    if "pps-edges" in BREAK:
        expected ^= 1
    if edges != expected:
        case.failures.append(f"PPS_EDGES 0x{edges:04x} after the arming on ADC0 bit {slot}, "
                             f"the model gives 0x{expected:04x}")
        case.log(f"FAIL {case.failures[-1]}")


def feed_windows(case, until_ps=None, exclude_after_ps=None):
    """Run the model over the windows the core has started since the last arm."""
    log = case.sim.window_log
    while case.fed < len(log):
        tag, at = log[case.fed]
        if until_ps is not None and at > until_ps:
            break
        if exclude_after_ps is not None and at > exclude_after_ps:
            case.fed += 1
            continue
        if case.last_tag is not None and tag != 0 and tag != case.last_tag + 3 * WINDOW:
            raise CheckError(f"window tag {tag} follows {case.last_tag}: a taken window was lost")
        case.last_tag = tag
        epoch = case.expect.epoch + (tag == 0)
        next_arm = case.arm_times[epoch + 1] if epoch + 1 < len(case.arm_times) else None
        hold = True if next_arm is not None and at > next_arm else None
        if epoch + 1 > len(case.expect.zeros):
            break
        case.expect.window(tag, hold)
        case.fed += 1


def wait_events(case, count, timeout_us):
    """Idle until count events have arrived in full."""
    host, sim = case.host, case.sim
    deadline = sim.time_us + timeout_us
    while len(host.events) < 17 * count and sim.time_us < deadline:
        host.idle(50)
    return len(host.events) // 17


def describe_difference(got, want):
    """Every differing header field of two event records, and the first differing trace sample."""
    found = []
    for name in ("number", "index", "pretrigger", "beams", "rfi", "second", "latch", "alarm", "filled"):
        if getattr(got, name) != getattr(want, name):
            found.append(f"header {name} {getattr(got, name)} expected {getattr(want, name)}")
    for channel in range(8):
        a = np.array(got.traces[channel])
        b = np.array(want.traces[channel])
        if not np.array_equal(a, b):
            first = int(np.nonzero(a != b)[0][0])
            shifts = [s for s in range(-40, 41) if s and np.array_equal(a[max(s, 0):len(a) + min(s, 0)],
                                                                       b[max(-s, 0):len(b) + min(-s, 0)])]
            hint = f", matches the model shifted by {shifts[0]} samples" if shifts else ""
            found.append(f"channel {channel} sample {first}: {int(a[first])} expected {int(b[first])}"
                         f" ({int((a != b).sum())} of {len(a)} differ{hint})")
    if not found:
        return "fragment framing"
    if not any(text.startswith("channel") for text in found):
        found.append("all eight traces match")
    return "; ".join(found)


def check_events(case, event_port=7001):
    """Every received datagram against the model's frames, in order."""
    received = [frame for _, frame in case.host.events]
    with open(f"{case.work}/events.txt", "w") as handle:
        handle.write("".join(f"{at} {frame.hex()}\n" for at, frame in case.host.events))
    wanted = [frame for record in case.expect.records
              for frame in expected_frames(record, HOST, STATION, event_port)]
    got_events = len(received) // 17
    if len(received) % 17:
        raise CheckError(f"{len(received)} event datagrams, not a whole number of events")
    problems = []
    first = getattr(case, "checked_events", 0)
    for number in range(first, min(got_events, len(case.expect.records))):
        block = received[17 * number:17 * number + 17]
        if block != wanted[17 * number:17 * number + 17]:
            payloads = [packets.parse_frame(frame).udp["payload"] for frame in block]
            try:
                got = packets.reassemble(payloads)
            except packets.FrameError as error:
                problems.append(f"event {number}: {error}")
                continue
            problems.append(f"event {number}: {describe_difference(got, case.expect.records[number])}")
    case.checked_events = min(got_events, len(case.expect.records))
    if got_events != len(case.expect.records):
        problems.append(f"{got_events} events received, the model gives {len(case.expect.records)}")
    if problems:
        raise CheckError(" | ".join(problems))
    return got_events


def check_counters(case, names=("TRIGGERS", "REFUSED")):
    indices = {"TRIGGERS": 0x100, "REFUSED": 0x101, "VETOED": 0x102, "TRUNCATED": 0x103}
    counters = case.expect.events.counters
    for name in names:
        value = case.host.read1(core_address(indices[name]))
        want = counters.register(indices[name])
        if value != want:
            raise CheckError(f"{name} reads {value}, the model counts {want}")


def known_failures(path):
    """Case names that are listed as known failures, each with its reason."""
    listed = {}
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition("|")
                listed[name.strip()] = reason.strip()
    return listed


def summarize(outcomes, path, label, seconds, honour_list=True):
    """Print the case verdicts and the closing line; return the exit code.

    A listed case that fails is reported as known, and one that passes fails
    the run, so that the list is kept up to date."""
    known = known_failures(path) if honour_list else {}
    passed = failed = expected = 0
    for name, ok in outcomes:
        if name in known:
            if ok:
                failed += 1
                print(f"  XPASS {name}: listed as a known failure, remove it from {path}")
            else:
                expected += 1
                print(f"  known {name}: {known[name]}")
        elif ok:
            passed += 1
            print(f"  pass  {name}")
        else:
            failed += 1
            print(f"  FAIL  {name}")
    print(f"{label}: {seconds:.0f} s, {expected} known failures listed in {path}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not outcomes else 0


# core register port: replays, bursts and the hold level

def replayed_settings():
    """Core settings that the replay writes: every index with a master copy."""
    table = protocol.core_registers()
    return sorted(index for index, register in table.items()
                  if index < protocol.SETTINGS and register.access == protocol.RW)


def core_epochs(sim, since_ps=0):
    """Register accesses of every core reset release after a time.

    Each epoch runs from a release to the next reset or the end of the log,
    and lists the accesses in it and the first fall of station control's
    hold after the release.
    """
    epochs = []
    resets = sim.core_resets
    for k, (at, asserted) in enumerate(resets):
        if asserted or at < since_ps:
            continue
        end = next((t for t, a in resets[k + 1:] if a), None)
        accesses = [a for a in sim.accesses if a[0] >= at and (end is None or a[0] < end)]
        hold_off = next((t for t, level in sim.holds if t >= at and not level), None)
        epochs.append({"release": at, "end": end, "accesses": accesses, "hold_off": hold_off})
    return epochs


def check_replay(case, epoch, master, host_writes=()):
    """One replay: every setting written once with its master copy, every access acknowledged.

    host_writes lists setting indices that the host wrote while the replay ran,
    which the core may take in either order with the replay's own write.
    """
    problems = []
    until = epoch["hold_off"] if epoch["hold_off"] is not None else epoch["end"]
    accesses = [a for a in epoch["accesses"] if until is None or a[0] < until]
    unanswered = [a for a in epoch["accesses"] if not a[4]]
    if unanswered:
        at, write, index, _, _ = unanswered[0]
        problems.append(f"{len(unanswered)} of {len(epoch['accesses'])} core accesses unacknowledged, "
                        f"first {'write' if write else 'read'} 0x{index:03x} at {at / 1e6:.3f} us")
    counts, last = {}, {}
    for at, write, index, data, _ in accesses:
        if write:
            counts[index] = counts.get(index, 0) + 1
            last[index] = data
    settings = replayed_settings()
    if not counts and epoch["end"] is not None:
        problems.append(f"core reset again {(epoch['end'] - epoch['release']) / 1e3:.0f} ns after its "
                        f"release at {epoch['release'] / 1e6:.3f} us, before any setting reached the core")
        return problems
    missing = [i for i in settings if counts.get(i, 0) == 0]
    twice = [i for i in settings if counts.get(i, 0) > 1 + (i in host_writes)]
    wrong = [i for i in settings if i in last and i not in host_writes and last[i] != master[i]]
    if missing:
        problems.append(f"{len(missing)} settings not replayed, first 0x{missing[0]:03x}")
    if twice:
        problems.append(f"{len(twice)} settings written more than once, first 0x{twice[0]:03x} "
                        f"{counts[twice[0]]} times")
    if wrong:
        problems.append(f"setting 0x{wrong[0]:03x} replayed as 0x{last[wrong[0]]:x}, "
                        f"master copy 0x{master[wrong[0]]:x}")
    writes = sum(counts.values())
    hold_off = "never" if epoch["hold_off"] is None else f"at {epoch['hold_off'] / 1e6:.3f} us"
    case.log(f"core release at {epoch['release'] / 1e6:.3f} us: {writes} setting writes, "
             f"{len(unanswered)} unacknowledged, hold off {hold_off}")
    return problems


def check_hold_level(case):
    lows = case.sim.hold_lows
    if lows:
        releases = [at for at, asserted in case.sim.core_resets if not asserted]
        after = [min((t - r for r in releases if r <= t), default=None) for t in lows]
        detail = ", ".join(f"{t / 1e6:.3f} us" + ("" if d is None else f" ({d / 1e3:.1f} ns after a core reset release)")
                           for t, d in list(zip(lows, after))[:3])
        raise CheckError(f"core hold input low while station control held the core, {len(lows)} times: {detail}")
    case.log(f"core hold input high whenever station control held the core "
             f"({sum(1 for _, a in case.sim.core_resets if not a)} core reset releases)")


def settle(case, idle_us=450.0):
    """Idle after the last check and count the events again, so a late or repeated one fails."""
    before = len(case.host.events)
    case.host.idle(idle_us)
    feed_windows(case)
    got, want = len(case.host.events), 17 * len(case.expect.records)
    if "settle" in BREAK:
        want += 17
    if got != want:
        raise CheckError(f"{got - before} event datagrams in {idle_us:.0f} us of idling after the case: "
                         f"{got} in all, the model gives {want} ({len(case.expect.records)} events)")
    case.log(f"no further event datagram in {idle_us:.0f} us of idling")
