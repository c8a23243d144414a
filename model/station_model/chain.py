# Core signal chain, one window at a time

from dataclasses import dataclass

import numpy as np

from . import envelope as env
from .analysis import HISTORY, HOP, AnalysisOutput, analyse
from .flagger import SETTLED_HOP, Flagger, FlaggerOutput
from .settings import Settings
from .synthesis import OVERLAP, SynthesisOutput, synthesise

CHANNELS = 8
ANTENNAS = 4
CLEAN_LATENCY = 192
CLEAN_SETTLED = 192
TAG_MODULUS = 1 << 48
# Hilbert context carried across windows: 15 samples back and 15 pending
CLEAN_TAIL = 2 * env.HALF


@dataclass
class WindowResult:
    """Every checkpoint of one window.

    Bin arrays are (channel, hop, bin). Sample arrays are (channel, item),
    where item n is synthesis output P = run_offset + n and run sample
    s = run_offset + n - 192 (sample_index).
    """
    tag: int
    run_offset: int
    new_run: bool
    length: int
    hops: np.ndarray            # run hop index m of each hop
    hop_settled: np.ndarray
    analysis: AnalysisOutput
    flagger: FlaggerOutput
    synthesis: SynthesisOutput
    frames: list                # flagger.Frame for every frame that ended here
    frame_flags: dict           # (channel, frame) -> flagged
    sample_index: np.ndarray
    cleaned: np.ndarray         # (8, W)
    clean_settled: np.ndarray   # (W,)
    hilbert_q: np.ndarray       # (8, W)
    envelopes: np.ndarray       # (8, W)
    antenna_sums: np.ndarray    # (4, W)
    envelope_settled: np.ndarray  # (W,)
    beams: np.ndarray           # (8, W)
    beam_settled: np.ndarray    # (8, W)
    flag_count: np.ndarray      # counters after the window, (8, 64)
    integrated: np.ndarray
    rfi_frames: np.ndarray

    # bins as they leave the analysis bank
    @property
    def bins_re(self):
        return self.analysis.re

    @property
    def bins_im(self):
        return self.analysis.im

    @property
    def bins_bad(self):
        return self.analysis.bad

    # bins after the flagger
    @property
    def clean_re(self):
        return self.flagger.re

    @property
    def clean_im(self):
        return self.flagger.im

    @property
    def zero(self):
        return self.flagger.zero


class CoreModel:
    """The core from one reset: settings, run tracking and every history."""

    def __init__(self, settings=None):
        self.settings = settings or Settings()
        self.flagger = Flagger()
        self.analysis_history = np.zeros((CHANNELS, HISTORY), dtype=np.int64)
        self.synthesis_history = (np.zeros((ANTENNAS, OVERLAP, 128), dtype=np.int64),
                                  np.zeros((ANTENNAS, OVERLAP, 128), dtype=np.int64))
        self.clean_tail = np.zeros((CHANNELS, CLEAN_TAIL), dtype=np.int64)
        self.sum_history = np.zeros((ANTENNAS, env.DELAY_SPAN + env.HALF), dtype=np.int64)
        self.previous_tag = None
        self.previous_length = None
        self.previous_result = None
        self.previous_delay = None
        self.run_offset = 0
        self.windows = 0
        self.runs = 0

    # register port
    def write_register(self, index, value):
        if self.settings.write(index, value) == "clear":
            self.clear_counters()

    def read_register(self, index):
        """Setting or status word that this model keeps, else None."""
        if index < 0x100:
            return self.settings.read(index)
        if index == 0x104:
            return self.windows & 0xFFFFFFFF
        if index == 0x105:
            return self.runs & 0xFFFFFFFF
        if 0x108 <= index < 0x110:
            return int(self.flagger.rfi_frames[index - 0x108]) & 0xFFFFFFFF
        if 0x200 <= index < 0x400:
            channel, k = divmod(index - 0x200, 64)
            return int(self.flagger.flag_count[channel, k])
        if 0x400 <= index < 0x600:
            channel, k = divmod(index - 0x400, 64)
            return int(self.flagger.integrated[channel, k]) & 0xFFFFFFFF
        return None

    def clear_counters(self):
        self.flagger.clear_counters()

    def shifts(self):
        s = self.settings
        q = np.array([[s.requant_shift(c, g) for g in range(8)] for c in range(CHANNELS)])
        r = np.array([[s.synth_shift(c, g) for g in range(8)] for c in range(CHANNELS)])
        return q, r

    def process_window(self, tag, samples):
        samples = np.asarray(samples, dtype=np.int64)
        length = samples.shape[1]
        if samples.shape[0] != CHANNELS or length % HOP or length < HOP:
            raise ValueError(f"window must be (8, multiple of 64), got {samples.shape}")

        # Start or continue the run
        continues = (self.previous_tag is not None
                     and tag % TAG_MODULUS == (self.previous_tag + self.previous_length) % TAG_MODULUS)
        if continues:
            self.run_offset += self.previous_length
        else:
            self.run_offset = 0
            self.runs += 1
            self.flagger.new_run()
        self.previous_tag = tag % TAG_MODULUS
        self.previous_length = length
        self.windows += 1
        hops = self.run_offset // HOP + np.arange(length // HOP)
        q, r = self.shifts()

        # Analysis and flagging
        stream = np.concatenate([self.analysis_history, samples], axis=1)
        self.analysis_history = stream[:, -HISTORY:]
        bins = analyse(stream, hops, q)
        flags = self.flagger.process(bins.re, bins.im, bins.bad, hops, self.settings)

        # Synthesis
        rebuilt, self.synthesis_history = synthesise(flags.re, flags.im, r, hops,
                                                     self.synthesis_history)
        cleaned = rebuilt.samples
        index = self.run_offset - CLEAN_LATENCY + np.arange(length)

        # Hilbert over the stream; the last 15 items wait for the next window
        padded = np.concatenate([self.clean_tail, cleaned, np.zeros((CHANNELS, env.HALF), np.int64)],
                                axis=1)
        quadrature = env.hilbert(padded)
        in_phase = padded[:, env.HALF:env.HALF + quadrature.shape[1]]
        envelopes = env.envelope(in_phase, quadrature)
        sums = env.antenna_sums(envelopes)
        self.clean_tail = cleaned[:, -CLEAN_TAIL:]

        # Beams from the corrected history
        corrected = np.concatenate([self.sum_history[:, :-env.HALF], sums[:, :env.HALF]], axis=1)
        if continues and self.previous_result is not None:
            self.settle_tail(self.previous_result, corrected, quadrature, envelopes, sums)
        history = corrected[:, -env.DELAY_SPAN:]
        total_delay = env.delays(self.settings)
        beams = env.beam_sums(history, sums[:, env.HALF:], total_delay)
        self.sum_history = np.concatenate([history, sums[:, env.HALF:]], axis=1)[
            :, -(env.DELAY_SPAN + env.HALF):]

        # Settled items
        item = np.arange(length)
        known = item <= length - 1 - env.HALF
        envelope_settled = (index >= env.ENVELOPE_SETTLED) & known
        late = total_delay.max(axis=1)[:, None]
        early = total_delay.min(axis=1)[:, None]
        beam_settled = ((index[None, :] >= env.ENVELOPE_SETTLED + late)
                        & (item[None, :] <= length - 1 - env.HALF + early))

        result = WindowResult(
            tag=tag % TAG_MODULUS, run_offset=self.run_offset, new_run=not continues,
            length=length, hops=hops, hop_settled=hops >= SETTLED_HOP,
            analysis=bins, flagger=flags, synthesis=rebuilt, frames=flags.frames,
            frame_flags={(f.channel, f.index): f.flagged for f in flags.frames},
            sample_index=index, cleaned=cleaned, clean_settled=index >= CLEAN_SETTLED,
            hilbert_q=quadrature[:, env.HALF:], envelopes=envelopes[:, env.HALF:],
            antenna_sums=sums[:, env.HALF:], envelope_settled=envelope_settled,
            beams=beams, beam_settled=beam_settled,
            flag_count=self.flagger.flag_count.copy(), integrated=self.flagger.integrated.copy(),
            rfi_frames=self.flagger.rfi_frames.copy())
        self.previous_result = result
        self.previous_delay = total_delay
        return result

    def settle_tail(self, result, corrected, quadrature, envelopes, sums):
        """Give the previous window's last 15 items their true values, in place.

        Only beams of those items can use the corrected envelopes, because
        every delay looks back in time.
        """
        tail = slice(-env.HALF, None)
        result.hilbert_q[:, tail] = quadrature[:, :env.HALF]
        result.envelopes[:, tail] = envelopes[:, :env.HALF]
        result.antenna_sums[:, tail] = sums[:, :env.HALF]
        result.envelope_settled[tail] = result.sample_index[tail] >= env.ENVELOPE_SETTLED

        # recompute with the delays the window ran with
        delay = self.previous_delay
        result.beams[:, tail] = env.beam_sums(corrected[:, :-env.HALF], corrected[:, -env.HALF:],
                                              delay)
        late = delay.max(axis=1)[:, None]
        result.beam_settled[:, tail] = (result.sample_index[None, tail]
                                        >= env.ENVELOPE_SETTLED + late)
