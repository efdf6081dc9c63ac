from pathlib import Path

from model.encoder import PortStream
from model.reconstruct import reconstruct

ROOT = Path(__file__).resolve().parents[2]
CTL = 1 << 16
IDLE, RUN, JUMP, DATA, BASE, SYNC, OVERFLOW, RESERVED = range(8)
IDLE_WORD = CTL
MASK48 = (1 << 48) - 1
MASK32 = (1 << 32) - 1

# HART COUNTER OFFSETS
PAIRED = 0
REPORTED = 1
POSITIONS_DROPPED = 2
DATA_DROPPED = 3
ORPHAN = 4
INVALID_BASE = 5
SYNCS = 6
SYNC_MISMATCH = 7
OVERFLOWS = 8
ENCODER_INSTRUCTION_DROPS = 9
ENCODER_DATA_DROPS = 10
WINDOW_OVERFLOWS = 11
UNSYNCHRONIZED_DROPS = 12
DESYNCS = 13
HART_COUNTERS = 14

# PORT COUNTER OFFSETS
FRAMING = 1
TRUNCATED = 2
BAD_HEADERS = 3
STOPS = 5
PACKETS = 7

# HAND BUILDERS


def header(kind, hart, info):
    return CTL | kind << 13 | hart << 11 | info


def halves(value, count):
    return [(value >> (16 * i)) & 0xFFFF for i in range(count)]


def sync(hart, owed, pc, icount):
    return [header(SYNC, hart, owed)] + halves(pc, 3) + halves(icount, 2)


def run(hart, count, memory=None, lengths=None):
    info = (count - 1) << 7 | (memory is not None) << 6 | (lengths is not None) << 5
    words = [header(RUN, hart, info)]
    if memory is not None:
        words.append(memory)
    if lengths is not None:
        words.append(lengths)
    return words


def jump(hart, form, target):
    return [header(JUMP, hart, form << 9)] + halves(target, form + 1)


def base(hart, register, address):
    return [header(BASE, hart, register << 9)] + halves(address, 3)


def data(hart, register, store, size, offset, offset_length, value, update=0):
    info = register << 9 | store << 8 | size << 6 | update << 5 | offset_length << 3
    value_length = (1, 1, 2, 4)[size]
    return ([header(DATA, hart, info)] + halves(offset, offset_length)
            + halves(value, value_length))


def overflow(hart, instructions, dropped):
    return [header(OVERFLOW, hart, instructions), dropped]


def spec_length(word):
    """Packet length from the header alone, per the packet type table."""
    kind = (word >> 13) & 7
    info = word & 0x7FF
    if kind == IDLE:
        return 1
    if kind == RUN:
        return 1 + (info >> 6 & 1) + (info >> 5 & 1)
    if kind == JUMP:
        form = info >> 9 & 3
        return None if form == 3 else 2 + form
    if kind == DATA:
        offset_length = info >> 3 & 3
        return None if offset_length == 0 else 1 + offset_length + (1, 1, 2, 4)[info >> 6 & 3]
    return {BASE: 4, SYNC: 6, OVERFLOW: 2}.get(kind)


def parse_clean(halfwords):
    """Split a well-formed stream into (position, kind, hart, words), failing on any breach."""
    packets = []
    position = 0
    while position < len(halfwords):
        word = halfwords[position]
        assert word & CTL, f"halfword {position} ({word:05x}) has CTL low where a header is expected"
        length = spec_length(word & 0xFFFF)
        assert length is not None, f"halfword {position} ({word:05x}) is a bad header"
        words = halfwords[position:position + length]
        assert len(words) == length, f"packet at {position} is cut by the end of the stream"
        for offset, other in enumerate(words[1:], 1):
            assert not other & CTL, f"CTL high inside the packet at {position} (+{offset})"
        packets.append((position, (word >> 13) & 7, (word >> 11) & 3, [w & 0xFFFF for w in words]))
        position += length
    return packets


# RECONSTRUCTION


def probe(port0=(), port1=(), stops0=(), stops1=()):
    streams = []
    for port, words, stops in ((0, port0, stops0), (1, port1, stops1)):
        stream = PortStream(port, 10000, 2500 * port)
        stream.halfwords = [int(w) for w in words]
        stream.stops = list(stops)
        stream.traffic_start = 0
        stream.traffic_end = len(stream.halfwords)
        streams.append(stream)
    return reconstruct(streams)


HART_COUNTER_OFFSETS = {
    "paired": PAIRED, "reported": REPORTED, "positions_dropped": POSITIONS_DROPPED,
    "data_dropped": DATA_DROPPED, "orphan": ORPHAN, "invalid_base": INVALID_BASE, "syncs": SYNCS,
    "sync_mismatch": SYNC_MISMATCH, "overflows": OVERFLOWS,
    "encoder_instruction_drops": ENCODER_INSTRUCTION_DROPS, "encoder_data_drops": ENCODER_DATA_DROPS,
    "window_overflows": WINDOW_OVERFLOWS, "unsynchronized_drops": UNSYNCHRONIZED_DROPS,
    "desyncs": DESYNCS,
}


def counters(**values):
    """Expected hart counter vector, every counter not named being zero."""
    result = [0] * HART_COUNTERS
    for name, value in values.items():
        result[HART_COUNTER_OFFSETS[name]] = value
    return result


def flat(*packets):
    return [word for packet in packets for word in packet]


def record_tuple(record):
    return (record.hart, record.store, record.size, record.address, record.value, record.pc, record.icount)
