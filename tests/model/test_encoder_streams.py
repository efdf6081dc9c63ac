from collections import deque

import pytest

from model.encoder import encode_case
from model.generate import model_case
from model.reconstruct import reconstruct
from model.workload import HartProgram, build_case, load_case

from packets import (BASE, DATA, IDLE, JUMP, MASK32, MASK48, OVERFLOW, OVERFLOWS, ROOT, RUN, SYNC,
                     parse_clean, record_tuple)

RATE_WINDOW_NS = 64 * 20


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def join(words):
    return sum(word << (16 * i) for i, word in enumerate(words))


class Hart:
    def __init__(self):
        self.packets = 0
        self.synced = False
        self.pc = None
        self.icount = None
        self.bases = [None] * 4
        self.positions = deque()
        self.since_sync = 0
        self.overflowed = False
        self.expect_sync = True
        self.starts = []
        self.length = 0
        self.records = []
        self.most_outstanding = 0
        self.syncs = 0
        self.overflows = 0


def follow(stream, period_ps, gap=0):
    """Decode one clean port stream per the packet format and check the encoder guarantees."""
    harts = [Hart() for _ in range(4)]
    for position, kind, local, words in parse_clean(stream.halfwords):
        if kind == IDLE:
            assert words == [0], f"port {stream.port} halfword {position}: IDLE with bits set"
            continue
        hart = harts[local]
        where = f"port {stream.port} hart {local} halfword {position}"
        if hart.starts:
            assert position >= hart.starts[-1] + hart.length + gap, f"{where}: packet inside the gap"
        hart.length = len(words)
        hart.starts.append(position)
        hart.packets += 1
        hart.since_sync += 1
        info = words[0] & 0x7FF
        reserved = {RUN: 0x1F, JUMP: 0x1FF, DATA: 0x7, BASE: 0x1FF, SYNC: 0x600}.get(kind, 0)
        assert not info & reserved, f"{where}: reserved header bits set ({words[0]:04x})"
        if hart.expect_sync:
            assert kind == SYNC, f"{where}: packet type {kind} where a SYNC is owed"
        if kind == SYNC:
            owed = info & 0x1FF
            assert owed == len(hart.positions), f"{where}: SYNC owes {owed}, {len(hart.positions)} outstanding"
            pc, icount = join(words[1:4]), join(words[4:6])
            if hart.synced and not hart.overflowed:
                assert (pc, icount) == (hart.pc, hart.icount), f"{where}: SYNC position differs"
            hart.pc, hart.icount = pc, icount
            hart.bases = [None] * 4
            hart.synced = True
            hart.overflowed = False
            hart.expect_sync = False
            hart.since_sync = 0
            hart.syncs += 1
        elif kind == OVERFLOW:
            hart.overflowed = True
            hart.expect_sync = True
            hart.overflows += 1
        elif kind == RUN:
            count = (info >> 7 & 15) + 1
            rest = list(words[1:])
            memory = rest.pop(0) if info >> 6 & 1 else 0
            lengths = rest.pop(0) if info >> 5 & 1 else 0xFFFF
            assert memory >> count == 0 and (info >> 5 & 1 == 0 or lengths >> count == 0), \
                f"{where}: mask bits above count are not zero"
            for i in range(count):
                if memory >> i & 1:
                    hart.positions.append((hart.pc, hart.icount))
                hart.pc = (hart.pc + (4 if lengths >> i & 1 else 2)) & MASK48
                hart.icount = (hart.icount + 1) & MASK32
            hart.most_outstanding = max(hart.most_outstanding, len(hart.positions))
            assert len(hart.positions) <= 256, f"{where}: {len(hart.positions)} outstanding"
        elif kind == JUMP:
            form = info >> 9 & 3
            bits = 16 * (form + 1)
            target = (hart.pc & ~((1 << bits) - 1) & MASK48) | join(words[1:])
            if form >= 1:
                assert target >> 16 != hart.pc >> 16, f"{where}: JUMP form {form} where form 0 fits"
            if form == 2:
                assert target >> 32 != hart.pc >> 32, f"{where}: JUMP form 2 where form 1 fits"
            hart.pc = target
        elif kind == BASE:
            hart.bases[info >> 9 & 3] = join(words[1:4])
        elif kind == DATA:
            register, store, size = info >> 9 & 3, info >> 8 & 1, info >> 6 & 3
            update, offset_length = info >> 5 & 1, info >> 3 & 3
            assert hart.bases[register] is not None, f"{where}: DATA on an invalid base"
            assert hart.positions, f"{where}: DATA with nothing outstanding"
            offset = signed(join(words[1:1 + offset_length]), 16 * offset_length)
            address = (hart.bases[register] + offset) & MASK48
            if update:
                hart.bases[register] = address
            value_words = words[1 + offset_length:]
            if size == 0:
                assert value_words[0] >> 8 == 0, f"{where}: byte value with bits 15:8 set"
            value = join(value_words)
            pc, icount = hart.positions.popleft()
            hart.records.append((4 * stream.port + local, store, size, address, value, pc, icount))
        else:
            raise AssertionError(f"{where}: packet type {kind}")
        assert hart.since_sync <= 4096, f"{where}: more than 4,096 packets since the last SYNC"

    edges = -(-RATE_WINDOW_NS * 1000 // period_ps)
    for local, hart in enumerate(harts):
        for first, later in zip(hart.starts, hart.starts[64:]):
            assert later - first >= edges, \
                f"port {stream.port} hart {local}: 65 packets within {later - first} edges"
    return harts


def small_case(**overrides):
    raw = {"name": "encoder_small", "seed": 7, "lead_in_ns": 2000, "tail_ns": 200,
           "hart_defaults": {"packets": 80, "gap": [0, 3], "sync_interval": 50}}
    raw.update(overrides)
    return build_case(raw)


def check_case(case, exact=True, gap=0):
    streams, encoders = encode_case(case)
    probe = reconstruct(streams)
    harts = []
    for stream in streams:
        harts += follow(stream, stream.period_ps, gap)
    for number, hart in enumerate(harts):
        assert hart.syncs >= 1
        sent = [(op.hart, op.store, op.size, op.address, op.value, op.pc, op.icount)
                for op in encoders[number].sent_data]
        assert hart.records == sent, f"hart {number}: decoded DATA differ from the encoder's operations"
        assert not hart.positions, f"hart {number}: {len(hart.positions)} operations never got DATA"
        model = [record_tuple(r) for r in probe.records[number]]
        if exact:
            assert model == hart.records, f"hart {number}: reconstruction differs from the decoded DATA"
        else:
            iterator = iter(hart.records)
            assert all(any(r == o for o in iterator) for r in model)
    return streams, encoders, probe, harts


def test_small_case_decodes_to_program():
    streams, _, probe, harts = check_case(small_case(), gap=0)
    assert sum(len(h.records) for h in harts) > 100
    assert all(h.packets > 80 for h in harts)
    for port in range(2):
        assert probe.port_counters(port)[1:4] == [0, 0, 0]


def test_gap_between_packets_of_a_hart():
    case = small_case(hart_defaults={"packets": 60, "gap": [7, 9], "sync_interval": 50})
    streams, _, probe, harts = check_case(case, gap=7)
    assert sum(len(h.records) for h in harts) > 100
    assert all(h.packets > 80 for h in harts)
    for port in range(2):
        assert probe.port_counters(port)[1:4] == [0, 0, 0]


def test_first_packet_is_sync_with_nothing_owed():
    streams, _, _, _ = check_case(small_case())
    for stream in streams:
        seen = set()
        for _, kind, local, words in parse_clean(stream.halfwords):
            if kind != IDLE and local not in seen:
                seen.add(local)
                assert kind == SYNC and words[0] & 0x1FF == 0
        assert seen == {0, 1, 2, 3}


def test_sync_at_least_every_4096_packets():
    case = small_case(harts={"2": {"packets": 4400, "sync_interval": 100000, "gap": [0, 0],
                                   "mem_fraction": 0.1}},
                      hart_defaults={"packets": 5, "gap": [0, 3]})
    _, _, _, harts = check_case(case)
    assert harts[2].packets > 4200
    assert harts[2].syncs >= 2


def test_outstanding_limit_gives_overflow_then_sync():
    case = small_case(harts={"1": {"packets": 400, "mem_fraction": 0.7, "outstanding": [[0, 400]]},
                             "6": {"packets": 300, "mem_fraction": 0.5, "outstanding": [[0, 260]]}})
    streams, encoders, probe, harts = check_case(case, exact=False)
    assert harts[1].overflows >= 1 and harts[6].overflows >= 1
    assert 240 < harts[1].most_outstanding <= 256
    assert probe.hart_counters(1)[OVERFLOWS] == harts[1].overflows
    assert probe.hart_counters(6)[OVERFLOWS] == harts[6].overflows


@pytest.mark.parametrize("name", ["basic", "bank_conflict", "same_word_back_to_back",
                                  "worst_mix_full_rate", "drifting_ports"])
def test_project_cases_decode_to_program(name):
    case = load_case(ROOT / "tests" / "cases" / f"{name}.json")
    check_case(case)


def test_encoder_overflow_case():
    case = load_case(ROOT / "tests" / "cases" / "encoder_overflow.json")
    _, _, probe, harts = check_case(case, exact=False)
    assert max(h.most_outstanding for h in harts) == 256
    assert sum(probe.hart_counters(h)[OVERFLOWS] for h in range(8)) == sum(h.overflows for h in harts)


def test_pause_between_limits_refused():
    case = load_case(ROOT / "tests" / "cases" / "basic.json")
    case.stops = [{"port": 0, "at_ns": 90000, "stop_ns": 700, "offset": 0}]
    with pytest.raises(ValueError):
        model_case(case)


def test_rate_limit_of_a_lone_hart():
    case = small_case(hart_defaults={"packets": 0},
                      harts={"1": {"packets": 600, "gap": [0, 0], "mem_fraction": 0.0,
                                   "compressed_fraction": 0.0, "jump_fraction": 0.0,
                                   "sync_interval": 4000}})
    streams, _, _, harts = check_case(case)
    starts = harts[1].starts
    assert len(starts) > 600
    spans = [later - first for first, later in zip(starts, starts[64:])]
    assert min(spans) == RATE_WINDOW_NS * 1000 // streams[0].period_ps


@pytest.mark.parametrize("pattern", ["sequential", "strided", "random", "same_word"])
def test_unaligned_accesses_cross_word_and_granule(pattern):
    case = small_case(hart_defaults={"pattern": pattern, "unaligned_fraction": 1.0,
                                     "outside_fraction": 0.0, "mem_fraction": 1.0,
                                     "sizes": [0, 0.5, 0, 0.5], "stride": 256,
                                     "shared_words": ["0x80010000", "0x80010100"]})
    program = HartProgram(0, case.harts[0], case.seed)
    accesses = [i.op for _ in range(40) for i in program.step().instructions if i.op]
    assert len(accesses) > 100
    straight = [(hex(op.address), 1 << op.size) for op in accesses
                if (op.address & 15) + (1 << op.size) <= 16 or (op.address & 7) + (1 << op.size) <= 8]
    assert not straight, f"{len(straight)} of {len(accesses)} accesses cross no boundary: {straight[:4]}"
