# Frames at the host port

from station_model import packets
from station_model.protocol import OK, OPEN, READ, WRITE, HostPort, Request, parse_response

HOST = packets.Endpoint(bytes.fromhex("020000000099"), bytes([192, 168, 1, 20]), 50000)
SCRATCH = 0x0020


def request_frame(port, opcode, sequence, address=0, data=(), destination=None):
    station = port.registers.endpoint()
    if destination is not None:
        station = packets.Endpoint(destination, station.ip, station.port)
    payload = Request(opcode, max(len(data), 1) - 1, 7, sequence, address, list(data)).to_bytes()
    return packets.udp_frame(HOST, station, payload)


def answer(frames):
    assert len(frames) == 1
    return parse_response(packets.parse_frame(frames[0]).udp["payload"])


def opened():
    port = HostPort()
    assert answer(port.receive(request_frame(port, OPEN, 100))).status == OK
    return port


def test_register_requests_to_broadcast_are_dropped():
    port = opened()
    write = request_frame(port, WRITE, 101, SCRATCH, [0x2222_2222], destination=packets.BROADCAST)
    assert port.receive(write) == []
    read = request_frame(port, READ, 102, SCRATCH, destination=packets.BROADCAST)
    assert port.receive(read) == []

    # the same session goes on at the next number, SCRATCH as it was
    reply = answer(port.receive(request_frame(port, READ, 101, SCRATCH)))
    assert reply.status == OK and reply.data == [0]


def test_echo_to_broadcast_is_dropped():
    port = HostPort()
    station = port.registers.endpoint()
    echo = packets.echo_request(HOST, packets.BROADCAST, station.ip, 0x2222, 3, bytes(range(40)))
    assert port.receive(echo) == []
    echo = packets.echo_request(HOST, station.mac, station.ip, 0x2222, 4, bytes(range(40)))
    assert len(port.receive(echo)) == 1


def test_arp_to_broadcast_is_answered():
    port = HostPort()
    station = port.registers.endpoint()
    frames = port.receive(packets.arp_request(HOST.mac, HOST.ip, station.ip))
    assert len(frames) == 1
    reply = packets.parse_frame(frames[0])
    assert reply.destination == HOST.mac and reply.arp["operation"] == 2
    assert reply.arp["sender_mac"] == station.mac and reply.arp["sender_ip"] == station.ip
