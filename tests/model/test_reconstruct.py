import pytest

from packets import (BAD_HEADERS, CTL, DATA, DESYNCS, FRAMING, IDLE_WORD, JUMP, PACKETS, PAIRED,
                     POSITIONS_DROPPED, REPORTED, RESERVED, STOPS, TRUNCATED, base, counters, data,
                     flat, header, jump, overflow, probe, record_tuple, run, sync)

PC = 0x0000_1234_5678
COUNT = 0x0001_0002
PC2 = 0x0000_2000_0000
COUNT2 = 0x0000_0500
WINDOW = 0x0000_8000_0000


def records(result, hart):
    return [record_tuple(r) for r in result.records[hart]]


def port_counters(result, port):
    return list(result.port_counters(port))


# DECODING AND PAIRING


def test_single_pairing_port_a():
    words = flat(sync(1, 0, PC, COUNT), run(1, 3, memory=0b010, lengths=0b101),
                 base(1, 2, 0x8000_1000), data(1, 2, 1, 2, 0xFFF0, 1, 0xDEADBEEF))
    result = probe(words)
    assert records(result, 1) == [(1, 1, 2, 0x8000_0FF0, 0xDEADBEEF, 0x1234_567C, 0x0001_0003)]
    assert result.hart_counters(1) == counters(paired=1, reported=1, syncs=1)
    assert port_counters(result, 0)[FRAMING:TRUNCATED + 2] == [0, 0, 0]
    assert port_counters(result, 0)[PACKETS] == 4
    for hart in (0, 2, 3, 4, 5, 6, 7):
        assert records(result, hart) == []
        assert result.hart_counters(hart) == counters()


def test_single_pairing_port_b():
    words = flat(sync(2, 0, PC, COUNT), run(2, 3, memory=0b010, lengths=0b101),
                 base(2, 2, 0x8000_1000), data(2, 2, 0, 2, 0xFFF0, 1, 0xDEADBEEF))
    result = probe(port1=words)
    assert records(result, 6) == [(6, 0, 2, 0x8000_0FF0, 0xDEADBEEF, 0x1234_567C, 0x0001_0003)]
    assert result.hart_counters(6) == counters(paired=1, reported=1, syncs=1)
    assert records(result, 2) == []
    assert port_counters(result, 1)[PACKETS] == 4
    assert port_counters(result, 0)[PACKETS] == 0


@pytest.mark.parametrize("size, halfwords, value", [
    (0, [0x00AB], 0xAB),
    (0, [0x55AB], 0xAB),
    (1, [0xBEEF], 0xBEEF),
    (2, [0xBEEF, 0xDEAD], 0xDEADBEEF),
    (3, [0xCDEF, 0x89AB, 0x4567, 0x0123], 0x0123_4567_89AB_CDEF),
])
def test_value_halfwords(size, halfwords, value):
    info = 1 << 8 | size << 6 | 1 << 3
    words = flat(sync(0, 0, PC, COUNT), run(0, 1, memory=1), base(0, 0, WINDOW),
                 [header(DATA, 0, info), 0x0010] + halfwords, run(0, 1, memory=1),
                 data(0, 0, 0, 0, 0x20, 1, 0x77))
    result = probe(words)
    assert records(result, 0) == [(0, 1, size, WINDOW + 0x10, value, PC, COUNT),
                                  (0, 0, 0, WINDOW + 0x20, 0x77, PC + 4, COUNT + 1)]
    assert port_counters(result, 0)[FRAMING:TRUNCATED + 2] == [0, 0, 0]


# ADDRESS REBUILD


@pytest.mark.parametrize("register_value, offset, offset_length, address", [
    (0x0000_8000_1000, 0xFFF0, 1, 0x0000_8000_0FF0),
    (0x0000_8000_1000, 0x7FFF, 1, 0x0000_8000_8FFF),
    (0x0000_0000_0005, 0xFFFF, 1, 0x0000_0000_0004),
    (0xFFFF_FFFF_FFF0, 0x0020, 1, 0x0000_0000_0010),
    (0x0001_0000_0000, 0x8000_0000, 2, 0x0000_8000_0000),
    (0x0000_8000_0000, 0x7FFF_FFFF, 2, 0x0000_FFFF_FFFF),
    (0x0000_0000_0000, 0x0000_FFFF, 2, 0x0000_0000_FFFF),
    (0x0000_0000_0100, 0xFFFF_FF00, 2, 0x0000_0000_0000),
    (0x0000_0000_0000, 0xFFFF_FFFF_FFFF, 3, 0xFFFF_FFFF_FFFF),
    (0x0000_0000_0010, 0x8000_0000_0000, 3, 0x8000_0000_0010),
    (0x0000_0000_1234, 0x0000_0000_0010, 3, 0x0000_0000_1244),
    (0x8000_0000_0000, 0x7FFF_FFFF_FFFF, 3, 0xFFFF_FFFF_FFFF),
])
def test_address_rebuild(register_value, offset, offset_length, address):
    words = flat(sync(0, 0, PC, COUNT), run(0, 1, memory=1), base(0, 1, register_value),
                 data(0, 1, 0, 1, offset, offset_length, 0x1234))
    result = probe(words)
    assert records(result, 0) == [(0, 0, 1, address, 0x1234, PC, COUNT)]


def test_update_flag_writes_back():
    words = flat(sync(0, 0, PC, COUNT), base(0, 0, WINDOW), base(0, 1, 0x9000_0000),
                 run(0, 4, memory=0b1111),
                 data(0, 0, 1, 3, 0x0100, 1, 1, update=1),
                 data(0, 0, 1, 3, 0x0008, 1, 2, update=0),
                 data(0, 0, 1, 3, 0xFFF8, 1, 3, update=0),
                 data(0, 1, 1, 3, 0x0004, 1, 4, update=0))
    result = probe(words)
    assert [r[3] for r in records(result, 0)] == [WINDOW + 0x100, WINDOW + 0x108, WINDOW + 0xF8,
                                                  0x9000_0004]


def test_update_flag_on_48_bit_offset():
    words = flat(sync(0, 0, PC, COUNT), base(0, 3, 0x10), run(0, 2, memory=0b11),
                 data(0, 3, 0, 2, 0xFFFF_FFFF_FFF0, 3, 7, update=1),
                 data(0, 3, 0, 2, 0x0001_0000, 2, 8))
    result = probe(words)
    assert [r[3] for r in records(result, 0)] == [0x0000_0000_0000, 0x0000_0001_0000]


def test_invalid_base_after_sync():
    words = flat(sync(0, 0, PC, COUNT), base(0, 0, WINDOW), run(0, 1, memory=1),
                 data(0, 0, 1, 2, 0x10, 1, 0x11),
                 sync(0, 0, PC2, COUNT2), run(0, 2, memory=0b11),
                 data(0, 0, 1, 2, 0x10, 1, 0x22),
                 base(0, 0, 0x9000_0000),
                 data(0, 0, 1, 2, 0x20, 1, 0x33))
    result = probe(words)
    assert records(result, 0) == [(0, 1, 2, WINDOW + 0x10, 0x11, PC, COUNT),
                                  (0, 1, 2, 0x9000_0020, 0x33, PC2 + 4, COUNT2 + 1)]
    assert result.hart_counters(0) == counters(paired=2, reported=3, positions_dropped=1,
                                               invalid_base=1, syncs=2)


def test_invalid_base_other_register():
    words = flat(sync(0, 0, PC, COUNT), base(0, 0, WINDOW), run(0, 2, memory=0b11),
                 data(0, 3, 1, 2, 0x10, 1, 0x11), data(0, 0, 1, 2, 0x10, 1, 0x22))
    result = probe(words)
    assert records(result, 0) == [(0, 1, 2, WINDOW + 0x10, 0x22, PC + 4, COUNT + 1)]
    assert result.hart_counters(0) == counters(paired=1, reported=2, positions_dropped=1,
                                               invalid_base=1, syncs=1)


def test_base_updated_by_orphan():
    words = flat(sync(0, 0, PC, COUNT), base(0, 1, WINDOW),
                 data(0, 1, 0, 0, 0x40, 1, 0x5A, update=1),
                 run(0, 1, memory=1), data(0, 1, 0, 0, 0x0, 1, 0x5B))
    result = probe(words)
    assert records(result, 0) == [(0, 0, 0, WINDOW + 0x40, 0x5B, PC, COUNT)]
    assert result.hart_counters(0) == counters(paired=1, reported=1, orphan=1, syncs=1)


def test_base_updated_by_owed_drop():
    words = flat(sync(0, 1, PC, COUNT), base(0, 0, WINDOW),
                 data(0, 0, 1, 0, 0x100, 1, 0x5A, update=1),
                 run(0, 1, memory=1), data(0, 0, 1, 0, 0x0, 1, 0x5B))
    result = probe(words)
    assert records(result, 0) == [(0, 1, 0, WINDOW + 0x100, 0x5B, PC, COUNT)]
    assert result.hart_counters(0) == counters(paired=1, reported=1, data_dropped=1, syncs=1)


# INSTRUCTION POSITIONS


def test_run_arithmetic_mixed_lengths():
    start = 0x0000_4000_0000
    words = flat(sync(0, 0, start, 100),
                 run(0, 16, memory=0x8001, lengths=0x5555),
                 run(0, 1, memory=1),
                 run(0, 3, memory=0b100, lengths=0b000),
                 run(0, 2, memory=0b10),
                 run(0, 5),
                 run(0, 2, lengths=0b01),
                 run(0, 1, memory=1, lengths=0),
                 base(0, 0, WINDOW),
                 *[data(0, 0, 0, 3, 8 * n, 1, n) for n in range(6)])
    result = probe(words)
    assert [(r[5], r[6]) for r in records(result, 0)] == [
        (start, 100),
        (start + 0x2E, 115),
        (start + 0x30, 116),
        (start + 0x38, 119),
        (start + 0x3E, 121),
        (start + 0x42 + 20 + 6, 129),
    ]
    assert result.hart_counters(0) == counters(paired=6, reported=6, syncs=1)


def test_mask_bits_above_count_ignored():
    words = flat(sync(0, 0, PC, COUNT), run(0, 2, memory=0b1110, lengths=0b1101),
                 run(0, 1, memory=1), base(0, 0, WINDOW),
                 data(0, 0, 0, 0, 1, 1, 1), data(0, 0, 0, 0, 2, 1, 2))
    result = probe(words)
    assert [(r[5], r[6]) for r in records(result, 0)] == [(PC + 4, COUNT + 1), (PC + 6, COUNT + 2)]
    assert result.hart_counters(0) == counters(paired=2, reported=2, syncs=1)


def test_position_wraps():
    words = flat(sync(0, 0, 0xFFFF_FFFF_FFFC, 0xFFFF_FFFE), run(0, 4, memory=0b1010),
                 base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 1), data(0, 0, 0, 0, 2, 1, 2))
    result = probe(words)
    assert [(r[5], r[6]) for r in records(result, 0)] == [(0x0, 0xFFFF_FFFF), (0x8, 0x1)]


def test_jump_forms():
    words = flat(sync(0, 0, 0x0000_1234_5678, 7),
                 jump(0, 0, 0xABCC), run(0, 1, memory=1),
                 jump(0, 1, 0x9999_0010), run(0, 1, memory=1),
                 jump(0, 2, 0x7777_0000_0020), run(0, 1, memory=1),
                 jump(0, 0, 0x1000), run(0, 1, memory=1),
                 jump(0, 1, 0x2222_3330), run(0, 1, memory=1),
                 run(0, 1, memory=1),
                 base(0, 0, WINDOW),
                 *[data(0, 0, 0, 0, n, 1, n) for n in range(6)])
    result = probe(words)
    assert [(r[5], r[6]) for r in records(result, 0)] == [
        (0x0000_1234_ABCC, 7),
        (0x0000_9999_0010, 8),
        (0x7777_0000_0020, 9),
        (0x7777_0000_1000, 10),
        (0x7777_2222_3330, 11),
        (0x7777_2222_3334, 12),
    ]
    assert result.hart_counters(0) == counters(paired=6, reported=6, syncs=1)


def test_pairing_in_order_with_interleaved_harts():
    hart0 = [sync(0, 0, PC, COUNT), run(0, 4, memory=0b1011, lengths=0b1111), run(0, 1, memory=1),
             base(0, 0, WINDOW)] + [data(0, 0, 1, 3, 8 * n, 1, n + 1) for n in range(4)]
    hart2 = [sync(2, 0, PC2, COUNT2), run(2, 2, memory=0b11), base(2, 1, 0x9000_0000),
             data(2, 1, 0, 1, 2, 1, 0xA), data(2, 1, 0, 1, 4, 1, 0xB)]
    interleaved = []
    for index in range(max(len(hart0), len(hart2))):
        for packets in (hart0, hart2):
            if index < len(packets):
                interleaved.append(packets[index])
    result = probe(flat(*interleaved))
    assert records(result, 0) == [
        (0, 1, 3, WINDOW + 0, 1, PC, COUNT),
        (0, 1, 3, WINDOW + 8, 2, PC + 4, COUNT + 1),
        (0, 1, 3, WINDOW + 16, 3, PC + 12, COUNT + 3),
        (0, 1, 3, WINDOW + 24, 4, PC + 16, COUNT + 4),
    ]
    assert records(result, 2) == [(2, 0, 1, 0x9000_0002, 0xA, PC2, COUNT2),
                                  (2, 0, 1, 0x9000_0004, 0xB, PC2 + 4, COUNT2 + 1)]


def test_data_trails_several_runs():
    words = flat(sync(3, 0, PC, COUNT), run(3, 1, memory=1), jump(3, 0, 0x4000),
                 run(3, 2, memory=0b10, lengths=0b00), base(3, 0, WINDOW),
                 data(3, 0, 0, 0, 1, 1, 1), data(3, 0, 0, 0, 2, 1, 2))
    result = probe(port1=words)
    assert [(r[0], r[5], r[6]) for r in records(result, 7)] == [
        (7, PC, COUNT), (7, (PC & ~0xFFFF) | 0x4002, COUNT + 2)]


# SYNC


def test_sync_owed_count_matches():
    words = flat(sync(0, 0, PC, COUNT), run(0, 2, memory=0b11), sync(0, 2, PC2, COUNT2),
                 base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 1), data(0, 0, 0, 0, 2, 1, 2),
                 run(0, 1, memory=1), data(0, 0, 0, 0, 3, 1, 3))
    result = probe(words)
    assert [(r[4], r[5], r[6]) for r in records(result, 0)] == [
        (1, PC, COUNT), (2, PC + 4, COUNT + 1), (3, PC2, COUNT2)]
    assert result.hart_counters(0) == counters(paired=3, reported=3, syncs=2)


def test_sync_surplus_positions_drop_oldest():
    words = flat(sync(0, 0, PC, COUNT), run(0, 3, memory=0b111), sync(0, 1, PC2, COUNT2),
                 base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 0xA))
    result = probe(words)
    assert records(result, 0) == [(0, 0, 0, WINDOW + 1, 0xA, PC + 8, COUNT + 2)]
    assert result.hart_counters(0) == counters(paired=1, reported=3, positions_dropped=2,
                                               sync_mismatch=1, syncs=2)


def test_sync_surplus_positions_across_runs():
    words = flat(sync(0, 0, PC, COUNT), run(0, 2, memory=0b11), run(0, 2, memory=0b11),
                 sync(0, 1, PC2, COUNT2), base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 0xA),
                 run(0, 1, memory=1), data(0, 0, 0, 0, 2, 1, 0xB))
    result = probe(words)
    assert [(r[4], r[5], r[6]) for r in records(result, 0)] == [
        (0xA, PC + 12, COUNT + 3), (0xB, PC2, COUNT2)]
    assert result.hart_counters(0) == counters(paired=2, reported=5, positions_dropped=3,
                                               sync_mismatch=1, syncs=2)


def test_sync_surplus_data_drop_first():
    words = flat(sync(0, 0, PC, COUNT), run(0, 1, memory=1), sync(0, 3, PC2, COUNT2),
                 base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 1), data(0, 0, 0, 0, 2, 1, 2),
                 data(0, 0, 0, 0, 3, 1, 3), run(0, 1, memory=1), data(0, 0, 0, 0, 4, 1, 4))
    result = probe(words)
    assert [(r[4], r[5], r[6]) for r in records(result, 0)] == [(3, PC, COUNT), (4, PC2, COUNT2)]
    assert result.hart_counters(0) == counters(paired=2, reported=2, data_dropped=2,
                                               sync_mismatch=1, syncs=2)


def test_owed_data_dropped_before_orphan():
    words = flat(sync(0, 2, PC, COUNT), base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 1),
                 data(0, 0, 0, 0, 2, 1, 2), data(0, 0, 0, 0, 3, 1, 3))
    result = probe(words)
    assert records(result, 0) == []
    assert result.hart_counters(0) == counters(data_dropped=2, orphan=1, syncs=1)


def test_orphan_data():
    words = flat(sync(0, 0, PC, COUNT), base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 1),
                 run(0, 1, memory=1), data(0, 0, 0, 0, 2, 1, 2), data(0, 0, 0, 0, 3, 1, 3))
    result = probe(words)
    assert [r[4] for r in records(result, 0)] == [2]
    assert result.hart_counters(0) == counters(paired=1, reported=1, orphan=2, syncs=1)


# OVERFLOW AND DESYNCHRONIZATION


def test_overflow_desynchronizes():
    words = flat(sync(0, 0, PC, COUNT), run(0, 2, memory=0b11), overflow(0, 5, 7),
                 run(0, 1, memory=1), base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 1),
                 sync(0, 1, PC2, COUNT2), base(0, 0, WINDOW), data(0, 0, 0, 0, 9, 1, 9),
                 run(0, 1, memory=1), data(0, 0, 0, 0, 10, 1, 10))
    result = probe(words)
    assert records(result, 0) == [(0, 0, 0, WINDOW + 10, 10, PC2, COUNT2)]
    assert result.hart_counters(0) == counters(
        paired=1, reported=3, positions_dropped=2, data_dropped=1, syncs=2, overflows=1,
        encoder_instruction_drops=5, encoder_data_drops=7, unsynchronized_drops=3, desyncs=1)


def test_overflow_counted_while_desynchronized():
    words = flat(overflow(1, 3, 4), run(1, 1, memory=1), overflow(1, 2047, 65535),
                 sync(1, 0, PC, COUNT), overflow(1, 1, 1), overflow(1, 1, 1))
    result = probe(words)
    assert result.hart_counters(1) == counters(
        overflows=4, encoder_instruction_drops=3 + 2047 + 2, encoder_data_drops=4 + 65535 + 2,
        unsynchronized_drops=1, syncs=1, desyncs=1)


def test_window_holds_256():
    words = flat(sync(0, 0, PC, COUNT), *[run(0, 16, memory=0xFFFF) for _ in range(16)],
                 base(0, 0, WINDOW), *[data(0, 0, 1, 0, n, 1, n & 0xFF) for n in range(256)])
    result = probe(words)
    got = records(result, 0)
    assert len(got) == 256
    assert got[255] == (0, 1, 0, WINDOW + 255, 0xFF, PC + 4 * 255, COUNT + 255)
    assert result.hart_counters(0) == counters(paired=256, reported=256, syncs=1)


def test_window_overflow_above_256():
    words = flat(sync(0, 0, PC, COUNT), *[run(0, 16, memory=0xFFFF) for _ in range(15)],
                 run(0, 15, memory=0x7FFF), run(0, 2, memory=0b11),
                 base(0, 0, WINDOW), data(0, 0, 1, 0, 0, 1, 0),
                 sync(0, 0, PC2, COUNT2), run(0, 1, memory=1), base(0, 0, WINDOW),
                 data(0, 0, 1, 0, 1, 1, 1))
    result = probe(words)
    assert records(result, 0) == [(0, 1, 0, WINDOW + 1, 1, PC2, COUNT2)]
    hart = result.hart_counters(0)
    assert hart[REPORTED] == hart[PAIRED] + hart[POSITIONS_DROPPED]
    assert hart == counters(paired=1, reported=256, positions_dropped=255, window_overflows=1,
                            desyncs=1, unsynchronized_drops=2, syncs=2)


def test_window_counts_owed_data():
    words = flat(sync(0, 256, PC, COUNT), run(0, 1, memory=1))
    result = probe(words)
    assert result.hart_counters(0) == counters(syncs=1, window_overflows=1, desyncs=1)


def test_unsynchronized_at_start():
    words = flat(run(0, 1, memory=1), base(0, 0, WINDOW), jump(0, 0, 0x10),
                 data(0, 0, 0, 0, 1, 1, 1), sync(0, 0, PC, COUNT))
    result = probe(words)
    assert result.hart_counters(0) == counters(unsynchronized_drops=4, syncs=1)


# FRAMING


def test_framing_error():
    body = flat(sync(0, 0, PC, COUNT), run(0, 1, memory=1), base(0, 0, WINDOW),
                data(0, 0, 0, 0, 1, 1, 1))
    words = [IDLE_WORD, 0x0ABCD, IDLE_WORD] + body[:6] + [0x00001, 0x00002, 0x00003] + body[6:]
    result = probe(words)
    assert port_counters(result, 0)[FRAMING] == 4
    assert port_counters(result, 0)[TRUNCATED] == 0
    assert port_counters(result, 0)[PACKETS] == 4
    assert len(records(result, 0)) == 1


def test_truncation_desynchronizes_packet_hart():
    words = flat(sync(0, 0, PC, COUNT), sync(1, 0, PC2, COUNT2), run(0, 1, memory=1),
                 run(1, 1, memory=1), base(1, 0, WINDOW), base(0, 0, WINDOW),
                 data(1, 0, 0, 0, 1, 1, 1)[:2],
                 data(0, 0, 0, 0, 2, 1, 2),
                 data(1, 0, 0, 0, 3, 1, 3),
                 sync(1, 0, PC2, COUNT2), run(1, 1, memory=1), base(1, 0, WINDOW),
                 data(1, 0, 0, 0, 4, 1, 4))
    result = probe(words)
    assert port_counters(result, 0)[TRUNCATED] == 1
    assert port_counters(result, 0)[FRAMING] == 0
    assert records(result, 0) == [(0, 0, 0, WINDOW + 2, 2, PC, COUNT)]
    assert records(result, 1) == [(1, 0, 0, WINDOW + 4, 4, PC2, COUNT2)]
    assert result.hart_counters(0) == counters(paired=1, reported=1, syncs=1)
    assert result.hart_counters(1) == counters(paired=1, reported=2, positions_dropped=1, syncs=2,
                                               desyncs=1, unsynchronized_drops=1)


@pytest.mark.parametrize("bad", [
    [header(RESERVED, 0, 0x123), 0x1111, 0x2222],
    [header(JUMP, 0, 3 << 9), 0x0001, 0x0002, 0x0003, 0x0004],
    [header(DATA, 0, 1 << 8 | 2 << 6), 0x0000, 0x1234, 0x5678],
])
def test_bad_header_skipped_to_next_ctl(bad):
    words = flat(sync(0, 0, PC, COUNT), run(0, 1, memory=1), bad, base(0, 0, WINDOW), bad,
                 data(0, 0, 0, 0, 1, 1, 1))
    result = probe(words)
    counts = port_counters(result, 0)
    assert counts[BAD_HEADERS] == 2
    assert counts[FRAMING] == 0
    assert counts[TRUNCATED] == 0
    assert counts[PACKETS] == 4
    assert records(result, 0) == [(0, 0, 0, WINDOW + 1, 1, PC, COUNT)]
    assert result.hart_counters(0) == counters(paired=1, reported=1, syncs=1)


def test_packets_decoded_excludes_idles_and_errors():
    words = flat([IDLE_WORD] * 5, sync(0, 0, PC, COUNT), [IDLE_WORD], [header(RESERVED, 1, 0)],
                 [0x00005], run(0, 1, memory=1), data(0, 0, 0, 0, 1, 1, 1)[:2], overflow(2, 1, 1),
                 jump(3, 2, 0x1234_5678_9ABC), [IDLE_WORD] * 2)
    result = probe(words)
    counts = port_counters(result, 0)
    assert counts[PACKETS] == 4
    assert counts[BAD_HEADERS] == 1
    assert counts[TRUNCATED] == 1
    assert counts[FRAMING] == 0


# PORT STOPS


def stop_stream():
    before = flat(sync(0, 0, PC, COUNT), sync(1, 0, PC2, COUNT2), run(0, 1, memory=1),
                  base(0, 0, WINDOW), data(0, 0, 1, 1, 0x10, 1, 0x1111))
    after = flat([IDLE_WORD] * 3, run(0, 1, memory=1), sync(0, 0, PC2, COUNT2), run(0, 1, memory=1),
                 base(0, 0, WINDOW), data(0, 0, 1, 1, 0x20, 1, 0x2222))
    return before, after


def test_stop_delivers_tail_then_desynchronizes():
    before, after = stop_stream()
    result = probe(before + after, stops0=[(len(before), 1000)])
    assert records(result, 0) == [(0, 1, 1, WINDOW + 0x10, 0x1111, PC, COUNT),
                                  (0, 1, 1, WINDOW + 0x20, 0x2222, PC2, COUNT2)]
    assert result.hart_counters(0) == counters(paired=2, reported=2, syncs=2, desyncs=1,
                                               unsynchronized_drops=1)
    assert result.hart_counters(1) == counters(syncs=1, desyncs=1)
    assert result.hart_counters(2) == counters()
    assert result.hart_counters(3) == counters()
    counts = port_counters(result, 0)
    assert counts[STOPS] == 1
    assert counts[TRUNCATED] == 0
    assert counts[FRAMING] == 0
    assert port_counters(result, 1)[STOPS] == 0


def test_stop_one_halfword_early_truncates():
    before, after = stop_stream()
    words = before[:-1] + after
    result = probe(words, stops0=[(len(before) - 1, 5000)])
    assert records(result, 0) == [(0, 1, 1, WINDOW + 0x20, 0x2222, PC2, COUNT2)]
    assert result.hart_counters(0) == counters(paired=1, reported=2, positions_dropped=1, syncs=2,
                                               desyncs=1, unsynchronized_drops=1)
    counts = port_counters(result, 0)
    assert counts[TRUNCATED] == 1
    assert counts[STOPS] == 1


def test_stop_on_port_b_leaves_port_a():
    before, after = stop_stream()
    result = probe(before + after, before + after, stops1=[(len(before), 2000)])
    assert result.hart_counters(0) == counters(paired=2, reported=3, positions_dropped=1,
                                               sync_mismatch=1, syncs=2)
    assert result.hart_counters(4) == counters(paired=2, reported=2, syncs=2, desyncs=1,
                                               unsynchronized_drops=1)
    assert result.hart_counters(5) == counters(syncs=1, desyncs=1)


def test_two_stops_count_one_desync():
    before, after = stop_stream()
    words = before + [IDLE_WORD] * 4 + after
    result = probe(words, stops0=[(len(before), 1000), (len(before) + 2, 1000)])
    assert port_counters(result, 0)[STOPS] == 2
    assert result.hart_counters(0)[DESYNCS] == 1
    assert result.hart_counters(1)[DESYNCS] == 1


def test_short_pause_is_not_a_stop():
    before, after = stop_stream()
    result = probe(before + after, stops0=[(len(before), 400)])
    assert port_counters(result, 0)[STOPS] == 0
    assert result.hart_counters(0) == counters(paired=2, reported=3, positions_dropped=1,
                                               sync_mismatch=1, syncs=2)
    assert result.hart_counters(1) == counters(syncs=1)
    assert len(records(result, 0)) == 2


def test_pause_above_600ns_is_a_stop_or_refused():
    before, after = stop_stream()
    try:
        result = probe(before + after, stops0=[(len(before), 800)])
    except ValueError:
        return
    assert port_counters(result, 0)[STOPS] == 1


def test_sync_surplus_counts_owed_data_as_oldest():
    words = flat(sync(0, 0, PC, COUNT), run(0, 1, memory=1), sync(0, 3, PC2, COUNT2),
                 sync(0, 1, PC2, COUNT2), base(0, 0, WINDOW), data(0, 0, 0, 0, 1, 1, 1))
    result = probe(words)
    assert [(r[4], r[5], r[6]) for r in records(result, 0)] == [(1, PC, COUNT)]
    assert result.hart_counters(0) == counters(paired=1, reported=1, sync_mismatch=2, syncs=3)


# RESERVED BITS


def test_reserved_bits_ignored():
    clean = flat(sync(1, 2, PC, COUNT), run(1, 2, memory=0b11), jump(1, 0, 0x3000),
                 base(1, 0, WINDOW), *[data(1, 0, 1, 2, 0x10 * n, 1, n) for n in range(1, 5)],
                 run(1, 1, memory=1), data(1, 0, 1, 2, 0x50, 1, 5))
    headers = {0: 3 << 9, 6: 0x1F, 8: 0x1FF, 10: 0x1FF, 14: 0x7, 22: 0x7, 30: 0x1F}
    noisy = list(clean)
    for index, bits in headers.items():
        assert noisy[index] & CTL and not noisy[index] & bits
        noisy[index] |= bits
    noisy = [CTL | 0x7FF] + noisy
    first, second = probe(clean), probe(noisy)
    assert [(r[4], r[5]) for r in records(first, 1)] == [
        (3, PC), (4, PC + 4), (5, (PC & ~0xFFFF) | 0x3000)]
    assert records(first, 1) == records(second, 1)
    assert first.hart_counters(1) == second.hart_counters(1)
    assert port_counters(second, 0)[FRAMING:TRUNCATED + 2] == [0, 0, 0]
