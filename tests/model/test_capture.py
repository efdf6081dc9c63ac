import pytest

from model.capture import Match, Trigger, formatter, match_from, pack_access, pack_loss, pack_trigger
from model.reconstruct import Record

MASK48 = (1 << 48) - 1


def quads(words):
    return [words[2 * i] | words[2 * i + 1] << 32 for i in range(4)]


def kind_of(words):
    return quads(words)[0] >> 54 & 3


def value_of(words):
    return quads(words)[2]


def sample(n, hart=0, store=1):
    return Record(hart, store, 3, 0x8000_0000 + 8 * n, n, 0x4000_0000 + 4 * n, n)


# RING RECORD PACKING


def test_access_record_words():
    record = Record(5, 1, 2, 0x1234_5678_9ABC, 0xDEADBEEF, 0xFEDC_BA98_7654, 0x1357_9BDF)
    assert pack_access(record, 0x0102_0304_0506) == [
        0x03040506, 0x002D0102, 0x56789ABC, 0xFEDC1234, 0xDEADBEEF, 0x00000000, 0xBA987654, 0x13579BDF]


def test_access_record_trigger_and_fields():
    record = Record(7, 0, 3, 0xFFFF_FFFF_FFFF, 0xFFFF_FFFF_FFFF_FFFF, 0x0000_0000_0002, 0xFFFF_FFFF)
    assert pack_access(record, 0xFFFF_FFFF_FFFF, 1) == [
        0xFFFFFFFF, 0x0137FFFF, 0xFFFFFFFF, 0x0000FFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0x00000002, 0xFFFFFFFF]


@pytest.mark.parametrize("hart", range(8))
@pytest.mark.parametrize("store", (0, 1))
@pytest.mark.parametrize("size", range(4))
def test_access_record_quad0(hart, store, size):
    record = Record(hart, store, size, 0, 0, 0, 0)
    q0 = quads(pack_access(record, 0x5A5A_0000_0001))[0]
    assert q0 == 0x5A5A_0000_0001 | hart << 48 | store << 51 | size << 52


def test_loss_marker_words():
    assert pack_loss(0x0000_0001_0000, 88, 300) == [
        0x00010000, 0x00400000, 0, 0, 88, 0, 300, 0]


def test_trigger_marker_words():
    assert pack_trigger(0x1234_0000_0010, 2) == [
        0x00000010, 0x00801234, 2, 0, 0, 0, 0, 0]
    assert pack_trigger(5, 1)[2] == 1


# FILTER


def test_filter_fields():
    match = match_from({"harts": "0x24", "loads": 0, "stores": 1,
                        "ranges": [["0x80000000", "0x800000ff"], ["0x90000000", "0x90000000"]],
                        "value": "0x1200", "mask": "0xff00"})
    good = Record(2, 1, 3, 0x8000_00FF, 0x12AB, 0, 0)
    assert match.passes(good)
    assert not match.passes(Record(5, 1, 3, 0x9000_0000, 0xFF13_34, 0, 0))
    assert match.passes(Record(5, 1, 3, 0x9000_0000, 0xFF12_34, 0, 0))
    assert match.passes(Record(5, 1, 3, 0x9000_0000, 0x12_34, 0, 0))
    assert not match.passes(Record(3, 1, 3, 0x8000_0000, 0x1200, 0, 0))
    assert not match.passes(Record(2, 0, 3, 0x8000_0000, 0x1200, 0, 0))
    assert not match.passes(Record(2, 1, 3, 0x8000_0100, 0x1200, 0, 0))
    assert not match.passes(Record(2, 1, 3, 0x7FFF_FFFF, 0x1200, 0, 0))
    assert not match.passes(Record(2, 1, 3, 0x9000_0001, 0x1200, 0, 0))
    assert not match.passes(Record(2, 1, 3, 0x8000_0010, 0x1300, 0, 0))


def test_filter_default_passes_all():
    match = match_from({})
    assert all(match.passes(Record(h, s, 0, a, 0, 0, 0))
               for h in range(8) for s in (0, 1) for a in (0, MASK48))


# CAPTURE FIFO ADMISSION


def burst(first, count, start):
    return [(sample(first + n), start + n) for n in range(count)]


def idle(start, count):
    return [(None, start + n) for n in range(count)]


def test_fifo_takes_512_back_to_back():
    result = formatter(burst(0, 512, 0) + idle(512, 10), Match(), 0.0)
    assert (result.filtered, result.written, result.lost, result.markers) == (512, 512, 0, 0)
    assert result.ring == [pack_access(sample(n), n) for n in range(512)]
    assert result.high_water == 512


def test_fifo_full_without_drain():
    result = formatter(burst(0, 700, 0) + idle(700, 100), Match(), 0.0)
    assert (result.filtered, result.written, result.lost, result.markers) == (700, 512, 188, 0)
    assert result.ring == [pack_access(sample(n), n) for n in range(512)]


def test_single_marker_after_slow_drain():
    cycles = burst(0, 600, 0) + idle(600, 200_000)
    result = formatter(cycles, Match(), 1 / 1024)
    assert (result.filtered, result.written, result.lost, result.markers) == (600, 512, 88, 1)
    assert result.ring[:512] == [pack_access(sample(n), n) for n in range(512)]
    marker = quads(result.ring[512])
    assert len(result.ring) == 513
    assert marker[0] >> 54 == 1
    assert marker[1:] == [0, 88, 88]
    assert 128 * 1024 <= marker[0] & MASK48 <= 131 * 1024


def split_ring(ring):
    accesses, markers = [], []
    for words in ring:
        if kind_of(words) == 0:
            accesses.append(value_of(words))
        else:
            assert kind_of(words) == 1
            markers.append(quads(words))
    return accesses, markers


def test_hysteresis_and_running_totals():
    cycles = burst(0, 1000, 0) + idle(1000, 20_000) + burst(1000, 1000, 21_000) + idle(22_000, 20_000)
    result = formatter(cycles, Match(), 1 / 16)
    accesses, markers = split_ring(result.ring)
    first = [v for v in accesses if v < 1000]
    second = [v for v in accesses if v >= 1000]
    assert first == list(range(len(first)))
    assert second == list(range(1000, 1000 + len(second)))
    assert 540 <= len(first) <= 550 and 540 <= len(second) <= 550
    lost_first, lost_second = 1000 - len(first), 1000 - len(second)
    assert [m[2] for m in markers] == [lost_first, lost_second]
    assert [m[3] for m in markers] == [lost_first, lost_first + lost_second]
    position = [kind_of(w) for w in result.ring].index(1)
    assert position == len(first)
    assert markers[0][0] & MASK48 < 21_000
    assert (result.filtered, result.written, result.lost, result.markers) == (
        2000, len(accesses), lost_first + lost_second, 2)
    stamps = [quads(w)[0] & MASK48 for w in result.ring]
    assert all(a < b for a, b in zip(stamps, stamps[1:]))


def test_marker_waits_for_cycle_without_record():
    cycles = burst(0, 3000, 0) + idle(3000, 2000)
    result = formatter(cycles, Match(), 0.5)
    accesses, markers = split_ring(result.ring)
    assert len(markers) == 1
    assert kind_of(result.ring[-1]) == 1
    assert markers[0][2] == markers[0][3] == 3000 - len(accesses) == result.lost
    assert markers[0][0] & MASK48 == 3000
    gaps, previous = [], -1
    for value in accesses:
        if value != previous + 1:
            gaps.append((previous + 1, value - previous - 1))
        previous = value
    # the FIFO fills at half a record a cycle, and 129 free records take 258 cycles
    assert len(gaps) >= 2
    assert 1023 <= gaps[0][0] <= 1025
    assert all(256 <= length <= 259 for _, length in gaps)
    assert sum(length for _, length in gaps) == result.lost


def test_filtered_out_records_are_not_counted():
    cycles = [(sample(n, hart=n % 8), n) for n in range(64)]
    result = formatter(cycles, Match(harts=0x81), 0.0)
    assert result.filtered == result.written == 16
    assert [value_of(w) for w in result.ring] == [n for n in range(64) if n % 8 in (0, 7)]


def test_trigger_record_captured_past_filter():
    trigger = Trigger({"harts": 0x04, "count": 2})
    cycles = [(sample(n, hart=n % 4), 10 + n) for n in range(16)]
    result = formatter(cycles, Match(harts=0), 0.0, trigger)
    assert result.filtered == 1 and result.written == 1
    assert result.ring == [pack_access(sample(6, hart=2), 16, 1)]


def test_trigger_count_zero_taken_as_one():
    trigger = Trigger({"harts": 0x08, "count": 0})
    cycles = [(sample(n, hart=n % 4), 10 + n) for n in range(16)]
    result = formatter(cycles, Match(harts=0), 0.0, trigger)
    assert result.ring == [pack_access(sample(3, hart=3), 13, 1)]


def test_capture_stops_after_post_trigger_records():
    trigger = Trigger({"harts": 0x02, "count": 1, "post_trigger": 3})
    cycles = [(sample(n, hart=n % 4), 10 + n) for n in range(16)]
    result = formatter(cycles, Match(), 0.0, trigger)
    assert [value_of(w) for w in result.ring] == [0, 1, 2, 3, 4]
    assert result.trigger_index == 1 and result.trigger_time == 11 and result.stopped
    assert result.filtered == result.written == 5


def test_streaming_mode_goes_on_after_trigger():
    trigger = Trigger({"harts": 0x02, "count": 1, "post_trigger": 3, "streaming": 1})
    cycles = [(sample(n, hart=n % 4), 10 + n) for n in range(16)]
    result = formatter(cycles, Match(), 0.0, trigger)
    assert len(result.ring) == 16 and not result.stopped


def test_manual_trigger_marker_and_stop():
    trigger = Trigger({"record": 0, "post_trigger": 2}, [(13, 2)])
    cycles = [(sample(n), 10 + n) for n in range(3)] + [(None, 13), (sample(4), 14), (sample(5), 15),
                                                         (sample(6), 16)]
    result = formatter(cycles, Match(), 0.0, trigger)
    assert [kind_of(w) for w in result.ring] == [0, 0, 0, 2, 0, 0]
    assert result.ring[3] == pack_trigger(13, 2)
    assert result.trigger_index == 3 and result.trigger_time == 13 and result.stopped


def test_trigger_marker_behind_admitted_records_keeps_the_trigger_time():
    trigger = Trigger({"record": 0, "post_trigger": 5}, [(11, 1)])
    cycles = [(sample(n), 10 + n) for n in range(4)] + [(None, 14), (sample(5), 15)]
    result = formatter(cycles, Match(), 0.0, trigger)
    assert [kind_of(w) for w in result.ring] == [0, 0, 0, 0, 2, 0]
    assert result.ring[4] == pack_trigger(11, 1)
    assert result.trigger_index == 4 and result.trigger_time == 11 and not result.stopped
