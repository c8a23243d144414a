#!/usr/bin/env python3
"""Write the host side case script with expected frames from the reference model."""

import argparse
import os
import struct
import sys

from station_model import packets, protocol
from station_model.protocol import (OPEN, READ, WRITE, READ_REPEATED, CORE_BASE, SDRAM_BASE,
                                    Request, Response, serial_newer)

HOST = packets.Endpoint(bytes.fromhex("020000000099"), bytes([192, 168, 1, 20]), 50000)
OTHER_HOST = packets.Endpoint(bytes.fromhex("0200000000aa"), bytes([192, 168, 1, 30]), 50001)
PRETRIGGER_INDEX = 0x090
REGISTER_MAP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                            "tests", "cases", "register_map.txt")


def documented_map(path=REGISTER_MAP):
    """Listed and unlisted byte addresses of the register map, by block."""
    listed, unlisted = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            kind, block, *values = words
            values = [int(value, 16) for value in values]
            if block == "core":
                values = [CORE_BASE + 4 * value for value in values]
            elif block == "sdram":
                values = [SDRAM_BASE + 4 * value for value in values]
            if kind == "listed":
                listed.append((block, values[0], values[1]))
            elif kind == "unlisted":
                unlisted.append((block, values[0]))
            else:
                sys.exit(f"make_cases: {path}: unknown line {line.strip()}")
    if not listed or not unlisted:
        sys.exit(f"make_cases: {path}: no register ranges")
    return listed, unlisted


class SessionRules(protocol.RegisterProtocol):
    """Open and session refusal as decided by the register protocol model."""

    def handle(self, payload, source=None):
        if len(payload) >= 16:
            magic, request = protocol.parse_request(payload)
            if magic == protocol.REQUEST_MAGIC and self.well_formed(request, len(payload)):
                if request.opcode == OPEN:
                    if self.session is None or serial_newer(request.session, self.session):
                        return super().handle(payload, source)
                    if (request.session == self.session and request.sequence == self.last
                            and self.cache is not None):
                        return self.cache
                    return self.refuse_session(request)
                if self.session is None or request.session != self.session:
                    return self.refuse_session(request)
        return super().handle(payload, source)

    def refuse_session(self, request):
        current = 0 if self.session is None else self.session
        return Response(request.opcode, protocol.SESSION, request.session, request.sequence,
                        request.address, current).to_bytes()


class Sdram:
    def get(self, word, default=0):
        return 0x5D000000 | (word & 0xFFFFFF)


def sample_of(buffer, channel, address):
    value = (buffer * 1237 + channel * 311 + address * 7 + (address >> 5)) & 0xFFF
    return value - 0x1000 if value & 0x800 else value


class Script:
    def __init__(self):
        self.lines = []
        self.registers = protocol.RegisterFile(core_status=lambda index: 0xC0DE0000 | index,
                                               sdram=Sdram())
        self.port = protocol.HostPort(self.registers)
        self.port.protocol = SessionRules(self.registers)
        self.station = self.registers.endpoint()
        self.events_sent = 0

    def add(self, *words):
        self.lines.append(" ".join(str(word) for word in words))

    def note(self, text):
        self.add("note", text)

    def frame_line(self, command, frame):
        self.add(command, len(frame), " ".join(f"{byte:02x}" for byte in frame))

    def send(self, frame, answered=True):
        """Send one frame and expect what the model answers."""
        self.frame_line("send", frame)
        answers = self.port.receive(frame)
        if answered:
            for answer in answers:
                self.frame_line("expect", answer)
        return answers

    def request(self, opcode, session, sequence, address, count=0, data=(), source=HOST):
        payload = Request(opcode, count, session, sequence, address, list(data)).to_bytes()
        frame = packets.udp_frame(source, self.station, payload)
        answers = self.send(frame)
        assert len(answers) == 1
        return protocol.parse_response(packets.parse_frame(answers[0]).udp["payload"])

    def status(self, response, expected, what):
        if response.status != expected:
            sys.exit(f"make_cases: model answered {protocol.STATUS_NAMES[response.status]} to {what}")

    def read_status(self, session, sequence, address, status, accepted):
        """Read one word and expect the response header of the document's status. The model
        sees the request too, so its session state stays in step, but its answer is not used."""
        payload = Request(READ, 0, session, sequence, address).to_bytes()
        frame = packets.udp_frame(HOST, self.station, payload)
        self.frame_line("send", frame)
        self.port.receive(frame)
        if status == protocol.OK:
            accepted = sequence
        self.add("expect_status", f"{READ:x}", f"{status:x}", f"{session:08x}", f"{sequence:08x}",
                 f"{address:08x}", f"{accepted:08x}", 1 if status == protocol.OK else 0)
        return accepted

    def check_core(self):
        for index, value in sorted(self.registers.master.items()):
            self.add("check_core", f"{index:03x}", f"{self.registers.core[index]:08x}")

    def unordered(self, frames):
        """Expect frames whose order against each other is free."""
        self.add("unordered", len(frames),
                 " ".join(f"{len(frame)} " + " ".join(f"{byte:02x}" for byte in frame)
                          for frame in frames))

    def event(self, buffer, tag, beams, rfi, second, latch, filled=False, alarm=False,
              freeze=True, then=(), release=True, collect=None, pretrigger=None):
        """Freeze a buffer and expect its datagrams. N_pre is the core's, latched with the
        event, and defaults to the setting in force at the freeze."""
        if pretrigger is None:
            pretrigger = self.registers.master[PRETRIGGER_INDEX]
        traces = [[sample_of(buffer, channel, address) for address in range(2048)]
                  for channel in range(8)]
        record = packets.EventRecord(number=self.events_sent, index=tag, pretrigger=pretrigger,
                                     beams=beams, rfi=rfi, second=second, latch=latch,
                                     alarm=alarm, filled=filled, traces=traces)
        if freeze:
            self.add("freeze", buffer, f"{tag:012x}", f"{beams:02x}", f"{rfi:02x}", pretrigger)
        for command in ([then] if isinstance(then, str) else then):
            self.add(command)
        destination = self.port.event_destination()
        for frame in packets.event_frames(record, self.station, destination, destination.port):
            if collect is None:
                self.frame_line("expect", frame)
            else:
                collect.append(frame)
        if release:
            self.add("expect_free", "f", 20000)
        self.events_sent += 1


def build():
    s = Script()
    registers = s.registers

    # an access right after the host reset, before the core is released
    s.note("ARP request in the first microseconds after the host reset")
    s.send(packets.arp_request(HOST.mac, HOST.ip, s.station.ip))
    s.add("wait_released")
    s.add("replays", 1)
    s.add("core_writes", len(registers.master))
    s.check_core()

    s.note("ARP request sent through another MAC is answered to its sender")
    s.send(packets.ethernet_frame(packets.BROADCAST, OTHER_HOST.mac, packets.ETHERTYPE_ARP,
                                  packets.arp_packet(1, HOST.mac, HOST.ip, b"\x00" * 6, s.station.ip)))

    s.note("ARP for another address is ignored")
    s.send(packets.arp_request(HOST.mac, HOST.ip, bytes([192, 168, 1, 11])))
    s.add("quiet", 3000)

    s.note("ICMP echo, even and odd data lengths")
    s.send(packets.echo_request(HOST, s.station.mac, s.station.ip, 0x1234, 1, bytes(range(56))))
    s.send(packets.echo_request(HOST, s.station.mac, s.station.ip, 0xBEEF, 2,
                                bytes((7 * i + 3) & 0xFF for i in range(1001))))

    s.note("request before any session is refused")
    s.status(s.request(READ, 7, 1, 0x0000), protocol.SESSION, "a read without a session")

    s.note("open, single reads and writes")
    session = 0x100
    sequence = 1000
    s.status(s.request(OPEN, session, sequence, 0), protocol.OK, "open")
    sequence += 1
    s.request(READ, session, sequence, 0x0000, count=1)
    sequence += 1
    s.request(WRITE, session, sequence, 0x0020, data=[0xA5A5_0001])
    sequence += 1
    s.request(READ, session, sequence, 0x0020)

    s.note("burst write of settings and read back from the master copies")
    sequence += 1
    s.request(WRITE, session, sequence, CORE_BASE, count=7,
              data=[(0x12 + k) & 0x7F for k in range(8)])
    sequence += 1
    s.request(READ, session, sequence, CORE_BASE, count=0x57)
    s.add("wait", 200)
    s.check_core()
    s.add("core_writes", 8)

    s.note("burst reads of 256 words from core status and the SDRAM window")
    sequence += 1
    s.request(READ, session, sequence, CORE_BASE + 4 * 0x200, count=255)
    sequence += 1
    s.request(READ_REPEATED, session, sequence, CORE_BASE + 4 * 0x100, count=15)
    sequence += 1
    s.request(READ, session, sequence, SDRAM_BASE + 4 * 0x123456, count=255)

    s.note("duplicate of the 256-word read comes from the cache")
    s.status(s.request(READ, session, sequence, SDRAM_BASE + 4 * 0x123456, count=255),
             protocol.OK, "a duplicate")
    s.note("duplicate write is not executed again")
    sequence += 1
    s.request(WRITE, session, sequence, CORE_BASE + 4 * 0x088, data=[0x1234])
    s.request(WRITE, session, sequence, CORE_BASE + 4 * 0x088, data=[0x1234])
    s.add("wait", 200)
    s.add("core_writes", 1)

    s.note("stale requests are refused with the last accepted number")
    s.status(s.request(READ, session, sequence - 1, 0x0000), protocol.STALE, "an old number")
    s.status(s.request(READ, session, sequence + 0x8000_0000, 0x0000), protocol.STALE,
             "a number half the space away")

    s.note("every register of the documented map is read, every unlisted neighbour refused")
    listed, unlisted = documented_map()
    accepted = s.port.protocol.last
    for block, first, last in listed:
        # take the ends of the SDRAM window only, its words are alike
        addresses = (first, last) if block == "sdram" else range(first, last + 4, 4)
        for address in addresses:
            sequence += 1
            accepted = s.read_status(session, sequence, address, protocol.OK, accepted)
    for block, address in unlisted:
        sequence += 1
        accepted = s.read_status(session, sequence, address, protocol.BAD_ADDRESS, accepted)

    s.note("ALIGN_LOST reads as a count from the core")
    sequence += 1
    address = CORE_BASE + 4 * 0x106
    payload = Request(READ, 0, session, sequence, address).to_bytes()
    frame = packets.udp_frame(HOST, s.station, payload)
    s.frame_line("send", frame)
    s.port.receive(frame)
    reply = Response(READ, protocol.OK, session, sequence, address, sequence, [0xC0DE0106])
    s.frame_line("expect", packets.udp_frame(s.station, HOST, reply.to_bytes()))

    # Set the model's L to the document's, so a model that disagrees on a listed index
    # does not move the later cases.
    s.port.protocol.last = sequence

    s.note("register requests and an echo to the broadcast MAC are dropped, ARP is answered")
    broadcast = packets.Endpoint(packets.BROADCAST, s.station.ip, packets.REGISTER_PORT)
    scratch = registers.read(0x0020)
    assert scratch != 0x2222_2222
    sequence += 1
    payload = Request(WRITE, 0, session, sequence, 0x0020, [0x2222_2222]).to_bytes()
    s.frame_line("send", packets.udp_frame(HOST, broadcast, payload))
    s.add("quiet", 3000)
    sequence += 1
    payload = Request(READ, 0, session, sequence, 0x0020).to_bytes()
    s.frame_line("send", packets.udp_frame(HOST, broadcast, payload))
    s.add("quiet", 3000)
    s.frame_line("send", packets.echo_request(HOST, packets.BROADCAST, s.station.ip, 0x2222, 3,
                                              bytes(range(40))))
    s.add("quiet", 3000)
    s.send(packets.arp_request(HOST.mac, HOST.ip, s.station.ip))
    sequence += 1
    s.request(READ, session, sequence, 0x0020)

    s.note("bad address and bad request")
    sequence += 1
    s.status(s.request(READ, session, sequence, 0x0600), protocol.BAD_ADDRESS, "a hole")
    s.status(s.request(READ, session, sequence, 0x050C), protocol.BAD_ADDRESS,
             "a hole in the PHY management block")
    s.status(s.request(READ, session, sequence, 0x04FC, count=1), protocol.BAD_ADDRESS,
             "a burst from the capture block into the PHY management block")
    s.status(s.request(WRITE, session, sequence, 0x0504, data=[1]), protocol.BAD_ADDRESS,
             "a write to MDIO_STATUS")
    s.status(s.request(READ, session, sequence, 0x0024, count=3), protocol.BAD_ADDRESS,
             "a burst past the station block")
    s.status(s.request(WRITE, session, sequence, 0x0000, data=[1]), protocol.BAD_ADDRESS,
             "a write to ID")
    s.status(s.request(WRITE, session, sequence, SDRAM_BASE, data=[1]), protocol.BAD_ADDRESS,
             "a write to the SDRAM window")
    s.status(s.request(READ, session, sequence, 0x0002), protocol.BAD_ADDRESS, "an unaligned read")
    payload = Request(WRITE, 1, session, sequence, 0x0020, [1]).to_bytes()
    s.send(packets.udp_frame(HOST, s.station, payload))
    payload = Request(9, 0, session, sequence, 0x0020).to_bytes()
    s.send(packets.udp_frame(HOST, s.station, payload))

    s.note("frame with a bad FCS is dropped, the same request then runs")
    payload = Request(WRITE, 0, session, sequence, 0x0020, [0x600D]).to_bytes()
    good = packets.udp_frame(HOST, s.station, payload)
    bad = good[:-1] + bytes([good[-1] ^ 0x01])
    s.frame_line("send", bad)
    s.add("quiet", 3000)
    s.send(good)
    sequence += 1
    s.request(READ, session, sequence, 0x0020)

    s.note("UDP frame with a bad checksum is dropped")
    sequence += 1
    payload = Request(READ, 0, session, sequence, 0x0000).to_bytes()
    frame = bytearray(packets.udp_frame(HOST, s.station, payload))
    frame[14 + 20 + 6] ^= 0x40
    body = bytes(frame[:-4])
    s.frame_line("send", body + packets.fcs(body))
    s.add("quiet", 3000)

    # The arming record at the start has second 0, latch 0 and interval 0x1000, and every
    # later record moves the second on when its latch lies half its interval on.
    s.note("events go to the session in 17 datagrams")
    s.add("pps", f"{1:08x}", f"{0x1000:012x}", 0, 0, f"{0x2000:08x}")
    s.add("wait", 20)
    s.add("pps", f"{2:08x}", f"{0x3000:012x}", 1, 0, f"{0x2000:08x}")
    s.add("wait", 20)
    s.event(2, 0x3100, 0x81, 0x04, second=2, latch=0x3000, filled=True)
    s.event(0, 0x2000, 0x02, 0x00, second=1, latch=0x1000)

    s.note("host restart opens a newer session, the old one is refused")
    sequence += 1
    s.request(READ, session, sequence, 0x0020)
    restart = session + 1
    s.status(s.request(OPEN, restart, 1, 0, source=OTHER_HOST), protocol.OK, "a restart")
    s.status(s.request(READ, session, sequence + 1, 0x0020), protocol.SESSION, "the old session")
    s.request(READ, restart, 2, 0x0020, source=OTHER_HOST)

    s.note("sequence numbers wrap in serial arithmetic")
    session = restart + 1
    s.status(s.request(OPEN, session, 0xFFFF_FFFE, 0), protocol.OK, "open near the wrap")
    s.request(WRITE, session, 0xFFFF_FFFF, 0x0020, data=[0x0000_FFFF])
    s.status(s.request(READ, session, 0x0000_0000, 0x0020), protocol.OK, "a read after the wrap")
    s.status(s.request(READ, session, 0xFFFF_FFFF, 0x0020), protocol.STALE, "a number before the wrap")
    sequence = 0

    s.note("late copy of an open after a write: the write runs once")
    session += 1
    s.status(s.request(OPEN, session, 10, 0), protocol.OK, "open")
    s.request(WRITE, session, 11, CORE_BASE + 4 * 0x089, data=[0x0101])
    s.status(s.request(OPEN, session, 10, 0), protocol.SESSION, "a late open")
    s.status(s.request(WRITE, session, 11, CORE_BASE + 4 * 0x089, data=[0x0101]), protocol.OK,
             "a late copy of the write")
    s.add("wait", 200)
    s.add("core_writes", 1)

    s.note("held open and write of the previous session after a restart")
    held = session
    session += 5
    s.status(s.request(OPEN, session, 0x40, 0, source=OTHER_HOST), protocol.OK, "a restart")
    s.request(WRITE, session, 0x41, CORE_BASE + 4 * 0x089, data=[0x0202], source=OTHER_HOST)
    s.status(s.request(OPEN, held, 10, 0), protocol.SESSION, "a held open of the old session")
    s.status(s.request(WRITE, held, 11, CORE_BASE + 4 * 0x089, data=[0x0101]), protocol.SESSION,
             "a held write of the old session")
    s.status(s.request(OPEN, held, 0x99, 0), protocol.SESSION, "a reused old session number")
    s.add("wait", 200)
    s.add("core_writes", 1)
    s.check_core()

    s.note("replayed older write is stale and the newer value stays")
    s.request(WRITE, session, 0x42, CORE_BASE + 4 * 0x08A, data=[1], source=OTHER_HOST)
    s.request(WRITE, session, 0x43, CORE_BASE + 4 * 0x08A, data=[2], source=OTHER_HOST)
    s.status(s.request(WRITE, session, 0x42, CORE_BASE + 4 * 0x08A, data=[1], source=OTHER_HOST),
             protocol.STALE, "a replayed older write")
    s.add("wait", 200)
    s.check_core()
    s.status(s.request(OPEN, session + 1, 0x10, 0), protocol.OK, "a new session")
    session += 1
    sequence = 0x10

    s.note("two buffers frozen during a readout leave in tag order, not buffer order")
    s.add("freeze_after", 2000, 1, f"{0x5800:012x}", "02", "00", registers.master[PRETRIGGER_INDEX])
    s.add("freeze_after", 3000, 3, f"{0x5000:012x}", "01", "00", registers.master[PRETRIGGER_INDEX])
    s.event(2, 0x4800, 0x08, 0x00, second=2, latch=0x3000, filled=True, release=False)
    s.event(3, 0x5000, 0x01, 0x00, second=2, latch=0x3000, filled=True, freeze=False,
            release=False)
    s.event(1, 0x5800, 0x02, 0x00, second=2, latch=0x3000, filled=True, freeze=False)

    s.note("core reset right after a freeze keeps the frozen event")
    s.event(2, 0x6000, 0x04, 0x00, second=2, latch=0x3000, filled=True, then="core_reset 1")
    s.add("core_reset", 0)
    s.add("wait", 200)

    s.note("core PLL loss holds the core in reset: core not ready, settings still read")
    s.add("pll", 0)
    s.add("wait", 200)
    registers.core_reset()
    sequence += 1
    s.status(s.request(WRITE, session, sequence, CORE_BASE + 4 * 0x090, data=[512]),
             protocol.NOT_READY, "a write during the core reset")
    s.status(s.request(WRITE, session, sequence, CORE_BASE + 4 * 0x088, count=3,
                       data=[0x4444, 0x5555, 0x6666, 0x7777]),
             protocol.NOT_READY, "a burst write during the core reset")
    s.status(s.request(READ, session, sequence, CORE_BASE + 4 * 0x100), protocol.NOT_READY,
             "a status read during the core reset")
    s.status(s.request(READ, session, sequence, CORE_BASE + 4 * 0x090), protocol.OK,
             "a setting read during the core reset")

    s.note("replay after the core reset, with host writes during the replay")
    s.add("pll", 1)
    s.add("wait_replay")
    registers.start_replay()
    sequence += 1
    s.request(WRITE, session, sequence, CORE_BASE + 4 * 0x090, data=[512])
    sequence += 1
    s.request(WRITE, session, sequence, CORE_BASE + 4 * 0x000, data=[0x35])
    registers.replay_step(len(registers.master))
    s.add("wait_released")
    s.add("replays", 1)
    s.check_core()

    s.note("event after the replay carries the new pretrigger")
    s.event(1, 0x3200, 0xFF, 0x00, second=2, latch=0x3000, filled=True)

    s.note("stopped core clock answers core not ready")
    s.add("core_clock", 0)
    s.add("wait", 200)
    registers.core_no_clock()
    sequence += 1
    s.status(s.request(READ, session, sequence, CORE_BASE + 4 * 0x101), protocol.NOT_READY,
             "a status read without a core clock")
    s.add("core_clock", 1)
    s.add("wait", 200)
    registers.core_state = "ready"
    s.status(s.request(READ, session, sequence, CORE_BASE + 4 * 0x101), protocol.OK,
             "a status read once the clock is back")

    s.note("core that never acknowledges answers core not ready")
    s.add("core_mute", 1)
    registers.core_state = "no clock"
    sequence += 1
    s.status(s.request(READ, session, sequence, CORE_BASE + 4 * 0x102), protocol.NOT_READY,
             "a status read of a silent core")
    s.add("core_mute", 0)
    registers.core_state = "ready"

    s.note("core clock stopped in the middle of a burst")
    s.add("core_clock_after", 2000, 0)
    registers.core_state = "no clock"
    s.status(s.request(READ, session, sequence, CORE_BASE + 4 * 0x200, count=255),
             protocol.NOT_READY, "a burst that loses the core clock")
    s.add("core_clock", 1)
    s.add("wait", 200)
    registers.core_state = "ready"

    s.note("PLL loss during an event readout: the frozen event is sent, a later one is lost")
    s.add("pll_after", 3000, 0)
    s.add("freeze_after", 4000, 0, f"{0x4000:012x}", "01", "00", registers.master[PRETRIGGER_INDEX])
    s.add("pll_after", 9000, 1)
    s.event(3, 0x3300, 0x10, 0x00, second=2, latch=0x3000, filled=True)
    registers.core_reset()
    registers.start_replay()
    registers.replay_step(len(registers.master))
    s.add("wait_released")
    s.add("expect_free", "f", 20000)
    registers.status["EVENTS_SENT"] = s.events_sent
    registers.status["EVENTS_LOST"] = 1
    sequence += 1
    s.request(READ, session, sequence, 0x0304, count=1)
    s.add("replays", 1)

    s.note("core reset by CONTROL: station control waits for the core to be ready and replays once")
    sequence += 1
    s.request(WRITE, session, sequence, 0x000C, data=[0x2])
    registers.core_reset()
    registers.start_replay()
    registers.replay_step(len(registers.master))
    s.add("wait_released")
    s.add("replays", 1)
    s.check_core()

    s.note("burst write that loses the core part-way: every word runs once, the rest by the replay")
    s.add("pll_after", 1200, 0)
    s.add("pll_after", 8000, 1)
    sequence += 1
    s.status(s.request(WRITE, session, sequence, CORE_BASE, count=63,
                       data=[(0x21 + 3 * k) & 0x7F for k in range(64)]),
             protocol.OK, "a burst write that loses the core")
    registers.core_reset()
    registers.start_replay()
    registers.replay_step(len(registers.master))
    s.add("wait_released")
    s.add("replays", 1)
    s.check_core()
    sequence += 1
    s.request(READ, session, sequence, CORE_BASE, count=63)

    s.note("a new session during an event: the event keeps its destination, the next one moves")
    frames = []
    s.event(0, 0x3400, 0x01, 0x00, second=2, latch=0x3000, filled=True, release=False,
            collect=frames)
    s.add("wait", 300)
    newer = session + 0x40
    payload = Request(OPEN, 0, newer, 0x200, 0).to_bytes()
    frame = packets.udp_frame(OTHER_HOST, s.station, payload)
    s.frame_line("send", frame)
    frames += s.port.receive(frame)
    s.unordered(frames)
    s.add("expect_free", "f", 20000)
    s.event(1, 0x3500, 0x02, 0x00, second=2, latch=0x3000, filled=True)

    s.note("an EVENT_PORT write during an event acts from the next event")
    frames = []
    s.event(2, 0x3600, 0x04, 0x00, second=2, latch=0x3000, filled=True, release=False,
            collect=frames)
    s.add("wait", 300)
    payload = Request(WRITE, 0, newer, 0x201, 0x001C, [7100]).to_bytes()
    frame = packets.udp_frame(OTHER_HOST, s.station, payload)
    s.frame_line("send", frame)
    frames += s.port.receive(frame)
    s.unordered(frames)
    s.add("expect_free", "f", 20000)
    s.event(3, 0x3700, 0x08, 0x00, second=2, latch=0x3000, filled=True)

    s.note("an event read out two PPS after its trace starts keeps its own second")
    s.add("timebase", 1, 1)
    s.add("freeze_after", 1000, 1, f"{0x4000:012x}", "10", "00", registers.master[PRETRIGGER_INDEX])
    s.add("pps_after", 3000, f"{3:08x}", f"{0x5000:012x}", 0, f"{0x2000:08x}")
    s.add("pps_after", 6000, f"{4:08x}", f"{0x7000:012x}", 0, f"{0xC00:08x}")
    s.event(0, 0x3800, 0x20, 0x00, second=2, latch=0x3000, filled=True, release=False)
    s.event(1, 0x4000, 0x10, 0x00, second=2, latch=0x3000, filled=True, freeze=False)

    s.note("a PPS record that arrives after the freeze and before sample 0 is taken")
    s.add("freeze_after", 1000, 2, f"{0x8000:012x}", "40", "00", registers.master[PRETRIGGER_INDEX])
    s.add("pps_after", 3000, f"{5:08x}", f"{0x7C00:012x}", 1, f"{0xC00:08x}")
    s.add("pps_after", 6000, f"{6:08x}", f"{0x9000:012x}", 0, f"{0x1800:08x}")
    s.event(3, 0x7800, 0x80, 0x00, second=4, latch=0x7000, release=False)
    s.event(2, 0x8000, 0x40, 0x00, second=5, latch=0x7C00, filled=True, freeze=False)

    s.note("a re-arm while an event waits leaves its time as it was")
    s.add("freeze_after", 1000, 1, f"{0xA000:012x}", "03", "00", registers.master[PRETRIGGER_INDEX])
    s.add("timebase_after", 3000, 0, 1)
    s.add("pps_after", 4000, f"{11:08x}", f"{0:012x}", 0, f"{0x4000:08x}")
    s.add("timebase_after", 5000, 1, 1)
    s.event(0, 0x9800, 0x01, 0x00, second=6, latch=0x9000, release=False)
    s.event(1, 0xA000, 0x03, 0x00, second=6, latch=0x9000, freeze=False)

    s.note("a PRETRIGGER write while an event waits leaves the N_pre of both frozen events")
    frames = []
    s.event(0, 0x1000, 0x01, 0x00, second=11, latch=0, pretrigger=800, release=False, collect=frames)
    s.add("freeze_after", 1000, 1, f"{0x2000:012x}", "02", "00", 700)
    s.add("wait", 3000)
    payload = Request(WRITE, 0, newer, 0x202, CORE_BASE + 4 * PRETRIGGER_INDEX, [300]).to_bytes()
    frame = packets.udp_frame(OTHER_HOST, s.station, payload)
    s.frame_line("send", frame)
    frames += s.port.receive(frame)
    s.event(1, 0x2000, 0x02, 0x00, second=11, latch=0, pretrigger=700, freeze=False, release=False,
            collect=frames)
    s.unordered(frames)
    s.add("expect_free", "f", 20000)

    # A filled-in second with latch E is decided up to T (n + 1) samples after E, and the
    # host count fills in on its own clock, so the record (R), the host count (S) and the
    # freeze (F) of an event whose sample 0 lies after E can come in any order. The arming
    # record holds second 11 at latch 0, and the interval stays 0x4000.
    fill = 0x4000
    orders = [("R S F", 0x4000), ("S R F", 0x8000), ("R F S", 0xC000), ("S F R", 0x10000),
              ("F R S", 0x14000), ("F S R", 0x18000)]
    for k, (order, latch) in enumerate(orders):
        second = 12 + k
        steps = {"R": f"{latch:012x} 1 {fill:08x}", "S": f"{second:08x}"}
        s.note(f"filled-in second in the order {order}: the event carries second {second}")
        then = []
        freezes = order.index("F")
        for position, step in enumerate(order.split()):
            if step == "F":
                continue
            command = "record_after" if step == "R" else "second_after"
            if position < freezes:
                s.add(command, 1, steps[step])
                s.add("wait", 200)
            else:
                then.append(f"{command} {2000 * position} {steps[step]}")
        s.event(k % 4, latch + 0x800, 0x01 << k, 0x00, second=second, latch=latch, filled=True,
                then=then)

    s.note("a pulse accepted after sample 0 while the event waits leaves the filled-in second")
    s.event(2, 0x1C010, 0x40, 0x00, second=17, latch=0x18000, filled=True,
            then=[f"record_after 2000 {0x1C020:012x} 0 {fill:08x}", f"second_after 2500 {18:08x}"])

    s.note("a reacquired pulse that replaces a filled-in second keeps that second")
    s.add("record_after", 1, f"{0x20020:012x}", 1, f"{fill:08x}")
    s.add("second_after", 1, f"{19:08x}")
    s.add("wait", 200)
    s.add("record_after", 1, f"{0x20100:012x}", 0, f"{0x40E0:08x}")
    s.add("wait", 200)
    s.event(3, 0x20200, 0x80, 0x00, second=19, latch=0x20100)
    s.add("timebase", 0, 0)

    s.add("end")
    return s.lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()
    lines = build()
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"make_cases: {sum(line.startswith('expect ') for line in lines)} expected frames "
          f"in {args.output}")


if __name__ == "__main__":
    main()
