# Register file and register protocol

import struct
from dataclasses import dataclass, field

from . import packets

REQUEST_MAGIC = 0x4F50
OPEN, READ, WRITE, READ_REPEATED = 1, 2, 3, 4
OK, STALE, SESSION, NOT_READY, BAD_ADDRESS, BAD_REQUEST = range(6)
STATUS_NAMES = ["ok", "stale", "session", "core not ready", "bad address", "bad request"]
SERIAL_MODULUS = 1 << 32

CORE_BASE = 0x0001_0000
CORE_WORDS = 0x800
SETTINGS = 0x100
COMMAND_INDEX = 0x093
SDRAM_BASE = 0x1000_0000
SDRAM_WORDS = 16 << 20

RO, RW, W, RC = "RO", "RW", "W", "RC"


@dataclass
class Register:
    name: str
    access: str
    reset: int = 0
    mask: int = 0xFFFFFFFF


def host_registers():
    table = {
        0x0000: Register("ID", RO, 0x4F4D4E49),
        0x0004: Register("VERSION", RO, 0x00010000),
        0x0008: Register("STATUS", RO),
        0x000C: Register("CONTROL", W, 0, 0x1F),
        0x0010: Register("IP_ADDRESS", RW, 0xC0A8010A),
        0x0014: Register("MAC_HIGH", RW, 0x0200, 0xFFFF),
        0x0018: Register("MAC_LOW", RW, 0x00000001),
        0x001C: Register("EVENT_PORT", RW, 7001, 0xFFFF),
        0x0020: Register("SCRATCH", RW),
        0x0024: Register("RECOVERY_COUNT", RO),
        0x0028: Register("AUTO_RECOVERY", RW, 1, 0x1),
        0x0100: Register("PPS_TOLERANCE", RW, 16, 0xFFFF),
        0x0104: Register("PPS_SKEW", RW, 0, 0xFF),
        0x0108: Register("SECOND_COUNT", RO),
        0x010C: Register("PPS_LATCH_HIGH", RO),
        0x0110: Register("PPS_LATCH_LOW", RO),
        0x0114: Register("PPS_FLAGS", RC),
        0x0118: Register("PPS_MISSING", RO),
        0x011C: Register("PPS_IGNORED", RO),
        0x0120: Register("PPS_REACQUIRED", RO),
        0x0124: Register("PPS_EDGES", RO),
        0x0128: Register("PPS_DELAY", RW, 0, 0x7F7F),
        0x012C: Register("PPS_INTERVAL", RO, 180_000_000),
        0x0280: Register("FCO_DELAY_LEFT", RO),
        0x0284: Register("FCO_DELAY_RIGHT", RO),
        0x0288: Register("FCO_ERRORS_LEFT", RO),
        0x028C: Register("FCO_ERRORS_RIGHT", RO),
        0x0290: Register("OVERRUNS_LEFT", RO),
        0x0294: Register("OVERRUNS_RIGHT", RO),
        0x0298: Register("LOCK_LOSS_LEFT", RO),
        0x029C: Register("LOCK_LOSS_RIGHT", RO),
        0x02A0: Register("TAG_MISMATCH", RO),
        0x0300: Register("BUFFER_STATE", RO),
        0x0304: Register("EVENTS_SENT", RO),
        0x0308: Register("EVENTS_LOST", RO),
        0x0400: Register("CAPTURE_CONTROL", RW, 0, 0x3),
        0x0404: Register("CAPTURE_POST", RW, 0, 0xFFFFFF),
        0x0408: Register("CAPTURE_STATUS", RO),
        0x040C: Register("CAPTURE_POINTER", RO),
        0x0410: Register("CAPTURE_OVERFLOWS", RO),
        0x0414: Register("CAPTURE_TRIGGER", RO),
        0x0500: Register("MDIO_COMMAND", W, 0, 0x07FFFFFF),
        0x0504: Register("MDIO_STATUS", RO),
        0x0508: Register("PHY_CONTROL", W, 0, 0x1),
    }
    for lane in range(32):
        table[0x0200 + 4 * lane] = Register(f"LANE_TRIM[{lane}]", RW, 0, 0xFF)
    return table


HOST_COUNTERS = ("RECOVERY_COUNT", "PPS_MISSING", "PPS_IGNORED", "PPS_REACQUIRED",
                 "FCO_ERRORS_LEFT", "FCO_ERRORS_RIGHT", "OVERRUNS_LEFT", "OVERRUNS_RIGHT",
                 "LOCK_LOSS_LEFT", "LOCK_LOSS_RIGHT", "TAG_MISMATCH", "EVENTS_SENT",
                 "EVENTS_LOST")


def core_registers():
    table = {}
    for channel in range(8):
        for group in range(8):
            table[8 * channel + group] = Register(f"GROUP[{channel}][{group}]", RW, 0x001, 0x7F)
        table[0x040 + 2 * channel] = Register(f"BAND_MASK_LOW[{channel}]", RW, 0xFFC00000)
        table[0x041 + 2 * channel] = Register(f"BAND_MASK_HIGH[{channel}]", RW, 0x01FFFFFF)
        table[0x108 + channel] = Register(f"RFI_FRAMES[{channel}]", RO)
        for bin_ in range(64):
            table[0x200 + 64 * channel + bin_] = Register(f"FLAG_COUNT[{channel}][{bin_}]", RO)
            table[0x400 + 64 * channel + bin_] = Register(f"INTEGRATED[{channel}][{bin_}]", RO)
    table.update({
        0x050: Register("MEDIAN_STEP", RW, 6, 0xF),
        0x051: Register("MEDIAN_FLOOR", RW, 16, 0xFFFFFF),
        0x052: Register("MEDIAN_RATIO", RW, 160, 0xFF),
        0x053: Register("BROADBAND_COUNT", RW, 16, 0x7F),
        0x054: Register("INTEGRATION", RW, 10, 0xF),
        0x055: Register("PULSE_DETECTOR", RW, 6, 0x10F),
        0x056: Register("PULSE_RATIO", RW, 0x080B, 0xFFFF),
        0x090: Register("PRETRIGGER", RW, 1024, 0x7FF),
        0x091: Register("TRIGGER_CONTROL", RW, 0x000, 0xFF01),
        0x092: Register("PROBE_SELECT", RW, 0, 0x7F),
        0x093: Register("COMMAND", W, 0, 0x1),
        0x100: Register("TRIGGERS", RO),
        0x101: Register("REFUSED", RO),
        0x102: Register("VETOED", RO),
        0x103: Register("TRUNCATED", RO),
        0x104: Register("WINDOWS", RO),
        0x105: Register("RUNS", RO),
        0x106: Register("ALIGN_LOST", RO),
    })
    for antenna in range(4):
        table[0x060 + antenna] = Register(f"ALIGN_DELAY[{antenna}]", RW, 0, 0x1FF)
        for beam in range(8):
            table[0x068 + 4 * beam + antenna] = Register(f"BEAM_DELAY[{beam}][{antenna}]", RW, 0, 0x3F)
    for beam in range(8):
        table[0x088 + beam] = Register(f"THRESHOLD[{beam}]", RW, 0xFFFF, 0xFFFF)
    return table


def block_of(address):
    """Block that holds a byte address, or None outside the map."""
    if address < 0x0600:
        return address >> 8
    if CORE_BASE <= address < CORE_BASE + 4 * CORE_WORDS:
        return "core"
    if SDRAM_BASE <= address < SDRAM_BASE + 4 * SDRAM_WORDS:
        return "sdram"
    return None


class RegisterFile:
    """Host registers, core master copies and the bridge to the core."""

    def __init__(self, timebase=None, core_status=None, sdram=None):
        self.host_table = host_registers()
        self.core_table = core_registers()
        self.host = {address: reg.reset for address, reg in self.host_table.items()}
        self.master = {index: reg.reset for index, reg in self.core_table.items()
                       if index < SETTINGS and reg.access == RW}
        self.core = dict(self.master)
        self.core_state = "ready"       # ready, replay, reset or no clock
        self.replay_position = None
        self.core_writes = []
        self.timebase = timebase
        self.core_status = core_status or (lambda index: 0)
        self.sdram = sdram if sdram is not None else {}
        self.status = {}
        self.pulses = []
        self.latch_low = 0
        self.mdio_busy = False

    # identity
    def endpoint(self):
        mac = (self.host[0x0014] << 32) | self.host[0x0018]
        return packets.Endpoint(mac.to_bytes(6, "big"), self.host[0x0010].to_bytes(4, "big"),
                                packets.REGISTER_PORT)

    # core bridge
    @property
    def core_ready(self):
        return self.core_state in ("ready", "replay")

    def core_reset(self):
        self.core_state = "reset"
        self.core = {index: self.core_table[index].reset for index in self.master}

    def core_no_clock(self):
        self.core_state = "no clock"

    def start_replay(self):
        self.core_state = "replay"
        self.replay_position = 0

    def replay_step(self, count=1):
        """Forward the next master copies, then release the core."""
        indices = sorted(self.master)
        for _ in range(count):
            if self.replay_position >= len(indices):
                break
            index = indices[self.replay_position]
            self.forward(index, self.master[index])
            self.replay_position += 1
        if self.replay_position >= len(indices):
            self.core_state = "ready"
            self.replay_position = None

    def forward(self, index, value):
        self.core_writes.append((index, value))
        if index == COMMAND_INDEX:
            self.pulses.append(("core command", value))
        else:
            self.core[index] = value

    # address checks
    def register_at(self, address):
        block = block_of(address)
        if block == "core":
            return self.core_table.get((address - CORE_BASE) >> 2)
        if block == "sdram":
            return Register("SDRAM", RO)
        if block is None:
            return None
        return self.host_table.get(address)

    def check(self, addresses, write):
        if any(address & 3 for address in addresses):
            return BAD_ADDRESS
        if len({block_of(address) for address in addresses}) != 1:
            return BAD_ADDRESS
        for address in addresses:
            register = self.register_at(address)
            if register is None or (write and register.access not in (RW, W)):
                return BAD_ADDRESS
        return OK

    def needs_core(self, address, write):
        if block_of(address) != "core":
            return False
        index = (address - CORE_BASE) >> 2
        return write or index >= SETTINGS

    def ready_for(self, addresses, write):
        if any(block_of(address) == "sdram" for address in addresses):
            return not self.host[0x0400] & 1
        if write and self.mdio_busy and 0x0500 in addresses:
            return False
        return self.core_ready or not any(self.needs_core(a, write) for a in addresses)

    # access
    def read(self, address):
        block = block_of(address)
        if block == "sdram":
            return self.sdram.get((address - SDRAM_BASE) >> 2, 0) & 0xFFFFFFFF
        if block == "core":
            index = (address - CORE_BASE) >> 2
            if index >= SETTINGS:
                return self.core_status(index) & 0xFFFFFFFF
            return self.master.get(index, 0)
        register = self.host_table[address]
        name = register.name
        if register.access == W:
            return 0
        if self.timebase is not None and 0x0100 <= address < 0x0200:
            if name == "PPS_FLAGS":
                return self.timebase.read_flags()
            if name in ("PPS_TOLERANCE", "PPS_SKEW", "PPS_DELAY"):
                return self.host[address]
            values = self.timebase.registers()
            if name == "PPS_LATCH_HIGH":
                self.latch_low = values["PPS_LATCH_LOW"]
                return values["PPS_LATCH_HIGH"]
            if name == "PPS_LATCH_LOW":
                return self.latch_low
            return values[name] & 0xFFFFFFFF
        if register.access == RO and name in self.status:
            return self.status[name] & 0xFFFFFFFF
        value = self.host[address]
        if register.access == RC:
            self.host[address] = 0
        return value

    def write(self, address, value):
        if block_of(address) == "core":
            index = (address - CORE_BASE) >> 2
            value &= self.core_table[index].mask
            if index in self.master:
                self.master[index] = value
            self.forward(index, value)
            return
        register = self.host_table[address]
        value &= register.mask
        if register.name == "CONTROL":
            self.pulses.append(("control", value))
            if value & 0x10:
                for name in HOST_COUNTERS:
                    self.status[name] = 0
                if self.timebase is not None:
                    self.timebase.clear_counters()
            return
        self.host[address] = value
        if self.timebase is not None:
            if register.name == "PPS_TOLERANCE":
                self.timebase.tolerance = value
                self.timebase.samples.tolerance = value
                self.timebase.host.tolerance = value
            elif register.name == "PPS_SKEW":
                self.timebase.skew = value - 0x100 if value & 0x80 else value


@dataclass
class Request:
    opcode: int
    count: int
    session: int
    sequence: int
    address: int
    data: list = field(default_factory=list)

    def to_bytes(self):
        return (struct.pack(">HBBIII", REQUEST_MAGIC, self.opcode, self.count, self.session,
                            self.sequence, self.address)
                + b"".join(struct.pack(">I", word) for word in self.data))


@dataclass
class Response:
    opcode: int
    status: int
    session: int
    sequence: int
    address: int
    last: int
    data: list = field(default_factory=list)

    def to_bytes(self):
        return (struct.pack(">HBBIIII", REQUEST_MAGIC, self.opcode | 0x80, self.status,
                            self.session, self.sequence, self.address, self.last)
                + b"".join(struct.pack(">I", word) for word in self.data))


def parse_request(payload):
    magic, opcode, count, session, sequence, address = struct.unpack(">HBBIII", payload[:16])
    words = (len(payload) - 16) // 4
    data = list(struct.unpack(f">{words}I", payload[16:16 + 4 * words]))
    return magic, Request(opcode, count, session, sequence, address, data)


def parse_response(payload):
    if len(payload) < 20 or (len(payload) - 20) % 4:
        raise packets.FrameError("bad response length")
    magic, opcode, status, session, sequence, address, last = struct.unpack(">HBBIIII", payload[:20])
    if magic != REQUEST_MAGIC or not opcode & 0x80:
        raise packets.FrameError("bad response header")
    words = (len(payload) - 20) // 4
    data = list(struct.unpack(f">{words}I", payload[20:]))
    return Response(opcode & 0x7F, status, session, sequence, address, last, data)


def serial_newer(sequence, last):
    return 0 < (sequence - last) % SERIAL_MODULUS < SERIAL_MODULUS // 2


class RegisterProtocol:
    """Sessions, sequence numbers and the response cache of UDP port 7000."""

    def __init__(self, registers, open_rule="newer"):
        self.registers = registers
        self.open_rule = open_rule
        self.session = None
        self.last = 0
        self.cache = None
        self.destination = None

    def reply(self, request, status, data=()):
        last = self.last
        if status == SESSION:
            last = self.session if self.session is not None else 0
        return Response(request.opcode, status, request.session, request.sequence,
                        request.address, last, list(data)).to_bytes()

    def opens(self, request):
        if self.open_rule == "any" or self.session is None:
            return True
        return serial_newer(request.session, self.session)

    def well_formed(self, request, length):
        if request.opcode == WRITE:
            return length == 16 + 4 * (request.count + 1)
        if request.opcode == OPEN:
            return length == 16 and request.count == 0
        return request.opcode in (READ, READ_REPEATED) and length == 16

    def handle(self, payload, source=None):
        """Response bytes to one request datagram, or None when it is dropped."""
        if len(payload) < 16:
            return None
        magic, request = parse_request(payload)
        if magic != REQUEST_MAGIC:
            return None
        if not self.well_formed(request, len(payload)):
            return self.reply(request, BAD_REQUEST)

        # open a session, at any time or only a newer one
        if request.opcode == OPEN and self.opens(request):
            self.session = request.session
            self.last = request.sequence
            self.destination = source
            self.cache = self.reply(request, OK)
            return self.cache

        # sort by session and sequence
        if self.session is None or request.session != self.session:
            return self.reply(request, SESSION)
        if request.sequence == self.last and self.cache is not None:
            return self.cache
        if request.opcode == OPEN:
            return self.reply(request, SESSION)
        if not serial_newer(request.sequence, self.last):
            return self.reply(request, STALE)

        # check the whole burst before executing any of it
        write = request.opcode == WRITE
        step = 0 if request.opcode == READ_REPEATED else 4
        addresses = [request.address + step * k for k in range(request.count + 1)]
        if any(address >= 1 << 32 for address in addresses):
            return self.reply(request, BAD_ADDRESS)
        status = self.registers.check(addresses, write)
        if status != OK:
            return self.reply(request, status)
        if not self.registers.ready_for(addresses, write):
            return self.reply(request, NOT_READY)

        # execute once and cache
        if write:
            for address, value in zip(addresses, request.data):
                self.registers.write(address, value)
            data = []
        else:
            data = [self.registers.read(address) for address in addresses]
        self.last = request.sequence
        self.cache = self.reply(request, OK, data)
        return self.cache


class HostPort:
    """Frames in, frames out: ARP, ICMP echo and the register protocol."""

    def __init__(self, registers=None, open_rule="newer"):
        self.registers = registers or RegisterFile()
        self.protocol = RegisterProtocol(self.registers, open_rule)

    def receive(self, frame):
        station = self.registers.endpoint()
        try:
            parsed = packets.parse_frame(frame)
        except packets.FrameError:
            return []
        if not packets.addressed_to(parsed, station):
            return []
        if parsed.arp is not None:
            answer = packets.answer_arp(parsed, station)
            return [answer] if answer else []

        # require the station's MAC for IP frames, broadcast is for ARP only
        if parsed.destination != packets.mac_bytes(station.mac):
            return []
        if parsed.ip is None or parsed.ip["destination"] != station.ip:
            return []
        if parsed.icmp is not None:
            answer = packets.answer_icmp(parsed, station)
            return [answer] if answer else []
        if parsed.udp is None or parsed.udp["destination_port"] != packets.REGISTER_PORT:
            return []
        source = packets.Endpoint(parsed.source, parsed.ip["source"], parsed.udp["source_port"])
        response = self.protocol.handle(parsed.udp["payload"], source)
        if response is None:
            return []
        return [packets.udp_frame(station, source, response)]

    def event_destination(self):
        if self.protocol.destination is None:
            return None
        session = self.protocol.destination
        return packets.Endpoint(session.mac, session.ip, self.registers.host[0x001C])
