# Core block settings

from dataclasses import dataclass, field

CHANNELS = 8
GROUPS = 8
ANTENNAS = 4
BEAMS = 8


def _grid(rows, columns, value):
    return field(default_factory=lambda: [[value] * columns for _ in range(rows)])


def _row(count, value):
    return field(default_factory=lambda: [value] * count)


# index: (name, row count, column count, field mask)
_SINGLE = {
    0x050: ("median_step", 0xF),
    0x051: ("median_floor", 0xFFFFFF),
    0x052: ("median_ratio", 0xFF),
    0x053: ("broadband_count", 0x7F),
    0x054: ("integration", 0xF),
    0x055: ("pulse_detector", 0x10F),
    0x056: ("pulse_ratio", 0xFFFF),
    0x090: ("pretrigger", 0x7FF),
    0x091: ("trigger_control", 0xFF01),
    0x092: ("probe_select", 0x7F),
}

COMMAND = 0x093


@dataclass
class Settings:
    """Every setting of the core block, as register values at reset.

    Values are held masked to their defined fields.
    """
    group: list = _grid(CHANNELS, GROUPS, 0x001)
    band_mask_low: list = _row(CHANNELS, 0xFFC00000)
    band_mask_high: list = _row(CHANNELS, 0x01FFFFFF)
    median_step: int = 6
    median_floor: int = 16
    median_ratio: int = 160
    broadband_count: int = 16
    integration: int = 10
    pulse_detector: int = 6
    pulse_ratio: int = 0x1B20
    align_delay: list = _row(ANTENNAS, 0)
    beam_delay: list = _grid(BEAMS, ANTENNAS, 0)
    threshold: list = _row(BEAMS, 0xFFFF)
    pretrigger: int = 1024
    trigger_control: int = 0x000
    probe_select: int = 0

    def write(self, index, value):
        """Apply a core block write. Returns "clear" for the clear command."""
        value &= 0xFFFFFFFF
        if 0x000 <= index < 0x040:
            self.group[index >> 3][index & 7] = value & 0x7F
        elif 0x040 <= index < 0x050:
            channel = (index - 0x040) >> 1
            if index & 1:
                self.band_mask_high[channel] = value
            else:
                self.band_mask_low[channel] = value
        elif index in _SINGLE:
            name, mask = _SINGLE[index]
            setattr(self, name, value & mask)
        elif 0x060 <= index < 0x064:
            self.align_delay[index - 0x060] = value & 0x1FF
        elif 0x068 <= index < 0x088:
            beam, antenna = divmod(index - 0x068, 4)
            self.beam_delay[beam][antenna] = value & 0x3F
        elif 0x088 <= index < 0x090:
            self.threshold[index - 0x088] = value & 0xFFFF
        elif index == COMMAND:
            return "clear" if value & 1 else None
        return None

    def read(self, index):
        """Master copy of a setting, or None for an index that holds none."""
        if 0x000 <= index < 0x040:
            return self.group[index >> 3][index & 7]
        if 0x040 <= index < 0x050:
            channel = (index - 0x040) >> 1
            return self.band_mask_high[channel] if index & 1 else self.band_mask_low[channel]
        if index in _SINGLE:
            return getattr(self, _SINGLE[index][0])
        if 0x060 <= index < 0x064:
            return self.align_delay[index - 0x060]
        if 0x068 <= index < 0x088:
            beam, antenna = divmod(index - 0x068, 4)
            return self.beam_delay[beam][antenna]
        if 0x088 <= index < 0x090:
            return self.threshold[index - 0x088]
        return None

    # requantization and synthesis shifts
    def requant_shift(self, channel, group):
        """q of a channel and group. Field values outside 1 .. 8 are clamped."""
        return min(max(self.group[channel][group] & 0xF, 1), 8)

    def synth_shift(self, channel, group):
        return (self.group[channel][group] >> 4) & 0x7

    def band_mask(self, channel):
        return (self.band_mask_high[channel] << 32) | self.band_mask_low[channel]

    # pulsed-RFI detector
    @property
    def time_constant(self):
        return self.pulse_detector & 0xF

    @property
    def veto(self):
        return bool(self.pulse_detector >> 8 & 1)

    @property
    def pulse_num(self):
        return self.pulse_ratio & 0xFF

    @property
    def pulse_den(self):
        return (self.pulse_ratio >> 8) & 0xFF

    # trigger
    @property
    def enable(self):
        return bool(self.trigger_control & 1)

    @property
    def beam_enable(self):
        return (self.trigger_control >> 8) & 0xFF

    @property
    def thresholds(self):
        return tuple(self.threshold)
