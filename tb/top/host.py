# Host model on the PHY side of the station

import struct

from station_model import packets, protocol

HOST = packets.Endpoint(bytes.fromhex("020000000099"), bytes([192, 168, 1, 100]), 5000)
STATION = packets.Endpoint(bytes.fromhex("020000000001"), bytes([192, 168, 1, 10]), 7000)

# registers whose value comes from the hardware's state, checked by each case
LIVE = {0x0008, 0x0108, 0x010C, 0x0110, 0x0114, 0x0118, 0x011C, 0x0120, 0x0124, 0x012C,
        0x0280, 0x0284, 0x0288, 0x028C, 0x0290, 0x0294, 0x0298, 0x029C, 0x02A0,
        0x0300, 0x0304, 0x0308, 0x0024, 0x0408, 0x040C, 0x0504}


def is_live(address):
    if address in LIVE:
        return True
    return address >= protocol.CORE_BASE + 4 * protocol.SETTINGS and address < protocol.SDRAM_BASE


class CheckError(AssertionError):
    pass


class Host:
    """Sends requests, matches responses and checks each against the model's port."""

    def __init__(self, sim, report):
        self.sim = sim
        self.report = report
        self.reference = protocol.HostPort()
        self.session = None
        self.sequence = 0
        self.source = HOST
        self.events = []            # (time in ps, frame) of event datagrams
        self.others = []
        self.responses = 0
        self.mismatches = 0

    # frames
    def request_frame(self, request, source=HOST):
        return packets.udp_frame(source, STATION, request.to_bytes())

    def sort(self, frames):
        """Keep event datagrams, return the rest."""
        rest = []
        for at, frame in frames:
            try:
                parsed = packets.parse_frame(frame)
            except packets.FrameError as error:
                raise CheckError(f"station sent a bad frame at {at / 1e6:.3f} us: {error}")
            if parsed.udp is not None and parsed.udp["source_port"] == packets.EVENT_SOURCE_PORT:
                self.events.append((at, frame))
            else:
                rest.append((at, frame, parsed))
        return rest

    def exchange(self, frame, timeout_us=200.0, expect_reply=True):
        """Send one frame and return the station's non-event replies."""
        if self.sort(self.sim.take_frames()):
            raise CheckError("a frame arrived that answers no request")
        self.sim.send(frame)
        replies = []
        deadline = self.sim.time_us + timeout_us
        while True:
            if expect_reply:
                self.sim.wait_frames(1, max(deadline - self.sim.time_us, 0.001))
            else:
                self.sim.run_us(timeout_us)
            replies += self.sort(self.sim.take_frames())
            if not expect_reply or replies or self.sim.time_us >= deadline:
                return replies

    def idle(self, us):
        """Let time pass, collecting event datagrams."""
        self.sim.run_us(us)
        rest = self.sort(self.sim.take_frames())
        if rest:
            raise CheckError(f"{len(rest)} unexpected frames while idle")

    # register protocol
    def transact(self, request, live_data=False, accept=None, source=None, timeout_us=300.0):
        """One request and its response, compared with the model's port byte for byte.

        accept lists statuses that the hardware may give in place of the model's,
        for requests that meet a reset whose exact cycle the model does not know.
        """
        source = source or self.source
        frame = self.request_frame(request, source)
        expected = self.reference.receive(frame)
        replies = self.exchange(frame, timeout_us, expect_reply=bool(expected) or accept is not None)
        if not expected and accept is None:
            if replies:
                raise CheckError(f"reply to a request that the model drops: {replies[0][2].udp}")
            return None
        if len(replies) != 1:
            raise CheckError(f"{len(replies)} replies to {self.describe(request)} in {timeout_us} us")
        at, frame_back, parsed = replies[0]
        if parsed.udp is None:
            raise CheckError("reply is not a UDP datagram")
        response = protocol.parse_response(parsed.udp["payload"])
        model = protocol.parse_response(packets.parse_frame(expected[0]).udp["payload"]) if expected else None
        self.responses += 1

        # substitute hardware values of live registers before the byte compare
        if model is not None and live_data and response.status == protocol.OK and model.status == protocol.OK:
            model.data = list(response.data)
            expected = [packets.udp_frame(STATION, source, model.to_bytes())]
        if model is not None and response.status != model.status and accept and response.status in accept:
            return response
        if frame_back != expected[0]:
            self.mismatches += 1
            raise CheckError(f"response to {self.describe(request)} differs from the model: "
                             f"got {self.describe_response(response)}, "
                             f"expected {self.describe_response(model)}")
        return response

    def describe(self, request):
        names = {1: "open", 2: "read", 3: "write", 4: "read repeated"}
        return (f"{names.get(request.opcode, request.opcode)} 0x{request.address:08x} "
                f"count {request.count + 1} session {request.session} seq {request.sequence}")

    @staticmethod
    def describe_response(response):
        if response is None:
            return "no response"
        status = protocol.STATUS_NAMES[response.status] if response.status < 6 else response.status
        data = " ".join(f"{word:08x}" for word in response.data[:8])
        return f"[{status} L={response.last} {data}]"

    def next_sequence(self):
        self.sequence = (self.sequence + 1) % (1 << 32)
        return self.sequence

    def open(self, session, sequence=0):
        self.session, self.sequence = session, sequence
        return self.transact(protocol.Request(protocol.OPEN, 0, session, sequence, 0))

    def write(self, address, *words, accept=None):
        request = protocol.Request(protocol.WRITE, len(words) - 1, self.session,
                                   self.next_sequence(), address, list(words))
        return self.transact(request, accept=accept)

    def read(self, address, count=1, accept=None):
        request = protocol.Request(protocol.READ, count - 1, self.session, self.next_sequence(),
                                   address)
        live = any(is_live(address + 4 * k) for k in range(count))
        response = self.transact(request, live_data=live, accept=accept)
        return response.data if response.status == protocol.OK else response

    def read1(self, address):
        data = self.read(address)
        return data[0]

    def poll(self, address, mask, value, timeout_us, step_us=20.0):
        """Read until the masked value matches, or fail."""
        deadline = self.sim.time_us + timeout_us
        while True:
            word = self.read1(address)
            if word & mask == value:
                return word
            if self.sim.time_us > deadline:
                raise CheckError(f"0x{address:04x} stayed 0x{word:08x}, waited for "
                                 f"0x{value:x} under mask 0x{mask:x}")
            self.idle(step_us)

    # ARP
    def arp(self):
        frame = packets.arp_request(HOST.mac, HOST.ip, STATION.ip)
        expected = self.reference.receive(frame)
        replies = self.exchange(frame)
        if len(replies) != 1 or replies[0][1] != expected[0]:
            raise CheckError("ARP reply differs from the model")
