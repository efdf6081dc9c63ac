import re
from pathlib import Path

import pytest

from model import flash


def reference_words(seed, count):
    state = seed or 0x12345678
    words = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        words.append(state)
    return words


@pytest.mark.parametrize("seed", [0, 1, 0xDEADBEEF, 0xFFFFFFFF])
def test_page_words_follow_the_testbench_generator(seed):
    assert flash.xorshift_words([seed])[0].tolist() == reference_words(seed, 64)
    page = flash.seeded_page(seed, 200)
    assert page[:4] == reference_words(seed, 1)[0].to_bytes(4, "little")
    assert page[200:] == b"\xff" * 56


def test_first_word_of_seed_one():
    assert reference_words(1, 1) == [0x00042021]


@pytest.mark.parametrize("step, verdict", [
    ({"op": "program", "address": 0x3FFF00}, None),
    ({"op": "program", "address": 0x400000}, "refused"),
    ({"op": "program", "address": 0xFFFF00}, "refused"),
    ({"op": "program", "address": 0x000180}, "misaligned"),
    ({"op": "program", "address": 0x3FFF80}, "refused"),
    ({"op": "erase", "address": 0x3FF000}, None),
    ({"op": "erase", "address": 0x3FE800}, "misaligned"),
    ({"op": "erase", "address": 0xFFF000}, "refused"),
    ({"op": "read", "address": 0xFFFFFC, "count": 2}, None),
    ({"op": "read", "address": 0x000002, "count": 1}, "bad"),
    ({"op": "read", "address": 0, "count": 0}, "bad"),
    ({"op": "read", "address": 0, "count": 65536}, None),
    ({"op": "read", "address": 0, "count": 65537}, "bad"),
    ({"op": "status"}, None),
])
def test_verdicts_follow_the_interface(step, verdict):
    assert flash.verdict(step) == verdict


@pytest.mark.parametrize("bits, kept", [(32, 0), (40, 1), (43, 0), (832, 100), (2080, 256), (20, 0)])
def test_cut_program_keeps_whole_bytes(bits, kept):
    assert flash.cut_bytes({"op": "program"}, bits) == kept


def test_cut_erase_must_fall_inside_the_command():
    assert flash.cut_bytes({"op": "erase"}, 31) == 0
    with pytest.raises(ValueError):
        flash.cut_bytes({"op": "erase"}, 32)


def test_update_erases_first_and_programs_the_first_sector_last():
    size = 3 * flash.SECTOR + 100
    steps = flash.update_steps(7, size, 1000)
    erases = [s["address"] for s in steps if s["op"] == "erase"]
    programs = [s["address"] for s in steps if s["op"] == "program"]
    assert erases == [0, 0x1000, 0x2000, 0x3000]
    assert steps.index(next(s for s in steps if s["op"] == "program")) > max(
        i for i, s in enumerate(steps) if s["op"] == "erase")
    assert programs[-16:] == [p * flash.PAGE for p in range(16)]
    assert sorted(programs) == [p * flash.PAGE for p in range(49)]
    assert [s["bytes"] for s in steps if s["op"] == "program" and s["address"] == 48 * flash.PAGE] == [100]
    reads = [s for s in steps if s["op"] == "read"]
    assert sum(s["count"] for s in reads) * 4 >= size


def test_update_image_matches_its_programs():
    state = flash.FlashState()
    size = 2 * flash.SECTOR + 37
    for step in flash.update_steps(11, size, 1000):
        if step["op"] == "program":
            state.program(step["address"], flash.seeded_page(step["seed"], step["bytes"]))
    assert bytes(state.image[:size]) == flash.update_image(11, size)
    assert bytes(state.image[size:size + 300]) == b"\xff" * 300


def test_program_ands_and_erase_fills():
    state = flash.FlashState()
    state.program(0x100, bytes([0xF0, 0x0F]))
    state.program(0x100, bytes([0x3C, 0xFF]))
    assert bytes(state.image[0x100:0x103]) == bytes([0x30, 0x0F, 0xFF])
    state.erase(0)
    assert bytes(state.image[0x100:0x102]) == b"\xff\xff"


def test_read_wraps_at_16_mb():
    state = flash.FlashState()
    state.image[flash.SIZE - 4:] = bytes([1, 2, 3, 4])
    state.image[:4] = bytes([5, 6, 7, 8])
    assert state.read_words(flash.SIZE - 4, 2) == [0x04030201, 0x08070605]


def test_status_while_an_operation_may_run():
    state = flash.FlashState(protection=0)
    state.write_enable = True
    assert state.status_values() == {flash.WEL}
    state.program(0, b"\x00")
    assert state.status_values() == {flash.WIP | flash.WEL, 0}
    state.settle()
    assert state.status_values() == {0}


def test_status_shows_the_protection_bits():
    state = flash.FlashState.for_case({})
    assert state.status_values() == {0x34}
    state.write_enable = True
    assert state.idle_status() == 0x36
    state.erase(0)
    assert state.status_values() == {0x37, 0x34}


def test_case_names_its_own_status_registers():
    host = {"flash_status": {"sr1": "0x00", "sr2": "0x00"}}
    assert flash.status_registers(host) == (0x00, 0x00, 0x00)
    assert flash.status_registers({}) == flash.STATUS_REGISTERS == (0x34, 0x40, 0x00)
    assert flash.FlashState.for_case(host).status_values() == {0}


def test_case_without_configure_after_a_reset_is_refused():
    with pytest.raises(ValueError):
        flash.script_lines([{"op": "reset", "domain": "core"}, {"op": "id"}])
    flash.script_lines([{"op": "reset", "domain": "host"}, {"op": "id"}])


# TIME LIMIT
def test_flash_clock_matches_the_writer():
    source = (Path(__file__).resolve().parents[2] / "rtl" / "flash_writer.sv").read_text()
    declared = re.search(r"parameter int FLASH_HALF_PERIOD = (\d+)", source)
    assert declared, "rtl/flash_writer.sv declares no FLASH_HALF_PERIOD"
    assert int(declared.group(1)) == flash.FLASH_HALF_PERIOD


def test_time_limit_covers_the_shift_of_a_page_and_a_read():
    bits_of_page = 260 * 8
    assert flash.duration_ns([{"op": "program"}], 0, 0) > bits_of_page * flash.BIT_NS
    assert flash.duration_ns([{"op": "read", "count": 1000}], 0, 0) > 1000 * 32 * flash.BIT_NS
