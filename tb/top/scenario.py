# ADC stimulus and the model's view of one simulation

import numpy as np

from station_model import events as event_model
from station_model import packets
from station_model.chain import CoreModel
from station_model.timebase import TimeBase

SAMPLE_RATE = 180e6
BIT_PS = 1e6 / 540.0
DEPTH = 1 << 20
WINDOW = 4096
FULL_SCALE = 2047


def band_pulse(length=41, frequency=55e6, width=3.0):
    """Gaussian-windowed cosine, a short in-band pulse of unit peak."""
    n = np.arange(length) - length // 2
    return np.exp(-0.5 * (n / width) ** 2) * np.cos(2 * np.pi * frequency / SAMPLE_RATE * n)


class Stimulus:
    """Samples of both quad ADCs, indexed by sample number on each ADC's own grid.

    Sample m of ADC0 and sample m of ADC1 are taken at the same instant.
    """

    def __init__(self, seed, sigma=24.0, depth=DEPTH):
        rng = np.random.default_rng(seed)
        self.analog = rng.normal(0.0, sigma, (8, depth))

    def add_pulse(self, sample, amplitude=900.0, channels=range(8)):
        shape = band_pulse()
        start = sample - len(shape) // 2
        for channel in channels:
            self.analog[channel, start:start + len(shape)] += amplitude * shape

    def add_tone(self, frequency, amplitude, start, stop, channels=range(8), phase=0.3):
        n = np.arange(start, stop)
        for channel in channels:
            self.analog[channel, start:stop] += amplitude * np.cos(
                2 * np.pi * frequency / SAMPLE_RATE * n + phase * (channel + 1))

    @property
    def codes(self):
        return np.clip(np.round(self.analog), -2048, FULL_SCALE).astype(np.int64)

    def write(self, path0, path1):
        codes = self.codes & 0xFFF
        for path, rows in ((path0, codes[0:4]), (path1, codes[4:8])):
            words = rows[0] | (rows[1] << 12) | (rows[2] << 24) | (rows[3] << 36)
            with open(path, "w") as handle:
                handle.write("\n".join(f"{int(word):012x}" for word in words))
                handle.write("\n")


def bin_frequency(k):
    return k * SAMPLE_RATE / 128


def edge_bits(slot, fraction, adc1_delay_ps):
    """Bit that each side resolves for a PPS edge at ADC0 slot plus fraction.

    The station samples the PPS at the same instants as the data, near the
    middle of each bit, so an edge counts in the nearest bit boundary's bit.
    """
    left = slot + int(np.floor(fraction + 0.5))
    right_position = slot + fraction - adc1_delay_ps / BIT_PS
    right = int(np.floor(right_position + 0.5))
    margin = min(abs((fraction % 1.0) - 0.5), abs((right_position % 1.0) - 0.5))
    return left, right, margin


class Expectation:
    """Core, trigger and time base models fed with the windows that the core took."""

    def __init__(self, stimulus, core_settings, event_port=7001):
        self.codes = stimulus.codes
        self.core_settings = dict(core_settings)
        self.core = CoreModel()
        for index, value in self.core_settings.items():
            self.core.write_register(index, value)
        self.events = self.new_event_unit()
        self.timebase = TimeBase()
        self.zero = None
        self.zeros = []
        self.epoch = -1
        self.records = []
        self.results = []
        self.event_port = event_port
        self.numbered = 0

    def new_event_unit(self):
        settings = event_model.TriggerSettings.from_registers(self.core_settings)
        return event_model.EventUnit(settings, free_after=0)

    def arm(self, left_bit, right_bit, skew=0, host_count=None):
        self.timebase.skew = skew
        self.timebase.arm()
        self.timebase.pps(left_bit, right_bit, host_count)
        placement = self.timebase.placement
        self.zero = (placement.left_zero, placement.right_zero)
        self.zeros.append(self.zero)
        self.timebases = getattr(self, "timebases", []) + [self.timebase]
        return placement

    def core_reset(self):
        self.core = CoreModel()
        for index, value in self.core_settings.items():
            self.core.write_register(index, value)
        self.events.core_reset()

    def window_samples(self, tag):
        left, right = self.zero
        return np.concatenate([self.codes[0:4, left + tag:left + tag + WINDOW],
                               self.codes[4:8, right + tag:right + tag + WINDOW]])

    def window(self, tag, hold=None):
        if tag == 0:
            self.epoch += 1
        self.zero = self.zeros[self.epoch]
        result = self.core.process_window(tag, self.window_samples(tag))
        before = len(self.events.events)
        self.events.process(result, hold=hold)
        self.results.append(result)
        for event in self.events.events[before:]:
            record = event.record(self.numbered, self.timebases[self.epoch])
            self.numbered += 1
            self.records.append(record)
        return result

    def beam_peaks(self, tags):
        """Largest settled beam sum of each window, from a scratch copy of the core."""
        core = CoreModel()
        for index, value in self.core_settings.items():
            core.write_register(index, value)
        peaks = []
        for tag in tags:
            result = core.process_window(tag, self.window_samples(tag))
            peaks.append(int((result.beams * result.beam_settled).max()))
        return peaks


def expected_frames(record, host_endpoint, station_endpoint, event_port):
    destination = packets.Endpoint(host_endpoint.mac, host_endpoint.ip, event_port)
    return packets.event_frames(record, station_endpoint, destination, event_port)
