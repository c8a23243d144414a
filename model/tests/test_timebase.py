# PPS time base and window selection

import pytest

from station_model import timebase
from station_model.timebase import PpsFlags, TimeBase

RATE = 180_000_000
ARM_BIT = 3 * 5000 + 1


def armed(tolerance=16, start_count=0, skew=0):
    base = TimeBase(tolerance=tolerance, skew=skew, start_count=start_count)
    base.arm()
    assert base.pps(ARM_BIT, ARM_BIT) == "armed"
    return base


def pulse(base, count):
    """PPS edge in the middle bit of the sample with this count."""
    bit = 3 * (count - base.start_count + ARM_BIT // 3) + 1
    return base.pps(bit, bit)


def test_tolerance_edges():
    for offset, outcome in ((16, "accepted"), (-16, "accepted"), (17, "ignored"), (-17, "ignored")):
        base = armed()
        assert pulse(base, RATE + offset) == outcome, offset


def test_jitter_of_four_samples():
    # Alternating +4 and -4 moves each pulse 16 samples from E = L + I, the tolerance.
    base = armed()
    latches = [0]
    for second in range(1, 21):
        latches.append(RATE * second + (4 if second % 2 else -4))
        assert pulse(base, latches[-1]) == "accepted", second
    for second in (1, 10, 20):
        time = base.header_time(latches[second] + 1000)
        assert time.second == second and time.latch == latches[second] and not time.filled
    assert base.read_flags() == 0


def test_missing_pulse_filled_in():
    base = armed()
    for second in (1, 2, 3, 5, 6):
        assert pulse(base, RATE * second + 2) == "accepted"
    assert base.samples.counters.missing == 1
    filled = base.header_time(RATE * 4 + 100)
    assert filled.second == 4 and filled.latch == RATE * 4 + 2 and filled.filled
    assert base.header_time(RATE * 5 + 2).second == 5
    assert base.read_flags() & PpsFlags.FILLED and base.read_flags() == 0


def test_widened_tolerance_after_a_fill():
    base = armed()
    pulse(base, RATE)
    assert pulse(base, 3 * RATE + 32) == "accepted"
    base = armed()
    pulse(base, RATE)
    assert pulse(base, 3 * RATE + 33) == "ignored"


def test_extra_pulse_ignored():
    base = armed()
    pulse(base, RATE)
    assert pulse(base, RATE + 70_000_000) == "ignored"
    assert pulse(base, 2 * RATE) == "accepted"
    assert base.header_time(2 * RATE + 5).second == 2
    assert base.samples.counters.ignored == 1
    assert base.read_flags() == PpsFlags.IGNORED


def test_fast_clock_with_a_missing_pulse():
    # At 1 ppm fast the pulses come 180 samples late each second, far outside
    # the tolerance, so the clock is picked up by reacquisition.
    interval = RATE + 180
    base = armed()
    outcomes = {k: pulse(base, interval * k) for k in range(1, 13) if k != 7}
    assert [outcomes[k] for k in (1, 2, 3, 4)] == ["ignored", "ignored", "reacquired", "accepted"]
    assert all(outcomes[k] == "accepted" for k in (5, 6, 8, 9, 10, 11, 12))
    filled = base.header_time(interval * 7 + 10)
    assert filled.latch == interval * 7 and filled.second == 7 and filled.filled
    for k in (3, 4, 8, 12):
        assert base.header_time(interval * k).second == k


def test_reacquisition_after_three_consistent_pulses():
    base = armed()
    for second in range(1, 5):
        pulse(base, RATE * second)
    outcomes = [pulse(base, RATE * second + 5000) for second in range(5, 9)]
    assert outcomes == ["ignored", "ignored", "reacquired", "accepted"]
    assert base.samples.counters.reacquired == 1
    assert base.header_time(RATE * 8 + 5000).second == 8
    assert base.header_time(RATE * 7 + 5000).latch == RATE * 7 + 5000

    # three glitches a third of a second apart never agree with the interval
    base = armed()
    pulse(base, RATE)
    outcomes = [pulse(base, RATE + 60_000_000 * k) for k in (1, 2, 3)]
    assert "reacquired" not in outcomes


@pytest.mark.parametrize("offset_ns, skew", [
    (0.0, 0), (1.0, 1), (-1.0, -1), (1.852, 1), (-1.852, -1),
    (1.0, 0), (-1.0, 0), (1.8, 0), (-1.8, 0)])
def test_right_side_placement(offset_ns, skew):
    bit_ns = 1e3 / 540
    sample_ns = 3 * bit_ns
    for step in range(300):
        edge = 2000 * sample_ns + step * sample_ns / 100
        left_bit = int(edge // bit_ns)
        right_bit = int((edge - offset_ns) // bit_ns)
        base = TimeBase(skew=skew)
        base.arm()
        base.pps(left_bit, right_bit)
        place = base.placement

        # the right boundary nearest the left one, carried over by the edge
        assert place.right_zero == (right_bit - left_bit % 3 + skew + 1) // 3
        assert place.alarm == (left_bit % 3 != 1)

        # both sides give one index to one instant, at every edge bit
        left_time = place.left_zero * sample_ns
        right_time = offset_ns + place.right_zero * sample_ns
        assert abs(right_time - left_time) < sample_ns / 2
        assert base.left_index(place.left_zero + 7) == base.right_index(place.right_zero + 7) == 7


def test_uncalibrated_bit_of_skew():
    # ADC1 frames one bit late and the skew register at 0, edge in the first left bit
    base = TimeBase(skew=0)
    base.arm()
    base.pps(3 * 306608, 3 * 306608 - 1)
    assert base.placement.alarm
    assert base.placement.left_zero == base.placement.right_zero == 306608

    # two bits late is beyond the rule, so the register must be set
    base = TimeBase(skew=0)
    base.arm()
    base.pps(3 * 306608 + 1, 3 * 306608 - 1)
    assert base.placement.right_zero == 306607
    base = TimeBase(skew=2)
    base.arm()
    base.pps(3 * 306608 + 1, 3 * 306608 - 1)
    assert base.placement.right_zero == 306608


def test_phase_alarm_and_moved_edge():
    for bit, alarm in ((0, True), (1, False), (2, True)):
        base = TimeBase()
        base.arm()
        base.pps(3 * 100 + bit, 3 * 100 + bit)
        assert bool(base.read_flags() & PpsFlags.PHASE_ALARM) == alarm
        assert base.header_time(0).alarm == alarm

    base = armed()
    base.pps(ARM_BIT + 3 * RATE, ARM_BIT + 3 * RATE)
    assert not base.read_flags() & PpsFlags.EDGE_MOVED
    base.pps(ARM_BIT + 6 * RATE, ARM_BIT + 6 * RATE + 1)
    assert base.read_flags() & PpsFlags.EDGE_MOVED


def test_close_edges_keep_the_relation():
    base = armed()
    base.read_flags()
    for spacing in (54, 55, 118):
        first = ARM_BIT + 3 * 9000
        assert base.pps(first, first) == "ignored"
        assert base.pps(first + spacing, first + spacing) == "ignored"
        assert base.read_flags() == PpsFlags.IGNORED
        assert base.registers()["PPS_EDGES"] == (first + spacing) % 3 | ((first + spacing) % 3) << 8


def test_single_pin_edges_give_no_relation():
    base = armed()
    base.read_flags()
    ignored = base.samples.counters.ignored

    # right pin alone, a bit off the arming's relation
    assert base.pps(None, ARM_BIT + 3 * 9000 + 1) == "right only"
    assert base.read_flags() == 0
    assert base.samples.counters.ignored == ignored
    assert base.registers()["PPS_EDGES"] == 1 | 2 << 8

    # left pin alone is a pulse of the left time base
    assert base.pps(ARM_BIT + 3 * 9500 + 1, None) == "ignored"
    assert base.read_flags() == PpsFlags.IGNORED
    assert base.samples.counters.ignored == ignored + 1
    assert base.registers()["PPS_EDGES"] == 2 | 2 << 8

    with pytest.raises(ValueError):
        base.pps(None, None)
    base.arm()
    with pytest.raises(ValueError):
        base.pps(None, ARM_BIT)


def test_window_selection_across_the_wrap():
    wrap = 1 << 36
    tags = timebase.taken_tags(12, first=wrap - 9)
    assert all((b - a) % (1 << 48) == 3 * 4096 for a, b in zip(tags, tags[1:]))
    # 2^36 is 1 modulo 3, so window 2^36 - 1 is taken and window 2^36 (tag 0) is not
    assert (1 << 48) - 4096 in tags and 0 not in tags and 4096 * 2 in tags


def test_event_time_across_the_wrap():
    start = (1 << 48) - RATE - RATE // 2
    base = armed(start_count=start)
    for second in (1, 2, 3):
        assert pulse(base, start + RATE * second) == "accepted"
    index = (start + 2 * RATE + 10) % (1 << 48)
    assert index < RATE
    time = base.header_time(index)
    assert time.second == 2 and time.latch == (start + 2 * RATE) % (1 << 48)
