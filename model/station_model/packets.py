# Event bytes, datagrams and Ethernet framing

import struct
import zlib
from dataclasses import dataclass, field

CHANNELS = 8
TRACE = 2048
HEADER_BYTES = 24
FRAGMENT_BYTES = 1464
EVENT_MAGIC = 0x4F45
REGISTER_PORT = 7000
EVENT_SOURCE_PORT = 7001

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
BROADCAST = b"\xff" * 6
PREAMBLE = b"\x55" * 7 + b"\xd5"
MIN_FRAME = 60
IP_TTL = 64
IP_DONT_FRAGMENT = 0x4000
PROTO_ICMP = 1
PROTO_UDP = 17


class FrameError(ValueError):
    pass


# Event bytes

def event_bytes_size(trace=TRACE):
    return HEADER_BYTES + CHANNELS * trace * 3 // 2


def fragment_count(trace=TRACE):
    return -(-event_bytes_size(trace) // FRAGMENT_BYTES)


def pack_samples(samples):
    """Two 12-bit samples per three bytes, the first in the upper bits."""
    if len(samples) % 2:
        raise ValueError("sample count must be even")
    out = bytearray()
    for first, second in zip(samples[0::2], samples[1::2]):
        word = ((int(first) & 0xFFF) << 12) | (int(second) & 0xFFF)
        out += word.to_bytes(3, "big")
    return bytes(out)


def unpack_samples(data):
    samples = []
    for offset in range(0, len(data), 3):
        word = int.from_bytes(data[offset:offset + 3], "big")
        for value in (word >> 12, word & 0xFFF):
            samples.append(value - 0x1000 if value & 0x800 else value)
    return samples


@dataclass
class EventRecord:
    number: int
    index: int          # sample index of trace sample 0, 48 bits
    pretrigger: int
    beams: int
    rfi: int
    second: int
    latch: int
    alarm: bool = False
    filled: bool = False
    traces: list = field(default_factory=list)    # CHANNELS lists of samples

    def header(self):
        flags = (self.pretrigger & 0x7FF) | (self.alarm << 15) | (self.filled << 14)
        return (struct.pack(">I", self.number & 0xFFFFFFFF)
                + (self.index % (1 << 48)).to_bytes(6, "big")
                + struct.pack(">HBBI", flags, self.beams & 0xFF, self.rfi & 0xFF,
                              self.second & 0xFFFFFFFF)
                + (self.latch % (1 << 48)).to_bytes(6, "big"))

    def to_bytes(self):
        if len(self.traces) != CHANNELS:
            raise ValueError("an event carries eight traces")
        return self.header() + b"".join(pack_samples(trace) for trace in self.traces)


def parse_event(data, trace=TRACE):
    if len(data) != event_bytes_size(trace):
        raise FrameError(f"event of {len(data)} bytes, expected {event_bytes_size(trace)}")
    number, = struct.unpack(">I", data[0:4])
    flags, beams, rfi, second = struct.unpack(">HBBI", data[10:18])
    if flags & 0x3800:
        raise FrameError("reserved header bits set")
    chunk = trace * 3 // 2
    body = data[HEADER_BYTES:]
    return EventRecord(
        number=number,
        index=int.from_bytes(data[4:10], "big"),
        pretrigger=flags & 0x7FF,
        beams=beams, rfi=rfi, second=second,
        latch=int.from_bytes(data[18:24], "big"),
        alarm=bool(flags >> 15 & 1), filled=bool(flags >> 14 & 1),
        traces=[unpack_samples(body[c * chunk:(c + 1) * chunk]) for c in range(CHANNELS)])


# Event datagrams

def fragments(event, number=None, trace=TRACE):
    """UDP payloads of one event, in the order the station sends them."""
    data = event.to_bytes() if isinstance(event, EventRecord) else bytes(event)
    if number is None:
        number = struct.unpack(">I", data[0:4])[0]
    total = fragment_count(trace)
    return [struct.pack(">HBBI", EVENT_MAGIC, index, total, number & 0xFFFFFFFF)
            + data[index * FRAGMENT_BYTES:(index + 1) * FRAGMENT_BYTES]
            for index in range(total)]


def parse_fragment(payload):
    if len(payload) < 8:
        raise FrameError("short event datagram")
    magic, index, total, number = struct.unpack(">HBBI", payload[:8])
    if magic != EVENT_MAGIC or index >= total:
        raise FrameError("bad event datagram header")
    return index, total, number, payload[8:]


def reassemble(payloads, trace=TRACE):
    parts = {}
    numbers = set()
    total = None
    for payload in payloads:
        index, total, number, data = parse_fragment(payload)
        if index in parts:
            raise FrameError(f"fragment {index} twice")
        parts[index] = data
        numbers.add(number)
    if len(numbers) != 1 or total != fragment_count(trace) or sorted(parts) != list(range(total)):
        raise FrameError("incomplete or mixed event")
    data = b"".join(parts[index] for index in range(total))
    for index in range(total):
        expected = min(FRAGMENT_BYTES, len(data) - index * FRAGMENT_BYTES)
        if len(parts[index]) != expected:
            raise FrameError(f"fragment {index} has {len(parts[index])} bytes")
    return parse_event(data, trace)


# Checksums

def internet_checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def fcs(data):
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def mac_bytes(mac):
    if isinstance(mac, int):
        return mac.to_bytes(6, "big")
    if isinstance(mac, str):
        return bytes(int(part, 16) for part in mac.split(":"))
    return bytes(mac)


def ip_bytes(ip):
    if isinstance(ip, int):
        return ip.to_bytes(4, "big")
    if isinstance(ip, str):
        return bytes(int(part) for part in ip.split("."))
    return bytes(ip)


# Framing

def ethernet_frame(destination, source, ethertype, payload, preamble=False):
    body = mac_bytes(destination) + mac_bytes(source) + struct.pack(">H", ethertype) + payload
    body += b"\x00" * max(0, MIN_FRAME - len(body))
    frame = body + fcs(body)
    return PREAMBLE + frame if preamble else frame


def ipv4_packet(source, destination, protocol, payload, identification=0, ttl=IP_TTL,
                flags=IP_DONT_FRAGMENT):
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), identification,
                         flags, ttl, protocol, 0, ip_bytes(source), ip_bytes(destination))
    checksum = internet_checksum(header)
    return header[:10] + struct.pack(">H", checksum) + header[12:] + payload


def udp_segment(source_ip, destination_ip, source_port, destination_port, payload,
                checksum=True):
    length = 8 + len(payload)
    header = struct.pack(">HHHH", source_port, destination_port, length, 0)
    if checksum:
        pseudo = ip_bytes(source_ip) + ip_bytes(destination_ip) + struct.pack(">BBH", 0, PROTO_UDP, length)
        value = internet_checksum(pseudo + header + payload) or 0xFFFF
        header = header[:6] + struct.pack(">H", value)
    return header + payload


@dataclass
class Endpoint:
    mac: bytes
    ip: bytes
    port: int = 0


def udp_frame(source, destination, payload, checksum=True, preamble=False):
    """Whole Ethernet frame of one UDP datagram between two endpoints."""
    segment = udp_segment(source.ip, destination.ip, source.port, destination.port,
                          payload, checksum)
    packet = ipv4_packet(source.ip, destination.ip, PROTO_UDP, segment)
    return ethernet_frame(destination.mac, source.mac, ETHERTYPE_IPV4, packet, preamble)


def event_frames(event, station, session, event_port, number=None, trace=TRACE):
    source = Endpoint(mac_bytes(station.mac), ip_bytes(station.ip), EVENT_SOURCE_PORT)
    destination = Endpoint(session.mac, session.ip, event_port)
    return [udp_frame(source, destination, payload)
            for payload in fragments(event, number, trace)]


# Parsing

@dataclass
class Frame:
    destination: bytes
    source: bytes
    ethertype: int
    payload: bytes
    ip: dict = None
    udp: dict = None
    icmp: dict = None
    arp: dict = None


def parse_frame(frame, preamble=False):
    """Check FCS, IPv4 and UDP or ICMP checksums, and split the layers."""
    if preamble:
        if frame[:8] != PREAMBLE:
            raise FrameError("bad preamble")
        frame = frame[8:]
    if len(frame) < MIN_FRAME + 4:
        raise FrameError("runt frame")
    if fcs(frame[:-4]) != frame[-4:]:
        raise FrameError("bad FCS")
    body = frame[:-4]
    parsed = Frame(body[0:6], body[6:12], struct.unpack(">H", body[12:14])[0], body[14:])
    if parsed.ethertype == ETHERTYPE_ARP:
        parsed.arp = parse_arp(parsed.payload)
    elif parsed.ethertype == ETHERTYPE_IPV4:
        parse_ipv4(parsed)
    return parsed


def parse_arp(data):
    if len(data) < 28:
        raise FrameError("short ARP")
    hardware, protocol, hardware_length, protocol_length, operation = struct.unpack(">HHBBH", data[:8])
    if (hardware, protocol, hardware_length, protocol_length) != (1, ETHERTYPE_IPV4, 6, 4):
        raise FrameError("not an Ethernet IPv4 ARP")
    return {"operation": operation, "sender_mac": data[8:14], "sender_ip": data[14:18],
            "target_mac": data[18:24], "target_ip": data[24:28]}


def parse_ipv4(parsed):
    data = parsed.payload
    if len(data) < 20 or data[0] != 0x45:
        raise FrameError("IPv4 with options or not version 4")
    if internet_checksum(data[:20]) != 0:
        raise FrameError("bad IPv4 header checksum")
    total, identification, flags, ttl, protocol = struct.unpack(">HHHBB", data[2:10])
    if total > len(data) or total < 20:
        raise FrameError("bad IPv4 length")
    if flags & 0x3FFF:
        raise FrameError("fragmented IPv4")
    source, destination = data[12:16], data[16:20]
    payload = data[20:total]
    parsed.ip = {"source": source, "destination": destination, "protocol": protocol,
                 "identification": identification, "flags": flags, "ttl": ttl,
                 "payload": payload}
    if protocol == PROTO_UDP:
        if len(payload) < 8:
            raise FrameError("short UDP")
        source_port, destination_port, length, checksum = struct.unpack(">HHHH", payload[:8])
        if length < 8 or length > len(payload):
            raise FrameError("bad UDP length")
        if checksum:
            pseudo = source + destination + struct.pack(">BBH", 0, PROTO_UDP, length)
            if internet_checksum(pseudo + payload[:length]) != 0:
                raise FrameError("bad UDP checksum")
        parsed.udp = {"source_port": source_port, "destination_port": destination_port,
                      "checksum": checksum, "payload": payload[8:length]}
    elif protocol == PROTO_ICMP:
        if len(payload) < 8 or internet_checksum(payload) != 0:
            raise FrameError("bad ICMP checksum")
        kind, code, _, identifier, sequence = struct.unpack(">BBHHH", payload[:8])
        parsed.icmp = {"type": kind, "code": code, "identifier": identifier,
                       "sequence": sequence, "data": payload[8:]}


# ARP and ICMP

def arp_packet(operation, sender_mac, sender_ip, target_mac, target_ip):
    return (struct.pack(">HHBBH", 1, ETHERTYPE_IPV4, 6, 4, operation)
            + mac_bytes(sender_mac) + ip_bytes(sender_ip)
            + mac_bytes(target_mac) + ip_bytes(target_ip))


def arp_request(host_mac, host_ip, target_ip):
    packet = arp_packet(1, host_mac, host_ip, b"\x00" * 6, target_ip)
    return ethernet_frame(BROADCAST, host_mac, ETHERTYPE_ARP, packet)


def icmp_echo(kind, identifier, sequence, data):
    header = struct.pack(">BBHHH", kind, 0, 0, identifier, sequence)
    checksum = internet_checksum(header + data)
    return header[:2] + struct.pack(">H", checksum) + header[4:] + data


def echo_request(host, station_mac, station_ip, identifier, sequence, data=b""):
    packet = ipv4_packet(host.ip, station_ip, PROTO_ICMP,
                         icmp_echo(8, identifier, sequence, data))
    return ethernet_frame(station_mac, host.mac, ETHERTYPE_IPV4, packet)


def addressed_to(parsed, station):
    return parsed.destination in (mac_bytes(station.mac), BROADCAST)


def answer_arp(parsed, station):
    """ARP reply to a request for the station's address, else None."""
    arp = parsed.arp
    if arp is None or arp["operation"] != 1 or arp["target_ip"] != ip_bytes(station.ip):
        return None
    packet = arp_packet(2, station.mac, station.ip, arp["sender_mac"], arp["sender_ip"])
    return ethernet_frame(arp["sender_mac"], station.mac, ETHERTYPE_ARP, packet)


def answer_icmp(parsed, station):
    """Echo reply with the request's identifier, sequence and data, else None."""
    if (parsed.icmp is None or parsed.icmp["type"] != 8 or parsed.icmp["code"] != 0
            or parsed.destination != mac_bytes(station.mac)
            or parsed.ip["destination"] != ip_bytes(station.ip)):
        return None
    icmp = parsed.icmp
    packet = ipv4_packet(station.ip, parsed.ip["source"], PROTO_ICMP,
                         icmp_echo(0, icmp["identifier"], icmp["sequence"], icmp["data"]))
    return ethernet_frame(parsed.source, station.mac, ETHERTYPE_IPV4, packet)
