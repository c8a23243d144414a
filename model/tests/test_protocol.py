# Register protocol

import os
import struct

import pytest

from reference import ROOT
from station_model.protocol import RegisterFile, RegisterProtocol

OK, STALE, SESSION, NOT_READY, BAD_ADDRESS, BAD_REQUEST = range(6)
OPEN, READ, WRITE, REPEAT = 1, 2, 3, 4
SCRATCH = 0x0020
CORE = 0x0001_0000
THRESHOLD0 = CORE + 4 * 0x088
TRIGGERS = CORE + 4 * 0x100
ALIGN_LOST = CORE + 4 * 0x106


def request(opcode, session, sequence, address=0, data=(), count=None):
    if count is None:
        count = max(len(data), 1) - 1
    return (struct.pack(">HBBIII", 0x4F50, opcode, count, session, sequence, address)
            + b"".join(struct.pack(">I", word) for word in data))


def parse(response):
    magic, opcode, status, session, sequence, address, last = struct.unpack(">HBBIIII", response[:20])
    words = struct.unpack(f">{(len(response) - 20) // 4}I", response[20:])
    return {"magic": magic, "opcode": opcode, "status": status, "session": session,
            "sequence": sequence, "address": address, "last": last, "data": list(words)}


class Station:
    def __init__(self):
        self.registers = RegisterFile()
        self.protocol = RegisterProtocol(self.registers)

    def send(self, opcode, session, sequence, address=0, data=(), count=None):
        raw = self.protocol.handle(request(opcode, session, sequence, address, data, count))
        return None if raw is None else dict(parse(raw), raw=raw)


def opened(session=7, sequence=100):
    station = Station()
    reply = station.send(OPEN, session, sequence)
    assert reply["status"] == OK and reply["last"] == sequence
    return station


def test_request_before_any_open():
    station = Station()
    reply = station.send(READ, 5, 1, SCRATCH)
    assert reply["status"] == SESSION and reply["last"] == 0
    assert reply["magic"] == 0x4F50 and reply["opcode"] == 0x80 | READ


def test_new_duplicate_and_stale():
    station = opened()
    assert station.send(WRITE, 7, 101, SCRATCH, [11])["status"] == OK
    first = station.send(WRITE, 7, 102, SCRATCH, [22])
    assert first["status"] == OK and first["last"] == 102

    # duplicate: cached answer, not executed again
    writes = len(station.registers.core_writes)
    again = station.send(WRITE, 7, 102, SCRATCH, [33])
    assert again["raw"] == first["raw"]
    assert station.send(READ, 7, 103, SCRATCH)["data"] == [22]

    # stale: refused with L, not executed
    stale = station.send(WRITE, 7, 101, SCRATCH, [11])
    assert stale["status"] == STALE and stale["last"] == 103 and stale["data"] == []
    assert station.send(READ, 7, 104, SCRATCH)["data"] == [22]
    assert len(station.registers.core_writes) == writes


def test_core_write_executes_once():
    station = opened()
    station.send(WRITE, 7, 101, THRESHOLD0, [500])
    station.send(WRITE, 7, 101, THRESHOLD0, [500])
    assert station.registers.core_writes == [(0x088, 500)]


@pytest.mark.parametrize("start", [0xFFFFFFF0, 0x7FFFFFF0])
def test_serial_arithmetic_across_the_wrap(start):
    station = opened(sequence=start)
    sequence = start
    for step in range(40):
        sequence = (sequence + 1) & 0xFFFFFFFF
        assert station.send(READ, 7, sequence, SCRATCH)["status"] == OK
    last = sequence

    # half the range ahead is not newer, one less is
    half = (last + (1 << 31)) & 0xFFFFFFFF
    reply = station.send(READ, 7, half, SCRATCH)
    assert reply["status"] == STALE and reply["last"] == last
    ahead = (last + (1 << 31) - 1) & 0xFFFFFFFF
    assert station.send(READ, 7, ahead, SCRATCH)["status"] == OK
    behind = (ahead - 20) & 0xFFFFFFFF
    assert station.send(READ, 7, behind, SCRATCH)["status"] == STALE


def test_sessions():
    station = opened(session=0xFFFFFFF0, sequence=5)

    # another session's requests are refused with the current session
    reply = station.send(WRITE, 0x12345, 6, SCRATCH, [1])
    assert reply["status"] == SESSION and reply["last"] == 0xFFFFFFF0

    # an older session cannot open, the same session only as a duplicate
    assert station.send(OPEN, 0xFFFFFF00, 1)["status"] == SESSION
    assert station.send(OPEN, 0xFFFFFFF0, 5)["status"] == OK
    assert station.send(OPEN, 0xFFFFFFF0, 9)["status"] == SESSION

    # a newer session across the wrap opens at any sequence number
    reply = station.send(OPEN, 3, 0xFFFFFFFF)
    assert reply["status"] == OK and reply["last"] == 0xFFFFFFFF
    assert station.send(READ, 3, 0, SCRATCH)["status"] == OK
    reply = station.send(READ, 0xFFFFFFF0, 6, SCRATCH)
    assert reply["status"] == SESSION and reply["last"] == 3


def test_late_open_after_a_write():
    station = opened(sequence=10)
    held_open = request(OPEN, 7, 10)
    assert station.send(WRITE, 7, 11, SCRATCH, [5])["status"] == OK
    late = parse(station.protocol.handle(held_open))
    assert late["status"] == SESSION
    assert station.send(WRITE, 7, 11, SCRATCH, [6])["data"] == []
    assert station.send(READ, 7, 12, SCRATCH)["data"] == [5]


def test_old_session_after_a_restart():
    station = opened(session=7, sequence=10)
    held_write = request(WRITE, 7, 11, SCRATCH, [1])
    assert station.send(OPEN, 9000, 50)["status"] == OK
    assert station.send(WRITE, 9000, 51, SCRATCH, [2])["status"] == OK
    for held in (request(OPEN, 7, 10), held_write):
        reply = parse(station.protocol.handle(held))
        assert reply["status"] == SESSION and reply["last"] == 9000
    assert station.send(READ, 9000, 52, SCRATCH)["data"] == [2]


def test_lost_response_is_answered_from_the_cache():
    station = opened()
    first = station.protocol.handle(request(WRITE, 7, 101, THRESHOLD0, [77]))
    retry = station.protocol.handle(request(WRITE, 7, 101, THRESHOLD0, [77]))
    assert retry == first and len(station.registers.core_writes) == 1


def test_bad_address():
    station = opened()
    cases = [(READ, 0x0022, 0), (READ, 0x0030, 0), (WRITE, 0x0000, 0),
             (READ, CORE + 4 * 0x7FF, 1), (READ, 0x0024, 2)]
    sequence = 101
    for opcode, address, count in cases:
        data = [0] * (count + 1) if opcode == WRITE else ()
        reply = station.send(opcode, 7, sequence, address, data, count)
        assert reply["status"] == BAD_ADDRESS, hex(address)
        assert reply["last"] == 100
    # the whole burst is checked before any word is written
    reply = station.send(WRITE, 7, sequence, SCRATCH, [9, 9], 1)
    assert reply["status"] == BAD_ADDRESS
    assert station.send(READ, 7, sequence, SCRATCH)["data"] == [0]


def test_burst_limits():
    station = opened()
    reply = station.send(READ, 7, 101, CORE + 4 * 0x200, count=255)
    assert reply["status"] == OK and len(reply["data"]) == 256 and len(reply["raw"]) == 20 + 1024
    reply = station.send(REPEAT, 7, 102, SCRATCH, count=255)
    assert reply["status"] == OK and reply["data"] == [0] * 256
    values = list(range(1000, 1008))
    assert station.send(WRITE, 7, 103, THRESHOLD0, values)["status"] == OK
    assert station.send(READ, 7, 104, THRESHOLD0, count=7)["data"] == values

    # write data that does not match the count
    assert station.send(WRITE, 7, 105, SCRATCH, [1, 2], count=0)["status"] == BAD_REQUEST
    assert station.send(OPEN, 7, 105, count=1)["status"] == BAD_REQUEST
    assert station.protocol.handle(request(READ, 7, 105, SCRATCH)[:15]) is None
    assert station.protocol.handle(b"\x4f\x51" + request(READ, 7, 105, SCRATCH)[2:]) is None


def test_core_not_ready():
    station = opened()
    station.registers.core_reset()
    reply = station.send(WRITE, 7, 101, THRESHOLD0, [300])
    assert reply["status"] == NOT_READY and reply["last"] == 100
    assert station.send(READ, 7, 101, TRIGGERS)["status"] == NOT_READY
    assert station.send(READ, 7, 101, THRESHOLD0)["data"] == [0xFFFF]
    assert station.send(READ, 7, 102, SCRATCH)["status"] == OK

    # a write during the replay updates the master copy and reaches the core
    station.registers.start_replay()
    assert station.send(WRITE, 7, 103, THRESHOLD0, [300])["status"] == OK
    while station.registers.core_state != "ready":
        station.registers.replay_step(16)
    assert station.registers.core[0x088] == 300
    assert station.send(READ, 7, 104, TRIGGERS)["status"] == OK


def documented_map():
    """Listed and unlisted byte addresses of the interface document's register map."""
    path = os.path.join(ROOT, "tests", "cases", "register_map.txt")
    listed, unlisted = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            kind, block, *values = words
            values = [int(value, 16) for value in values]
            if block == "core":
                values = [CORE + 4 * value for value in values]
            elif block == "sdram":
                values = [0x1000_0000 + 4 * value for value in values]
            assert kind in ("listed", "unlisted"), line
            if kind == "listed":
                # the SDRAM window by its ends, its words are alike
                step = values[1] - values[0] if block == "sdram" else 4
                listed += list(range(values[0], values[1] + 4, step))
            else:
                unlisted.append(values[0])
    assert listed and unlisted, path
    return listed, unlisted


def test_every_documented_register_reads():
    listed, unlisted = documented_map()
    registers = RegisterFile()
    refused = [f"{address:08x}" for address in listed if registers.check([address], False) != OK]
    assert refused == [], "listed registers refused"
    accepted = [f"{address:08x}" for address in unlisted
                if registers.check([address], False) != BAD_ADDRESS]
    assert accepted == [], "unlisted registers accepted"


def test_align_lost_reads_the_count():
    station = Station()
    station.registers.core_status = lambda index: 0xC0DE0000 | index
    assert station.send(OPEN, 7, 100)["status"] == OK
    reply = station.send(READ, 7, 101, ALIGN_LOST)
    assert reply["status"] == OK and reply["data"] == [0xC0DE0106]
    assert station.send(WRITE, 7, 102, ALIGN_LOST, [0])["status"] == BAD_ADDRESS
