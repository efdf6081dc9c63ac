import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pytest

from model.capture import pack_access, unpack
from model.emulate import IdealProbe
from model.encoder import PortStream
from model.generate import model_case
from model.reconstruct import reconstruct
from model.workload import build_case, load_case

from packets import CTL, DATA, FRAMING, ROOT, STOPS, record_tuple

# The full-length workloads run only in the full-length set of the top-level testbench, where the
# model generates them once; here they would take minutes and gigabytes each.
CASES = sorted(path.stem for path in (ROOT / "tests" / "cases").glob("*.json")
               if not path.stem.startswith("full_"))
HOST_COMMANDS = {"AT", "WRITE", "READ", "COVERAGE", "LASTVALUE", "RING", "STREAM", "WAITSTATUS", "DRAIN", "CUT",
                 "RESET", "PINRESET", "RESETFIRST", "PINRESETFIRST", "TRIGIN", "RESYNC", "END", "WAITREG",
                 "RINGPTR", "RINGREL"}


def tool(module, *arguments):
    return subprocess.run([sys.executable, "-m", module, *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=120,
                          env=dict(os.environ, PYTHONPATH=str(ROOT)))


def case_path(name):
    return ROOT / "tests" / "cases" / f"{name}.json"


@pytest.fixture(scope="session")
def runs(tmp_path_factory):
    """Generate, emulate and check every case once, side by side."""
    base = tmp_path_factory.mktemp("cases")

    def one(name):
        folder = base / name
        steps = [tool("model.generate", case_path(name), folder)]
        if steps[-1].returncode == 0:
            steps.append(tool("model.emulate", case_path(name), folder))
        if steps[-1].returncode == 0:
            steps.append(tool("model.check", case_path(name), folder))
        return name, folder, steps

    with ThreadPoolExecutor(max_workers=min(len(CASES), os.cpu_count() or 1)) as pool:
        return {name: (folder, steps) for name, folder, steps in pool.map(one, CASES)}


def check(name, folder):
    return tool("model.check", case_path(name), folder)


def corrupted(runs, tmp_path, name, edit):
    folder, _ = runs[name]
    lines = (folder / "readback.txt").read_text().splitlines()
    lines = edit(lines)
    (tmp_path / "readback.txt").write_text("\n".join(lines) + "\n")
    return check(name, tmp_path)


def assert_fails(result, name, reason="MISMATCH"):
    assert result.returncode == 1, result.stdout[-2000:] + result.stderr[-2000:]
    assert f"FAIL {name}" in result.stdout
    assert reason in result.stdout, result.stdout[-2000:]


def corrupted_all(runs, tmp_path, name, edits):
    """Run the checker on several edited copies of one readback side by side."""
    def one(item):
        number, edit = item
        folder = tmp_path / f"edit{number}"
        folder.mkdir()
        return corrupted(runs, folder, name, edit)

    with ThreadPoolExecutor(max_workers=min(len(edits), os.cpu_count() or 1)) as pool:
        return list(pool.map(one, enumerate(edits)))


# EMULATED READBACK PASSES


@pytest.mark.parametrize("name", CASES)
def test_checker_passes_emulated_readback(runs, name):
    _, steps = runs[name]
    for step in steps:
        assert step.returncode == 0, f"{step.args}\n{step.stdout[-3000:]}\n{step.stderr[-3000:]}"
    assert len(steps) == 3
    assert f"PASS {name}" in steps[-1].stdout
    assert "MISMATCH" not in steps[-1].stdout


# CORRUPTED READBACK FAILS


def ring_payload(lines):
    start = max(i for i, line in enumerate(lines) if line.startswith("RING 0 "))
    return start + 1


def flip(record, word, bit):
    def edit(lines):
        line = ring_payload(lines) + record
        words = lines[line].split()
        words[word] = f"{int(words[word], 16) ^ 1 << bit:08x}"
        lines[line] = " ".join(words)
        return lines
    return edit


RING_FIELDS = [
    (0, 20, "timestamp"), (1, 15, "timestamp high"), (1, 16, "hart"), (1, 19, "store"),
    (1, 20, "size"), (1, 22, "kind"), (1, 24, "trigger flag"), (1, 30, "stray"),
    (2, 3, "address"), (3, 17, "PC high"), (4, 0, "value"), (5, 31, "value high"),
    (6, 2, "PC low"), (7, 0, "count"),
]


def test_checker_fails_on_ring_bit(runs, tmp_path):
    results = corrupted_all(runs, tmp_path, "basic", [flip(5, word, bit) for word, bit, _ in RING_FIELDS])
    passed = [field for (_, _, field), result in zip(RING_FIELDS, results)
              if result.returncode != 1 or "MISMATCH" not in result.stdout]
    assert not passed, f"a flipped bit in these fields went unnoticed: {passed}"


def test_checker_fails_on_timestamp_of_last_store(runs, tmp_path):
    folder, _ = runs["basic"]
    lines = (folder / "readback.txt").read_text().splitlines()
    start = next(i for i, line in enumerate(lines) if line == "LASTVALUE 0 8192") + 1
    words = [int(w, 16) for line in lines[start:start + 4096] for w in line.split()]
    stamps = {words[4 * e + 2] | (words[4 * e + 3] & 0xFFFF) << 32
              for e in range(8192) if words[4 * e + 3] >> 24}
    assert stamps
    ring = ring_payload(lines)
    count = int(lines[ring - 1].split()[2])
    records = [[int(w, 16) for w in lines[ring + n].split()] for n in range(count)]
    record = next(n for n, w in enumerate(records) if w[0] | (w[1] & 0xFFFF) << 32 in stamps)
    assert_fails(corrupted(runs, tmp_path, "basic", flip(record, 0, 0)), "basic")


def test_unflipped_copy_passes(runs, tmp_path):
    result = corrupted(runs, tmp_path, "basic", lambda lines: lines)
    assert result.returncode == 0 and "PASS basic" in result.stdout


def test_checker_fails_without_tb_end(runs, tmp_path):
    def edit(lines):
        assert lines[-1] == "TB_END"
        return lines[:-1]
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic", "no TB_END")


def test_checker_fails_on_tb_error(runs, tmp_path):
    def edit(lines):
        return lines[:-1] + ["TB_ERROR host response timed out"] + lines[-1:]
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic", "testbench error")


def test_checker_fails_on_short_payload(runs, tmp_path):
    def edit(lines):
        start = ring_payload(lines)
        return lines[:start + 3]
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic", "short of its payload")


def test_checker_fails_on_counter(runs, tmp_path):
    def edit(lines):
        index = next(i for i, line in enumerate(lines) if line.startswith("READ 120 "))
        value = int(lines[index].split()[2], 16)
        lines[index] = f"READ 120 {value + 1:08x}"
        return lines
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic", "hart 0 records paired")


def test_checker_fails_on_error_trailer(runs, tmp_path):
    def edit(lines):
        index = next(i for i, line in enumerate(lines) if line.startswith("TRAILER "))
        lines[index] = f"TRAILER {int(lines[index].split()[1], 16) | 1 << 25:08x}"
        return lines
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic", "trailer")


def test_checker_fails_on_lost_record(runs, tmp_path):
    def edit(lines):
        start = ring_payload(lines)
        end = start + int(lines[start - 1].split()[2])
        assert lines[end].startswith("TRAILER ")
        return lines[:start + 7] + lines[start + 8:end] + [" ".join(["00000000"] * 8)] + lines[end:]
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic")


def test_checker_fails_on_coverage_bit(runs, tmp_path):
    def edit(lines):
        start = next(i for i, line in enumerate(lines) if line == "COVERAGE") + 1
        payload = lines[start:start + 1024]
        index = next((i for i, line in enumerate(payload) if line.split()[0] == "00000000"), 0)
        words = lines[start + index].split()
        words[0] = f"{int(words[0], 16) ^ 1:08x}"
        lines[start + index] = " ".join(words)
        return lines
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic", "coverage")


# STIMULUS FILES


def read_port(path, port, period, start):
    stream = PortStream(port, period, start)
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.startswith("STOP "):
            stream.stops.append((len(stream.halfwords), int(line.split()[1])))
            continue
        assert len(line) == 5, line
        stream.halfwords.append(int(line, 16))
    return stream


def port_streams(folder, model):
    streams = []
    for original in model["streams"]:
        stream = read_port(folder / f"port{original.port}.txt", original.port, original.period_ps,
                           original.start_ps)
        stream.traffic_start, stream.traffic_end = original.traffic_start, original.traffic_end
        streams.append(stream)
    return streams


def summary(probe):
    return ([[record_tuple(r) for r in records] for records in probe.records],
            [list(probe.hart_counters(h)) for h in range(8)],
            [list(probe.port_counters(p)) for p in range(2)])


@pytest.mark.parametrize("name", ["basic", "stop_mid_packet", "protocol_errors"])
def test_port_files_rebuild_model(runs, name):
    folder, _ = runs[name]
    model = model_case(load_case(case_path(name)))
    streams = port_streams(folder, model)
    assert [len(s.stops) for s in streams] == [len(s.stops) for s in model["streams"]]
    assert summary(reconstruct(streams)) == summary(model["probe"])


def test_generated_files(runs):
    folder, _ = runs["basic"]
    model = model_case(load_case(case_path("basic")))
    plusargs = (folder / "plusargs.txt").read_text().splitlines()
    assert len(plusargs) == 1
    fields = dict(item.lstrip("+").split("=") for item in plusargs[0].split())
    assert set(fields) == {"port0_period_ps", "port1_period_ps", "port1_start_ps", "host_period_ps",
                           "osc_period_ps", "timeout_ns", "seed", "flash_tpp_ns", "flash_tse_ns",
                           "flash_timeout_ns", "flash_sr1", "flash_sr2", "flash_sr3"}
    assert (fields["flash_tpp_ns"], fields["flash_tse_ns"]) == ("400000", "45000000")
    assert (fields["flash_sr1"], fields["flash_sr2"], fields["flash_sr3"]) == ("34", "40", "00")
    assert (fields["port0_period_ps"], fields["port1_period_ps"], fields["port1_start_ps"]) == (
        "10000", "10000", "2500")
    assert (fields["host_period_ps"], fields["osc_period_ps"], fields["seed"]) == ("10000", "40000", "1")
    host = [line for line in (folder / "host.txt").read_text().splitlines() if not line.startswith("#")]
    assert host[-1] == "END"
    assert {line.split()[0] for line in host} <= HOST_COMMANDS
    lines = (folder / "model_records.txt").read_text().splitlines()
    assert len(lines) == sum(len(r) for r in model["probe"].records) > 0
    hart, store, size, address, value, pc, count = lines[0].split()
    first = model["probe"].records[int(hart)][0]
    assert (int(store), int(size), int(address, 16), int(value, 16), int(pc, 16), int(count, 16)) == \
        record_tuple(first)[1:]


def test_checker_fails_on_ctl_flip_in_port_file(runs, tmp_path):
    folder, _ = runs["basic"]
    model = model_case(load_case(case_path("basic")))
    streams = port_streams(folder, model)
    position = next(i for i, word in enumerate(streams[0].halfwords)
                    if word & CTL and (word >> 13) & 7 == DATA)
    streams[0].halfwords[position] ^= CTL
    (tmp_path / "port0.txt").write_text("".join(f"{w:05x}\n" for w in streams[0].halfwords))
    reread = read_port(tmp_path / "port0.txt", 0, streams[0].period_ps, streams[0].start_ps)
    reread.traffic_start, reread.traffic_end = streams[0].traffic_start, streams[0].traffic_end
    streams[0] = reread
    probe = reconstruct(streams)
    assert summary(probe) != summary(model["probe"])
    assert probe.port_counters(0)[FRAMING] > model["probe"].port_counters(0)[FRAMING]
    assert sum(len(r) for r in probe.records) < sum(len(r) for r in model["probe"].records)
    readback = IdealProbe(dict(model, streams=streams, probe=probe)).readback()
    (tmp_path / "readback.txt").write_text(readback)
    assert_fails(check("basic", tmp_path), "basic")


# CHECKER TOLERANCES


def replace_read(address, value_of, occurrence=-1):
    def edit(lines):
        indices = [i for i, line in enumerate(lines) if line.startswith(f"READ {address:03x} ")]
        index = indices[occurrence]
        value = int(lines[index].split()[2], 16)
        lines[index] = f"READ {address:03x} {value_of(value) & 0xFFFFFFFF:08x}"
        return lines
    return edit


def expect(result, name, passes):
    if passes:
        assert result.returncode == 0 and f"PASS {name}" in result.stdout, result.stdout[-2000:]
    else:
        assert_fails(result, name)


def expect_all(runs, tmp_path, name, table):
    results = corrupted_all(runs, tmp_path, name, [edit for edit, _ in table])
    wrong = [number for number, ((_, passes), result) in enumerate(zip(table, results))
             if (result.returncode == 0 and f"PASS {name}" in result.stdout) != passes
             or result.returncode not in (0, 1)]
    assert not wrong, f"rows {wrong} of the table gave the wrong verdict"


def test_recovered_halfwords_between_one_and_two_per_stop(runs, tmp_path):
    model = model_case(load_case(case_path("stop_mid_packet")))
    stops = model["probe"].port_counters(0)[STOPS]
    assert stops >= 2
    table = [(replace_read(0x106, lambda _, v=value: v), passes)
             for value, passes in ((stops, True), (2 * stops, True), (2 * stops + 1, False),
                                   (stops - 1, False))]
    expect_all(runs, tmp_path, "stop_mid_packet", table)


def test_fifo_words_written_lower_bound(runs, tmp_path):
    stream = model_case(load_case(case_path("basic")))["streams"][1]
    low = (stream.traffic_end - stream.traffic_start) // 2
    table = [(replace_read(0x110, lambda _, v=low + extra: v), passes)
             for extra, passes in ((-1, False), (0, True), (5000, True))]
    expect_all(runs, tmp_path, "basic", table)


def edit_trailers(change, every=True):
    def edit(lines):
        for index, line in enumerate(lines):
            if line.startswith("TRAILER "):
                lines[index] = f"TRAILER {change(int(line.split()[1], 16)):08x}"
                if not every:
                    break
        return lines
    return edit


def test_trailer_bits(runs, tmp_path):
    table = [(edit_trailers(lambda t: t ^ 1 << 27, True), True),
             (edit_trailers(lambda t: t & ~(1 << 26), False), False),
             (edit_trailers(lambda t: t | 1 << 24 | 3, False), False),
             (edit_trailers(lambda t: t ^ 1 << 28, False), False)]
    expect_all(runs, tmp_path, "basic", table)


def test_loss_marker_total_must_be_running_sum(runs, tmp_path):
    def edit(lines):
        start = ring_payload(lines)
        index = next(start + n for n in range(int(lines[start - 1].split()[2]))
                     if int(lines[start + n].split()[1], 16) >> 22 & 3 == 1)
        words = lines[index].split()
        words[6] = f"{int(words[6], 16) + 1:08x}"
        lines[index] = " ".join(words)
        return lines
    result = corrupted(runs, tmp_path, "overload_loss", edit)
    assert_fails(result, "overload_loss", "loss marker total")


def test_final_status(runs, tmp_path):
    bits = [16, 0, 1, 2, 3, 4, 5, 6, 7, 8, 23]
    results = corrupted_all(runs, tmp_path, "basic",
                            [replace_read(0x003, lambda v, b=bit: v ^ 1 << b) for bit in bits])
    missed = [bit for bit, result in zip(bits, results)
              if result.returncode != 1 or "final STATUS" not in result.stdout]
    assert not missed, f"STATUS bits {missed} flipped without a failure"


def lastvalue_edit(pick, change):
    def edit(lines):
        start = next(i for i, line in enumerate(lines) if line == "LASTVALUE 0 8192") + 1
        words = [int(w, 16) for line in lines[start:start + 4096] for w in line.split()]
        entry = next(e for e in range(8192) if pick(words[4 * e:4 * e + 4]))
        words[4 * entry:4 * entry + 4] = change(words[4 * entry:4 * entry + 4])
        for n in range(4096):
            lines[start + n] = " ".join(f"{w:08x}" for w in words[8 * n:8 * n + 8])
        return lines
    return edit


def partial(entry):
    return 0 < entry[3] >> 24 < 0xFF and not entry[3] >> 24 & 0x80


def test_lastvalue_byte_outside_mask_ignored(runs, tmp_path):
    edit = lastvalue_edit(partial, lambda e: [e[0], e[1] ^ 0xFF000000, e[2], e[3]])
    expect(corrupted(runs, tmp_path, "basic", edit), "basic", True)


def test_lastvalue_byte_inside_mask_compared(runs, tmp_path):
    def change(entry):
        lane = next(n for n in range(8) if entry[3] >> (24 + n) & 1)
        value = (entry[0] | entry[1] << 32) ^ 0xFF << (8 * lane)
        return [value & 0xFFFFFFFF, value >> 32, entry[2], entry[3]]
    expect(corrupted(runs, tmp_path, "basic", lastvalue_edit(partial, change)), "basic", False)


def test_lastvalue_empty_entry_reads_zero(runs, tmp_path):
    edit = lastvalue_edit(lambda e: e == [0, 0, 0, 0], lambda e: [0, 0, 1, 0])
    expect(corrupted(runs, tmp_path, "basic", edit), "basic", False)


def ring_records(lines):
    start = ring_payload(lines)
    return start, [[int(w, 16) for w in lines[start + n].split()]
                   for n in range(int(lines[start - 1].split()[2]))]


def test_any_hart_interleaving_accepted(runs, tmp_path):
    def edit(lines):
        start, records = ring_records(lines)
        index = next(n for n in range(len(records) - 1)
                     if all(not r[1] >> 19 & 1 and r[1] >> 22 & 3 == 0 for r in records[n:n + 2])
                     and records[n][1] >> 16 & 7 != records[n + 1][1] >> 16 & 7
                     and any(records[n:n + 2]))
        first, second = records[index], records[index + 1]
        for a, b in ((first, second), (second, first)):
            words = [a[0], (a[1] & 0xFFFF) | (b[1] & ~0xFFFF)] + b[2:]
            lines[start + (index if a is first else index + 1)] = " ".join(f"{w:08x}" for w in words)
        return lines
    expect(corrupted(runs, tmp_path, "basic", edit), "basic", True)


def test_ring_read_only_up_to_ring_write(runs, tmp_path):
    def edit(lines):
        start, records = ring_records(lines)
        written = int(next(l for l in lines if l.startswith("READ 040 ")).split()[2], 16)
        assert written < len(records)
        lines[start + written] = " ".join(["ffffffff"] * 8)
        return lines
    expect(corrupted(runs, tmp_path, "basic", edit), "basic", True)


def test_ring_write_short_by_one_fails(runs, tmp_path):
    result = corrupted(runs, tmp_path, "basic", replace_read(0x040, lambda v: v - 1))
    assert_fails(result, "basic")


def test_checker_fails_on_capture_counter(runs, tmp_path):
    changes = [(0x1A0, lambda v: v + 1), (0x1A2, lambda v: v - 1), (0x1A4, lambda v: v + 1),
               (0x1A6, lambda v: v + 1), (0x1A8, lambda v: v + 1), (0x1A9, lambda v: v + 1),
               (0x1B0, lambda v: v + 1), (0x1B1, lambda v: v + 1), (0x1B2, lambda v: v + 1),
               (0x1B3, lambda v: v + 1), (0x1C0, lambda v: 0), (0x1C1, lambda v: 0),
               (0x1D1, lambda v: 1), (0x1D3, lambda v: 1), (0x000, lambda v: v ^ 1),
               (0x107, lambda v: v + 1), (0x12B, lambda v: v + 1), (0x17D, lambda v: v + 1)]
    expect_all(runs, tmp_path, "basic", [(replace_read(a, c), False) for a, c in changes])


def test_checker_fails_on_unparsed_line(runs, tmp_path):
    def edit(lines):
        return lines[:10] + ["STRAY LINE"] + lines[10:]
    assert_fails(corrupted(runs, tmp_path, "basic", edit), "basic", "cannot parse")


# CASE EXPECTATIONS


def test_model_minimum_fails_generation():
    case = load_case(case_path("basic"))
    case.expect = {"model_min": {"overflows": 1}}
    with pytest.raises(ValueError):
        model_case(case)


@pytest.mark.parametrize("expect", [{"lost_min": 1}, {"markers_min": 1},
                                    {"timestamp_cross": "0x10000000000"}])
def test_readback_expectations(runs, tmp_path, expect):
    raw = json.loads(case_path("basic").read_text())
    raw["expect"] = expect
    case = tmp_path / "basic.json"
    case.write_text(json.dumps(raw))
    folder, _ = runs["basic"]
    result = tool("model.check", case, folder)
    assert result.returncode == 1 and "FAIL basic" in result.stdout, result.stdout[-2000:]
    raw["expect"] = {}
    case.write_text(json.dumps(raw))
    result = tool("model.check", case, folder)
    assert result.returncode == 0 and "PASS basic" in result.stdout


# RESET CASES


def flip_value_of_hart(hart):
    def edit(lines):
        start, records = ring_records(lines)
        index = next(n for n, words in enumerate(records)
                     if words[1] >> 22 & 3 == 0 and words[1] >> 16 & 7 == hart and any(words))
        words = records[index]
        words[4] ^= 1
        lines[start + index] = " ".join(f"{w:08x}" for w in words)
        return lines
    return edit


@pytest.mark.parametrize("name, hart", [("reset_trace_a", 5), ("reset_trace_a", 1), ("reset_core", 2),
                                        ("reset_sdram", 6), ("reset_host", 3)])
def test_reset_cases_still_compare_records(runs, tmp_path, name, hart):
    assert_fails(corrupted(runs, tmp_path, name, flip_value_of_hart(hart)), name)


# TRIGGER CASES


def trigger_point(lines):
    return int(next(line for line in lines if line.startswith("READ 03d ")).split()[2], 16)


def at_trigger_point(word, change):
    def edit(lines):
        start, records = ring_records(lines)
        index = trigger_point(lines)
        words = records[index]
        words[word] = change(words[word]) & 0xFFFFFFFF
        lines[start + index] = " ".join(f"{w:08x}" for w in words)
        return lines
    return edit


def after_trigger_point(offset, word, change):
    def edit(lines):
        start, records = ring_records(lines)
        index = trigger_point(lines) + offset
        words = records[index]
        words[word] = change(words[word]) & 0xFFFFFFFF
        lines[start + index] = " ".join(f"{w:08x}" for w in words)
        return lines
    return edit


def test_trigger_record_readback_checked(runs, tmp_path):
    table = [(lambda lines: lines, True),
             (at_trigger_point(1, lambda w: w & ~(1 << 24)), False),        # bit 56 cleared
             (after_trigger_point(-1, 1, lambda w: w | 1 << 24), False),    # a second flagged record
             (replace_read(0x03D, lambda v: v + 1), False),                 # TRIGGER_RECORD
             (replace_read(0x03B, lambda v: v + 1), False),                 # TRIGGER_TIME
             (replace_read(0x003, lambda v: v & ~(1 << 6)), False),         # not stopped
             (replace_read(0x003, lambda v: v & ~(1 << 5)), False),         # not triggered
             (replace_read(0x003, lambda v: v | 1 << 4), False),            # still armed
             (replace_read(0x040, lambda v: v + 1), False)]                 # one record past the stop
    expect_all(runs, tmp_path, "trigger_record_count", table)


def test_trigger_marker_readback_checked(runs, tmp_path):
    table = [(lambda lines: lines, True),
             (at_trigger_point(2, lambda w: w ^ 3), False),                 # source external
             (at_trigger_point(0, lambda w: w + 0x10000), False),           # past its neighbour
             (at_trigger_point(1, lambda w: w & ~(3 << 22)), False),        # kind 0
             (replace_read(0x03D, lambda v: v - 1), False),
             (replace_read(0x03B, lambda v: v + 0x100), False),
             (replace_read(0x003, lambda v: v & ~(1 << 6)), False)]
    expect_all(runs, tmp_path, "trigger_manual", table)


def test_external_trigger_in_streaming_mode(runs, tmp_path):
    table = [(lambda lines: lines, True),
             (at_trigger_point(2, lambda w: w ^ 3), False),                 # source manual
             (replace_read(0x003, lambda v: v | 1 << 6), False)]            # streaming never stops
    expect_all(runs, tmp_path, "trigger_external_streaming", table)


def test_trigger_marker_without_trigger_fails(runs, tmp_path):
    result = corrupted(runs, tmp_path, "basic", flip(5, 1, 23))
    assert_fails(result, "basic", "no trigger is configured")


def test_trigger_event_needs_trigger_configuration():
    case = load_case(case_path("basic"))
    case.host = {"events": [{"at_ns": 100000, "do": "manual"}]}
    with pytest.raises(ValueError):
        model_case(case)


def test_unreachable_trigger_count_fails_generation():
    case = load_case(case_path("trigger_record_count"))
    case.host = dict(case.host, trigger=dict(case.host["trigger"], count=100000))
    with pytest.raises(ValueError):
        model_case(case)


# FILTER RANGES


def moved_edge(edit):
    def change(case):
        ranges = case["host"]["filter"]["ranges"]
        index, side, step = edit
        ranges[index][side] = hex(int(ranges[index][side], 16) + step)
        return case
    return change


@pytest.mark.parametrize("edit", [(0, 0, 1), (0, 1, -1), (1, 0, 1), (1, 1, -1)])
def test_filter_range_edge_moved_by_one_fails(runs, tmp_path, edit):
    folder, _ = runs["filter_ranges"]
    case = moved_edge(edit)(json.loads(case_path("filter_ranges").read_text()))
    case["expect"] = {}
    moved = tmp_path / "filter_ranges.json"
    moved.write_text(json.dumps(case))
    assert_fails(tool("model.check", moved, folder), "filter_ranges")


def test_filter_range_case_must_reach_every_edge():
    case = json.loads(case_path("filter_ranges").read_text())
    case["host"]["filter"]["ranges"][1][1] = "0x000100000100"
    with pytest.raises(ValueError, match="no record at"):
        model_case(build_case(case))


# RESETS AND RACES


@pytest.mark.parametrize("hart", [1, 5])
def test_first_cycle_trace_reset_compares_exactly(runs, tmp_path, hart):
    assert_fails(corrupted(runs, tmp_path, "reset_trace_first", flip_value_of_hart(hart)), "reset_trace_first")


def test_cut_write_must_take_effect(runs, tmp_path):
    result = corrupted(runs, tmp_path, "race_cut_host_between", replace_read(0x029, lambda v: v + 1))
    assert_fails(result, "race_cut_host_between", "cut by a reset")


@pytest.mark.parametrize("address, step, passes", [(0x105, 7, True), (0x105, 8, False), (0x12D, 7, True),
                                                   (0x12D, 8, False), (0x12D, -1, False)])
def test_uncertain_stops_bound_counters(runs, tmp_path, address, step, passes):
    result = corrupted(runs, tmp_path, "race_stop_return", replace_read(address, lambda v: v + step))
    expect(result, "race_stop_return", passes)


# STREAM READOUTS AND RING_READ


def stream_readout(number, change):
    """Edit the lines of one stream readout, header to trailer."""
    def edit(lines):
        start = [i for i, line in enumerate(lines) if line.startswith("STREAM ")][number]
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("TRAILER")) + 1
        return lines[:start] + change(lines[start:end]) + lines[end:]
    return edit


def moved_start(readout):
    _, first, count = readout[0].split()
    return [f"STREAM {int(first) + 1} {count}"] + readout[1:]


def test_stream_readouts_are_joined_in_order(runs, tmp_path):
    table = [(lambda lines: lines, True),
             (stream_readout(3, lambda readout: []), False),            # gap in the joined ring
             (stream_readout(-1, lambda readout: []), False),           # RING_WRITE beyond the stream
             (stream_readout(2, moved_start), False),                   # does not start where the last ended
             (replace_read(0x041, lambda v: v - 1), False),             # final RING_READ
             (replace_read(0x042, lambda v: 1), False),                 # final RING_FILL
             (replace_read(0x040, lambda v: v | 1 << 31), False)]       # wrapped bit without a wrap
    expect_all(runs, tmp_path, "stream_host_draining", table)


def test_ring_read_in_triggered_mode(runs, tmp_path):
    table = [(lambda lines: lines, True),
             (replace_read(0x042, lambda v: v + 1, 0), False),          # fill after the first pointer
             (replace_read(0x041, lambda v: v + 1, 1), False),          # pointer read back
             (replace_read(0x040, lambda v: v + 1, 1), False),          # ring not at rest
             (replace_read(0x042, lambda v: v - 1), False),             # final fill stops at the ring size
             (replace_read(0x041, lambda v: v - 1), False)]             # final RING_READ
    expect_all(runs, tmp_path, "ring_read_triggered", table)


def test_ring_read_event_needs_the_ring_at_rest():
    case = load_case(case_path("ring_read_triggered"))
    case.host = dict(case.host, events=[dict(case.host["events"][0], at_ns=200000)])
    with pytest.raises(ValueError, match="records arrive within"):
        model_case(case)


def test_stream_event_comes_last():
    case = load_case(case_path("stream_host_draining"))
    case.host = dict(case.host, events=case.host["events"] + [{"at_ns": 900000, "do": "swap"}])
    with pytest.raises(ValueError, match="the last event is a stream event"):
        model_case(case)


# RING READ WHILE CAPTURE WRITES


def placed_readout(number, change):
    """Edit the records of one readout that the host placed by RING_WRITE (every RING but the last)."""
    def edit(lines):
        start = [i for i, line in enumerate(lines) if line.startswith("RING ")][:-1][number]
        count = int(lines[start].split()[2])
        records = [[int(w, 16) for w in lines[start + 1 + n].split()] for n in range(count)]
        records = change(records)
        lines[start + 1:start + 1 + count] = [" ".join(f"{w:08x}" for w in words) for words in records]
        return lines
    return edit


def swapped(records):
    records[10], records[11] = records[11], records[10]
    return records


def flipped(records):
    records[20][4] ^= 1 << 3
    return records


def stale(records):
    """The first record replaced by the entry one ring earlier, which the readout can no longer see."""
    sequence = model_case(load_case(case_path("ring_read_across_wrap")))["probe"].records[0]
    entry = unpack(0, records[0])
    index = sequence.index(entry.record)
    records[0] = pack_access(sequence[index - 4096], entry.timestamp - 5000)
    return records


def moved_readout(lines):
    index = [i for i, line in enumerate(lines) if line.startswith("RING ")][2]
    _, first, count = lines[index].split()
    lines[index] = f"RING {(int(first) + 1) % 4096} {count}"
    return lines


def test_ring_read_while_capture_writes(runs, tmp_path):
    # Readouts 3 and 7 of ring_read_across_wrap read written slots only, and pointer events
    # write RING_FILL in the order of their READ 042 lines
    table = [(lambda lines: lines, True),
             (placed_readout(3, swapped), False),                       # two records in each other's slot
             (placed_readout(3, flipped), False),                       # not a whole record
             (placed_readout(7, stale), False),                         # a version overwritten before the readout
             (moved_readout, False),                                    # readout not where RING_WRITE placed it
             (replace_read(0x042, lambda v: v + 64, 2), False),         # fill one burst ahead of the rule
             (replace_read(0x042, lambda v: v - 64, 4), False),         # fill one burst behind it
             (replace_read(0x041, lambda v: v + 1, 1), False),          # pointer read back
             (replace_read(0x040, lambda v: v + 2048, 6), False),       # half a ring more than written
             (replace_read(0x042, lambda v: v - 1), False),             # final fill
             (replace_read(0x03D, lambda v: v + 4096), False)]          # trigger record beyond the ring
    expect_all(runs, tmp_path, "ring_read_across_wrap", table)


def test_live_ring_events_refused():
    case = load_case(case_path("ring_read_while_capturing"))
    two = build_case(dict(case.raw, harts=dict(case.raw["harts"], **{"4": case.raw["harts"]["0"]})))
    with pytest.raises(ValueError, match="need the filtered records of one hart"):
        model_case(two)
    events = [e for e in case.raw["host"]["events"] if e["at_ns"] > 1000000]
    sparse = build_case(dict(case.raw, ring_bits=12, host=dict(case.raw["host"], events=events)))
    with pytest.raises(ValueError, match="half the ring or more"):
        model_case(sparse)


# A RING THAT FILLS IN STREAMING MODE


def streamed_records(lines):
    """Line numbers of the records in stream readouts."""
    numbers, inside = [], False
    for number, line in enumerate(lines):
        if line.startswith("STREAM "):
            inside = True
        elif line.startswith("TRAILER"):
            inside = False
        elif inside:
            numbers.append(number)
    return numbers


def marker_changed(change):
    def edit(lines):
        for number in streamed_records(lines):
            words = [int(w, 16) for w in lines[number].split()]
            if words[1] >> 22 & 3 == 1:
                lines[number] = " ".join(f"{w & 0xFFFFFFFF:08x}" for w in change(words))
        return lines
    return edit


def swapped_across_gap(lines):
    """The last record ahead of the loss marker and the first behind it change places."""
    stream = streamed_records(lines)
    marker = next(i for i in stream if int(lines[i].split()[1], 16) >> 22 & 3 == 1)
    ahead = max(i for i in stream if i < marker)
    behind = min(i for i in stream if i > marker)
    lines[ahead], lines[behind] = lines[behind], lines[ahead]
    return lines


def test_full_ring_checked(runs, tmp_path):
    table = [(lambda lines: lines, True),
             (replace_read(0x042, lambda v: v - 1, 0), False),          # RING_FILL while the host waits
             (replace_read(0x040, lambda v: v + 1, 0), False),          # RING_WRITE while the host waits
             (marker_changed(lambda w: w[:4] + [w[4] - 1] + w[5:6] + [w[6] - 1] + w[7:]), False),
             (swapped_across_gap, False)]                               # a record admitted while dropping
    expect_all(runs, tmp_path, "stream_fill_small_ring", table)


def test_full_ring_expects_one_run_of_loss(runs, tmp_path):
    raw = json.loads(case_path("overload_loss").read_text())
    raw["expect"] = dict(raw.get("expect", {}), full_ring=True)
    case = tmp_path / "overload_loss.json"
    case.write_text(json.dumps(raw))
    folder, _ = runs["overload_loss"]
    result = tool("model.check", case, folder)
    assert result.returncode == 1 and "loss markers, a ring that fills once" in result.stdout, result.stdout[-2000:]


def test_wait_fill_needs_a_full_ring_before_the_host_resumes():
    case = load_case(case_path("stream_fill_small_ring"))
    events = [dict(e) for e in case.raw["host"]["events"]]
    events[2]["at_ns"] = 600000
    with pytest.raises(ValueError, match="are not full"):
        model_case(build_case(dict(case.raw, host=dict(case.raw["host"], events=events))))


@pytest.mark.parametrize("name, side", [("stream_host_draining", "outside"), ("basic", "outside")])
def test_arrival_bound_expectation_refused(name, side):
    case = load_case(case_path(name))
    case.expect = {"arrival_bound": side}
    with pytest.raises(ValueError, match="the case expects"):
        model_case(case)


def test_burst_excess():
    from model.capture import BOUND_RATE, burst_excess
    assert burst_excess([]) == 0
    assert burst_excess([0.0]) == 1
    even = [i / BOUND_RATE for i in range(1000)]
    assert abs(burst_excess(even) - 1) < 1e-6
    burst = even + [1000 / BOUND_RATE + i * 1e-8 for i in range(500)]
    assert abs(burst_excess(burst) - (500 - BOUND_RATE * 499e-8)) < 1e-6


# FLASH


def flash_entry(lines, head):
    """Index of the first readback line that starts with head."""
    return next(i for i, line in enumerate(lines) if line.startswith(head))


def edit_flash_word(head, offset, value):
    def edit(lines):
        line = flash_entry(lines, head) + 1 + offset // 8
        words = lines[line].split()
        words[offset % 8] = value(words[offset % 8])
        lines[line] = " ".join(words)
        return lines
    return edit


def replace_line(head, text):
    def edit(lines):
        lines[flash_entry(lines, head)] = text
        return lines
    return edit


def set_trailer(head, trailer):
    def edit(lines):
        index = flash_entry(lines, head)
        index = next(i for i in range(index, len(lines)) if lines[i].startswith("TRAILER"))
        lines[index] = f"TRAILER {trailer:08x}"
        return lines
    return edit


def register_read(address, value):
    def edit(lines):
        index = flash_entry(lines, f"READ {address:03x} ")
        lines[index] = f"READ {address:03x} {value:08x}"
        return lines
    return edit


FLASH_FAULTS = {
    "flash_erase_busy": [
        edit_flash_word("FLASHREAD 000000 1024", 700, lambda w: "fffffffe"),
        edit_flash_word("FLASHREAD 0000fc 66", 1, lambda w: f"{int(w, 16) ^ 0x100:08x}"),
        replace_line("FLASHID", "FLASHID 001740ef"),
        replace_line("FLASHSTATUS", "FLASHSTATUS 00000001"),
        replace_line("FLASHWAIT", "FLASHWAIT 3 00000000"),
        set_trailer("FLASHWREN", 0x92000000),
        register_read(0x1D4, 0),
    ],
    "flash_refused": [
        set_trailer("FLASHPROGRAM 400000", 0xA4000000),
        set_trailer("FLASHERASE fff000", 0xB4000000),
        edit_flash_word("FLASHREAD fff000 64", 3, lambda w: "ffffffff"),
        edit_flash_word("FLASHREAD fffff8 4", 2, lambda w: "00000000"),
        register_read(0x1D5, 0),
        register_read(0x050, 0x8A400000),
    ],
}


FLASH_FAULTS.update({
    "flash_read_core_reset": [
        set_trailer("FLASHREADCUT 012000 256", 0x64000000),
        set_trailer("FLASHREADCUT 012000 256", 0x650000e1),
        set_trailer("FLASHREADCUT 012000 256", 0x65000000),
        set_trailer("FLASHREADCUT 012000 256", 0x650000c0),
        edit_flash_word("FLASHREADCUT 012000 256", 5, lambda w: f"{int(w, 16) ^ 0x10:08x}"),
        edit_flash_word("FLASHREADCUT 012000 256", 250, lambda w: "00000001"),
        replace_line("FLASHSTATUS", "FLASHSTATUS 00000002"),
    ],
    "flash_read_host_reset": [
        edit_flash_word("LASTVALUE 0 8", 3, lambda w: "01000000"),
        edit_flash_word("FLASHREAD 014000 128", 100, lambda w: f"{int(w, 16) ^ 1:08x}"),
    ],
})


@pytest.mark.parametrize("name", sorted(FLASH_FAULTS))
def test_checker_fails_on_flash_readback(runs, tmp_path, name):
    results = corrupted_all(runs, tmp_path, name, FLASH_FAULTS[name])
    missed = [number for number, result in enumerate(results)
              if result.returncode != 1 or "MISMATCH" not in result.stdout]
    assert not missed, f"edits {missed} of {name} went unnoticed"


def cut_page_edit(bytes_kept):
    """The page read after the byte-boundary cut, with a given number of bytes programmed."""
    from model.flash import seeded_page

    def edit(lines):
        old = seeded_page(0x0000A001)
        new = seeded_page(0x12340001)
        page = bytes(o & n if i < bytes_kept else o for i, (o, n) in enumerate(zip(old, new)))
        start = flash_entry(lines, "FLASHREAD 010000 64") + 1
        words = [f"{int.from_bytes(page[4 * i:4 * i + 4], 'little'):08x}" for i in range(64)]
        for row in range(8):
            lines[start + row] = " ".join(words[8 * row:8 * row + 8])
        return lines
    return edit


def test_checker_accepts_only_the_cut_outcome(runs, tmp_path):
    results = corrupted_all(runs, tmp_path, "flash_reset_program",
                            [cut_page_edit(100), cut_page_edit(0), cut_page_edit(99), cut_page_edit(256)])
    assert results[0].returncode == 0, results[0].stdout[-2000:]
    for result in results[1:]:
        assert_fails(result, "flash_reset_program")


def test_checker_counts_misaligned_commands_as_refusals(runs, tmp_path):
    # a 0x1D5 read off the count of refusals, misaligned commands included, must fail
    def mixed(lines):
        index = [i for i, line in enumerate(lines) if line.startswith("READ 1d5 ")]
        lines[index[1]] = f"READ 1d5 {int(lines[index[1]].split()[2], 16) + 4:08x}"
        return lines
    assert_fails(corrupted(runs, tmp_path, "flash_refused", mixed), "flash_refused")


# HIGH-WATER MARK AND VERSION


@pytest.mark.parametrize("name, value", [("reset_core", 512), ("reset_core_first", 512),
                                         ("watch_core_reset_clears", 512), ("watch_core_reset_clears", 152),
                                         ("basic", 0), ("flash_read_host_reset", 1)])
def test_high_water_mark_bounded(runs, tmp_path, name, value):
    assert_fails(corrupted(runs, tmp_path, name, register_read(0x1AA, value)), name, "high-water mark")


def test_version_row_must_exist(tmp_path):
    from model.documented import DocumentError, register_value
    from model.host import ID_VALUE

    assert register_value("ID") == ID_VALUE
    rule = "======= ============ ==== ===============\n"
    identity = "0x000   ID           RO   0x54505031\n"
    version = "0x001   VERSION      RO   0x00010200\n"
    document = tmp_path / "interface.rst"
    for rows in [identity, identity + version + version, "0x001   VERSION      RO   [31:16] major\n",
                 "0x001   VERSION      RO   0x00010200 or\n                          0x00010300\n"]:
        document.write_text(rule + "Address Name         Acc  Content\n" + rule + rows + rule)
        with pytest.raises(DocumentError):
            register_value("VERSION", document)
    for row in [version, "0x001   VERSION      RO   [31:16] major,\n                          (0x00010200)\n"]:
        document.write_text(rule + "Address Name         Acc  Content\n" + rule + identity + row + rule)
        assert register_value("VERSION", document) == 0x00010200


def test_version_read_against_document(runs, monkeypatch):
    from model import check as checking
    from model.readback import parse

    folder, _ = runs["version_register"]
    case_model = model_case(load_case(case_path("version_register")))
    text = (folder / "readback.txt").read_text()
    line = next(line for line in text.splitlines() if line.startswith("READ 001 "))

    def failures(documented, read):
        monkeypatch.setattr(checking, "register_value", lambda name: documented)
        checker = checking.Checker(case_model, parse(text.replace(line, f"READ 001 {read:08x}")))
        checker.run()
        return [failure for failure in checker.failures if "VERSION" in failure]

    assert failures(0x00010202, 0x00010202) == []
    assert any("VERSION read 00010201" in f for f in failures(0x00010202, 0x00010201))
    assert any("release 1.0.0" in f for f in failures(0x00010000, 0x00010000))
