# Pipe link to the top-level simulation

import os
import subprocess
import time


PREAMBLE = b"\x55" * 7 + b"\xd5"


class SimulationError(RuntimeError):
    pass


class Simulation:
    """One Verilator run of tb_top, driven line by line over two FIFOs."""

    def __init__(self, binary, workdir, plusargs=(), log=None):
        self.workdir = workdir
        os.makedirs(workdir, exist_ok=True)
        self.cmd_path = os.path.join(workdir, "cmd.fifo")
        self.evt_path = os.path.join(workdir, "evt.fifo")
        for path in (self.cmd_path, self.evt_path):
            if os.path.exists(path):
                os.unlink(path)
            os.mkfifo(path)
        self.log = open(log or os.path.join(workdir, "sim.log"), "w")
        arguments = [os.path.abspath(binary), f"+cmd={self.cmd_path}", f"+evt={self.evt_path}", *plusargs]
        self.process = subprocess.Popen(arguments, cwd=workdir, stdout=self.log,
                                        stderr=subprocess.STDOUT)
        self.cmd = open(self.cmd_path, "w")
        self.evt = open(self.evt_path, "r")
        self.frames = []            # (time in ps, bytes)
        self.time_ps = 0
        self.slot = -1
        self.valid_cycles = 0
        self.windows = 0
        self.window_log = []        # (tag, time in ps) of every window the core starts
        self.core_releases = 0
        self.first_cycle_requests = 0
        self.tx_count = 0
        self.accesses = []          # (time in ps, write, index, data, acknowledged) at the core port
        self.core_resets = []       # (time in ps, asserted)
        self.holds = []             # (time in ps, station control hold level)
        self.hold_lows = []         # times the core saw its hold low while station control held it
        self.full_log = []          # (time in ps, full level of the four event buffers)
        self.refusals = []          # (time in ps, write, index) of accesses the bridge refused
        self.started = time.time()
        if self.readline() != "ready":
            raise SimulationError("simulation did not start")

    def readline(self):
        line = self.evt.readline()
        if not line:
            self.process.wait(timeout=30)
            raise SimulationError(f"simulation ended (exit {self.process.returncode}), see {self.log.name}")
        return line.strip()

    def command(self, text):
        if self.process.poll() is not None:
            raise SimulationError(f"simulation ended (exit {self.process.returncode})")
        self.cmd.write(text + "\n")
        self.cmd.flush()
        while True:
            line = self.readline()
            if line.startswith("rx "):
                _, at, data = line.split(" ", 2)
                frame = bytes.fromhex(data)
                if frame[:8] != PREAMBLE:
                    raise SimulationError(f"frame at {int(at) / 1e6:.3f} us without preamble and SFD")
                self.frames.append((int(at), frame[8:]))
            elif line.startswith("win "):
                _, tag, at = line.split()
                self.window_log.append((int(tag), int(at)))
            elif line.startswith("reg "):
                at, write, index, data, acknowledged = (int(field) for field in line.split()[1:])
                self.accesses.append((at, bool(write), index, data, bool(acknowledged)))
            elif line.startswith("core_reset "):
                _, at, asserted = line.split()
                self.core_resets.append((int(at), asserted == "1"))
            elif line.startswith("hold "):
                _, at, level = line.split()
                self.holds.append((int(at), level == "1"))
            elif line.startswith("refused "):
                at, write, index = (int(field) for field in line.split()[1:])
                self.refusals.append((at, bool(write), index))
            elif line.startswith("full "):
                _, at, level = line.split()
                self.full_log.append((int(at), int(level)))
            elif line.startswith("hold_low "):
                self.hold_lows.append(int(line.split()[1]))
            elif line.startswith("done "):
                fields = [int(field) for field in line.split()[1:]]
                self.time_ps, self.slot, self.valid_cycles, self.windows = fields[:4]
                self.core_releases, self.first_cycle_requests = fields[4:6]
                return
            else:
                raise SimulationError(f"unexpected line from the simulation: {line}")

    # time
    def run_us(self, us):
        self.command(f"run {int(us * 1000)}")

    def wait_frames(self, count, timeout_us):
        self.command(f"wait_rx {count} {int(timeout_us * 1000)}")

    def now(self):
        self.command("now")
        return self.time_ps

    @property
    def time_us(self):
        return self.time_ps / 1e6

    # stimulus
    def send(self, frame):
        path = os.path.join(self.workdir, f"tx{self.tx_count % 8}.hex")
        self.tx_count += 1
        with open(path, "w") as handle:
            handle.write("\n".join(f"{byte:02x}" for byte in frame) + "\n")
        self.command(f"tx {len(frame)} {path}")

    def pps(self, slot, fraction=0.0, right_extra_ps=0.0, width_ps=None, pins=3):
        """PPS pulse on both pins (pins 3), the left pin alone (1) or the right pin alone (2).

        The bench holds a pulse high for 1 us unless a width is given."""
        text = f"pps {int(slot)} {fraction:.6f} {right_extra_ps:.3f}"
        if width_ps is not None or pins != 3:
            text += f" {1.0e6 if width_ps is None else width_ps:.3f} {pins}"
        self.command(text)

    def outage(self, side, stop_us, resume_us):
        """Stop one ADC's clock and lanes for a time, given in microseconds of simulation."""
        self.command(f"outage {side} {stop_us:.6f} {resume_us:.6f}")

    def frame_fault(self, side, start_us, end_us):
        """Hold one ADC's frame clock low for a time, its bit clock running."""
        self.command(f"frame_fault {side} {start_us:.6f} {end_us:.6f}")

    def take_frames(self):
        frames, self.frames = self.frames, []
        return frames

    def close(self):
        if self.process.poll() is None:
            try:
                self.cmd.write("quit\n")
                self.cmd.flush()
                while self.evt.readline():
                    pass
            except (BrokenPipeError, OSError):
                pass
            try:
                self.process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                self.process.kill()
        self.log.close()
        for path in (self.cmd_path, self.evt_path):
            if os.path.exists(path):
                os.unlink(path)
