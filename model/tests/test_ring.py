import pytest

from lohr_ddp.ring import (ACCEPTED, BANKS, COMPLETE, DUPLICATE, EMPTY, FAILED, LATE, LOCKED, SLOTS,
                           WORDS, WRITING, RingControl, bank_of, distance, row_of)
from lohr_ddp.stream import Echo, Header


def echo(tag):
    return Echo(Header(tag % 1024, 0, 0, 0), True)


def accept(ring, tag):
    record = echo(tag)
    decision = ring.decide(tag % 1024, record)
    record.slot = decision.slot
    return decision, record


def settle(ring):
    opened = []
    while True:
        window, moved = ring.step_frontier()
        if window:
            ring.windows.append(window)
            opened.append(window)
        if not moved:
            return opened


def fill(ring, tags):
    opened = []
    for tag in tags:
        decision, record = accept(ring, tag)
        assert decision.outcome == ACCEPTED
        ring.finish(record, True)
        opened += settle(ring)
    return opened


def test_bank_map_is_a_bijection():
    for bank in range(BANKS):
        rows = [row_of(slot, word) for slot in range(SLOTS) for word in range(WORDS)
                if bank_of(slot, word) == bank]
        assert sorted(rows) == list(range(1024))


def test_streams_step_one_bank():
    for slot in range(SLOTS):
        for word in range(WORDS - 1):
            assert bank_of(slot, word + 1) == (bank_of(slot, word) + 1) % BANKS
            assert bank_of((slot + 1) % SLOTS, word) == (bank_of(slot, word) + 1) % BANKS


def test_distance_range():
    assert distance(5, 1020) == 9
    assert distance(1020, 5) == -9
    assert distance(512, 0) == -512
    assert distance(511, 0) == 511


@pytest.fixture
def ring():
    ring = RingControl()
    fill(ring, range(100, 110))
    return ring


def test_first_header_resynchronizes():
    ring = RingControl()
    decision, _ = accept(ring, 700)
    assert decision.resync and decision.outcome == ACCEPTED
    assert ring.newest_tag == 700 and ring.frontier == 692


def test_duplicate_of_newest(ring):
    assert accept(ring, 109)[0].outcome == DUPLICATE


@pytest.mark.parametrize('ahead', range(1, 10))
def test_ahead_becomes_newest(ring, ahead):
    decision, _ = accept(ring, 109 + ahead)
    assert decision.outcome == ACCEPTED and not decision.resync
    assert ring.newest_tag == 109 + ahead
    assert decision.slot == (ring.slot_of(109) + ahead) % SLOTS
    for skipped in range(110, 109 + ahead):
        assert ring.state[ring.slot_of(skipped)] == EMPTY


@pytest.mark.parametrize('behind', range(1, 9))
def test_behind_into_empty_slot(behind):
    ring = RingControl()
    fill(ring, [100])
    accept(ring, 108)
    decision, _ = accept(ring, 108 - behind)
    expected = DUPLICATE if behind == 8 else ACCEPTED
    assert decision.outcome == expected
    assert ring.state[ring.slot_of(108 - behind)] in (WRITING, COMPLETE)


@pytest.mark.parametrize('behind', range(1, 9))
def test_behind_into_used_slot(ring, behind):
    assert accept(ring, 109 - behind)[0].outcome == DUPLICATE


@pytest.mark.parametrize('behind', [9, 10, 100, 511, 512])
def test_late(ring, behind):
    assert accept(ring, 109 - behind)[0].outcome == LATE
    assert ring.newest_tag == 109


@pytest.mark.parametrize('ahead', [10, 11, 300, 511])
def test_far_ahead_resynchronizes(ring, ahead):
    decision, _ = accept(ring, 109 + ahead)
    assert decision.resync and decision.outcome == ACCEPTED
    tag = (109 + ahead) % 1024
    assert ring.newest_tag == tag and ring.frontier == (tag - 8) % 1024 and ring.run == 0
    assert sum(state != EMPTY for state in ring.state) == 1


def test_windows_open_in_tag_order():
    ring = RingControl()
    opened = fill(ring, range(990, 990 + 70))
    assert [window.last_tag for window in opened] == [(990 + k) % 1024 for k in range(63, 70)]
    assert all(window.first_tag == (window.last_tag - 63) % 1024 for window in opened)


def test_frontier_waits_for_reordered_echo():
    ring = RingControl()
    fill(ring, range(0, 63))
    opened = fill(ring, [64, 65, 66, 67, 68, 69, 70, 71])
    assert opened == []
    opened = fill(ring, [63])
    assert [window.last_tag for window in opened] == list(range(63, 72))


def test_echo_eight_places_early():
    ring = RingControl()
    fill(ring, range(300, 363))
    opened = fill(ring, [371] + list(range(363, 371)) + [372])
    assert ring.frontier == 373
    assert [window.last_tag for window in opened] == list(range(363, 373))


def test_skipped_pulses_of_an_advance_by_nine_are_missing():
    ring = RingControl()
    fill(ring, range(0, 63))
    opened = fill(ring, [71, 72])
    assert opened == [] and ring.frontier == 64 and ring.run == 0
    opened = fill(ring, range(73, 135))
    assert [window.first_tag for window in opened] == [71]


def test_truncated_echo_is_missing():
    ring = RingControl()
    fill(ring, range(0, 10))
    _, record = accept(ring, 10)
    ring.finish(record, False)
    assert ring.state[record.slot] == FAILED
    opened = fill(ring, range(11, 11 + 70))
    assert [window.last_tag for window in opened] == list(range(74, 81))


def test_pulse_that_never_arrives_is_missing():
    ring = RingControl()
    fill(ring, range(0, 10))
    opened = fill(ring, range(11, 19))
    assert ring.frontier == 10
    opened += fill(ring, [19])
    assert ring.frontier == 20
    opened += fill(ring, range(20, 20 + 70))
    assert opened[0].first_tag == 11


def test_resync_keeps_open_windows():
    ring = RingControl()
    fill(ring, range(0, 64))
    assert len(ring.windows) == 1
    decision, _ = accept(ring, 400)
    assert decision.resync and len(ring.windows) == 1


def test_locked_slot_drops_echo():
    ring = RingControl()
    fill(ring, range(0, 64))
    window = ring.windows[0]
    fill(ring, range(64, 96))
    decision, _ = accept(ring, 96)
    assert decision.outcome == LOCKED and decision.slot == window.first_slot
    assert ring.state[decision.slot] == FAILED
    ring.windows.clear()
    assert accept(ring, 97)[0].outcome == ACCEPTED


def test_lock_span_covers_every_open_window():
    ring = RingControl()
    fill(ring, range(0, 72))
    assert len(ring.windows) == 9
    spans = [slot for slot in range(SLOTS) if ring.locked(slot)]
    assert len(spans) == 72
    fill(ring, range(72, 96))
    assert len(ring.windows) == 33
    assert all(ring.locked(slot) for slot in range(SLOTS))
    assert accept(ring, 96)[0].outcome == LOCKED
