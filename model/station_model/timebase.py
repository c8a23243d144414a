# PPS time base and window selection

from dataclasses import dataclass

COUNT_MODULUS = 1 << 48
SECOND_MODULUS = 1 << 32
SAMPLE_RATE = 180_000_000
HOST_RATE = 125_000_000
BITS_PER_SAMPLE = 3
WINDOW = 4096
WINDOW_PERIOD = 3
SKEW_LIMIT = 24


@dataclass
class PpsRecord:
    kind: str       # armed, accepted, filled or reacquired
    latch: int      # unbounded count, reduce modulo 2^48 for the wire
    second: int
    alarm: bool = False


@dataclass
class PpsCounters:
    missing: int = 0
    ignored: int = 0
    reacquired: int = 0


class PpsTracker:
    """Second counting of one PPS stream on one clock."""

    def __init__(self, nominal, tolerance):
        self.nominal = nominal
        self.tolerance = tolerance
        self.counters = PpsCounters()
        self.flags = 0
        self.records = []
        self.last = None
        self.interval = nominal
        self.missed = 0
        self.ignored = []
        self.second = 0
        self.now = None

    def start(self, count, second, kind="armed", alarm=False):
        self.last = count
        self.interval = self.nominal
        self.missed = 0
        self.ignored = []
        self.second = second
        self.now = count
        self.records = [PpsRecord(kind, count, second, alarm)]

    @property
    def running(self):
        return self.last is not None

    @property
    def expected(self):
        return self.last + self.interval

    @property
    def window(self):
        return self.tolerance * (self.missed + 1)

    def advance(self, count):
        """Fill in every second whose acceptance window closed before count."""
        if not self.running:
            return
        while count > self.expected + self.window:
            self.last = self.expected
            self.missed += 1
            self.second += 1
            self.counters.missing += 1
            self.flags |= PpsFlags.FILLED
            self.records.append(PpsRecord("filled", self.last, self.second))
        self.now = max(self.now, count)

    def pulse(self, count):
        """Take one PPS latch and return how it was classified."""
        if not self.running:
            self.start(count, self.second + 1, kind="accepted")
            return "accepted"
        self.advance(count)

        # accept within the widened tolerance
        if abs(count - self.expected) <= self.window:
            if self.missed == 0:
                self.interval = count - self.last
            self.last = count
            self.missed = 0
            self.second += 1
            self.ignored = []
            self.records.append(PpsRecord("accepted", count, self.second))
            return "accepted"

        # reacquire on three consistent pulses
        self.ignored = (self.ignored + [count])[-3:]
        if len(self.ignored) == 3:
            first, second, third = self.ignored
            spacing_a = second - first
            spacing_b = third - second
            slack = self.interval >> 10
            if (abs(spacing_b - spacing_a) <= self.tolerance
                    and abs(spacing_a - self.interval) <= slack
                    and abs(spacing_b - self.interval) <= slack):
                if count - self.last >= self.interval // 2:
                    self.second += 1
                self.last = count
                self.interval = spacing_b
                self.missed = 0
                self.ignored = []
                self.counters.reacquired += 1
                self.flags |= PpsFlags.REACQUIRED
                self.records.append(PpsRecord("reacquired", count, self.second))
                return "reacquired"
        self.counters.ignored += 1
        self.flags |= PpsFlags.IGNORED
        return "ignored"

    def at(self, count):
        """Last record at or before an unbounded count."""
        found = None
        for record in self.records:
            if record.latch <= count:
                found = record
            else:
                break
        return found


class PpsFlags:
    PHASE_ALARM = 1 << 0
    EDGE_MOVED = 1 << 1
    FILLED = 1 << 2
    IGNORED = 1 << 3
    REACQUIRED = 1 << 4


@dataclass
class HeaderTime:
    second: int
    latch: int
    alarm: bool
    filled: bool

    @property
    def flags(self):
        return (self.alarm << 15) | (self.filled << 14)


@dataclass
class Placement:
    left_zero: int      # left sample index (left grid) given count start_count
    right_zero: int     # right sample index (right grid) given the same count
    left_bit: int       # edge position 0..2 in the left sample
    right_bit: int      # edge position 0..2 in the right sample
    alarm: bool


def place_zero(left_bit, right_bit, skew):
    """Sample zero on both sides from the edge bit index on each side's grid."""
    # The right side takes the right sample boundary nearest to the left side's sample
    # boundary, carried over by the edge. A residual skew of one bit, calibrated or not,
    # therefore still gives both sides the same instant.
    skew = max(-SKEW_LIMIT, min(SKEW_LIMIT, skew))
    boundary = right_bit - left_bit % BITS_PER_SAMPLE + skew
    return Placement(
        left_zero=left_bit // BITS_PER_SAMPLE,
        right_zero=(boundary + 1) // BITS_PER_SAMPLE,
        left_bit=left_bit % BITS_PER_SAMPLE,
        right_bit=right_bit % BITS_PER_SAMPLE,
        alarm=left_bit % BITS_PER_SAMPLE != 1,
    )


def window_taken(index_since_zero):
    """Modulo-3 selection of the window that starts index windows after zero."""
    return index_since_zero % WINDOW_PERIOD == 0


def taken_tags(count, start_count=0, first=0):
    """Tags of count taken windows from window number first after zero."""
    tags = []
    index = first
    while len(tags) < count:
        if window_taken(index):
            tags.append((start_count + WINDOW * index) % COUNT_MODULUS)
        index += 1
    return tags


def serial_difference(a, b, modulus=COUNT_MODULUS):
    """a - b taken modulo the counter width, as a signed value."""
    difference = (a - b) % modulus
    return difference - modulus if difference >= modulus // 2 else difference


class TimeBase:
    """Left-side time base, right-side placement and the host second count.

    Edges are given as bit indices on each side's own bit grid, whose
    origin is a sample boundary, and host clock counts for the host copy.
    """

    def __init__(self, tolerance=16, skew=0, start_count=0):
        self.tolerance = tolerance
        self.skew = skew
        self.start_count = start_count
        self.host = PpsTracker(HOST_RATE, tolerance)
        self.samples = PpsTracker(SAMPLE_RATE, tolerance)
        self.placement = None
        self.epochs = []
        self.arm_pending = False
        self.relation = None
        self.flags = 0
        self.last_edges = (0, 0)

    # host domain
    def host_advance(self, host_count):
        self.host.advance(host_count)

    def host_second(self):
        return self.host.second % SECOND_MODULUS

    # arming
    def arm(self):
        self.arm_pending = True

    def count_of(self, left_bit):
        return left_bit // BITS_PER_SAMPLE - self.placement.left_zero + self.start_count

    def pps(self, left_bit, right_bit, host_count=None):
        """One PPS edge seen on both sides, and on the host clock if given.

        A rising edge on one pin alone is given with None for the other pin's bit. It is no
        PPS of both pins, so it gives no side relation. A left edge alone is still a pulse
        of the left side's time base, and a right edge alone changes only PPS_EDGES.
        """
        if left_bit is None or right_bit is None:
            return self.single_pin(left_bit, right_bit, host_count)
        if host_count is not None:
            self.host.pulse(host_count)
        self.last_edges = (left_bit % BITS_PER_SAMPLE, right_bit % BITS_PER_SAMPLE)
        relation = (right_bit - left_bit) % BITS_PER_SAMPLE

        # place sample zero on the pending arm
        if self.arm_pending:
            self.arm_pending = False
            self.placement = place_zero(left_bit, right_bit, self.skew)
            self.relation = relation
            if self.placement.alarm:
                self.flags |= PpsFlags.PHASE_ALARM
            self.samples.tolerance = self.tolerance
            self.samples.start(self.start_count, self.host.second,
                               alarm=self.placement.alarm)
            self.epochs.append(self.samples.records)
            return "armed"
        if self.placement is None:
            return "unarmed"

        # compare the side relation with the one at arming
        if relation != self.relation:
            self.flags |= PpsFlags.EDGE_MOVED
        return self.samples.pulse(self.count_of(left_bit))

    def single_pin(self, left_bit, right_bit, host_count):
        if (left_bit is None) == (right_bit is None):
            raise ValueError("a single-pin edge needs exactly one of the two bits")
        if self.arm_pending:
            raise ValueError("the model places no sample zero on an edge of one pin")
        if right_bit is not None:
            self.last_edges = (self.last_edges[0], right_bit % BITS_PER_SAMPLE)
            return "right only"
        if host_count is not None:
            self.host.pulse(host_count)
        self.last_edges = (left_bit % BITS_PER_SAMPLE, self.last_edges[1])
        if self.placement is None:
            return "unarmed"
        return self.samples.pulse(self.count_of(left_bit))

    def advance(self, count):
        """Let the sample count reach an unbounded count with no edge."""
        if self.placement is not None:
            self.samples.advance(count)

    @property
    def running(self):
        return self.placement is not None

    def right_index(self, right_sample):
        """Count given by the right side to a right-grid sample index."""
        return (right_sample - self.placement.right_zero + self.start_count) % COUNT_MODULUS

    def left_index(self, left_sample):
        return (left_sample - self.placement.left_zero + self.start_count) % COUNT_MODULUS

    def unwrap(self, index):
        """Unbounded count of a 48-bit index, taken nearest the time base's present."""
        now = self.samples.now
        return now + serial_difference(index, now % COUNT_MODULUS)

    def header_time(self, index):
        """PPS second and latch at or before a 48-bit sample index."""
        count = self.unwrap(index)
        record = self.samples.at(count)
        if record is None:
            raise ValueError(f"no PPS at or before sample {index}")
        arming = self.samples.records[0]
        return HeaderTime(second=record.second % SECOND_MODULUS,
                          latch=record.latch % COUNT_MODULUS,
                          alarm=arming.alarm,
                          filled=record.kind == "filled")

    # registers
    def read_flags(self):
        value = self.flags | self.samples.flags
        self.flags = 0
        self.samples.flags = 0
        return value

    def registers(self):
        latch = self.samples.last if self.running else 0
        return {
            "PPS_TOLERANCE": self.tolerance,
            "PPS_SKEW": self.skew & 0xFFFFFFFF,
            "SECOND_COUNT": self.host_second(),
            "PPS_LATCH_HIGH": (latch % COUNT_MODULUS) >> 32,
            "PPS_LATCH_LOW": latch & 0xFFFFFFFF,
            "PPS_MISSING": self.samples.counters.missing,
            "PPS_IGNORED": self.samples.counters.ignored,
            "PPS_REACQUIRED": self.samples.counters.reacquired,
            "PPS_EDGES": self.last_edges[0] | (self.last_edges[1] << 8),
            "PPS_INTERVAL": self.samples.interval if self.running else SAMPLE_RATE,
        }

    def clear_counters(self):
        self.samples.counters = PpsCounters()
