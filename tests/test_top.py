import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tb"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import run as testbench  # noqa: E402
from check_flash_image import PROTECTED, protected_range  # noqa: E402
from model import flash  # noqa: E402
from model.capture import FIFO_RECORDS, KIND_ACCESS, KIND_TRIGGER, SOURCE_WATCH, burst_excess, unpack  # noqa: E402
from model.check import Checker  # noqa: E402
from model.generate import model_case  # noqa: E402
from model.maps import decode_entry, word_operations  # noqa: E402
from model.readback import ReadbackError, parse  # noqa: E402
from model.workload import DEFAULT_REGION, load_case  # noqa: E402

CI_CASES = [
    "bank_conflict",
    "basic",
    "cex_back_to_back_same_word",
    "cex_double_sync",
    "cex_full_queue",
    "cex_lost_data",
    "cex_lost_run",
    "cex_owed_after_run",
    "cex_stop_without_reset",
    "coverage_swap_idle",
    "coverage_swap_mid_traffic",
    "drifting_ports",
    "encoder_overflow",
    "filter_ranges",
    "flash_beside_traffic",
    "flash_erase_busy",
    "flash_read_core_reset",
    "flash_read_host_reset",
    "flash_refused",
    "flash_reset_erase",
    "flash_reset_program",
    "overload_loss",
    "protocol_errors",
    "race_cut_core_after",
    "race_cut_core_before",
    "race_cut_core_between",
    "race_cut_host_after",
    "race_cut_host_before",
    "race_cut_host_between",
    "race_cut_pin_after",
    "race_cut_pin_between",
    "race_stop_backlog",
    "race_stop_return",
    "region_change_mid_traffic",
    "reset_core",
    "reset_core_first",
    "reset_host",
    "reset_host_first",
    "reset_pin",
    "reset_pin_first",
    "reset_sdram",
    "reset_sdram_first",
    "reset_trace_a",
    "reset_trace_b",
    "reset_trace_first",
    "restart_immediate_syncs",
    "ring_read_triggered",
    "same_word_back_to_back",
    "stop_mid_packet",
    "stream_host_draining",
    "timestamp_near_40bit",
    "trigger_external_streaming",
    "trigger_manual",
    "trigger_manual_full_rate",
    "trigger_record_count",
    "version_register",
    "worst_mix_full_rate",
    "watch_back_to_back_one_hart",
    "watch_back_to_back_two_harts",
    "watch_burst_no_loss",
    "watch_change_first",
    "watch_cleared_bits",
    "watch_condition_first",
    "watch_core_reset_clears",
    "watch_cross_word",
    "watch_empty_readout",
    "watch_equal_store",
    "watch_filtered_store",
    "watch_partial_store",
    "watch_range_behind_region",
    "watch_range_core_reset",
    "watch_range_full_traffic",
    "watch_region_clears",
    "watch_slot_beside_store",
    "watch_store_then_region",
    "watch_timestamp_load",
    # Counterexamples of the last-value Murphi model
    "cex_watch_set_then_store",
    "cex_watch_stale_during_sweep",
    "cex_watch_store_keeps_bit",
    # The ring read while capture writes, and filled, two of them on a small-ring image
    "ring_read_while_capturing",
    "ring_read_across_wrap",
    "stream_fill_small_ring",
    # A pointer written once before a reset of the SDRAM or core domain, on the small ring
    "ring_read_sdram_reset",
    "ring_read_core_reset",
]

# Full-length runs, outside CI: TB_FULL=1 python3 -m pytest tests/test_top.py
FULL_CASES = [
    "full_worst_mix_filtered",
    "full_worst_mix_overload",
    "full_stream_drain_200",
    "full_stream_drain_overload",
    "full_stream_burst_inside",
    "full_stream_burst_outside",
    "full_watch_worst_mix",
    "full_stream_fill_ring",
]
FULL_FLASH_CASES = ["full_flash_update"]
FULL_TIMEOUT = 6 * 3600
FULL_NO_LOSS = {"full_worst_mix_filtered", "full_stream_drain_200", "full_stream_burst_inside", "full_watch_worst_mix"}
full = pytest.mark.skipif(os.environ.get("TB_FULL") != "1", reason="full-length set needs TB_FULL=1")


def check(step, *arguments, **keywords):
    try:
        return step(*arguments, **keywords)
    except testbench.StepError as error:
        failure = str(error)
    pytest.fail(failure, pytrace=False)


NOT_RUN = "not run"
NOT_SELECTED = "not selected"


# The cases are independent simulations of one shared build, so they run side by side and each
# test reports its own case's result.
@pytest.fixture(scope="session")
def case_failures(request):
    def attempt(case):
        try:
            directory = testbench.run_case(case)
        except testbench.StepError as error:
            return str(error)
        return situation_failure(case, directory)

    # Only the cases that pytest selected run, and TB_CASES (names apart by commas or spaces) narrows them further
    selected = {item.callspec.params["case"] for item in request.session.items
                if getattr(item, "originalname", "") == "test_case"}
    named = os.environ.get("TB_CASES")
    if named:
        selected &= set(named.replace(",", " ").split())
    cases = [case for case in CI_CASES if case in selected]
    results = dict.fromkeys(CI_CASES, NOT_SELECTED)
    if not cases:
        return results

    # A planted-fault run needs only the first failing case, so it runs the cases in order, a few side
    # by side, and stops after the batch in which one fails
    if os.environ.get("TB_FIRST_FAILURE") == "1":
        results.update(dict.fromkeys(cases, NOT_RUN))
        batch = int(os.environ.get("TB_FIRST_FAILURE_JOBS", 2))
        results[cases[0]] = attempt(cases[0])
        start = 1
        with ThreadPoolExecutor(max_workers=batch) as pool:
            while start < len(cases) and not any(results[case] not in (None, NOT_RUN) for case in cases):
                chunk = cases[start:start + batch]
                results.update(zip(chunk, pool.map(attempt, chunk)))
                start += batch
        return results

    first = attempt(cases[0])           # builds the simulation once
    workers = int(os.environ.get("TB_JOBS", max(1, min(12, (os.cpu_count() or 2) - 2))))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results.update(zip(cases[1:], pool.map(attempt, cases[1:])))
    results[cases[0]] = first
    return results


@pytest.mark.parametrize("case", CI_CASES)
def test_case(case, case_failures):
    if case_failures[case] is NOT_RUN:
        pytest.skip("not run after the first failing case")
    if case_failures[case] is NOT_SELECTED:
        pytest.skip("not among the cases that TB_CASES names")
    if case_failures[case]:
        pytest.fail(case_failures[case], pytrace=False)


# SITUATIONS OF THE WATCH CASES
# A watch case that passes the model's check counts only if the situation that it was
# written for arose in the run, as its ring and readout show.
WORD = 8
MASK21 = (1 << 21) - 1


def entry_address(entry, region=DEFAULT_REGION):
    return region + WORD * entry


class Run:
    """Ring, registers and last-value readout of one case run, with tagged reads."""

    def __init__(self, case, directory):
        model = model_case(load_case(testbench.CASES / f"{case}.json"))
        try:
            readback = parse((directory / "readback.txt").read_text())
        except (OSError, ReadbackError) as error:
            raise testbench.StepError(f"{directory}: {error}")
        checker = Checker(model, readback)
        if not checker.bind():
            raise testbench.StepError(f"{case}: readback does not match its host script")
        self.reads, self.blocks = checker.reads, checker.blocks
        self.events = model["case"].host.get("events", [])
        words = self.blocks.get("ring", [])
        count = min(self.reads["ring_write"] & MASK21, len(words) // 8)
        self.ring = [unpack(i, words[8 * i:8 * i + 8]) for i in range(count)]
        self.accesses = [e for e in self.ring if e.kind == KIND_ACCESS]
        self.markers = [e for e in self.ring if e.kind == KIND_TRIGGER and e.source == SOURCE_WATCH]
        self.stamps = {e.timestamp for e in self.accesses}

    def timestamp(self, tag):
        return self.reads[tag + ".lo"] | (self.reads[tag + ".hi"] & 0xFFFF) << 32

    def event_time(self, kind, nth=0, edge="after"):
        numbers = [n for n, e in enumerate(self.events) if e["do"] == kind]
        return self.timestamp(f"event{numbers[nth]}.{edge}")

    def entry(self, index):
        words = self.blocks["lastvalue"][4 * index:4 * index + 4]
        return decode_entry(words), words

    def writer(self, marker):
        """The ring record of the store that a watch marker names."""
        named = marker.record
        for entry in self.accesses:
            record = entry.record
            if (record.hart, record.store, record.pc, record.icount) == (named.hart, 1, named.pc, named.icount):
                return entry
        return None

    def stores(self, words):
        """Ring stores touching the given word addresses, with each byte's state before them.

        Every store gives (entry, bytes), bytes holding (address, old or None, new) for the
        bytes that it writes into those words, from the stores ahead of it in the ring.
        """
        memory = {}
        result = []
        for entry in self.accesses:
            record = entry.record
            if not record.store:
                continue
            touched = []
            for word, mask, value in word_operations(record):
                if word not in words:
                    continue
                for lane in range(WORD):
                    if mask >> lane & 1:
                        new = value >> (8 * lane) & 0xFF
                        touched.append((word + lane, memory.get(word + lane), new))
                        memory[word + lane] = new
            if touched:
                result.append((entry, touched))
        return result


def equal(touched):
    return all(old == new for _, old, new in touched)


def watch_markers(run, minimum=1):
    problems = []
    if len(run.markers) < minimum:
        problems.append(f"{len(run.markers)} watch markers in the ring, the case needs {minimum}")
    for marker in run.markers:
        if run.writer(marker) is None:
            problems.append(f"ring {marker.index}: watch marker names no store in the ring")
    return problems


def named_store(run, words):
    """The store that the first watch marker names, with its byte states, or a problem."""
    if not run.markers:
        return None, ["no watch marker in the ring"]
    writer = run.writer(run.markers[0])
    for entry, touched in run.stores(words):
        if entry is writer:
            return (entry, touched), []
    return None, [f"ring {run.markers[0].index}: the watch marker names no store to the watched words"]


def equal_stores_before_change(run, words, minimum, sizes=()):
    """Equal stores to watched valid bytes between WATCH_CONTROL and the store that fired."""
    found, problems = named_store(run, words)
    if problems:
        return problems
    writer, changed = found
    if equal(changed):
        problems.append(f"ring {writer.index}: the store named by the marker changes no byte")
    enabled = run.event_time("watch_control")
    quiet = [entry for entry, touched in run.stores(words)
             if enabled < entry.timestamp < writer.timestamp and equal(touched)
             and all(old is not None for _, old, _ in touched)]
    if len(quiet) < minimum:
        problems.append(f"{len(quiet)} equal stores to watched valid bytes before the change, the case needs {minimum}")
    missing = set(sizes) - {entry.record.size for entry in quiet}
    if missing:
        problems.append(f"no equal store of size {sorted(missing)} before the change")
    return problems


def situation_equal_store(run):
    e = entry_address(256)
    loads = [a for a in run.accesses if not a.record.store and a.record.address & ~7 == e
             and a.timestamp > run.event_time("watch_control")]
    problems = equal_stores_before_change(run, {e}, 8, sizes=(0, 1, 2, 3))
    if not loads:
        problems.append("no load of the watched entry after WATCH_CONTROL was set")
    return problems


def situation_partial_store(run):
    e = entry_address(300)
    problems = equal_stores_before_change(run, {e}, 5, sizes=(0, 1, 2))
    found, _ = named_store(run, {e})
    if found:
        writer, changed = found
        changes = sum(old != new for _, old, new in changed)
        if writer.record.size == 3 or changes != 1:
            problems.append(f"the store named by the marker writes {1 << writer.record.size} bytes "
                            f"and changes {changes}, the case needs a partial store changing one")
    return problems


def situation_cross_word(run):
    low, high = entry_address(400), entry_address(401)
    problems = equal_stores_before_change(run, {low, high}, 3)
    found, _ = named_store(run, {low, high})
    if found:
        _, changed = found
        words = {address & ~7 for address, _, _ in changed}
        changed_words = {address & ~7 for address, old, new in changed if old != new}
        if words != {low, high} or changed_words != {high}:
            problems.append("the store named by the marker does not cross into the second entry "
                            "with a change there only")
    return problems


def back_to_back(run, word, distance, other_hart):
    """Pairs of stores to one word the given cycles apart: (equal to the first, changing)."""
    stores = run.stores({word})
    same, changed = 0, 0
    for (first, _), (second, touched) in zip(stores, stores[1:]):
        if second.timestamp - first.timestamp != distance:
            continue
        if (first.record.hart != second.record.hart) != other_hart:
            continue
        if equal(touched):
            same += 1
        else:
            changed += 1
    return same, changed


def situation_back_to_back(run, word, distance, other_hart, minimum_markers):
    same, changed = back_to_back(run, word, distance, other_hart)
    problems = watch_markers(run, minimum_markers)
    if same < 20 or changed < 5:
        problems.append(f"{same} equal and {changed} changing stores {distance} cycles after a store "
                        f"to the watched entry, the case needs 20 and 5")
    for marker in run.markers:
        if marker.record.address & ~7 != word:
            problems.append(f"ring {marker.index}: watch marker for {marker.record.address:#x}")
    return problems


def situation_slot_beside_store(run):
    e = entry_address(700)
    stores = {entry.timestamp for entry, _ in run.stores({e})}
    problems = watch_markers(run, 3)
    between = 0
    for marker in run.markers:
        writer = run.writer(marker)
        if writer and writer.timestamp - 1 not in run.stamps and writer.timestamp - 2 in stores:
            between += 1
    if between < 2:
        problems.append(f"{between} watch markers name a store one cycle after an empty cycle that follows "
                        f"a store to the entry, the case needs 2")
    return problems


def situation_empty_readout(run):
    problems = []
    written = {entry_address(e) for e in (20, 21, 22, 23)}
    never = [e for e in list(range(16, 32)) + [8190, 8191] if entry_address(e) not in written]
    stored = {word for a in run.accesses if a.record.store for word, _, _ in word_operations(a.record)}
    for index in never:
        fields, words = run.entry(index)
        if entry_address(index) in stored:
            problems.append(f"entry {index} was meant to stay unwritten but a store reached it")
        elif words[:3] != [0, 0, 0] or words[3] != 1 << 19:
            problems.append(f"entry {index}, watched and never written, reads {words}")
    for index in (0, 1, 2, 50):
        if run.entry(index)[0]["watch"]:
            problems.append(f"entry {index} reads a watch bit that no range sets")
    for index in written:
        fields, _ = run.entry((index - DEFAULT_REGION) // WORD)
        if not fields["watch"] or not fields["valid"]:
            problems.append(f"entry {(index - DEFAULT_REGION) // WORD}, watched and written, reads {fields}")
    return problems


def situation_range_behind_region(run):
    problems = watch_markers(run)
    first = run.event_time("region", 0, "before")
    second = run.event_time("region", 1, "after")
    if second - first >= 512:
        problems.append(f"the second region write came {second - first} cycles after the first, "
                        f"not certainly within its sweep of at least 512 cycles")
    if run.event_time("watch_range", 0, "before") - second > 512:
        problems.append("WATCH_RANGE was not written right after the second region write")
    low, high = entry_address(64, 0x80050000), entry_address(128, 0x80050000)
    for marker in run.markers:
        if not low <= marker.record.address < high:
            problems.append(f"watch marker for {marker.record.address:#x}, outside the range in the last region")
    return problems


def cleared_then_fired(run, cleared, fired, after):
    problems = watch_markers(run)
    found, more = named_store(run, {fired})
    problems += more
    if found:
        writer, _ = found
        ignored = [entry for entry, _ in run.stores(cleared) if after < entry.timestamp < writer.timestamp]
        if len(ignored) < 4:
            problems.append(f"{len(ignored)} stores to entries with cleared watch bits before the store "
                            f"that fired, the case needs 4")
    return problems


def situation_region_clears(run):
    region = 0x80030000
    cleared = {entry_address(e, region) for e in range(128, 192)}
    return cleared_then_fired(run, cleared, entry_address(1000, region), run.event_time("region"))


def situation_core_reset_clears(run):
    cleared = {entry_address(e) for e in range(128, 192)}
    stamps = [a.timestamp for a in run.accesses]
    restart = next((i for i in range(1, len(stamps)) if stamps[i] <= stamps[i - 1]), None)
    if restart is None:
        return ["no timestamp restart after the core reset in the ring"]
    problems = cleared_then_fired(run, cleared, entry_address(1000), stamps[restart] - 1)
    if run.event_time("watch_range") >= run.event_time("reset", 0, "before"):
        problems.append("the watch bits were not set before the core reset")
    return problems


def situation_cleared_bits(run):
    cleared = {entry_address(e) for e in range(1102, 1106)}
    return cleared_then_fired(run, cleared, entry_address(1100), run.event_time("watch_range"))


def situation_store_then_region(run):
    e, region = entry_address(1200), 0x80030000
    problems = watch_markers(run)
    found, more = named_store(run, {e})
    problems += more
    new = sorted((a.timestamp, a.record.address) for a in run.accesses
                 if a.record.hart == 4 and a.record.store)
    valid = [t for t, address in new
             if region <= address < region + (1 << 16) and run.entry((address - region) // WORD)[0]["valid"]]
    if found and valid:
        writer, _ = found
        after = valid[0]
        before = max((t for t, _ in new if t < after), default=None)
        # The cut lies after the last store that missed the new region and at or before the first that hit it
        if before is None or not (writer.timestamp <= before and writer.timestamp + 9 >= after):
            problems.append(f"the store that fired at {writer.timestamp:#x} is not a few cycles ahead of the "
                            f"region cut between {before} and {after}")
    elif not valid:
        problems.append("no store of hart 4 reached the new region")
    return problems


CONDITION_ADDRESS = 0x80020100


def bubble(run, store):
    """Merge cycle of the watch record of a store: 11 cycles after it, or 12 when a record holds that cycle."""
    return store + 11 + int(store + 11 in run.stamps)


def condition_attempts(run):
    """Per attempt between re-arms: the watched change, the condition record and the watch marker."""
    ends = [run.event_time("arm", n, "before") for n, e in enumerate(e for e in run.events if e["do"] == "arm")]
    starts = [run.event_time("watch_control")] + [run.event_time("arm", n) for n in range(len(ends))]
    ends.append(1 << 48)
    changes = [entry for entry, touched in run.stores({entry_address(1300)})
               if not equal(touched) and all(old is not None for _, old, _ in touched)]
    attempts = []
    for start, end in zip(starts, ends):
        inside = [e for e in changes if start < e.timestamp < end]
        conditions = [a for a in run.accesses if start < a.timestamp < end and a.record.address == CONDITION_ADDRESS]
        markers = [m for m in run.markers if start < m.timestamp < end]
        attempts.append((inside, conditions, markers))
    return attempts


def situation_condition_order(run, condition_first):
    """Every attempt fires on the first qualifying item in merge order, and one attempt puts the
    two items exactly one merged cycle apart in the case's order.

    A discarded watch record leaves only its bubble, which is placed by the rule that every
    watch marker of the run must follow.
    """
    problems = []
    for marker in run.markers:
        writer = run.writer(marker)
        if writer is None or marker.timestamp != bubble(run, writer.timestamp):
            problems.append(f"ring {marker.index}: the watch marker does not sit in the bubble 11 or 12 cycles "
                            f"after its store, so a discarded watch record cannot be placed")
    if problems:
        return problems
    hits, nearest = 0, None
    for number, (changes, conditions, markers) in enumerate(condition_attempts(run)):
        if len(changes) != 1 or len(conditions) != 1 or len(markers) > 1:
            problems.append(f"attempt {number}: {len(changes)} watched changes, {len(conditions)} records of the "
                            f"condition and {len(markers)} watch markers, the case needs one each")
            continue
        change, condition = changes[0], conditions[0]
        place = bubble(run, change.timestamp)
        if place < condition.timestamp:
            if not markers or markers[0].timestamp != place or condition.trigger:
                problems.append(f"attempt {number}: the watch record at {place:#x} came first, but the trigger "
                                f"fired on the record condition at {condition.timestamp:#x}")
                continue
            following = run.ring[markers[0].index + 1]
            if not condition_first and following is condition:
                nearest = min(nearest or 99, condition.timestamp - place)
                hits += condition.timestamp - place == 1
        else:
            if markers or not condition.trigger:
                problems.append(f"attempt {number}: the record condition at {condition.timestamp:#x} came first, "
                                f"but the trigger did not fire on it")
                continue
            if condition_first:
                hits += place - condition.timestamp == 1 and place not in run.stamps
    if not hits:
        if condition_first:
            problems.append("no attempt put the record condition one merged cycle before the watch record")
        elif nearest:
            problems.append(f"no attempt put the record condition one merged cycle after the watch marker, the "
                            f"nearest was the next item {nearest} cycles later")
        else:
            problems.append("no attempt put the record condition right after the watch marker")
    return problems


def situation_timestamp_load(run):
    e = entry_address(1400)
    problems = watch_markers(run)
    found, more = named_store(run, {e})
    problems += more
    if found:
        writer, _ = found
        old = [a.timestamp for a in run.accesses if a.timestamp < 1 << 32]
        if writer.timestamp >= 1 << 32 or max(old) - writer.timestamp >= 9:
            problems.append(f"the store that fired at {writer.timestamp:#x} is not within 9 cycles ahead of "
                            f"the timestamp load (last old timestamp {max(old):#x})")
        if run.markers and run.markers[0].timestamp < 1 << 32:
            problems.append("the watch record took its bubble before the timestamp load")
    return problems


def situation_burst(run):
    problems = watch_markers(run)
    if run.reads["capture.lost.lo"] or run.reads["capture.lost.hi"]:
        problems.append("records were lost")
    for marker in run.markers[:1]:
        before = sum(1 for a in run.accesses if marker.timestamp - 32 <= a.timestamp < marker.timestamp)
        after = sum(1 for a in run.accesses if marker.timestamp < a.timestamp <= marker.timestamp + 32)
        if before < 6 or after < 6:
            problems.append(f"{before} records in the 32 cycles before the watch marker and {after} after, "
                            f"not inside the burst")
    return problems


def situation_filtered_store(run):
    problems = []
    if len(run.markers) != 1:
        problems.append(f"{len(run.markers)} watch markers in the ring, expected 1")
    elif (run.markers[0].record.hart, run.markers[0].record.address) != (0, entry_address(900)):
        problems.append("the watch marker does not name the filtered hart's store")
    if any(a.record.hart == 0 for a in run.accesses):
        problems.append("records of the filtered hart are in the ring")
    return problems


def situation_range_full_traffic(run):
    problems = watch_markers(run)
    unset = [index for index in range(8192) if not run.entry(index)[0]["watch"]]
    if unset:
        problems.append(f"{len(unset)} entries without a watch bit, first {unset[0]}")
    start, end = run.event_time("watch_range", 0, "before"), run.event_time("watch_range", 0, "after")
    during = sum(1 for a in run.accesses if a.record.store and start < a.timestamp < end
                 and DEFAULT_REGION <= a.record.address < DEFAULT_REGION + (1 << 16))
    if during < 100:
        problems.append(f"{during} stores into the region while the range ran, the case needs 100")
    return problems


def situation_range_core_reset(run):
    problems = []
    started = run.event_time("watch_range", 0, "after")
    reset = run.event_time("reset", 0, "before")
    if not 0 < reset - started < 8192 * 16:
        problems.append(f"the core reset came {reset - started} cycles after the WATCH_RANGE write, "
                        f"not within the {8192 * 16} cycles it needs")
    watched = [index for index in range(8192) if run.entry(index)[0]["watch"]]
    if watched != list(range(4000, 4016)):
        problems.append(f"{len(watched)} watch bits after the reset, expected the 16 of the configured range")
    return problems


def situation_full_worst_mix(run):
    # The value filter drops most stores, so the store itself is seldom in the ring
    low, high = entry_address(6000), entry_address(6100)
    if not run.markers:
        return ["no watch marker in the ring"]
    if not low <= run.markers[0].record.address < high:
        return [f"watch marker for {run.markers[0].record.address:#x}, outside the watched entries"]
    return []


# SITUATIONS OF THE MURPHI COUNTEREXAMPLES
def situation_set_then_store(run):
    """A marker names the store merged right after the watch slot.

    The store two cycles ahead of it changed the entry without an event, so the bit
    was still clear there, and the empty cycle between the two is the watch slot.
    """
    e = entry_address(1500)
    stores = {entry.timestamp: (entry, touched) for entry, touched in run.stores({e})}
    busy = {entry.timestamp for entry in run.ring}
    problems = watch_markers(run, 5)
    beside = 0
    for marker in run.markers:
        writer = run.writer(marker)
        if writer is None or writer.timestamp not in stores or equal(stores[writer.timestamp][1]):
            problems.append(f"ring {marker.index}: the watch marker names no changing store to entry 1500")
            continue
        # The watch slot takes a cycle without a record between the store ahead and the named one
        ahead = max((t for t in stores if t < writer.timestamp), default=None)
        if ahead is not None and not set(range(ahead + 1, writer.timestamp)) - busy:
            problems.append(f"ring {marker.index}: no empty cycle for the watch slot between the stores at "
                            f"{ahead:#x} and {writer.timestamp:#x}")
        previous = stores.get(writer.timestamp - 2)
        if writer.timestamp - 1 not in busy and previous and not equal(previous[1]):
            beside += 1
    if beside < 1:
        problems.append("no watch marker names a store one cycle after an empty cycle that follows a changing "
                        "store to the entry, so no store met the watch slot's next cycle")
    return problems


def situation_stale_during_sweep(run):
    """The first store to the new region's entry 8183 came before the sweep could reach it."""
    region = 0x80030000
    old, new = entry_address(8183), entry_address(8183, region)
    problems = []
    if len(run.markers) != 1:
        problems.append(f"{len(run.markers)} watch markers in the ring, the case expects 1")
    watched = run.event_time("watch_range", 0, "before")
    for marker in run.markers:
        writer = run.writer(marker)
        if writer is None or writer.record.address & ~7 != new or writer.timestamp < watched:
            problems.append(f"ring {marker.index}: the watch marker does not name a store to the new entry "
                            f"after it was watched")
    if not run.stores({old}):
        problems.append("no store made the watched entry of the old region valid")

    # The cut lies after the last store of hart 4 that left its entry empty and at or before the first that filled one
    fills = [(a.timestamp, run.entry((a.record.address - region) // WORD)[0]["valid"])
             for a in run.accesses if a.record.hart == 4 and a.record.store]
    empty = [t for t, valid in fills if not valid]
    filled = [t for t, valid in fills if valid]
    if not empty or not filled or max(empty) > min(filled):
        return problems + ["the stores of hart 4 do not bound the region cut"]
    after = [entry.timestamp for entry, _ in run.stores({new}) if entry.timestamp >= min(filled)]
    if not after:
        return problems + ["no store to the new entry after the region cut"]
    # Entry 8183 is index 511 of bank 7, which the sweep reaches no sooner than 511 cycles after the cut
    if after[0] - max(empty) > 256:
        problems.append(f"the first store to the new entry after the cut came up to {after[0] - max(empty)} "
                        f"cycles after it, the case needs 256 at most")
    return problems


def situation_store_keeps_bit(run):
    e = entry_address(3000)
    problems = []
    if len(run.markers) != 2:
        return [f"{len(run.markers)} watch markers in the ring, the case needs 2"]
    writers = [run.writer(marker) for marker in run.markers]
    stores = run.stores({e})
    changing = [entry for entry, touched in stores if not equal(touched)]
    if [w.timestamp if w else None for w in writers] != [entry.timestamp for entry in changing]:
        problems.append("the watch markers do not name the two changing stores to entry 3000")
    read_before = run.event_time("lastvalue", 0, "before")
    read_after = run.event_time("lastvalue", 0, "after")
    arm_before = run.event_time("arm", 0, "before")
    arm_after = run.event_time("arm", 0, "after")
    if not run.markers[0].timestamp < read_before < read_after < arm_before:
        problems.append("the readout did not come between the first watch marker and the re-arm")
    if len(changing) == 2 and changing[1].timestamp <= arm_after:
        problems.append("the second changing store came before the re-arm")
    words = run.blocks["event0.lastvalue"]
    fields = decode_entry(words)
    if (fields["watch"], fields["valid"], fields["value"] & 0xFFFFFFFF) != (1, 0x0F, 0x11223344):
        problems.append(f"the readout after the first store shows entry 3000 as {words}")
    if changing and not any(arm_after < entry.timestamp < changing[-1].timestamp and equal(touched)
                            for entry, touched in stores):
        problems.append("no equal store to entry 3000 between the re-arm and the second change")
    if not run.entry(3000)[0]["watch"]:
        problems.append("the final readout shows entry 3000 without its watch bit")
    return problems


# SITUATIONS OF THE RING RESTART CASES
# A pointer written once before a reset shows whether the reset drops it only when it is not zero.
# After an SDRAM reset it must also lie closer to the restart than the records that follow it, less
# a capture FIFO, so that a pointer delivered again would hold the writer back until records drop.
def reset_pointer(run, domain):
    reset = next(n for n, e in enumerate(run.events) if e["do"] == "reset" and e["domain"] == domain)
    writes = [n for n, e in enumerate(run.events[:reset]) if e["do"] == "ring_read"]
    problems = []
    if len(writes) != 1:
        problems.append(f"{len(writes)} RING_READ writes before the {domain} reset, the case needs one")
    if not writes:
        return reset, None, None, problems
    tag = f"event{writes[0]}"
    pointer, written = run.reads[tag + ".ring_read"], run.reads[tag + ".ring_write"] & MASK21
    if not 0 < pointer < written:
        problems.append(f"RING_READ {pointer} with RING_WRITE {written}, the case needs a pointer above zero "
                        f"and behind RING_WRITE")
    return reset, pointer, written, problems


def situation_sdram_restart(run):
    _, pointer, written, problems = reset_pointer(run, "sdram")
    if pointer is None:
        return problems
    filtered = run.reads["capture.filtered.lo"] | (run.reads["capture.filtered.hi"] & 0xFFFF) << 32
    after = filtered - written
    if after <= pointer + FIFO_RECORDS:
        problems.append(f"{after} records after the SDRAM reset, the case needs more than the {pointer} "
                        f"of the old pointer and {FIFO_RECORDS} in the capture FIFO")
    return problems


def situation_core_reset_pointer(run):
    reset, pointer, _, problems = reset_pointer(run, "core")
    if pointer is None:
        return problems
    before = run.reads[f"event{reset}.ring_write"] & MASK21
    final = run.reads["ring_write"] & MASK21
    if final == before:
        problems.append("no record reached the ring after the core reset")
    return problems


SITUATIONS = {
    "watch_equal_store": situation_equal_store,
    "watch_partial_store": situation_partial_store,
    "watch_cross_word": situation_cross_word,
    "watch_back_to_back_one_hart": lambda run: situation_back_to_back(run, entry_address(500), 2, False, 6),
    "watch_back_to_back_two_harts": lambda run: situation_back_to_back(run, entry_address(600), 1, True, 5),
    "watch_slot_beside_store": situation_slot_beside_store,
    "watch_empty_readout": situation_empty_readout,
    "watch_range_behind_region": situation_range_behind_region,
    "watch_region_clears": situation_region_clears,
    "watch_core_reset_clears": situation_core_reset_clears,
    "watch_cleared_bits": situation_cleared_bits,
    "watch_store_then_region": situation_store_then_region,
    "watch_condition_first": lambda run: situation_condition_order(run, True),
    "watch_change_first": lambda run: situation_condition_order(run, False),
    "watch_timestamp_load": situation_timestamp_load,
    "watch_burst_no_loss": situation_burst,
    "watch_filtered_store": situation_filtered_store,
    "watch_range_full_traffic": situation_range_full_traffic,
    "watch_range_core_reset": situation_range_core_reset,
    "full_watch_worst_mix": lambda run: situation_full_worst_mix(run),
    "cex_watch_set_then_store": situation_set_then_store,
    "cex_watch_stale_during_sweep": situation_stale_during_sweep,
    "cex_watch_store_keeps_bit": situation_store_keeps_bit,
    "ring_read_sdram_reset": situation_sdram_restart,
    "ring_read_core_reset": situation_core_reset_pointer,
}


# STATE OF THE FLASH AFTER A FLASH CASE
# Every flash case starts the flash model with the status registers that manufacturing programs
# (or those that the case names). At the end the registers must be unchanged, the writer must have
# sent no status register write and no program or erase into the protected range, and the array
# must hold exactly the model's image, pages that no read covered included.
def flash_case(spec):
    return any(event["do"] == "flash" for event in spec.host.get("events", []))


def read_flash_state(path):
    fields, pages = {}, {}
    for line in path.read_text().splitlines():
        key, _, rest = line.partition(" ")
        if key == "page":
            address, data = rest.split()
            pages[int(address, 16)] = bytes.fromhex(data)
        else:
            fields[key] = rest
    return fields, pages


def flash_state_problems(spec, fields, pages, image):
    registers = flash.status_registers(spec.host)
    covered = protected_range(registers[0], registers[1])
    want = {"status_start": " ".join(f"{value:02x}" for value in registers), "status_writes": "0",
            "protected": "none" if covered is None else f"{covered[0]:06x} {covered[1]:06x}", "protected_writes": "0"}
    want["status_end"] = want["status_start"]
    problems = [f"{key} {fields.get(key)}, expected {value}" for key, value in want.items() if fields.get(key) != value]
    array = np.frombuffer(bytes(image), dtype=np.uint8).reshape(-1, flash.PAGE)
    written = {int(page) * flash.PAGE for page in np.nonzero((array != 0xFF).any(axis=1))[0]}
    for address in sorted(written - set(pages))[:3]:
        problems.append(f"page {address:06x} is erased in the flash, the model has data there")
    wrong = [address for address, data in sorted(pages.items())
             if data != bytes(image[address:address + flash.PAGE])]
    for address in wrong[:3]:
        problems.append(f"page {address:06x} differs from the model's image")
    return problems


def flash_state_failure(case, directory):
    spec = load_case(testbench.CASES / f"{case}.json")
    if not flash_case(spec):
        return None
    path = directory / "flash_state.txt"
    if not path.exists():
        return f"{case}: the flash model wrote no {path.name}"
    try:
        checker = Checker(model_case(spec), parse((directory / "readback.txt").read_text()))
    except (OSError, ReadbackError) as error:
        return f"{case}: {error}"
    if not checker.bind():
        return f"{case}: readback does not match its host script"
    checker.check_flash()
    problems = flash_state_problems(spec, *read_flash_state(path), checker.flash.image)
    if problems:
        return f"{case}: flash state: " + "; ".join(problems[:4])
    return None


def situation_failure(case, directory):
    failure = flash_state_failure(case, directory)
    if failure or case not in SITUATIONS:
        return failure
    try:
        problems = SITUATIONS[case](Run(case, directory))
    except testbench.StepError as error:
        return str(error)
    except KeyError as missing:
        return f"{case}: readback lacks {missing.args[0]}"
    if problems:
        return f"{case}: the case's situation did not arise: " + "; ".join(problems[:4])
    return None


# The situation checks must fail when the situation is missing. The readback of the model's
# ideal probe shows it, and the same readback with the marker or the watch bits removed must not.
def emulated(case, directory):
    for module in ("model.generate", "model.emulate"):
        step = subprocess.run([sys.executable, "-m", module, testbench.CASES / f"{case}.json", directory],
                              cwd=testbench.ROOT, capture_output=True, text=True, timeout=300)
        assert step.returncode == 0, step.stdout + step.stderr
    return (directory / "readback.txt").read_text()


def without_watch_markers(text):
    # A marker's first line holds quad 0 and quad 1, source 3 in the low bits of word 2
    lines = text.splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 8 and all(len(w) == 8 for w in words):
            if (int(words[1], 16) >> 22) & 3 == KIND_TRIGGER and int(words[2], 16) & 3 == SOURCE_WATCH:
                words[1] = f"{int(words[1], 16) & ~(3 << 22) | 1 << 22:08x}"
                lines[number] = " ".join(words)
    return "\n".join(lines) + "\n"


def without_watch_bits(text):
    lines, inside = text.splitlines(), False
    for number, line in enumerate(lines):
        if line.startswith("LASTVALUE"):
            inside = True
        elif line.startswith("TRAILER"):
            inside = False
        elif inside:
            words = [int(w, 16) for w in line.split()]
            lines[number] = " ".join(f"{w & ~(1 << 19) if i % 4 == 3 else w:08x}" for i, w in enumerate(words))
    return "\n".join(lines) + "\n"


def register_reads(lines, address):
    return [n for n, line in enumerate(lines) if line.startswith(f"READ {address:03x} ")]


def read_value(lines, number):
    return int(lines[number].split()[2], 16)


def set_read(lines, number, value):
    address = lines[number].split()[1]
    lines[number] = f"READ {address} {value & 0xFFFFFFFF:08x}"


# The first READs of RING_WRITE and RING_READ are those of the ring_read event, the second those
# after the reset and the last the final ones
def zero_pointer(text):
    lines = text.splitlines()
    set_read(lines, register_reads(lines, 0x041)[0], 0)
    return "\n".join(lines) + "\n"


def few_records_after_restart(text):
    lines = text.splitlines()
    room = read_value(lines, register_reads(lines, 0x040)[0]) + read_value(lines, register_reads(lines, 0x041)[0])
    set_read(lines, register_reads(lines, 0x1A2)[0], room + FIFO_RECORDS)
    return "\n".join(lines) + "\n"


def nothing_after_core_reset(text):
    lines = text.splitlines()
    numbers = register_reads(lines, 0x040)
    set_read(lines, numbers[-1], read_value(lines, numbers[1]))
    return "\n".join(lines) + "\n"


@pytest.mark.parametrize("case, spoil", [("watch_equal_store", without_watch_markers),
                                         ("watch_empty_readout", without_watch_bits),
                                         ("ring_read_sdram_reset", zero_pointer),
                                         ("ring_read_sdram_reset", few_records_after_restart),
                                         ("ring_read_core_reset", zero_pointer),
                                         ("ring_read_core_reset", nothing_after_core_reset)])
def test_situation_check_fails_without_its_situation(case, spoil, tmp_path):
    text = emulated(case, tmp_path)
    assert situation_failure(case, tmp_path) is None
    (tmp_path / "readback.txt").write_text(spoil(text))
    assert "did not arise" in (situation_failure(case, tmp_path) or "")


# FIGURES OF A FULL-LENGTH RUN
CORE_HZ = 90e6
RECORD_BYTES = 32
MASK48 = (1 << 48) - 1


FINISH = re.compile(r"\$finish at ([\d.]+)(s|ms|us|ns); walltime ([\d.]+) s")
MILLISECONDS = {"s": 1e3, "ms": 1.0, "us": 1e-3, "ns": 1e-6}


def run_figures(directory):
    """Rates from the counters and ring timestamps that the host read back."""
    try:
        readback = parse((directory / "readback.txt").read_text())
    except (OSError, ReadbackError) as error:
        raise testbench.StepError(f"{directory}: {error}")
    reads = {r.address: r.words[0] for r in readback.responses if r.kind == "READ"}
    rings = [r for r in readback.responses if r.kind == "RING"]
    stream = [r for r in readback.responses if r.kind == "STREAM"]

    def counter(address):
        return reads[address] | (reads[address + 1] & 0xFFFF) << 32

    try:
        figures = {
            "merged": counter(0x1A0), "filtered": counter(0x1A2), "written": counter(0x1A4),
            "lost": counter(0x1A6), "markers": reads[0x1A8], "high water": reads[0x1AA],
            "packets A": reads[0x107], "packets B": reads[0x117],
            "paired": sum(reads[0x120 + 16 * hart] for hart in range(8)),
        }
        ring_records = reads[0x040] & MASK21
    except KeyError as missing:
        raise testbench.StepError(f"{directory}: readback lacks the READ of {missing.args[0]:#05x}")
    if stream:
        words = [word for response in stream for word in response.words]
        ring_records = len(words) // 8
        figures["stream readouts"] = len(stream)
        figures["stream records"] = ring_records
    elif not rings or len(rings[-1].words) < 8 * ring_records:
        raise testbench.StepError(f"{directory}: the ring readout is missing or shorter than RING_WRITE")
    else:
        words = rings[-1].words

    # Record span from the first to the last access record in the ring
    stamps = [words[8 * i] | (words[8 * i + 1] & 0xFFFF) << 32 for i in range(ring_records)
              if (words[8 * i + 1] >> 22) & 3 == 0]
    if len(stamps) < 2:
        raise testbench.StepError(f"{directory}: fewer than two access records in the ring")
    span = ((stamps[-1] - stamps[0]) & MASK48) / CORE_HZ
    figures["span us"] = span * 1e6
    for name in ("merged", "filtered", "written", "lost", "paired", "packets A", "packets B"):
        figures[f"{name} M/s"] = figures[name] / span / 1e6
    figures["ring MB/s"] = (figures["written"] + figures["markers"]) * RECORD_BYTES / span / 1e6
    figures["filtered MB/s"] = figures["filtered"] * RECORD_BYTES / span / 1e6
    if stream:
        figures["host reads MB/s"] = ring_records * RECORD_BYTES / span / 1e6
    # Burst above 6.25 M records/s in the ring's own timestamps, exact only without loss
    figures["ring burst"] = burst_excess([((stamp - stamps[0]) & MASK48) / CORE_HZ for stamp in stamps])

    # Simulated and wall time from Verilator's closing line
    log = directory / "sim.log"
    finish = FINISH.search(log.read_text()) if log.exists() else None
    if finish:
        figures["simulated ms"] = float(finish.group(1)) * MILLISECONDS[finish.group(2)]
        figures["wall s"] = float(finish.group(3))
    return figures


# The selected full-length cases run side by side, because the ring wrap of the streaming run
# alone takes over an hour of simulation.
@pytest.fixture(scope="session")
def full_runs(request):
    selected = [item.callspec.params["case"] for item in request.session.items
                if getattr(item, "originalname", "") == "test_full_case"]

    def attempt(case):
        try:
            return testbench.run_case(case, timeout=FULL_TIMEOUT), None
        except testbench.StepError as error:
            return None, str(error)

    with ThreadPoolExecutor(max_workers=max(1, len(selected))) as pool:
        return dict(zip(selected, pool.map(attempt, selected)))


@full
@pytest.mark.parametrize("case", FULL_CASES)
def test_full_case(case, full_runs):
    directory, failure = full_runs[case]
    if failure:
        pytest.fail(failure, pytrace=False)
    failure = situation_failure(case, directory)
    if failure:
        pytest.fail(failure, pytrace=False)
    figures = check(run_figures, directory)
    text = "".join(f"{name:16s} {value:.3f}\n" if isinstance(value, float) else f"{name:16s} {value}\n"
                   for name, value in figures.items())
    (directory / "figures.txt").write_text(text)
    print(f"{case}\n{text}")
    if case in FULL_NO_LOSS and figures["lost"]:
        pytest.fail(f"{case}: {figures['lost']} records lost at {figures['filtered MB/s']:.1f} MB/s filtered",
                    pytrace=False)


# The streaming run past a ring wrap is left out, because on the slower coverage image it would
# add well over an hour. stream_host_draining runs the same paths without the wrap.
COVERAGE_SKIP = {"full_stream_drain_200", "full_stream_fill_ring"}


@full
@pytest.mark.parametrize("case", FULL_FLASH_CASES)
def test_full_flash_case(case):
    directory = check(testbench.run_case, case, timeout=FULL_TIMEOUT)
    failure = flash_state_failure(case, directory)
    if failure:
        pytest.fail(failure, pytrace=False)


# A full-length case keeps its own time limit on the coverage image, which runs it several
# times slower than the plain image.
@full
def test_line_coverage():
    full_cases = [case for case in FULL_CASES if case not in COVERAGE_SKIP]
    check(testbench.coverage_report, CI_CASES + full_cases, minimum=90.0, jobs=8,
          timeouts=dict.fromkeys(full_cases, FULL_TIMEOUT))


# The flash state check must fail on a state that differs from the model's in any of its parts.
# The ideal state is written from the image of the model's ideal probe.
FLASH_STATE_FAULTS = {
    "status write": (lambda f, p: f.update(status_writes="1"), "status_writes 1, expected 0"),
    "protected write": (lambda f, p: f.update(protected_writes="2"), "protected_writes 2, expected 0"),
    "registers changed": (lambda f, p: f.update(status_end="00 00 00"), "status_end 00 00 00, expected 34 40 00"),
    "started unprotected": (lambda f, p: f.update(status_start="00 00 00", protected="none"),
                            "status_start 00 00 00"),
    "golden page changed": (lambda f, p: p.update({0x400000: bytes(flash.PAGE)}),
                            "page 400000 differs from the model's image"),
    "page lost": (lambda f, p: p.pop(0xFFFF00), "page ffff00 is erased in the flash"),
}


@pytest.mark.parametrize("fault", ["none", *FLASH_STATE_FAULTS])
def test_flash_state_check(tmp_path, fault):
    case = "flash_refused"
    readback = emulated(case, tmp_path)
    spec = load_case(testbench.CASES / f"{case}.json")
    checker = Checker(model_case(spec), parse(readback))
    assert checker.bind()
    checker.check_flash()
    image = checker.flash.image
    pages = {address: bytes(image[address:address + flash.PAGE]) for address in range(0, flash.SIZE, flash.PAGE)
             if image[address:address + flash.PAGE] != b"\xff" * flash.PAGE}
    fields = {"status_start": "34 40 00", "status_end": "34 40 00", "protected": "400000 ffffff",
              "status_writes": "0", "protected_writes": "0"}
    assert 0x400000 in pages and 0xFFFF00 in pages
    if fault == "none":
        assert flash_state_problems(spec, fields, pages, image) == []
        return
    plant, message = FLASH_STATE_FAULTS[fault]
    plant(fields, pages)
    problems = flash_state_problems(spec, fields, pages, image)
    assert any(message in problem for problem in problems), problems


# TESTBENCH COMPONENTS AGAINST SCRIPTED AND PLANTED FAULTS
@pytest.mark.parametrize("name", ["sdram", "pll", "trace", "flash"])
def test_component_checks(name):
    text = check(testbench.run_selftest, name)
    if name == "flash":
        check_protection_table(text)


# The flash model's protection table, printed by its self-test for every CMP, SEC, TB and BP2:0,
# against the table of the flash image check
def check_protection_table(text):
    rows = [line.split()[2:] for line in text.splitlines() if line.startswith("SELFTEST RANGE")]
    assert len(rows) == 64
    for row in rows:
        complement, sector, bottom, level = map(int, row[:4])
        covered = protected_range(sector << 6 | bottom << 5 | level << 2, complement << 6)
        want = ["none"] if covered is None else [f"{covered[0]:06x}", f"{covered[1]:06x}"]
        assert row[4:] == want, f"CMP {complement} SEC {sector} TB {bottom} BP {level}: model {row[4:]}, table {want}"
    assert PROTECTED == (0x400000, 0xFFFFFF)


@pytest.mark.parametrize("fault", ["none", *testbench.HOST_FAULTS])
def test_bridge_checks(fault):
    check(testbench.run_host_selftest, fault)


# Icarus lacks the named assignment patterns of the RTL, so the run reads the
# yosys-elaborated design; python3 tb/run.py icarus tries the RTL itself.
def test_four_state_smoke():
    check(testbench.icarus_smoke, elaborated=True)
