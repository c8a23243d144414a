# Contiguous windows in one run

import numpy as np
import pytest

from station_model.chain import CoreModel
from station_model.events import EventUnit, TriggerSettings, WindowData
from station_model.settings import Settings

HALF = 15


def delay_settings():
    settings = Settings()
    for a, align in enumerate((3, 0, 40, 7)):
        settings.write(0x060 + a, align)
        for b in range(8):
            settings.write(0x068 + 4 * b + a, (5 * b + 11 * a) % 64)
    return settings


def noise(seed, length, pulse=None):
    rng = np.random.default_rng(seed)
    samples = np.clip(np.round(rng.normal(0, 100, (8, length))), -2048, 2047).astype(np.int64)
    if pulse is not None:
        samples[:, pulse:pulse + 8] = rng.integers(-1500, 1500, (8, 8))
    return samples


def split_against_whole(model_class=CoreModel):
    """Differences between two 1,024-sample windows and one of 2,048."""
    samples = noise(3, 2048)
    whole = model_class(delay_settings()).process_window(4096, samples)
    core = model_class(delay_settings())
    first = core.process_window(4096, samples[:, :1024])
    core.process_window(4096 + 1024, samples[:, 1024:])
    part = slice(0, 1024)
    problems = []
    for name in ("hilbert_q", "envelopes", "antenna_sums", "beams"):
        if not np.array_equal(getattr(first, name), getattr(whole, name)[:, part]):
            problems.append(name)
    if not np.array_equal(first.envelope_settled, whole.envelope_settled[part]):
        problems.append("envelope_settled")
    if not np.array_equal(first.beam_settled, whole.beam_settled[:, part]):
        problems.append("beam_settled")
    return problems


def test_tail_settles_when_the_run_continues():
    assert split_against_whole() == []


def test_check_sees_a_tail_left_unsettled():
    # Plant the old behaviour, in which the tail was never settled.
    class Unsettled(CoreModel):
        def settle_tail(self, *args):
            pass

    problems = split_against_whole(Unsettled)
    assert "envelope_settled" in problems and "beam_settled" in problems


def test_tail_stays_unsettled_on_a_new_run():
    core = CoreModel(delay_settings())
    first = core.process_window(4096, noise(4, 1024))
    before = first.envelopes.copy(), first.beam_settled.copy()
    core.process_window(0, noise(5, 1024))
    assert not first.envelope_settled[-HALF:].any() and first.envelope_settled[-HALF - 1]
    assert np.array_equal(first.envelopes, before[0])
    assert np.array_equal(first.beam_settled, before[1])


def chain_run(threshold, pulse=3890):
    core = CoreModel()
    core.write_register(0x091, 0xFF01)
    settings = TriggerSettings(pretrigger=1024, enable=True, beam_enable=0xFF,
                               thresholds=(threshold,) * 8)
    unit = EventUnit(settings, continuous=True, free_schedule=lambda event: None)
    results = []
    for w in range(3):
        samples = noise(10 + w, 4096, pulse if w == 0 else None)
        results.append(core.process_window(4096 * (3000 + w), samples))
        unit.process(results[-1])
    unit.finish()
    return results, unit


def test_trigger_in_the_tail_records_across_the_boundary():
    results, _ = chain_run(0xFFFF)
    beams = np.where(results[0].beam_settled, results[0].beams, 0)
    later = max(int(np.where(r.beam_settled, r.beams, 0).max()) for r in results[1:])
    peak_item = int(np.argmax(beams.max(axis=0)))
    assert peak_item >= 4096 - HALF, f"beam peak at item {peak_item}, outside the tail"
    assert results[0].beam_settled[:, -HALF:].all()
    threshold = int(beams.max())
    assert threshold > later

    results, unit = chain_run(threshold)
    assert unit.counters.triggers == 1 and len(unit.events) == 1
    event = unit.events[0]
    tail_first = results[0].sample_index[-HALF]
    assert tail_first <= event.trigger <= results[0].sample_index[-1]

    cleaned = np.concatenate([r.cleaned for r in results], axis=1)
    index = np.concatenate([r.sample_index for r in results])
    start = int(np.nonzero(index == event.start)[0][0])
    assert event.start + 2047 > results[0].sample_index[-1]
    assert np.array_equal(event.traces, cleaned[:, start:start + 2048])


def window(number, length=4096, run_offset=None, triggers=(), flags=None):
    """Hand-made window of core output; triggers holds (run sample, beam, value)."""
    run_offset = number * length if run_offset is None else run_offset
    first = run_offset - 192
    s = first + np.arange(length)
    cleaned = np.array([(5 * s + 97 * c) % 3001 - 1500 for c in range(8)], dtype=np.int64)
    beams = np.zeros((8, length), dtype=np.int64)
    for sample, beam, value in triggers:
        beams[beam, sample - first] = value
    settled = (s >= 207)[None, :].repeat(8, axis=0)
    return WindowData(tag=length * number, run_offset=run_offset, cleaned=cleaned, beams=beams,
                      beam_settled=settled, frame_flags=flags or {})


def event_unit(veto=False, **options):
    settings = TriggerSettings(pretrigger=1024, enable=True, beam_enable=0xFF,
                               thresholds=(100,) * 8, veto=veto)
    return EventUnit(settings, continuous=True, **options)


def test_tail_items_wait_for_the_next_window():
    unit = event_unit(free_schedule=lambda event: None)
    unit.process(window(0, triggers=[(3900, 0, 500)]))
    assert unit.counters.triggers == 0
    unit.process(window(1))
    assert unit.counters.triggers == 1 and unit.events[0].trigger == 3900

    # the last window's tail runs on finish
    unit = event_unit()
    unit.process(window(0, triggers=[(3900, 1, 500)]))
    assert unit.counters.triggers == 0
    unit.finish()
    assert unit.counters.triggers == 1


@pytest.mark.parametrize("flags, frozen", [({}, 4 * 1024 + 1023 - 192), ({(0, 4): False}, 4200)])
def test_complete_trace_waits_for_its_last_frame(flags, frozen):
    unit = event_unit()
    unit.process(window(0, triggers=[(4200 - 1023, 0, 500)]))
    unit.process(window(1, flags=flags))
    event = unit.events[0]
    assert event.start + 2047 == 4200
    assert event.frozen_at == frozen
    assert event.buffer == 0


def test_run_end_decides_with_the_flags_known():
    # The trace ends in frame 3, which the short run never decides.
    unit = event_unit(veto=True)
    unit.process(window(0, length=3584, triggers=[(3200 - 1023, 0, 500)]))
    assert not unit.events and unit.state[0] == "sealing"
    unit.process(window(5, length=3584, run_offset=0))
    assert unit.counters.vetoed == 0 and len(unit.events) == 1
    assert unit.events[0].rfi == 0 and unit.events[0].frozen_at == 3584 - 193

    # a flag in an earlier frame still vetoes
    unit = event_unit(veto=True)
    unit.process(window(0, length=3584, triggers=[(3200 - 1023, 0, 500)],
                        flags={(2, 2): True}))
    assert unit.counters.vetoed == 0
    unit.process(window(5, length=3584, run_offset=0))
    assert unit.counters.vetoed == 1 and not unit.events


def test_frames_zero_and_one_do_not_hold_a_trace():
    unit = event_unit(trace=256, free_schedule=lambda event: None)
    settings = unit.settings
    settings.pretrigger = 64
    unit.process(window(0, triggers=[(400, 0, 500)]))
    event = unit.events[0]
    assert event.start + 255 < 2048 and event.frozen_at == event.start + 255
