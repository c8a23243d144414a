#!/usr/bin/env python3
# Register exchanges with the PHY in each RGMII delay mode

import argparse
import os
import re
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

from station_model import protocol
from cosim import Simulation, SimulationError
from host import CheckError, Host
import top_checks as checks

MDIO_COMMAND, MDIO_STATUS, SCRATCH = 0x0500, 0x0504, 0x0020
BUSY, NO_RESPONSE, STARTUP_DONE, STARTUP_FAILED = 1 << 16, 1 << 17, 1 << 20, 1 << 21

# PHY reset and wait of 10 us each in the bench, then ten start-up frames of 27 us
STARTUP_US = 350.0


def mdio_read(host, register, phy=1):
    host.write(MDIO_COMMAND, (phy << 21) | (register << 16))
    status = host.poll(MDIO_STATUS, BUSY, 0, 100.0, step_us=10.0)
    if status & NO_RESPONSE:
        raise CheckError(f"PHY {phy} gave no response to a read of register {register}")
    return status & 0xFFFF


def capture_summary(path):
    """Setup, hold and violations from the capture check's closing line."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"rgmii_capture_check: (\d+) edges near data, setup (-?\d+) ps, "
                      r"hold (-?\d+) ps, (\d+) violations", text)
    if not found:
        raise CheckError(f"no capture check summary in {path}")
    edges, setup, hold, violations = (int(value) for value in found.groups())
    changes = re.findall(r"rgmii_phy: RX delay (on|off), TX delay (?:on|off) at ([0-9.]+) us", text)
    return edges, setup, hold, violations, changes


def exchange(case, early):
    """ARP, open, SCRATCH and a PHY register read through MDIO."""
    host, sim = case.host, case.sim
    if early:
        # a command meets the start-up writes and is refused
        sim.run_us(30)
        host.arp()
        host.open(case.session, 0)
        status = host.read1(MDIO_STATUS)
        if not status & BUSY:
            raise CheckError(f"MDIO_STATUS 0x{status:06x} at {sim.time_us:.0f} us, start-up expected")
        host.reference.registers.mdio_busy = True
        response = host.write(MDIO_COMMAND, (1 << 21) | (2 << 16))
        host.reference.registers.mdio_busy = False
        if response.status != protocol.NOT_READY:
            raise CheckError("a command during the start-up writes was accepted")
        case.log("MDIO_COMMAND during the start-up writes refused with core not ready")
        status = host.poll(MDIO_STATUS, STARTUP_DONE, STARTUP_DONE, STARTUP_US, step_us=20.0)
    else:
        sim.run_us(STARTUP_US)
        host.arp()
        host.open(case.session, 0)
        status = host.read1(MDIO_STATUS)
    case.log(f"MDIO_STATUS 0x{status:06x} at {sim.time_us:.0f} us")
    if status & (STARTUP_DONE | STARTUP_FAILED | BUSY) != STARTUP_DONE:
        raise CheckError(f"start-up writes not done cleanly, MDIO_STATUS 0x{status:06x}")

    identity = host.read(0x0000, 2)
    if identity != [0x4F4D4E49, 0x00010000]:
        raise CheckError(f"ID and VERSION read {identity}")
    for value in (0x5A5A0F0F, 0xA5A5F0F0):
        host.write(SCRATCH, value)
        if host.read1(SCRATCH) != value:
            raise CheckError(f"SCRATCH does not read back 0x{value:08x}")
    phy_id = mdio_read(host, 2), mdio_read(host, 3)
    if phy_id != (0x001C, 0xC916):
        raise CheckError(f"PHY identifier reads {phy_id[0]:04x} {phy_id[1]:04x}")
    case.log(f"{host.responses} responses equal to the model, PHY identifier "
             f"{phy_id[0]:04x} {phy_id[1]:04x} read through MDIO")


class Case:
    def __init__(self, name, binary, plusargs, args, works, early=False):
        self.name = name
        self.binary = binary
        self.plusargs = plusargs
        self.works = works
        self.early = early
        # keep the sign of a skew in the folder name, so that no two cases share a folder
        folder = name.lower().replace("+", "plus ").replace(" -", " minus ")
        self.work = os.path.abspath(os.path.join(args.work, re.sub(r"[^a-z0-9]+", "-", folder)))
        self.session = 0x2000 + len(name)
        self.started = time.time()

    def log(self, text):
        print(f"[{self.name} {time.time() - self.started:6.1f} s] {text}", flush=True)

    def run(self):
        """Return None when the case behaves as it must, or the reason it does not."""
        self.sim = Simulation(self.binary, self.work, self.plusargs)
        self.host = Host(self.sim, self.log)
        error = None
        try:
            exchange(self, self.early)
        except (CheckError, SimulationError) as caught:
            error = str(caught)
        finally:
            self.sim.close()
        edges, setup, hold, violations, changes = capture_summary(os.path.join(self.work, "sim.log"))
        switched = ", ".join(f"{state} at {at} us" for state, at in changes) or "no change"
        self.log(f"capture: setup {setup} ps, hold {hold} ps over {edges} edges, "
                 f"{violations} violations of 1,000 ps; PHY RX delay {switched}")
        if self.works:
            if error:
                return error
            if violations:
                return f"{violations} setup or hold violations at the capture registers"
            return None
        # The wrong pairing must show the timing fault at the capture registers and
        # fail the case's checks. The register models have no setup and hold window,
        # so a change just after the edge can still be captured in simulation.
        if not violations:
            return "the capture check saw no violation with the wrong pairing"
        if error is None:
            return "every check of the exchange passed with the wrong pairing"
        self.log(f"exchange failed as it must: {error}")
        return None


def cases(args):
    delayed, aligned = args.binary, args.aligned_binary
    return [
        Case("delayed RXC, lead 2.0 ns", delayed, ["+phy_rx_delay=1", "+phy_lead_ps=2000"], args, True,
             early=True),
        Case("delayed RXC, lead 1.5 ns", delayed, ["+phy_rx_delay=1", "+phy_lead_ps=1500"], args, True),
        Case("aligned straps set to delayed by start-up writes", delayed,
             ["+phy_rx_delay=0", "+phy_tx_delay=1", "+phy_skew_ps=300"], args, True),
        Case("aligned RXC build, skew +0.5 ns", aligned, ["+phy_rx_delay=0", "+phy_skew_ps=500"], args, True),
        Case("aligned RXC build, skew -0.5 ns", aligned, ["+phy_rx_delay=0", "+phy_skew_ps=-500"], args, True),
        Case("wrong pairing: delayed build, aligned PHY", delayed,
             ["+phy_rx_delay=0", "+phy_fixed_delays=1", "+phy_skew_ps=200"], args, False),
        Case("wrong pairing: aligned build, delaying PHY", aligned,
             ["+phy_rx_delay=1", "+phy_fixed_delays=1", "+phy_lead_ps=1800"], args, False),
    ]


def run_one(case):
    started = time.time()
    try:
        reason = case.run()
    except Exception:
        reason = f"testbench error\n{traceback.format_exc()}"
    verdict = "PASS" if reason is None else f"FAIL {reason}"
    print(f"{verdict.split()[0]} {case.name}{'' if reason is None else ': ' + reason} "
          f"({time.time() - started:.0f} s)", flush=True)
    return reason is None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--aligned-binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    for binary in (args.binary, args.aligned_binary):
        if not os.access(binary, os.X_OK):
            print(f"FAIL simulation binary {binary} missing\n0 passed, 1 failed")
            return 1
    listed = cases(args)
    if len({case.work for case in listed}) != len(listed):
        print("FAIL two cases share a work folder\n0 passed, 1 failed")
        return 1
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_one, listed))
    outcomes = [(case.name, ok) for case, ok in zip(listed, results)]
    return checks.summarize(outcomes, "tb/top/known_failures.txt", "test-top-phy", time.time() - started,
                            honour_list=False)


if __name__ == "__main__":
    sys.exit(main())
