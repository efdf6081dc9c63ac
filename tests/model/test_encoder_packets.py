import pytest

from model import encoder

from packets import CTL, parse_clean, spec_length

# PACKET LAYOUT


def test_idle_halfword():
    assert encoder.IDLE_HALFWORD == 0x10000


def test_header_fields():
    assert encoder.header(5, 2, 0x100) == 0x1B100
    assert encoder.header(3, 3, 0x7FF) == 0x17FFF
    assert encoder.header(1, 0, 0) == 0x12000


def test_sync_layout():
    words = encoder.sync_packet(2, 256, 0x1234_5678_9ABC, 0xDEAD_BEEF)
    assert words == [0x1B100, 0x9ABC, 0x5678, 0x1234, 0xBEEF, 0xDEAD]


def test_sync_owed_zero():
    assert encoder.sync_packet(0, 0, 0, 0) == [0x1A000, 0, 0, 0, 0, 0]


def test_run_with_both_masks():
    assert encoder.run_packet(1, [4, 2, 4], 0b010) == [0x12960, 0x0002, 0x0005]


def test_run_of_sixteen_without_masks():
    assert encoder.run_packet(0, [4] * 16, 0) == [0x12780]


def test_run_length_mask_only():
    assert encoder.run_packet(3, [2, 2], 0) == [0x138A0, 0x0000]


def test_run_all_four_byte_memory():
    words = encoder.run_packet(0, [4, 4], 0b11)
    info = words[0] & 0x7FF
    assert words[0] >> 11 == (CTL | 1 << 13) >> 11
    assert info >> 7 == 1
    assert info >> 6 & 1 and words[1] == 0b11
    # a length mask is optional here, but when sent it must say 4 bytes
    if info >> 5 & 1:
        assert words[2] & 3 == 3
        assert len(words) == 3
    else:
        assert len(words) == 2


@pytest.mark.parametrize("form, hart, target, expected", [
    (0, 2, 0xABCD, [0x15000, 0xABCD]),
    (1, 1, 0x0000_9999_0010, [0x14A00, 0x0010, 0x9999]),
    (2, 3, 0x7777_0000_0010, [0x15C00, 0x0010, 0x0000, 0x7777]),
])
def test_jump_layout(form, hart, target, expected):
    assert encoder.jump_packet(hart, form, target) == expected


@pytest.mark.parametrize("pc, target, form", [
    (0x1234_5678_9ABC, 0x1234_5678_0000, 0),
    (0x1234_5678_9ABC, 0x1234_5678_FFFE, 0),
    (0x1234_5678_9ABC, 0x1234_0000_0000, 1),
    (0x1234_5678_9ABC, 0x1234_FFFF_9ABC, 1),
    (0x1234_5678_9ABC, 0x0000_5678_9ABC, 2),
    (0x0000_0000_0000, 0x0001_0000_0000, 2),
])
def test_jump_shortest_form(pc, target, form):
    assert encoder.jump_form(pc, target) == form


@pytest.mark.parametrize("arguments, expected", [
    ((1, 2, 1, 2, 0, -16, 1, 0xDEADBEEF), [0x16D88, 0xFFF0, 0xBEEF, 0xDEAD]),
    ((0, 3, 0, 3, 1, -2, 3, 0x0123_4567_89AB_CDEF),
     [0x166F8, 0xFFFE, 0xFFFF, 0xFFFF, 0xCDEF, 0x89AB, 0x4567, 0x0123]),
    ((2, 0, 1, 0, 0, 0x1234, 1, 0xAB), [0x17108, 0x1234, 0x00AB]),
    ((3, 1, 0, 1, 1, 0x7FFF_0000, 2, 0xBEEF), [0x17A70, 0x0000, 0x7FFF, 0xBEEF]),
])
def test_data_layout(arguments, expected):
    assert encoder.data_packet(*arguments) == expected


@pytest.mark.parametrize("size", range(4))
@pytest.mark.parametrize("offset_length", (1, 2, 3))
def test_data_lengths(size, offset_length):
    words = encoder.data_packet(0, 0, 1, size, 0, 0x55, offset_length, (1 << (8 << size)) - 1)
    assert len(words) == 1 + offset_length + (1, 1, 2, 4)[size]
    assert 3 <= len(words) <= 8
    assert spec_length(words[0] & 0xFFFF) == len(words)


def test_byte_value_upper_bits_zero():
    words = encoder.data_packet(0, 0, 1, 0, 0, 0, 1, 0xAB)
    assert words[-1] == 0x00AB


def test_base_layout():
    assert encoder.base_packet(1, 3, 0x0000_8000_1000) == [0x18E00, 0x1000, 0x8000, 0x0000]


def test_overflow_layout():
    assert encoder.overflow_packet(2, 5, 7) == [0x1D005, 0x0007]


def test_overflow_saturates():
    assert encoder.overflow_packet(0, 5000, 70000) == [0x1C7FF, 0xFFFF]
    assert encoder.overflow_packet(0, 2047, 65535) == [0x1C7FF, 0xFFFF]
    assert encoder.overflow_packet(0, 2046, 65534) == [0x1C7FE, 0xFFFE]


@pytest.mark.parametrize("offset, length", [
    (0, 1), (32767, 1), (-32768, 1), (32768, 2), (-32769, 2),
    ((1 << 31) - 1, 2), (-(1 << 31), 2), (1 << 31, 3), (-(1 << 31) - 1, 3), (-(1 << 47), 3),
])
def test_shortest_offset_length(offset, length):
    assert encoder.offset_length_for(offset) == length


# CTL RULE AND LENGTHS


def every_builder_packet():
    yield encoder.run_packet(0, [4], 0)
    yield encoder.run_packet(0, [2, 4], 0)
    yield encoder.run_packet(0, [2, 4], 1)
    yield encoder.jump_packet(1, 0, 0x1234)
    yield encoder.jump_packet(1, 1, 0x1234_5678)
    yield encoder.jump_packet(1, 2, 0x1234_5678_9ABC)
    for size in range(4):
        for offset_length in (1, 2, 3):
            yield encoder.data_packet(2, 1, 0, size, 0, -1, offset_length, 0)
    yield encoder.base_packet(3, 0, 0xFFFF_FFFF_FFFF)
    yield encoder.sync_packet(3, 256, 0xFFFF_FFFF_FFFF, 0xFFFF_FFFF)
    yield encoder.overflow_packet(3, 2047, 65535)


def test_ctl_only_on_header():
    for words in every_builder_packet():
        assert words[0] & CTL
        assert all(not word & CTL and 0 <= word <= 0xFFFF for word in words[1:])


def test_every_length_from_header():
    lengths = set()
    stream = []
    for words in every_builder_packet():
        assert spec_length(words[0] & 0xFFFF) == len(words)
        lengths.add(len(words))
        stream += words
    stream.append(encoder.IDLE_HALFWORD)
    lengths.add(1)
    assert lengths == set(range(1, 9))
    assert len(parse_clean(stream)) == len(list(every_builder_packet())) + 1
