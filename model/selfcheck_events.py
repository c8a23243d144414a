#!/usr/bin/env python3
# Event, packet, protocol and time base model self-check

import argparse
import os
import random
import re
import subprocess
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from station_model import events, packets, protocol, timebase  # noqa: E402
from station_model.chain import CoreModel  # noqa: E402

RATE = timebase.SAMPLE_RATE
results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    mark = "ok  " if condition else "FAIL"
    print(f"  {mark} {name}" + (f" ({detail})" if detail and not condition else ""), flush=True)


# Time base

def part_placement():
    print("time base: sample zero placement and phase alarm", flush=True)
    bit_ns = 1e3 / 540
    sample_ns = 3 * bit_ns
    cases = [(offset_ns, round(offset_ns / bit_ns)) for offset_ns in (0.0, 1.0, -1.0, bit_ns, -bit_ns)]
    cases += [(1.0, 0), (-1.0, 0), (0.97 * bit_ns, 0), (-0.97 * bit_ns, 0)]
    for offset_ns, skew in cases:
        misplaced = alarms_wrong = 0
        for step in range(600):
            edge = 1000 * sample_ns + step * sample_ns / 200
            left_bit = int(edge // bit_ns)
            right_bit = int((edge - offset_ns) // bit_ns)
            place = timebase.place_zero(left_bit, right_bit, skew)
            if place.alarm != (left_bit % 3 in (0, 2)):
                alarms_wrong += 1
            # right sample zero must be the right sample nearest left sample zero
            left_time = place.left_zero * sample_ns
            right_time = offset_ns + place.right_zero * sample_ns
            if abs(right_time - left_time) > sample_ns / 2:
                misplaced += 1
        check(f"right side {offset_ns:+.2f} ns, skew {skew:+d}: one index per instant",
              misplaced == 0, f"{misplaced} misplaced")
        check(f"right side {offset_ns:+.2f} ns: alarm on first and last bit", alarms_wrong == 0)


def armed(tolerance=16, start_count=0, fraction=1, host_pulses=0):
    base = timebase.TimeBase(tolerance=tolerance, start_count=start_count)
    host = 0
    for _ in range(host_pulses):
        host += timebase.HOST_RATE
        base.pps(0, 0, host_count=host)
    base.arm()
    base.pps(3 * 1000 + fraction, 3 * 1000 + fraction, host_count=host + timebase.HOST_RATE)
    return base


def pulse_at(base, count):
    bit = 3 * (count + base.placement.left_zero - base.start_count) + 1
    return base.pps(bit, bit)


def part_acceptance():
    print("time base: acceptance, fill-in and ignored pulses", flush=True)
    rng = random.Random(5)
    base = armed(host_pulses=4)
    check("arming takes the host second count", base.samples.second == 5, base.samples.second)
    latches = {0: 0}
    outcomes = []
    for second in range(1, 16):
        if second == 7:
            continue
        latches[second] = RATE * second + rng.randint(-4, 4)
        outcomes.append(pulse_at(base, latches[second]))
        if second == 9:
            outcomes.append(pulse_at(base, RATE * 9 + 70_000_000))
    base.advance(RATE * 16)
    expected_fill = latches[6] + (latches[6] - latches[5])
    counters = base.samples.counters
    check("jittered pulses accepted", outcomes.count("accepted") == 14, outcomes)
    check("one pulse filled in", counters.missing == 1, counters)
    check("one extra pulse ignored", counters.ignored == 1, counters)
    check("filled latch from the measured interval",
          base.header_time(expected_fill + 10).latch == expected_fill)
    check("header second counts the filled second",
          base.header_time(expected_fill).second == 5 + 7)
    check("header filled bit", base.header_time(expected_fill + 1).filled
          and not base.header_time(latches[8]).filled)
    check("header second after the extra pulse",
          base.header_time(latches[12] + 99).second == 5 + 12
          and base.header_time(latches[12] + 99).latch == latches[12])
    check("sample before a pulse uses the previous second",
          base.header_time(latches[12] - 1).second == 5 + 11)
    flags = base.read_flags()
    check("sticky flags filled and ignored",
          flags & (timebase.PpsFlags.FILLED | timebase.PpsFlags.IGNORED)
          == timebase.PpsFlags.FILLED | timebase.PpsFlags.IGNORED, hex(flags))
    check("flags clear on read", base.read_flags() == 0)

    # a fast clock is reacquired, then keeps its interval across a missing pulse
    fast = armed()
    interval = RATE + 180
    outcomes = [pulse_at(fast, interval * k) for k in range(1, 12) if k != 6]
    check("1 ppm fast clock reacquired on the third pulse",
          outcomes[:4] == ["ignored", "ignored", "reacquired", "accepted"], outcomes)
    check("1 ppm fast clock accepted after a missing pulse",
          outcomes[4:] == ["accepted"] * 6 and fast.samples.counters.missing == 4,
          fast.samples.counters)
    check("1 ppm fill-in exact", fast.header_time(interval * 6 + 5).latch == interval * 6)
    check("1 ppm second count exact", fast.header_time(interval * 11).second == 1 + 11)

    # tolerance widens with each filled-in second
    wide = armed()
    pulse_at(wide, RATE)
    check("40 samples late refused at n = 0", pulse_at(wide, 2 * RATE + 40) == "ignored")
    wide = armed()
    pulse_at(wide, RATE)
    check("48 samples late accepted after two fills",
          pulse_at(wide, 4 * RATE + 48) == "accepted" and wide.samples.counters.missing == 2)
    wide = armed()
    pulse_at(wide, RATE)
    check("49 samples late refused after two fills", pulse_at(wide, 4 * RATE + 49) == "ignored")


def part_reacquisition():
    print("time base: reacquisition", flush=True)
    for jump, bump in ((5000, 0), (-5000, 1)):
        base = armed()
        for second in range(1, 5):
            pulse_at(base, RATE * second)
        outcomes = [pulse_at(base, RATE * second + jump) for second in range(5, 9)]
        check(f"phase jump {jump:+d}: two ignored, then reacquired, then accepted",
              outcomes == ["ignored", "ignored", "reacquired", "accepted"], outcomes)
        time = base.header_time(RATE * 8 + jump + 1)
        check(f"phase jump {jump:+d}: second count stays exact", time.second == 1 + 8, time)
        check(f"phase jump {jump:+d}: counters",
              base.samples.counters.reacquired == 1 and base.samples.counters.ignored == 2)

    # three glitches close together do not reacquire
    base = armed()
    pulse_at(base, RATE)
    outcomes = [pulse_at(base, RATE + 1000 + 10 * k) for k in range(3)]
    check("glitch burst stays ignored", outcomes == ["ignored"] * 3, outcomes)


def part_host_second():
    print("time base: host second count", flush=True)
    base = timebase.TimeBase()
    host = 0
    for second in range(1, 9):
        host += timebase.HOST_RATE + 2500        # oscillator 20 ppm fast
        base.pps(0, 0, host_count=host)
    check("host count follows every pulse with a 20 ppm oscillator", base.host_second() == 8,
          base.host_second())
    base.host_advance(host + 3 * (timebase.HOST_RATE + 2500) + 100)
    check("host count fills in missing pulses", base.host_second() == 11, base.host_second())


def part_windows():
    print("time base: window selection and the 48-bit wrap", flush=True)
    start = timebase.COUNT_MODULUS - 4096 * 7
    tags = timebase.taken_tags(6, start_count=start)
    gaps = {(b - a) % timebase.COUNT_MODULUS for a, b in zip(tags, tags[1:])}
    check("taken windows stay three apart across the wrap", gaps == {3 * 4096}, gaps)
    check("first taken window is sample zero", tags[0] == start)

    base = armed(start_count=start)
    for second in range(1, 4):
        pulse_at(base, start + RATE * second)
    time = base.header_time((start + RATE * 2 + 77) % timebase.COUNT_MODULUS)
    check("header lookup across the wrap",
          time.second == 1 + 2 and time.latch == (start + 2 * RATE) % timebase.COUNT_MODULUS, time)

    alarm = armed(fraction=0)
    check("arming edge in the first bit sets the alarm",
          alarm.read_flags() & timebase.PpsFlags.PHASE_ALARM and alarm.header_time(5).alarm)
    quiet = armed(fraction=1)
    check("arming edge in the middle bit is quiet",
          not quiet.read_flags() & timebase.PpsFlags.PHASE_ALARM and not quiet.header_time(5).alarm)
    quiet.pps(3 * (RATE + 1000) + 1, 3 * (RATE + 1000) + 2)
    check("edge moved between the sides", quiet.read_flags() & timebase.PpsFlags.EDGE_MOVED)


# Trigger and event memory

WINDOW = 4096


def ramp(length=WINDOW):
    return (np.arange(events.CHANNELS)[:, None] * 37 + np.arange(length)[None, :] * 3) % 4001 - 2000


def window(tag=3 * WINDOW, pulses=(), run_offset=0, flags=None, length=WINDOW, settled_from=207):
    """Window with beam pulses given as (run sample, beam, value)."""
    first = run_offset - events.CLEAN_LATENCY
    cleaned = ramp(length) + run_offset
    beams = np.zeros((events.BEAMS, length), dtype=np.int64)
    for s, beam, value in pulses:
        beams[beam, s - first] = value
    settled = np.zeros((events.BEAMS, length), dtype=bool)
    settled[:, max(0, settled_from - first):] = True
    return events.WindowData(tag, run_offset, cleaned, beams, settled, flags or {})


def unit(**options):
    settings = events.TriggerSettings(pretrigger=options.pop("pretrigger", 1024), enable=True,
                                      beam_enable=options.pop("beam_enable", 0xFF),
                                      thresholds=(1000,) * events.BEAMS,
                                      veto=options.pop("veto", False))
    return events.EventUnit(settings, **options)


def expected_trace(data_windows, start, trace):
    """Cleaned samples of run samples start .. start + trace - 1."""
    rows = []
    for data in data_windows:
        rows.append((data.first, data.cleaned))
    out = np.zeros((events.CHANNELS, trace), dtype=np.int64)
    for k in range(trace):
        s = start + k
        for first, cleaned in rows:
            if first <= s < first + cleaned.shape[1]:
                out[:, k] = cleaned[:, s - first]
    return out


def part_trigger():
    print("events: acceptance and trace", flush=True)
    data = window(pulses=[(1500, 2, 1000), (1500, 5, 2000), (1500, 6, 5000), (1500, 1, 999)])
    model = unit(beam_enable=0x3F, free_schedule=lambda event: None)
    model.process(data)
    event = model.events[0] if model.events else None
    check("one event accepted", len(model.events) == 1 and model.counters.triggers == 1)
    check("trace sample 0 index", event and event.index == 3 * WINDOW + 1500 - 1024)
    check("beam mask of enabled beams at or above threshold", event and event.beams == 0x24,
          event and hex(event.beams))
    check("trace is the cleaned samples from s0",
          event is not None and np.array_equal(event.traces, expected_trace([data], 476, 2048)))
    check("read port from trace sample 0",
          event is not None and model.read(0, 7, 5) == event.traces[7][5])

    # settled start and window end
    for s, accepted, name in ((1024 + 191, False, "start 191 refused"),
                              (1024 + 192, True, "start 192 accepted"),
                              (1024 + 1856, True, "trace ending at 3903 accepted"),
                              (1024 + 1857, False, "trace ending at 3904 refused")):
        model = unit()
        model.process(window(pulses=[(s, 0, 1000)]))
        check(name, len(model.events) == int(accepted)
              and model.counters.refused == int(not accepted))

    # unsettled beams do not trigger
    model = unit()
    model.process(window(pulses=[(300, 0, 9000)], settled_from=400))
    check("unsettled beam ignored", model.counters.triggers == 0 and model.counters.refused == 0)

    # refusals counted once per run of samples, hits inside a pending trace ignored
    model = unit()
    hits = [(s, 3, 1000) for s in range(100 + 192, 110 + 192)]
    hits += [(s, 3, 1000) for s in range(1300, 1310)]
    hits += [(s, 3, 1000) for s in range(1500, 1504)]
    hits += [(s, 3, 1000) for s in range(3000, 3003)]
    model.process(window(pulses=hits))
    check("one refused count per refused run", model.counters.refused == 2, model.counters)
    check("hits inside the pending trace are neither", model.counters.triggers == 1)

    # disabled trigger and hold refuse
    model = unit()
    model.settings.enable = False
    model.process(window(pulses=[(1500, 0, 1000)]))
    check("disabled trigger refuses", model.counters.refused == 1 and not model.events)
    model = unit()
    model.process(window(pulses=[(1500, 0, 1000), (2000, 0, 1000)]), hold=1600 + 192)
    check("hold drops the pending event and refuses",
          not model.events and model.counters.triggers == 1 and model.counters.refused == 1
          and model.discarded and model.discarded[0][0] == "hold")
    check("hold returns the buffers", model.state.count("free") == events.BUFFERS)


def part_buffers():
    print("events: buffers, continuity and reset", flush=True)

    # pre-trigger samples must come from the buffer now recording
    model = unit(continuous=True)
    first = window(tag=0, pulses=[(2000, 0, 1000), (3200, 0, 1000)])
    second = window(tag=WINDOW, run_offset=WINDOW, pulses=[(4100, 0, 1000)])
    model.process(first)
    model.process(second)
    check("trigger needing older samples refused",
          model.counters.refused == 1 and model.counters.triggers == 2, model.counters)
    check("second event in the buffer freed at once",
          [e.buffer for e in model.events] == [0, 0] and model.events[1].index == 4100 - 1024)
    check("trace across contiguous windows",
          len(model.events) == 2
          and np.array_equal(model.events[1].traces, expected_trace([first, second], 3076, 2048)))
    check("one run over two windows", model.counters.runs == 1 and model.counters.windows == 2)

    # a run that ends early truncates the pending event
    model = unit(continuous=True)
    model.process(window(tag=0, pulses=[(3500, 0, 1000)]))
    model.process(window(tag=3 * WINDOW))
    check("run ended early counts as truncated",
          model.counters.truncated == 1 and not model.events and model.counters.runs == 2)

    # no free buffer with buffers kept by the host
    model = unit(trace=256, pretrigger=64, free_schedule=lambda event: None)
    pulses = [(400 + 300 * k, 0, 1000) for k in range(5)]
    model.process(window(pulses=pulses))
    check("three events, then no buffer to take over",
          len(model.events) == 3 and model.counters.refused == 2, model.counters)
    check("buffer state shows three full and one recording",
          model.buffer_state() == 0x70, hex(model.buffer_state()))
    model.release(0)
    model.process(window(tag=6 * WINDOW, pulses=[(400, 0, 1000)]))
    check("released buffer takes the next event", len(model.events) == 4)

    # delayed release from the default schedule
    model = unit(trace=256, pretrigger=64, free_after=1000)
    pulses = [(400 + 260 * k, 0, 1000) for k in range(6)]
    model.process(window(pulses=pulses))
    check("free_after returns buffers in time",
          len(model.events) == 4 and model.counters.refused == 2, model.counters)

    # core reset keeps frozen buffers and drops the recording one
    model = unit(trace=256, pretrigger=64, free_schedule=lambda event: None)
    model.process(window(pulses=[(400, 0, 1000), (800, 0, 1000)]))
    model.core_reset()
    check("core reset keeps frozen buffers",
          model.state[:2] == ["frozen", "frozen"] and model.state[2:] == ["free", "free"])
    check("core reset clears the core counters", model.counters.triggers == 0)

    # shortened trace with a shortened window
    model = unit(trace=512, pretrigger=128)
    model.process(window(pulses=[(449, 1, 1000)], length=1024))
    check("shortened window ends at item 831", model.counters.refused == 1 and not model.events)
    model = unit(trace=512, pretrigger=128)
    data = window(pulses=[(448, 0, 1000)], length=1024)
    model.process(data)
    check("shortened trace and window",
          len(model.events) == 1
          and np.array_equal(model.events[0].traces, expected_trace([data], 320, 512)))


def part_rfi():
    print("events: RFI frame mask and veto", flush=True)
    flags = {(5, 3): True, (2, 1): True}
    for s0, mask in ((1024, 0x04), (1025, 0x24)):
        model = unit()
        model.process(window(pulses=[(s0 + 1024, 0, 1000)], flags=flags))
        check(f"trace from {s0} has RFI mask {mask:#04x}",
              model.events and model.events[0].rfi == mask,
              model.events and hex(model.events[0].rfi))
    check("flagged frames counted per channel",
          model.counters.rfi_frames == [0, 0, 1, 0, 0, 1, 0, 0], model.counters.rfi_frames)
    model = unit(veto=True)
    model.process(window(pulses=[(2049, 0, 1000)], flags=flags))
    check("veto drops the event", not model.events and model.counters.vetoed == 1)
    check("vetoed buffer is free", model.state.count("frozen") == 0)
    model = unit(veto=True)
    model.process(window(pulses=[(2049, 0, 1000)], flags={(2, 3): False}))
    check("clean trace passes the veto", len(model.events) == 1)


def part_header():
    print("events: header time tags from the time base", flush=True)
    base = armed(host_pulses=2)
    for second in range(1, 4):
        pulse_at(base, RATE * second + second)
    model = unit()
    tag = (RATE * 2 + 2 - 500) // WINDOW * WINDOW
    model.process(window(tag=tag, pulses=[(1500, 4, 1000)]))
    record = model.events[0].record(41, base) if model.events else None
    index = tag + 476
    previous = index < RATE * 2 + 2
    check("event index straddling a PPS", record is not None and record.index == index)
    check("header second and latch of the last PPS at or before trace sample 0",
          record is not None
          and record.second == 3 + (1 if previous else 2)
          and record.latch == (RATE + 1 if previous else RATE * 2 + 2), record and (record.second, record.latch))
    late = unit()
    late.process(window(tag=tag + 3 * WINDOW, pulses=[(1500, 4, 1000)]))
    record = late.events[0].record(42, base)
    check("next window after the PPS takes the new second",
          record.second == 3 + 2 and record.latch == RATE * 2 + 2)
    data = record.to_bytes()
    check("header bytes carry the number and time",
          data[0:4] == (42).to_bytes(4, "big") and data[14:18] == (5).to_bytes(4, "big"))


def part_chain():
    print("events: windows from the chain model", flush=True)
    core = CoreModel()
    for beam in range(events.BEAMS):
        core.write_register(0x088 + beam, 400)
    core.write_register(0x091, 0xFF01)
    model = events.EventUnit(core.settings)
    rng = np.random.default_rng(3)
    results = []
    for k in range(2):
        samples = rng.normal(0, 30, (events.CHANNELS, WINDOW)).round().astype(np.int64)
        samples[:, 1800:1810] += 1500
        result = core.process_window(3 * WINDOW * k, samples)
        results.append(result)
        model.process(result)
    check("one event per window", len(model.events) == 2 and model.counters.refused == 0,
          model.counters)
    for k, (event, result) in enumerate(zip(model.events, results)):
        first = event.start + events.CLEAN_LATENCY
        check(f"window {k}: trace and index from the chain's cleaned samples",
              event.index == result.tag + event.start
              and np.array_equal(event.traces, result.cleaned[:, first:first + 2048]))
        hit = result.beams[:, event.trigger + events.CLEAN_LATENCY] >= 400
        check(f"window {k}: trigger is the first settled sample over threshold",
              event.beams == sum(1 << b for b in range(8) if hit[b])
              and not (result.beams[:, :event.trigger + events.CLEAN_LATENCY]
                       [result.beam_settled[:, :event.trigger + events.CLEAN_LATENCY]] >= 400).any())
    check("status words from both models",
          model.status(0x100, core) == 2 and model.status(0x104, core) == 2
          and model.status(0x105, core) == 2)


# Packets

def part_packets():
    print("packets: event bytes and datagrams", flush=True)
    check("FCS check value", packets.fcs(b"123456789") == bytes.fromhex("2639f4cb"))
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    check("IPv4 checksum reference vector", packets.internet_checksum(header) == 0xB861)
    check("sample packing", packets.pack_samples([1, -1, -2048, 2047]) == bytes.fromhex("001fff8007ff"))
    check("sample unpacking", packets.unpack_samples(bytes.fromhex("001fff8007ff")) == [1, -1, -2048, 2047])

    traces = [[(c * 1000 + k) % 4096 - 2048 for k in range(2048)] for c in range(8)]
    record = packets.EventRecord(number=0x01020304, index=0x0A0B0C0D0E0F, pretrigger=1024,
                                 beams=0x81, rfi=0x42, second=0x11223344,
                                 latch=0x556677889900, alarm=True, filled=False, traces=traces)
    data = record.to_bytes()
    check("event header layout",
          data[:24] == bytes.fromhex("01020304" "0a0b0c0d0e0f" "8400" "81" "42" "11223344" "556677889900"),
          data[:24].hex())
    check("event is 24,600 bytes", len(data) == 24600)
    parsed = packets.parse_event(data)
    check("event parses back", parsed == record)

    payloads = packets.fragments(record)
    check("17 fragments", len(payloads) == 17)
    check("fragment sizes", [len(p) for p in payloads] == [1472] * 16 + [1184])
    check("fragment header", payloads[16][:8] == bytes.fromhex("4f45101101020304"))
    check("reassembly", packets.reassemble(list(reversed(payloads))) == record)
    check("short trace fragment count",
          packets.fragment_count(256) == 3 and packets.event_bytes_size(256) == 3096)

    print("packets: Ethernet, IPv4, UDP, ARP and ICMP", flush=True)
    station = packets.Endpoint(bytes.fromhex("020000000001"), bytes([192, 168, 1, 10]), 7001)
    host = packets.Endpoint(bytes.fromhex("0a0000000002"), bytes([192, 168, 1, 2]), 40000)
    frames = packets.event_frames(record, station, host, 7001)
    check("event frame is 1,518 bytes", len(frames[0]) == 1518 and len(frames[16]) == 1518 - 288)
    parsed_frames = [packets.parse_frame(frame) for frame in frames]
    check("event frames addressed to the session",
          all(f.destination == host.mac and f.udp["destination_port"] == 7001
              and f.udp["source_port"] == 7001 and f.ip["ttl"] == 64 for f in parsed_frames))
    check("event from frames", packets.reassemble([f.udp["payload"] for f in parsed_frames]) == record)
    small = packets.udp_frame(host, station, b"\x00" * 4)
    check("short frame padded to 64 bytes", len(small) == 64)
    for offset, name in ((30, "IPv4 header"), (45, "UDP payload"), (63, "FCS")):
        broken = bytearray(small)
        broken[offset] ^= 0x01
        try:
            packets.parse_frame(bytes(broken))
            caught = False
        except packets.FrameError:
            caught = True
        check(f"corrupted {name} rejected", caught)

    request = packets.parse_frame(packets.arp_request(host.mac, host.ip, station.ip))
    reply = packets.answer_arp(request, station)
    arp = packets.parse_frame(reply).arp if reply else None
    check("ARP reply", arp is not None and arp["operation"] == 2 and arp["sender_mac"] == station.mac
          and arp["target_ip"] == host.ip and len(reply) == 64)
    other = packets.parse_frame(packets.arp_request(host.mac, host.ip, bytes([192, 168, 1, 11])))
    check("ARP for another address ignored", packets.answer_arp(other, station) is None)
    echo = packets.parse_frame(packets.echo_request(host, station.mac, station.ip, 0x1234, 7, b"ping" * 10))
    reply = packets.answer_icmp(echo, station)
    icmp = packets.parse_frame(reply) if reply else None
    check("ICMP echo reply", icmp is not None and icmp.icmp["type"] == 0
          and icmp.icmp["identifier"] == 0x1234 and icmp.icmp["sequence"] == 7
          and icmp.icmp["data"] == b"ping" * 10 and icmp.ip["destination"] == host.ip)


# Register protocol

def request(opcode, sequence, address=0, count=0, data=(), session=0x5E55):
    return protocol.Request(opcode, count, session, sequence, address, list(data)).to_bytes()


def answer(port, payload):
    raw = port.handle(payload)
    return protocol.parse_response(raw) if raw is not None else None


def part_protocol():
    print("protocol: sessions and sequence numbers", flush=True)
    base = armed()
    registers = protocol.RegisterFile(timebase=base)
    port = protocol.RegisterProtocol(registers)
    P = protocol

    check("request before an open refused", answer(port, request(P.READ, 1)).status == P.SESSION)
    response = answer(port, request(P.OPEN, 0xFFFFFFF0))
    check("open accepted", response.status == P.OK and response.last == 0xFFFFFFF0)
    response = answer(port, request(P.READ, 0xFFFFFFF1, 0x0000, 1))
    check("burst read", response.status == P.OK and response.data == [0x4F4D4E49, 0x00010000])
    base.flags |= timebase.PpsFlags.EDGE_MOVED
    first = answer(port, request(P.READ, 0xFFFFFFF2, 0x0114))
    again = answer(port, request(P.READ, 0xFFFFFFF2, 0x0114))
    check("duplicate answered from the cache", first.data == again.data == [0x2])
    later = answer(port, request(P.READ, 0xFFFFFFF3, 0x0114))
    check("clear on read executed once", later.data == [0])
    response = answer(port, request(P.READ, 0xFFFFFFF1, 0x0000))
    check("stale refused with L", response.status == P.STALE and response.last == 0xFFFFFFF3)
    answer(port, request(P.WRITE, 0xFFFFFFFF, 0x0020, 0, [0xCAFE]))
    response = answer(port, request(P.READ, 0x00000000, 0x0020))
    check("sequence wraps through zero", response.status == P.OK and response.data == [0xCAFE])
    response = answer(port, request(P.READ, 0x80000000, 0x0020))
    check("half the space ahead is stale", response.status == P.STALE and response.last == 0)
    response = answer(port, request(P.READ, 1, 0x0020, session=0x1111))
    check("other session refused with the current session",
          response.status == P.SESSION and response.last == 0x5E55)
    response = answer(port, request(P.OPEN, 50, session=0x1111))
    check("open of an older session refused", response.status == P.SESSION and port.session == 0x5E55)
    response = answer(port, request(P.OPEN, 0, session=0x5E55))
    check("open of the current session at L answered from the cache",
          response.status == P.OK and response.opcode == P.READ and response.data == [0xCAFE])
    response = answer(port, request(P.OPEN, 50, session=0x6E55))
    check("open of a restarted host with a newer session accepted",
          response.status == P.OK and port.session == 0x6E55 and port.last == 50)

    print("protocol: addresses, formats and the core bridge", flush=True)
    sequence = [50]

    def ask(opcode, address=0, count=0, data=()):
        sequence[0] += 1
        return answer(port, request(opcode, sequence[0], address, count, data, session=0x6E55))

    for address, count, name in ((0x0030, 0, "hole"), (0x0002, 0, "unaligned"),
                                 (0x1000_0000 + 4 * (protocol.SDRAM_WORDS - 1), 1, "past the SDRAM window"),
                                 (0x0001_0000 + 4 * 0x5FF, 1, "past the core status")):
        check(f"bad address: {name}", ask(P.READ, address, count).status == P.BAD_ADDRESS)
    before = registers.host[0x0020]
    response = ask(P.WRITE, 0x001C, 2, [1, 2, 3])
    check("write burst reaching a read-only word refused whole",
          response.status == P.BAD_ADDRESS and registers.host[0x0020] == before
          and registers.host[0x001C] == 7001)
    check("bad request: opcode", ask(9).status == P.BAD_REQUEST)
    check("bad request: write data length", ask(P.WRITE, 0x0020, 1, [1]).status == P.BAD_REQUEST)
    check("short datagram dropped", port.handle(b"\x4f\x50\x02") is None)
    refused = port.last
    check("refusals leave L", refused == sequence[0] - 7)
    response = ask(P.READ_REPEATED, 0x0000, 2)
    check("read repeated", response.data == [0x4F4D4E49] * 3)

    threshold = 0x0001_0000 + 4 * 0x088
    registers.core_reset()
    check("setting write refused while the core is in reset",
          ask(P.WRITE, threshold, 0, [500]).status == P.NOT_READY and registers.master[0x088] == 0xFFFF)
    check("setting read from the master copy in reset", ask(P.READ, threshold).data == [0xFFFF])
    check("status read refused in reset", ask(P.READ, 0x0001_0000 + 4 * 0x100).status == P.NOT_READY)
    registers.start_replay()
    registers.replay_step(10)
    ask(P.WRITE, 0x0001_0000, 0, [0x15])
    ask(P.WRITE, threshold, 0, [500])
    registers.replay_step(1000)
    check("host writes during the replay win",
          registers.core_state == "ready" and registers.core[0x000] == 0x15
          and registers.core[0x088] == 500 and registers.core == registers.master)

    registers.sdram[5] = 0xDEADBEEF
    registers.host[0x0400] = 1
    check("SDRAM read while capture runs refused",
          ask(P.READ, 0x1000_0000 + 20).status == P.NOT_READY)
    registers.host[0x0400] = 0
    check("SDRAM read while stopped", ask(P.READ, 0x1000_0000 + 20).data == [0xDEADBEEF])

    print("protocol: frames through the host port", flush=True)
    host_port = protocol.HostPort()
    station = host_port.registers.endpoint()
    host = packets.Endpoint(bytes.fromhex("0a0000000002"), bytes([192, 168, 1, 2]), 40000)
    replies = host_port.receive(packets.udp_frame(host, station, request(P.OPEN, 7)))
    reply = packets.parse_frame(replies[0]) if replies else None
    check("open over UDP answered to the source",
          reply is not None and reply.destination == host.mac and reply.udp["destination_port"] == 40000
          and reply.udp["source_port"] == 7000
          and protocol.parse_response(reply.udp["payload"]).status == P.OK)
    check("event destination from the open",
          host_port.event_destination() == packets.Endpoint(host.mac, host.ip, 7001))
    broken = bytearray(packets.udp_frame(host, station, request(P.READ, 8)))
    broken[-1] ^= 0xFF
    check("bad FCS not answered", host_port.receive(bytes(broken)) == [])
    arp = host_port.receive(packets.arp_request(host.mac, host.ip, station.ip))
    check("ARP answered", len(arp) == 1 and packets.parse_frame(arp[0]).arp["operation"] == 2)

    loose = protocol.RegisterProtocol(protocol.RegisterFile(), open_rule="any")
    answer(loose, request(P.OPEN, 1, session=10))
    check("open-at-any-time rule takes an older open",
          answer(loose, request(P.OPEN, 1, session=9)).status == P.OK)


PARTS = [part_placement, part_acceptance, part_reacquisition, part_host_second, part_windows,
         part_trigger, part_buffers, part_rfi, part_header, part_chain, part_packets, part_protocol]


# Planted faults, each of which some check above must catch

def plant(name):
    if name == "no-widening":
        timebase.PpsTracker.window = property(lambda self: self.tolerance)
    elif name == "no-written-check":
        original = events.EventUnit.conditions

        def conditions(self, start, held, window_last):
            found = original(self, start, held, window_last)
            found["written"] = self.recording is not None
            return found
        events.EventUnit.conditions = conditions
    elif name == "fcs-byte-order":
        packets.fcs = lambda data: packets.zlib.crc32(data).to_bytes(4, "big")
    elif name == "serial-no-wrap":
        protocol.serial_newer = lambda sequence, last: sequence > last
    elif name == "sample-order":
        original = packets.pack_samples
        packets.pack_samples = lambda samples: original(
            [v for pair in zip(samples[1::2], samples[0::2]) for v in pair])
    elif name == "right-floor":
        timebase.place_zero = lambda left_bit, right_bit, skew: timebase.Placement(
            left_bit // 3, (right_bit + skew) // 3, left_bit % 3, right_bit % 3, left_bit % 3 != 1)
    elif name == "open-any":
        protocol.RegisterProtocol.opens = lambda self, request: True
    else:
        raise SystemExit(f"unknown fault {name}")


FAULTS = ["no-widening", "no-written-check", "fcs-byte-order", "serial-no-wrap", "sample-order",
          "open-any", "right-floor"]


def run_parts():
    for part in PARTS:
        try:
            part()
        except Exception:
            traceback.print_exc()
            check(f"{part.__name__} ran to the end", False)


def run_faults():
    caught = 0
    for name in FAULTS:
        print(f"fault {name}", flush=True)
        outcome = subprocess.run([sys.executable, __file__, "--fault", name],
                                 capture_output=True, text=True, timeout=600)
        last = outcome.stdout.strip().splitlines()[-1] if outcome.stdout.strip() else ""
        tally = re.fullmatch(r"(\d+) passed, (\d+) failed", last)
        failed = outcome.returncode != 0 and tally is not None and int(tally.group(2)) > 0
        print(f"  {'ok  ' if failed else 'FAIL'} caught: {last}", flush=True)
        caught += failed
    print(f"{caught} passed, {len(FAULTS) - caught} failed")
    return caught == len(FAULTS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=FAULTS, help="plant one fault before checking")
    parser.add_argument("--faults", action="store_true",
                        help="check that every planted fault is caught")
    options = parser.parse_args()
    if options.faults:
        sys.exit(0 if run_faults() else 1)
    if options.fault:
        plant(options.fault)
    run_parts()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
