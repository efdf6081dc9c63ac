import sys
from bisect import bisect_left, bisect_right
from pathlib import Path

from . import flash
from . import reconstruct as rc
from .documented import DocumentError, register_value
from .capture import (FIFO_RECORDS, KIND_ACCESS, KIND_LOSS, KIND_TRIGGER, SOURCE_EXTERNAL, SOURCE_MANUAL,
                      SOURCE_WATCH, Trigger, match_from, unpack)
from .generate import model_case
from .host import CUT_DATA, ID_VALUE, STATUS_ARMED, STATUS_STOPPED, STATUS_TRIGGERED
from .maps import CoverageMap, LastValueMap, decode_entry, valid_bits, word_operations
from .readback import ReadbackError, parse
from .watch import (BUBBLE_LIMIT, WATCH_BIT, WATCH_LATENCY, Atom, Search, config_ranges, final_watch_bits,
                    range_entries, settle_event, uses_watch, value_changes, watch_readout_errors)
from .workload import DEFAULT_REGION, DEFAULT_WINDOW, load_case, parse_int, ring_records

OPCODES = {"READ": 2, "COVERAGE": 3, "LASTVALUE": 4, "RING": 5, "STREAM": 5}
MASK21 = (1 << 21) - 1
RING_WRITE_TAGS = (".ring_write", ".ring_write_after")
LIVE_EVENTS = ("ring_pointer", "ring_readout")
LOAD_MARGIN = 1 << 20            # cycles by which a timestamp load must lead the time read before it
SDRAM_START_PS = 110_000_000     # the SDRAM drains from 106 us after configuration

# A record waits in the capture FIFO until a write burst takes it. A burst starts at the latest
# once the oldest record has waited 1,000 SDRAM cycles (8 us) and takes a row of 64 records in
# 4.1 us. A core reset first clears the maps (about 11.4 us) while records wait ahead of the
# merge. 40 us covers these with room for a second burst and the lanes, so after a core reset
# the FIFO never holds more records than the ports bring in 40 us.
RESIDENCE_PS = 40_000_000


def spans(values):
    """A set of integers as ranges, for messages."""
    values = sorted(values)
    parts = []
    for value in values:
        if parts and value == parts[-1][1] + 1:
            parts[-1][1] = value
        else:
            parts.append([value, value])
    return ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in parts) or "nothing"


def is_subsequence(short, long):
    iterator = iter(long)
    return all(any(item == other for other in iterator) for item in short)


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return index
    return min(len(got), len(want))


def gap_split(ring, model, resumes):
    """Return (j, s) when ring == model[:j] + model[s:] with s a resume index, else None."""
    prefix = first_difference(ring, model)
    shift = len(model) - len(ring)
    for start in resumes:
        keep = start - shift
        if 0 <= keep <= prefix and keep <= start and ring[keep:] == model[start:]:
            return keep, start
    return None


# A first-cycle trace reset in a quiet window is a boundary that the model places exactly, so
# its case is checked like one without a reset. The pin resets every domain, and the ring
# restarts at its first record, so the ring shows no timestamp restart.
PIN_DOMAINS = ["trace_a", "trace_b", "core", "sdram", "host"]


def marker_key(record):
    return (record.hart, 1, record.size, record.address, 0, record.pc, record.icount)


def modelled_reset(event):
    return event["do"] == "reset" and bool(event.get("first_cycle")) and event["domain"].startswith("trace")


class Checker:
    def __init__(self, model, readback):
        self.model = model
        self.case = model["case"]
        self.probe = model["probe"]
        self.readback = readback
        self.failures = []
        self.notes = []
        self.reads = {}
        self.blocks = {}
        host = self.case.host
        self.match = match_from(host.get("filter", {}))
        self.pass_all = not host.get("filter")
        self.window = parse_int(host.get("window", DEFAULT_WINDOW))
        self.region = parse_int(host.get("region", DEFAULT_REGION))
        self.events = host.get("events", [])
        self.resets = []
        self.pin_resets = 0
        for event in self.events:
            if event["do"] not in ("reset", "cut") or modelled_reset(event):
                continue
            if event["domain"] == "pin":
                self.pin_resets += 1
                self.resets += PIN_DOMAINS
            else:
                self.resets.append(event["domain"])
        self.trigger = host.get("trigger") or {}
        self.watch = uses_watch(host)
        self.arms = any(event["do"] == "arm" for event in self.events)
        self.fired = None                # (hart, model index) of the record that fired the trigger
        self.stop = False                # triggered mode reached the post-trigger count
        self.extra_filtered = 0          # fired record outside the filter
        self.trigger_status = 0
        self.streamed = any(e["do"] == "stream" for e in self.events)
        self.ring = ring_records(self.case)
        self.ring_start = 0              # ring entries overwritten before the final readout
        self.live = any(e["do"] in LIVE_EVENTS for e in self.events)
        self.lines = {}                  # readback line of each tagged response
        self.firsts = {}                 # first record of each tagged ring readout
        self.bases = []                  # (loaded value, earliest cycle of the load in the base before it)
        self.stream = []
        self.flash_responses = {}
        self.flash = flash.FlashState()

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    # RESPONSES

    def bind(self):
        commands = self.model["script"].readouts()
        self.stream = [r for r in self.readback.responses if r.kind == "STREAM"]
        responses = [r for r in self.readback.responses if r.kind != "STREAM"]
        if self.stream and not self.streamed:
            self.fail(f"readback line {self.stream[0].line}: stream readout but the script has no STREAM line")
        for response in self.stream:
            self.check_trailer(response)
        if len(responses) != len(commands):
            self.fail(f"readback holds {len(responses)} responses, the host script asks for {len(commands)}")
        for command, response in zip(commands, responses):
            fields = command.text.split()
            if fields[0] == "BAD":
                fields = fields[1:]
            if fields[0] == "RINGREL":
                # The host places the readout by the RING_WRITE it read, so only its length is known here
                fields = ["RING", str(response.first), fields[2]]
            if fields[0] != response.kind:
                self.fail(f"readback line {response.line}: {response.kind} where the script has {command.text}")
                return False
            if response.kind == "READ" and int(fields[1], 16) != response.address:
                self.fail(f"readback line {response.line}: READ {response.address:03x} for {command.text}")
                return False
            if response.kind in ("LASTVALUE", "RING") and (int(fields[1]), int(fields[2])) != (response.first, response.count):
                self.fail(f"readback line {response.line}: {response.kind} {response.first} {response.count} for {command.text}")
                return False
            if response.kind in flash.OPCODES or response.kind == "RAW":
                self.flash_responses[command.tag] = response
                continue
            self.check_trailer(response)
            self.lines[command.tag] = response.line
            if response.kind == "READ":
                self.reads[command.tag] = response.words[0]
            else:
                self.blocks[command.tag] = response.words
                self.firsts[command.tag] = response.first
        return len(responses) == len(commands)

    def check_trailer(self, response):
        trailer = response.trailer
        expected = OPCODES[response.kind] << 28 | 1 << 26
        if trailer & ~(1 << 27) != expected:
            self.fail(f"readback line {response.line}: trailer {trailer:08x}, expected opcode "
                      f"{OPCODES[response.kind]}, executed, no error, not aborted")

    def read(self, tag):
        if tag not in self.reads:
            raise KeyError(tag)
        return self.reads[tag]

    def timestamp(self, tag):
        return self.read(tag + ".lo") | (self.read(tag + ".hi") & 0xFFFF) << 32

    def counter48(self, name):
        return self.read(f"capture.{name}.lo") | (self.read(f"capture.{name}.hi") & 0xFFFF) << 32

    def expect_equal(self, name, got, want):
        if got != want:
            self.fail(f"{name}: read {got}, model {want}")

    # RING

    def joined_stream(self):
        """Stream readouts joined in ring order, each starting where the one before ended."""
        words = []
        expected = 0
        for response in self.stream:
            if response.first != expected:
                self.fail(f"readback line {response.line}: stream readout from record {response.first}, "
                          f"the readouts before it end at {expected}")
            words += response.words
            expected = (response.first + response.count) % self.ring
        return words

    def ring_entries(self):
        ring_write = self.read("ring_write")
        count = ring_write & MASK21
        if self.streamed:
            words = self.joined_stream()
            count = len(words) // 8
            if (ring_write & MASK21, ring_write >> 31) != (count % self.ring, int(count >= self.ring)):
                self.fail(f"RING_WRITE {ring_write:08x} after the host read {count} records in stream readouts")
            self.note(f"stream: {len(self.stream)} readouts, {count} records")
        else:
            words = self.blocks["ring"]
            if ring_write >> 31 and not self.live:
                self.fail(f"RING_WRITE {ring_write:08x}: the ring wrapped, and only a case that reads the "
                          f"ring while capture writes follows a wrap")
            elif ring_write >> 31:
                # The final readout holds the last ring's worth of records, the oldest at RING_WRITE
                count = self.ring
                self.ring_start = self.ring_counts()["ring_write"] - self.ring
                index = ring_write & MASK21
                words = words[8 * index:8 * self.ring] + words[:8 * index]
                self.note(f"ring wrapped: the final readout holds ring entries {self.ring_start} on")
            available = len(words) // 8
            if count > available:
                self.fail(f"RING_WRITE says {count} records, the script read only {available}")
                count = available
        entries = [unpack(i, words[8 * i:8 * i + 8]) for i in range(count)]
        for entry in entries:
            if entry.stray:
                self.fail(f"ring {entry.index}: bits outside the record fields are set ({entry.stray:x})")
            if self.trigger or self.arms:
                if entry.kind not in (KIND_ACCESS, KIND_LOSS, KIND_TRIGGER):
                    self.fail(f"ring {entry.index}: kind {entry.kind} is not a record kind")
                continue
            if entry.kind not in (KIND_ACCESS, KIND_LOSS):
                self.fail(f"ring {entry.index}: kind {entry.kind} but no trigger is configured")
            if entry.kind == KIND_ACCESS and entry.trigger:
                self.fail(f"ring {entry.index}: trigger flag set but no trigger is configured")
        return entries

    def check_ring_registers(self):
        """RING_READ and RING_FILL at each ring event and at the end."""
        ring = self.ring
        ring_write = self.read("ring_write")
        index = ring_write & MASK21
        fill_read = self.read("ring_fill")
        pointer = self.read("ring_read")
        if self.streamed:
            self.check_wait_fill()
            self.expect_equal("final RING_READ", pointer, index)
            self.expect_equal("final RING_FILL", fill_read, 0)
            return
        if self.live:
            return                       # check_live_ring, once the trigger point is known
        # The fill counts on from the last pointer or ring restart. An SDRAM reset restarts the
        # ring empty and keeps RING_READ, and a core reset clears RING_READ and keeps the fill.
        written_pointer, fill, anchor = 0, 0, 0
        for number, event in enumerate(self.events):
            tag = f"event{number}"
            if event["do"] == "ring_read":
                mark = self.model["ring_marks"][number]
                written_pointer = (mark + int(event["offset"])) % ring
                fill, anchor = (mark - written_pointer) % ring, mark
                self.expect_equal(f"event {number}: RING_WRITE at rest", self.read(tag + ".ring_write"), mark)
                self.expect_equal(f"event {number}: RING_READ", self.read(tag + ".ring_read"), written_pointer)
                self.expect_equal(f"event {number}: RING_FILL", self.read(tag + ".ring_fill"), fill)
                continue
            if event["do"] not in ("reset", "cut") or event["domain"] not in ("core", "sdram", "pin"):
                continue
            if event["domain"] in ("sdram", "pin"):
                fill, anchor = 0, 0
            if event["domain"] in ("core", "pin"):
                written_pointer = 0
            if event.get("ring_registers"):
                mark = 0 if event["domain"] == "sdram" else self.model["ring_marks"][number]
                name = f"event {number}: after the {event['domain']} reset"
                self.expect_equal(f"{name}, RING_WRITE", self.read(tag + ".ring_write"), mark)
                self.expect_equal(f"{name}, RING_FILL", self.read(tag + ".ring_fill"), min(ring, fill + mark - anchor))
                self.expect_equal(f"{name}, RING_READ", self.read(tag + ".ring_read"), written_pointer)
        # In triggered mode the fill stops at the ring size
        want = fill + (index - anchor) % ring
        if ring_write >> 31:
            want = ring
        self.expect_equal("final RING_READ", pointer, written_pointer)
        self.expect_equal("final RING_FILL", fill_read, min(want, ring))

    def check_ring_restart(self, entries, lost):
        """After an SDRAM reset at rest the ring restarts empty at index 0 and takes every record
        that arrives later, none lost, whatever pointer the host wrote before the reset."""
        numbers = [n for n, e in enumerate(self.events)
                   if e["do"] == "reset" and e["domain"] == "sdram" and e.get("ring_registers")]
        if not numbers:
            return
        number = numbers[-1]
        if any(e["do"] in ("reset", "cut") and e["domain"] != "host" for e in self.events[number + 1:]):
            self.fail(f"event {number}: a reset after the SDRAM restart is not modelled")
            return
        at_ps = int(self.events[number]["at_ns"]) * 1000
        streams = self.model["streams"]
        want = [[record for record, position in zip(lane.records, lane.arrivals)
                 if self.match.passes(record) and streams[lane.hart // 4].edge_time_ps(position) >= at_ps]
                for lane in self.probe.lanes]
        count = sum(len(records) for records in want)
        self.expect_equal("RING_WRITE after the SDRAM restart", self.read("ring_write"),
                          count % self.ring | int(count >= self.ring) << 31)
        self.expect_equal("records lost", lost, 0)
        self.expect_equal("loss markers in the ring", sum(1 for e in entries if e.kind == KIND_LOSS), 0)
        self.expect_equal("records flushed", self.read("capture.flushed"), 0)
        for hart, records in enumerate(want):
            got = [e.record for e in entries if e.kind == KIND_ACCESS and e.record.hart == hart]
            if got != records:
                self.fail(f"hart {hart}: the ring holds {len(got)} records after the SDRAM restart, "
                          f"{len(records)} arrived after the reset, first difference at "
                          f"{first_difference(got, records)}")
        self.note(f"SDRAM restart: {count} records arrived after the reset at {at_ps // 1000} ns")

    def check_wait_fill(self):
        """The ring full while the host waits: RING_FILL at the ring size, RING_WRITE at the host's index."""
        read = 0
        for number, event in enumerate(self.events):
            tag = f"event{number}"
            if event["do"] == "stream" and number in self.model["ring_marks"]:
                read = self.model["ring_marks"][number]
            if event["do"] != "wait_fill":
                continue
            streamed = sum(r.count for r in self.stream if r.line < self.lines[tag + ".ring_fill"])
            self.expect_equal(f"event {number}: records streamed before the host stopped", streamed, read)
            self.expect_equal(f"event {number}: RING_FILL with the ring full", self.read(tag + ".ring_fill"),
                              self.ring)
            self.expect_equal(f"event {number}: RING_WRITE with the ring full", self.read(tag + ".ring_write"),
                              read % self.ring | 1 << 31)

    # RING READ WHILE CAPTURE WRITES

    def ring_counts(self):
        """Records written to the ring at each RING_WRITE read, in script order.

        RING_WRITE holds the count modulo the ring size, so each read adds what was written
        since the read before it. The case keeps that below one ring (model.generate), and the
        wrap bit and the model's count at the end check the sum.
        """
        if getattr(self, "counts", None) is not None:
            return self.counts
        self.counts = {}
        total, last = 0, 0
        for command in self.model["script"].readouts():
            tag = command.tag
            if tag != "ring_write" and not tag.endswith(RING_WRITE_TAGS):
                continue
            value = self.read(tag)
            total += ((value & MASK21) - last) % self.ring
            last = value & MASK21
            if value >> 31 != int(total >= self.ring):
                self.fail(f"{tag}: RING_WRITE {value:08x}, but the reads before it add up to {total} records")
            self.counts[tag] = total
        return self.counts

    def ring_fills(self, pointer, pointer_low, pointer_high, fill_high, fill_low=0):
        """RING_FILL values that the ordering rule allows after a RING_READ write.

        The pointer takes effect with pointer_low to pointer_high records written, and the fill
        is read with fill_low to fill_high written, never before the pointer. A pointer marks
        every record before it consumed, so the fill is the records written since the last
        ring position equal to the pointer, stopped at the ring size.
        """
        allowed = set()
        for written in range(pointer_low, pointer_high + 1):
            consumed = written - (written - pointer) % self.ring
            allowed.update(min(self.ring, later - consumed)
                           for later in range(max(written, fill_low), fill_high + 1))
        return allowed

    def check_live_ring(self, entries, lost):
        """RING_READ, RING_FILL and ring readouts of a case that reads the ring while capture writes."""
        if lost:
            self.fail("records were lost, so the order of the ring that the host read while capture wrote "
                      "is not known")
            return
        harts = [h for h in range(8) if any(self.match.passes(r) for r in self.probe.records[h])]
        if len(harts) != 1:
            self.fail(f"filtered records of harts {harts}: a case that reads the ring while capture writes "
                      f"needs one hart, whose order is the ring's")
            return
        hart = harts[0]
        sequence = [r for i, r in enumerate(self.probe.records[hart])
                    if self.match.passes(r) or (hart, i) == self.fired]
        fired = None
        if self.fired is not None:
            fired = sum(1 for i, r in enumerate(self.probe.records[hart][:self.fired[1]])
                        if self.match.passes(r) or (hart, i) == self.fired)
        want = len(sequence)
        if fired is not None and not self.trigger.get("streaming", False):
            want = min(want, fired + 1 + int(self.trigger.get("post_trigger", 0)))
        counts = self.ring_counts()
        self.expect_equal("records written to the ring, from the RING_WRITE reads", counts["ring_write"], want)
        final = {self.ring_start + e.index: e for e in entries}

        def version(entry, k):
            return (k < len(sequence) and entry.kind == KIND_ACCESS and not entry.stray
                    and entry.record == sequence[k] and entry.trigger == int(k == fired))

        pointer, window = 0, (0, 0)
        unwritten = 0
        for number, event in enumerate(self.events):
            if event["do"] not in LIVE_EVENTS:
                continue
            tag = f"event{number}"
            index = self.read(tag + ".ring_write") & MASK21
            low, high = counts[tag + ".ring_write"], counts[tag + ".ring_write_after"]
            if event["do"] == "ring_pointer":
                pointer, window = (index + int(event["offset"])) % self.ring, (low, high)
                self.expect_equal(f"event {number}: RING_READ", self.read(tag + ".ring_read"), pointer)
                fill = self.read(tag + ".ring_fill")
                allowed = self.ring_fills(pointer, low, high, high)
                if fill not in allowed:
                    self.fail(f"event {number}: RING_FILL {fill} after RING_READ {pointer} with {low} to {high} "
                              f"records written, the ordering rule allows {spans(allowed)}")
                self.note(f"event {number}: RING_READ {pointer}, RING_FILL {fill} with {low} to {high} records "
                          f"written, {spans(allowed)} allowed")
                continue

            # Each record read is a version that its slot held at some moment of the readout
            words = self.blocks[tag + ".readout"]
            first = self.firsts[tag + ".readout"]
            self.expect_equal(f"event {number}: first record of the readout", first,
                              (index - int(event["back"])) % self.ring)
            for offset in range(len(words) // 8):
                slot = (first + offset) % self.ring
                entry = unpack(slot, words[8 * offset:8 * offset + 8])
                # The entry that the slot held when the readout began, and those written into it meanwhile
                oldest = slot + self.ring * max(0, -(-(low - self.ring - slot) // self.ring))
                versions = range(oldest, high, self.ring)
                held = oldest < low
                found = [k for k in versions if version(entry, k)]
                if not found:
                    others = [k for k in range(slot, len(sequence), self.ring) if version(entry, k)]
                    if not held and not others:
                        unwritten += 1
                        continue
                    seen = f"ring entry {others[0]}" if others else "no record of the slot"
                    self.fail(f"event {number}: slot {slot} read {seen}, while the readout could see only "
                              f"{'entries' if held else 'its old contents or entries'} {list(versions)} "
                              f"({low} to {high} written)")
                elif found[0] in final and final[found[0]].timestamp != entry.timestamp:
                    self.fail(f"event {number}: slot {slot} holds ring entry {found[0]} with timestamp "
                              f"{entry.timestamp:#x}, the final readout {final[found[0]].timestamp:#x}")
            self.note(f"event {number}: readout of {len(words) // 8} slots from {first} with {low} to {high} "
                      f"records written")
        if unwritten:
            self.note(f"{unwritten} slots read before any record reached them, their old contents not compared")

        # RING_READ starts at zero, and the last pointer written counts on to the end
        written = counts["ring_write"]
        self.expect_equal("final RING_READ", self.read("ring_read"), pointer)
        allowed = self.ring_fills(pointer, *window, written, written)
        if self.read("ring_fill") not in allowed:
            self.fail(f"final RING_FILL {self.read('ring_fill')} with {written} records written and RING_READ "
                      f"{pointer}, the model allows {spans(allowed)}")

    # TRIGGER

    def record_fire(self, trigger):
        """(hart, index) of the record that must fire, "unknown" across harts, None if none can."""
        condition = trigger.condition
        if condition is None:
            return None
        harts = [h for h in range(8) if condition.harts >> h & 1]
        hits = [(h, i) for h in harts for i, r in enumerate(self.probe.records[h]) if condition.passes(r)]
        if len(hits) < trigger.count:
            return None
        return hits[trigger.count - 1] if len(harts) == 1 else "unknown"

    def check_trigger(self, entries, lost):
        """One trigger point, its flag or marker, the post-trigger stop and the readback registers."""
        config = self.trigger
        trigger = Trigger(config)
        signals = [(number, SOURCE_MANUAL if event["do"] == "manual" else SOURCE_EXTERNAL)
                   for number, event in enumerate(self.events)
                   if event["do"] == "manual" or (event["do"] == "trigin" and config.get("external", False))]
        predicted = self.record_fire(trigger)
        points = [e for e in entries if e.kind == KIND_TRIGGER or (e.kind == KIND_ACCESS and e.trigger)]
        trigger_time = self.timestamp("trigger_time")
        trigger_record = self.read("trigger_record")
        if len(points) > 1:
            self.fail(f"ring {', '.join(str(e.index) for e in points)}: {len(points)} trigger points, "
                      f"a trigger fires once per arm")
        if not points:
            if predicted is not None or signals:
                self.fail("the trigger did not fire: no flagged record and no trigger marker in the ring")
            self.trigger_status = STATUS_ARMED
            self.expect_equal("TRIGGER_TIME without a trigger", trigger_time, 0)
            self.expect_equal("TRIGGER_RECORD without a trigger", trigger_record, 0)
            return
        point = points[0]
        self.trigger_status = STATUS_TRIGGERED
        self.expect_equal("TRIGGER_RECORD", trigger_record, (self.ring_start + point.index) % self.ring)
        if point.kind == KIND_ACCESS:
            self.expect_equal("TRIGGER_TIME", trigger_time, point.timestamp)
            self.check_fired_record(point, entries, trigger, predicted, lost)
        elif not signals:
            self.fail(f"ring {point.index}: trigger marker but no manual or external trigger is sent")
        else:
            # The host write or pulse lands in a cycle that the model cannot predict, so
            # TRIGGER_TIME is held to the timestamp reads around it, and the marker carries
            # exactly that time even when records admitted while it waited are later.
            number, source = signals[0]
            before = self.timestamp(f"event{number}.before")
            after = self.timestamp(f"event{number}.after")
            if point.source != source:
                self.fail(f"ring {point.index}: trigger marker source {point.source}, expected {source}")
            if not before <= trigger_time <= after:
                self.fail(f"TRIGGER_TIME {trigger_time:#x} outside {before:#x}..{after:#x} "
                          f"read around the trigger")
            if point.timestamp != trigger_time:
                self.fail(f"ring {point.index}: trigger marker timestamp {point.timestamp:#x}, "
                          f"TRIGGER_TIME {trigger_time:#x}")
            self.note(f"trigger marker at ring {point.index}, timestamp {point.timestamp:#x}, "
                      f"TRIGGER_TIME {trigger_time:#x} in {before:#x}..{after:#x}")

        following = len(entries) - point.index - 1
        post = trigger.post
        if trigger.streaming:
            return
        possible = self.model["filtered"] + self.extra_filtered
        through = self.ring_start + sum(1 for e in entries[:point.index + 1] if e.kind == KIND_ACCESS)
        if lost:
            # losses move records out of the ring and add markers, so only the bound holds
            if following > post:
                self.fail(f"{following} ring records after the trigger point, POST_TRIGGER is {post}")
            self.stop = following == post
            if self.stop:
                self.trigger_status |= STATUS_STOPPED
            return
        remaining = possible - through
        self.stop = remaining >= post
        self.expect_equal("ring records after the trigger point", following, min(post, remaining))
        if self.stop:
            self.trigger_status |= STATUS_STOPPED
            self.note(f"capture stopped {post} records after the trigger point at ring {point.index}")

    def check_fired_record(self, point, entries, trigger, predicted, lost):
        record = point.record
        if trigger.condition is None:
            self.fail(f"ring {point.index}: trigger flag set but the record condition is off")
            return
        if not trigger.condition.passes(record):
            self.fail(f"ring {point.index}: trigger flag on a record outside the trigger condition")
            return
        hart = record.hart
        if isinstance(predicted, tuple):
            want = self.probe.records[predicted[0]][predicted[1]]
            if record != want:
                self.fail(f"ring {point.index}: trigger flag on {record}, model fires on match "
                          f"{trigger.count} of hart {predicted[0]}: {want}")
                return
            self.fired = predicted
        else:
            index = next((i for i, r in enumerate(self.probe.records[hart]) if r == record), None)
            if index is None:
                self.fail(f"ring {point.index}: flagged record {record} is not a model record")
                return
            self.fired = (hart, index)
            harts = [h for h in range(8) if trigger.condition.harts >> h & 1]
            hits = [r for h in harts for r in self.probe.records[h] if trigger.condition.passes(r)]
            if lost or not all(self.match.passes(r) for r in hits):
                self.note("trigger count across harts not checked: not every match is in the ring")
            else:
                before = sum(1 for e in entries[:point.index]
                             if e.kind == KIND_ACCESS and trigger.condition.passes(e.record))
                self.expect_equal("trigger matches ahead of the flagged record", before, trigger.count - 1)
        if not self.match.passes(record):
            self.extra_filtered = 1
        self.note(f"trigger fired by ring {point.index}, hart {hart} record {self.fired[1]}")

    def check_order(self, entries):
        drops = 0
        allowed = self.resets.count("core") - self.pin_resets
        # A trigger marker keeps its trigger's time, so it is held only below what follows it.
        # A watch marker takes a bubble's timestamp, so it is ordered like a record.
        def held(entry):
            return entry.kind == KIND_TRIGGER and entry.source != SOURCE_WATCH

        markers = [entry for entry in entries if held(entry)]
        for marker in markers:
            later = [entry for entry in entries[marker.index + 1:] if not held(entry)]
            if later and later[0].timestamp <= marker.timestamp:
                self.fail(f"ring {later[0].index}: timestamp {later[0].timestamp:#x} does not exceed "
                          f"{marker.timestamp:#x} of the trigger marker at ring {marker.index}")
        entries = [entry for entry in entries if not held(entry)]
        for before, after in zip(entries, entries[1:]):
            if after.timestamp <= before.timestamp:
                drops += 1
                if drops > allowed:
                    self.fail(f"ring {after.index}: timestamp {after.timestamp:#x} does not exceed "
                              f"{before.timestamp:#x} of ring {before.index}")
        if allowed and drops != allowed:
            self.fail(f"expected {allowed} timestamp restart after the core reset, found {drops}")

    def timestamp_loads(self, entries):
        """Place each timestamp load of the host events between the ring's time bases.

        A load takes effect between the timestamp reads around it, so the read after it
        must be at or above the value. The load's cycle in the base before it is known only
        from below, from the read before it and the last record of the old base, so a
        distance in cycles across a load is its smallest possible value.
        """
        numbers = [n for n, e in enumerate(self.events) if e["do"] == "timestamp_load"]
        if numbers and self.core_resets():
            self.fail("a timestamp load event together with a core reset is not modelled")
            return
        for number in numbers:
            value = parse_int(self.events[number]["value"]) & ((1 << 48) - 1)
            before = self.timestamp(f"event{number}.before")
            after = self.timestamp(f"event{number}.after")
            if value <= before + LOAD_MARGIN:
                self.fail(f"event {number}: a timestamp load to {value:#x}, not well above the time "
                          f"{before:#x} read before it, is not modelled")
                return
            if after < value:
                self.fail(f"event {number}: timestamp {after:#x} read after the load of {value:#x}")
            old = [e.timestamp for e in entries if e.timestamp < value]
            earliest = self.cycle(max(old + [before])) + 1
            self.bases.append((value, earliest))
            self.note(f"timestamp load of {value:#x} at cycle {earliest:#x} of the old base or later")

    def cycle(self, stamp):
        """A timestamp as a cycle of the first time base, a load taking its earliest cycle."""
        for value, earliest in reversed(self.bases):
            if stamp >= value:
                stamp = stamp - value + earliest
        return stamp

    def check_losses(self, entries):
        total = 0
        for entry in entries:
            if entry.kind != KIND_LOSS:
                continue
            total += entry.since
            if entry.total != total and "sdram" not in self.resets:
                self.fail(f"ring {entry.index}: loss marker total {entry.total}, sum of markers {total}")
            if entry.since == 0:
                self.fail(f"ring {entry.index}: loss marker with a count of zero")
        return total

    def hart_lists(self, entries):
        lists = [[] for _ in range(8)]
        for entry in entries:
            if entry.kind == KIND_ACCESS:
                lists[entry.record.hart].append(entry)
        return lists

    def compare_hart(self, hart, ring, lost):
        got = [e.record for e in ring]
        want = [r for i, r in enumerate(self.probe.records[hart])
                if self.match.passes(r) or (hart, i) == self.fired]
        if self.ring_start:
            # Only a one-hart case wraps (check_live_ring), so the overwritten entries are its first records
            want = want[self.ring_start:]
        port_reset = {"trace_a": 0, "trace_b": 1}
        gap = "core" in self.resets or any(port_reset.get(d) == hart // 4 for d in self.resets)
        if gap:
            resumes = [i for i in self.probe.lanes[hart].resume_indices()]
            if not self.pass_all:
                self.note(f"hart {hart}: resume points are not checked under a filter")
                if not is_subsequence(got, want):
                    self.fail(f"hart {hart}: ring records are not a subsequence of the model's")
                return False
            split = gap_split(got, want, resumes)
            if split is None:
                self.fail(f"hart {hart}: ring holds {len(got)} records, not the model's {len(want)} "
                          f"with one gap that ends at a SYNC")
                return False
            self.note(f"hart {hart}: records 0..{split[0] - 1} and {split[1]}..{len(want) - 1} of "
                      f"{len(want)}, gap ends at a SYNC")
            return False
        if "sdram" in self.resets:
            tail = want[len(want) - len(got):] if len(got) <= len(want) else None
            if tail != got and not (lost and is_subsequence(got, want)):
                self.fail(f"hart {hart}: ring records after the SDRAM reset are not the model's last {len(got)}")
            return False
        if lost:
            if not is_subsequence(got, want):
                index = first_difference(got, want)
                self.fail(f"hart {hart}: ring records are not a subsequence of the model's (from {index})")
            return False
        if self.stop and got == want[:len(got)]:
            if len(got) < len(want):
                self.note(f"hart {hart}: first {len(got)} of {len(want)} records, capture stopped")
            return len(got) == len(want)
        if got != want:
            index = first_difference(got, want)
            self.fail(f"hart {hart}: ring holds {len(got)} records, model {len(want)}, first difference at {index}")
            if index < min(len(got), len(want)):
                self.fail(f"  ring  {got[index]}")
                self.fail(f"  model {want[index]}")
            return False
        return True

    # COUNTERS

    def check_counters(self, entries, lost_marked):
        exact_ports = {0, 1}
        exact_harts = set(range(8))
        for domain in self.resets:
            if domain == "trace_a":
                exact_ports.discard(0)
                exact_harts -= {0, 1, 2, 3}
            elif domain == "trace_b":
                exact_ports.discard(1)
                exact_harts -= {4, 5, 6, 7}
            elif domain == "core":
                exact_ports.clear()
                exact_harts.clear()
        for port in range(2):
            counters = self.probe.port_counters(port)
            bounds = self.probe.port_bounds[port]
            for offset in range(rc.PORT_COUNTERS):
                got = self.read(f"port{port}.{offset}")
                name = f"port {port} {rc.PORT_COUNTER_NAMES[offset]}"
                if port not in exact_ports:
                    continue
                if offset in bounds:
                    low, high = bounds[offset]
                    if got < low or (high is not None and got > high):
                        self.fail(f"{name}: read {got}, model allows {low} to {high}")
                else:
                    self.expect_equal(name, got, counters[offset])
        for hart in range(8):
            counters = self.probe.hart_counters(hart)
            bounds = self.probe.hart_bounds.get(hart, {})
            for offset in range(rc.HART_COUNTERS):
                if hart not in exact_harts:
                    continue
                name = f"hart {hart} {rc.HART_COUNTER_NAMES[offset]}"
                got = self.read(f"hart{hart}.{offset}")
                if offset in bounds:
                    low, high = bounds[offset]
                    if not low <= got <= high:
                        self.fail(f"{name}: read {got}, model allows {low} to {high}")
                else:
                    self.expect_equal(name, got, counters[offset])
        if exact_harts != set(range(8)):
            self.note(f"hart counters checked for harts {sorted(exact_harts)} only")

        accesses = sum(1 for e in entries if e.kind == KIND_ACCESS)
        watch_markers = sum(1 for e in entries if e.kind == KIND_TRIGGER and e.source == SOURCE_WATCH)
        markers = sum(1 for e in entries if e.kind == KIND_LOSS)
        merged = self.counter48("merged")
        filtered = self.counter48("filtered")
        written = self.counter48("written")
        lost = self.counter48("lost")
        flushed = self.read("capture.flushed")
        if exact_harts == set(range(8)):
            self.expect_equal("merged records", merged, sum(len(r) for r in self.probe.records))
            if self.stop:
                if filtered > self.model["filtered"] + self.extra_filtered:
                    self.fail(f"filtered records: read {filtered}, above the model's "
                              f"{self.model['filtered'] + self.extra_filtered} before the stop")
            else:
                self.expect_equal("filtered records", filtered, self.model["filtered"] + self.extra_filtered)
        elif self.pass_all and "core" not in self.resets:
            self.expect_equal("merged records", merged, accesses + lost)
        if "core" not in self.resets:
            self.expect_equal("written plus lost", written + lost, filtered)
        if not self.resets:
            self.expect_equal("records written", written, self.ring_start + accesses + watch_markers)
            self.expect_equal("loss markers", self.read("capture.markers"), markers)
            self.expect_equal("records lost", lost, lost_marked)
            self.expect_equal("records flushed", flushed, 0)
        high_water = self.read("capture.high_water")
        self.check_high_water(high_water, entries, written, lost)
        self.expect_equal("bad commands", self.read("capture.bad_commands"), self.flash.bad)
        self.expect_equal("flash commands executed", self.read("capture.flash_executed"), self.flash.executed)
        self.expect_equal("flash commands refused", self.read("capture.flash_refused"), self.flash.refused)
        self.expect_equal("FLASH_REFUSED_ADDRESS", self.read("capture.flash_refused_address"),
                          self.flash.refused_address)
        if self.read("capture.repeated") and "host" not in self.resets:
            self.fail(f"repeated WRITEs counted: {self.read('capture.repeated')}")
        if written and not self.read("capture.refreshes"):
            self.fail("no SDRAM refresh counted")
        if written and not self.read("capture.write_bursts"):
            self.fail("records written but no SDRAM write burst counted")
        if "core" not in self.resets:
            swaps = 1 + sum(1 for e in self.events if e["do"] == "swap")
            regions = sum(1 for e in self.events if e["do"] == "region")
            self.expect_equal("coverage swaps", self.read("capture.swaps"), swaps)
            self.expect_equal("region changes", self.read("capture.region_changes"), regions)
        self.note(f"capture: merged {merged}, filtered {filtered}, written {written}, lost {lost}, "
                  f"markers {markers}, flushed {flushed}, high water {high_water}")
        return lost

    def check_high_water(self, high_water, entries, written, lost):
        """The capture FIFO's peak since the counters were last cleared, by a core reset or CONTROL.

        Without loss every record or marker that entered the FIFO since then is counted as written
        or is a trigger marker, so the peak lies between one and their number, and zero without any.
        After a core reset it also stays within the traffic of RESIDENCE_PS.
        """
        if high_water > FIFO_RECORDS:
            self.fail(f"capture FIFO high-water mark {high_water} above {FIFO_RECORDS}")
        if lost or "sdram" in self.resets or self.pin_resets:
            return
        markers = sum(1 for e in entries if e.kind == KIND_TRIGGER)
        admitted = written + sum(1 for e in entries if e.kind == KIND_TRIGGER and e.source != SOURCE_WATCH)
        if high_water > admitted:
            self.fail(f"capture FIFO high-water mark {high_water}, above the {admitted} records and markers "
                      f"written since the counters were cleared")
        if admitted and not high_water:
            self.fail(f"capture FIFO high-water mark 0 after {admitted} records were written")
        resets = [e for e in self.events if e["do"] in ("reset", "cut") and e["domain"] == "core"]
        if not resets:
            return
        at_ps = int(resets[-1]["at_ns"]) * 1000
        if at_ps < SDRAM_START_PS:
            self.note("capture FIFO high-water mark not bounded by the traffic: the core reset comes before "
                      "the SDRAM drains")
            return
        streams = self.model["streams"]
        arrivals = sorted(stream_time for lane in self.probe.lanes
                          for record, position in zip(lane.records, lane.arrivals)
                          if self.match.passes(record)
                          and (stream_time := streams[lane.hart // 4].edge_time_ps(position)) >= at_ps)
        window = max((bisect_right(arrivals, start + RESIDENCE_PS) - index for index, start in enumerate(arrivals)),
                     default=0)
        if high_water > window + markers:
            self.fail(f"capture FIFO high-water mark {high_water} after the core reset, above the {window} records "
                      f"that arrive within {RESIDENCE_PS // 1_000_000} us and {markers} markers")
        else:
            self.note(f"capture FIFO high-water mark {high_water} after the core reset, at most {window + markers}")

    def check_status(self):
        status = self.read("status")
        want = 0b11
        synchronized = sum(1 << h for h in range(8) if self.probe.lanes[h].synchronized)
        mask = 0xFFFFFFFF
        if self.resets:
            mask &= ~(0xFF << 16)
            self.note("final hart synchronized bits not checked after a reset")
        want |= synchronized << 16 | self.trigger_status
        if (status ^ want) & mask:
            self.fail(f"final STATUS {status:08x}, expected {want:08x}")
        for tag, value in self.reads.items():
            if tag.endswith(".id") or tag == "id":
                if value != ID_VALUE:
                    self.fail(f"{tag}: ID read {value:08x}")
            if tag.endswith(".value") and value != CUT_DATA:
                self.fail(f"{tag}: the WRITE cut by a reset and repeated left {value:08x}, expected {CUT_DATA:08x}")

    def check_version(self):
        """VERSION against the register map of the interface document, which must name the case's release."""
        tags = [tag for tag in self.reads if tag.endswith(".version")]
        if not tags:
            return
        release = self.case.expect.get("release")
        if release is None:
            self.fail("a version event needs the release that the case expects")
            return
        try:
            documented = register_value("VERSION")
        except DocumentError as error:
            self.fail(f"VERSION: {error}")
            return
        named = f"{documented >> 16}.{documented >> 8 & 0xFF}.{documented & 0xFF}"
        if named != release:
            self.fail(f"VERSION {documented:08x} in the interface document is release {named}, the case expects "
                      f"{release}")
        for tag in tags:
            if self.reads[tag] != documented:
                self.fail(f"{tag}: VERSION read {self.reads[tag]:08x}, the interface document gives {documented:08x}")

    # FLASH

    def check_flash(self):
        """Flash events against the model's flash image, responses and counters."""
        self.flash = flash.FlashState.for_case(self.case.host)
        for number, event in enumerate(self.events):
            if event["do"] == "flash":
                steps = flash.expand_steps(event, self.case.seed)
                if any(step["op"] == "lastvalue" for step in steps) and any(self.probe.records):
                    self.fail(f"event {number}: a lastvalue step expects empty entries, so its case has no records")
                flash.check_steps(self.flash, steps, f"event{number}", self.flash_responses, self.reads, self.fail,
                                  self.note, self.blocks)

    # MAPS

    def cut_range(self, merged, number):
        before = self.timestamp(f"event{number}.before")
        after = self.timestamp(f"event{number}.after")
        low = sum(1 for _, t in merged if t < before)
        high = sum(1 for _, t in merged if t <= after)
        return low, high

    def coverage_cuts(self, merged):
        coverage = CoverageMap(self.window)
        bits = []
        for record, _ in merged:
            coverage.active = set()
            coverage.apply(record)
            bits.append(coverage.active)
        stages = []
        for number, event in enumerate(self.events):
            if event["do"] == "swap":
                stages.append((f"event{number}.coverage", *self.cut_range(merged, number)))
        stages.append(("coverage", len(merged), len(merged)))
        candidates = {0}
        for tag, low, high in stages:
            target = set()
            words = self.blocks[tag]
            for word_index, word in enumerate(words):
                for bit in range(32):
                    if word >> bit & 1:
                        target.add(((word_index << 4) | (bit & 15), bit >> 4))
            found = set()
            for start in sorted(candidates):
                seen = set()
                for index in range(start, high + 1):
                    if index >= low and seen == target:
                        found.add(index)
                    if index < len(merged):
                        if not bits[index] <= target:
                            break
                        seen |= bits[index]
            if not found:
                self.fail(f"{tag}: no cut between records {low} and {high} gives the coverage read back "
                          f"({len(target)} bits set)")
                self.diff_coverage(tag, target, merged, low, high, min(candidates))
                return
            self.note(f"{tag}: {len(target)} bits, cut at record {min(found)}"
                      + (f" (any of {len(found)} in {low}..{high})" if len(found) > 1 else ""))
            candidates = found

    def diff_coverage(self, tag, target, merged, low, high, start):
        coverage = CoverageMap(self.window)
        for record, _ in merged[start:high]:
            coverage.apply(record)
        extra = sorted(target - coverage.active)[:5]
        missing = sorted(coverage.active - target)[:5]
        if extra:
            self.fail(f"  {tag}: bits read but never set by a record up to {high}: {extra}")
        if missing:
            self.fail(f"  {tag}: bits of records from {start} to {high} not read: {missing}")

    def lastvalue_expected(self, merged, cuts=(), regions=()):
        values = LastValueMap(self.region)
        updates = 0
        steps = list(zip(cuts, regions))
        for index, (record, timestamp) in enumerate(merged):
            while steps and steps[0][0] == index:
                updates += values.updates
                values = LastValueMap(steps.pop(0)[1])
            values.apply(record, timestamp)
        return values, updates + values.updates

    def compare_lastvalue(self, words, expected, report=True):
        if not hasattr(self, "lastvalue_read"):
            self.lastvalue_read = [words[4 * e:4 * e + 4] for e in range(8192)]
            self.lastvalue_used = {e for e in range(8192)
                                   if any(self.lastvalue_read[e][:3]) or self.lastvalue_read[e][3] & ~WATCH_BIT}
        problems = 0
        for entry in sorted(self.lastvalue_used | set(expected.entries)):
            read = self.lastvalue_read[entry]
            got = decode_entry(read)
            want = decode_entry(expected.entry_words(entry))
            if got["valid"] == 0:
                same = read[:3] == [0, 0, 0] and read[3] & ~WATCH_BIT == 0 and want["valid"] == 0
            else:
                bits = valid_bits(got["valid"])
                same = (got["valid"] == want["valid"] and (got["value"] ^ want["value"]) & bits == 0
                        and got["hart"] == want["hart"] and got["timestamp"] == want["timestamp"]
                        and not got["spare"])
            if not same:
                problems += 1
                if report and problems <= 5:
                    self.fail(f"last value entry {entry}: read {read}, model {expected.entry_words(entry)}")
        return problems

    def check_lastvalue(self, merged):
        words = self.blocks["lastvalue"]
        numbers = [n for n, e in enumerate(self.events) if e["do"] == "region"]
        if not numbers:
            expected, updates = self.lastvalue_expected(merged)
            self.compare_lastvalue(words, expected)
            return updates
        matches = self.region_cut_sets(merged, numbers)
        if not matches:
            low, high = self.region_window(merged, numbers[-1])
            self.fail(f"last value: no region cut between records {low} and {high} matches the readout")
            windows = [self.region_window(merged, n)[0] for n in numbers]
            expected, _ = self.lastvalue_expected(merged, windows, self.new_regions(numbers))
            self.compare_lastvalue(words, expected)
            return None
        lasts = sorted({cuts[-1] for cuts, _ in matches})
        low, high = self.region_window(merged, numbers[-1])
        self.note(f"last value: region cut at record {lasts[0]}"
                  + (f" (any of {len(lasts)} in {low}..{high})" if len(lasts) > 1 else "")
                  + (f", {len(matches)} placements of the {len(numbers)} region writes" if len(numbers) > 1 else ""))
        return [u for _, u in matches]

    def new_regions(self, numbers):
        return [parse_int(self.events[n]["region"]) for n in numbers]

    def region_window(self, merged, number):
        """Records at which a region write can cut, up to the read that settles it.

        A write without a wait can be held behind an earlier region change, so its cut
        may come after its own closing read.
        """
        before, after = self.event_window(number)
        low = sum(1 for _, t in merged if t < before)
        high = len(merged) if after is None else sum(1 for _, t in merged if t <= after)
        return low, high

    def region_cut_sets(self, merged, numbers):
        """Cuts of the region writes, one record index each in script order, that give the
        last-value readout, each set with its count of last-value updates.

        The readout fixes the last cut. The earlier ones only move stores between the
        regions before it, so each is taken in its own window at or before the next.
        """
        regions = [self.region] + self.new_regions(numbers)
        windows = [self.region_window(merged, n) for n in numbers]
        low, high = windows[-1]
        lasts = [cut for cut, _ in self.region_cuts(self.blocks["lastvalue"], merged, low, high, regions[-1])]
        prefix = {}
        for region in set(regions):
            values = LastValueMap(region)
            counts = [0]
            for record, _ in merged:
                operations = word_operations(record) if record.store else []
                counts.append(counts[-1] + sum(1 for word, _, _ in operations if values.entry(word) is not None))
            prefix[region] = counts

        def updates(cuts):
            bounds = [0, *cuts, len(merged)]
            return sum(prefix[region][bounds[k + 1]] - prefix[region][bounds[k]] for k, region in enumerate(regions))

        sets = [()]
        for low, high in windows[:-1]:
            sets = [cuts + (cut,) for cuts in sets for cut in range(max(low, cuts[-1] if cuts else 0), high + 1)]
        sets = [cuts + (last,) for cuts in sets for last in lasts if not cuts or cuts[-1] <= last]
        return [(cuts, updates(cuts)) for cuts in sets]

    def region_cuts(self, words, merged, low, high, new_region):
        """Cuts in low..high after which the new region's stores give the readout.

        The stores are merged backwards from the last record, an older store only
        filling bytes that no newer store wrote, so every cut costs one record.
        """
        old_map, new_map = LastValueMap(self.region), LastValueMap(new_region)
        old_updates = [0]
        for record, _ in merged:
            ops = [w for w, _, _ in word_operations(record)] if record.store else []
            old_updates.append(old_updates[-1] + sum(1 for w in ops if old_map.entry(w) is not None))
        target = {}
        wrong = set()
        for entry in range(8192):
            read = words[4 * entry:4 * entry + 4]
            got = decode_entry(read)
            if got["valid"]:
                target[entry] = (got["valid"], got["value"] & valid_bits(got["valid"]), got["hart"],
                                 got["timestamp"], got["spare"])
                wrong.add(entry)
            elif any(read[:3]) or read[3] & ~WATCH_BIT:
                wrong.add(entry)
        garbage = {e for e in wrong if e not in target}
        state = {}
        new_updates = 0
        matches = []
        for cut in range(len(merged), low - 1, -1):
            if cut < len(merged):
                record, timestamp = merged[cut]
                if record.store:
                    for word, mask, value in word_operations(record):
                        entry = new_map.entry(word)
                        if entry is None:
                            continue
                        new_updates += 1
                        old = state.get(entry)
                        if old is None:
                            state[entry] = (mask, value, record.hart, timestamp)
                        else:
                            fill = mask & ~old[0]
                            state[entry] = (old[0] | mask, old[1] | (value & valid_bits(fill)), old[2], old[3])
                        valid, merged_value, hart, stamp = state[entry]
                        want = target.get(entry)
                        if want == (valid, merged_value & valid_bits(valid), hart, stamp, 0):
                            wrong.discard(entry)
                        else:
                            wrong.add(entry)
            if cut <= high and not wrong - garbage and not garbage:
                matches.append((cut, old_updates[cut] + new_updates))
        return sorted(matches)

    def check_maps_in_order(self, merged):
        self.coverage_cuts(merged)
        updates = self.check_lastvalue(merged)
        coverage = CoverageMap(self.window)
        for record, _ in merged:
            coverage.apply(record)
        if "core" not in self.resets:
            self.expect_equal("coverage operations", self.read("capture.coverage_ops"), coverage.operations)
        if isinstance(updates, int):
            self.expect_equal("last-value updates", self.read("capture.lastvalue_updates"), updates)
        elif isinstance(updates, list) and self.read("capture.lastvalue_updates") not in updates:
            self.fail(f"last-value updates: read {self.read('capture.lastvalue_updates')}, "
                      f"model {sorted(set(updates))} for the matching cuts")

    def check_maps_unordered(self, hart_rings):
        """Maps when the ring lacks records: order-free parts only."""
        records = [r for hart in self.probe.records for r in hart]
        if any(e["do"] in ("swap", "region") for e in self.events):
            self.note("maps not checked: a mid-traffic cut needs every record in the ring")
            return
        coverage = CoverageMap(self.window)
        for record in records:
            coverage.apply(record)
        if self.blocks["coverage"] != coverage.readout(coverage.active):
            self.fail("coverage readout differs from the union of every model record")
        self.expect_equal("coverage operations", self.read("capture.coverage_ops"), coverage.operations)

        stamps = {}
        for hart, ring in enumerate(hart_rings):
            for entry in ring:
                stamps.setdefault((hart, entry.record), entry.timestamp)
        writers = {}
        region = LastValueMap(self.region)
        for hart, hart_records in enumerate(self.probe.records):
            for record in hart_records:
                if not record.store:
                    continue
                for word, mask, value in word_operations(record):
                    index = region.entry(word)
                    if index is not None:
                        writers.setdefault(index, {}).setdefault(hart, []).append((record, mask, value))
        words = self.blocks["lastvalue"]
        end = self.timestamp("end")
        unchecked = 0
        for entry in range(8192):
            got = decode_entry(words[4 * entry:4 * entry + 4])
            harts = writers.get(entry, {})
            if not harts:
                if words[4 * entry:4 * entry + 3] != [0, 0, 0] or words[4 * entry + 3] & ~WATCH_BIT:
                    self.fail(f"last value entry {entry}: written but no record stores there")
                continue
            valid = 0
            for stores in harts.values():
                for _, mask, _ in stores:
                    valid |= mask
            if got["valid"] != valid or got["hart"] not in harts or got["timestamp"] > end:
                self.fail(f"last value entry {entry}: valid {got['valid']:02x} hart {got['hart']} "
                          f"timestamp {got['timestamp']:#x}, model valid {valid:02x} writers {sorted(harts)}")
                continue
            if len(harts) > 1:
                unchecked += 1
                continue
            value = 0
            for _, mask, part in harts[got["hart"]]:
                keep = valid_bits(0xFF & ~mask)
                value = (value & keep) | part
            if (value ^ got["value"]) & valid_bits(valid):
                self.fail(f"last value entry {entry}: value {got['value']:016x}, model {value:016x}")
            last = harts[got["hart"]][-1][0]
            stamp = stamps.get((got["hart"], last))
            if stamp is not None and stamp != got["timestamp"]:
                self.fail(f"last value entry {entry}: timestamp {got['timestamp']:#x}, ring {stamp:#x}")
        if unchecked:
            self.note(f"last value: {unchecked} entries with several writer harts checked for mask and hart only")

    # WATCH BITS

    def check_watch_readout(self):
        expected = final_watch_bits(self.case.host, self.events)
        wrong, count = watch_readout_errors(self.blocks["lastvalue"], expected)
        for entry in wrong:
            self.fail(f"last value entry {entry}: watch bit read "
                      f"{int(entry not in expected)}, model {int(entry in expected)}")
        if count > len(wrong):
            self.fail(f"last value: {count} entries with a wrong watch bit in all")
        if expected:
            self.note(f"watch bits: {len(expected)} entries set")

    # WATCH TRIGGER

    def event_window(self, number):
        """Timestamps around an event, the close taken from the read that settles it.

        A core reset before that read abandons the operation, so its window stays open
        to the end of the records before the reset (None).
        """
        before = self.timestamp(f"event{number}.before")
        settle = settle_event(self.events, number) if self.events[number]["do"] in ("watch_range", "region") else number
        reset = next((n for n in self.core_resets() if n > number), None)
        if reset is not None and (settle is None or settle > reset):
            return before, None
        after = self.timestamp(f"event{settle}.after" if settle is not None else "end")
        return before, after

    def event_cycles(self, number):
        before, after = self.event_window(number)
        return self.cycle(before), None if after is None else self.cycle(after)

    def core_resets(self):
        return [n for n, e in enumerate(self.events) if e["do"] in ("reset", "cut") and e["domain"] in ("core", "pin")]

    def watch_segments(self, entries):
        """Ring entries split at a core reset, each with the events that act on it."""
        resets = self.core_resets()
        if not resets:
            return [(entries, list(range(len(self.events))), True)]
        if self.events[resets[0]]["domain"] == "pin":
            # The ring starts again at the pin reset and holds only the records after it
            return [(entries, list(range(resets[0] + 1, len(self.events))), True)]
        split = len(entries)
        previous = None
        for entry in entries:
            if entry.kind == KIND_ACCESS:
                if previous is not None and entry.timestamp <= previous.timestamp:
                    split = entry.index
                    break
                previous = entry
        number = resets[0]
        return [(entries[:split], list(range(number)), False),
                (entries[split:], list(range(number + 1, len(self.events))), True)]

    def watch_chains(self, merged, numbers, cuts):
        """Map and control atoms of a segment in script order, the region writes cutting at the records of cuts."""
        stamps = [t for _, t in merged]
        arrivals = [t + WATCH_LATENCY for t in stamps]
        host = self.case.host
        map_chain, control_chain = [], []
        for start, count, value in config_ranges(host):
            map_chain.append(Atom("op", 0, 0, range_entries(start, count), value))
        if "watch" in host:
            control_chain.append(Atom("enable", 0, 0, value=int(host["watch"].get("enable", 0)) & 1))
        if host.get("trigger"):
            control_chain.append(Atom("arm", 0, 0))
        for number in numbers:
            event = self.events[number]
            action = event["do"]
            if action not in ("watch_range", "region", "watch_control", "arm"):
                continue
            before, after = self.event_cycles(number)
            if action == "watch_range":
                # One slot per entry in entry order, so each entry has its own place
                low = bisect_left(stamps, before)
                high = len(stamps) if after is None else bisect_right(stamps, after)
                for entry in range_entries(event["first"], event["count"]):
                    map_chain.append(Atom("op", low, high, (entry,), int(event["set"]), number))
            elif action == "region":
                cut = cuts[[n for n in numbers if self.events[n]["do"] == "region"].index(number)]
                map_chain.append(Atom("cut", cut, cut, number=number))
            else:
                low = bisect_left(arrivals, before)
                high = len(arrivals) if after is None else bisect_right(arrivals, after)
                value = int(event["enable"]) & 1 if action == "watch_control" else 0
                control_chain.append(Atom("enable" if action == "watch_control" else "arm", low, high,
                                          value=value, number=number))
        return map_chain, control_chain

    def record_fires(self, merged, control_chain):
        """Timestamp at which the record condition fires in each arm of the control chain."""
        condition = Trigger(self.trigger).condition
        count = Trigger(self.trigger).count
        fires = [None] * len(control_chain)
        arms = [(position, atom) for position, atom in enumerate(control_chain) if atom.kind == "arm"]
        if condition is None:
            return fires
        windows = [self.event_cycles(atom.number) for _, atom in arms if atom.number is not None]
        for record, timestamp in merged:
            text = (f"a record of the trigger condition at {timestamp:#x} lies in the window of an arm "
                    f"write, which the checker does not place")
            if condition.passes(record) and any(low <= timestamp <= high for low, high in windows) \
                    and text not in self.failures:
                self.fail(text)
        for order, (position, atom) in enumerate(arms):
            start = self.event_cycles(atom.number)[1] if atom.number is not None else -1
            end = (self.event_cycles(arms[order + 1][1].number)[0] if order + 1 < len(arms) else None)
            hits = [t for record, t in merged if t > start and (end is None or t < end) and condition.passes(record)]
            if len(hits) >= count:
                fires[position] = hits[count - 1]
        return fires

    def check_watch(self, entries, lost):
        """Watch markers, trigger points and trigger registers against every order the events allow."""
        for entry in entries:
            if entry.kind == KIND_TRIGGER and entry.source != SOURCE_WATCH:
                self.fail(f"ring {entry.index}: trigger marker of source {entry.source} but no manual or "
                          f"external trigger is sent")
            if entry.kind == KIND_TRIGGER and entry.source == SOURCE_WATCH and entry.record.store != 1:
                self.fail(f"ring {entry.index}: watch marker without its store bit")
        self.extra_filtered = sum(1 for e in entries if e.kind == KIND_TRIGGER and e.source == SOURCE_WATCH)
        exact = self.pass_all and not lost and not any(d in self.resets for d in ("sdram", "trace_a", "trace_b"))
        if not exact:
            self.check_watch_unordered(entries)
            return
        points, armed_after = [], False
        for segment, numbers, last in self.watch_segments(entries):
            found = self.watch_segment(segment, numbers)
            if found is None:
                return
            if last:
                points, armed_after = found
        # The host reads TRIGGER_TIME and TRIGGER_RECORD only when the case configures a trigger
        registers = bool(self.trigger)
        if not points:
            self.trigger_status = STATUS_ARMED if armed_after else 0
            if registers:
                self.expect_equal("TRIGGER_TIME without a trigger", self.timestamp("trigger_time"), 0)
                self.expect_equal("TRIGGER_RECORD without a trigger", self.read("trigger_record"), 0)
            return
        point = points[-1]
        self.trigger_status = STATUS_ARMED if armed_after else STATUS_TRIGGERED
        if registers:
            self.expect_equal("TRIGGER_TIME", self.timestamp("trigger_time"), point.timestamp)
            self.expect_equal("TRIGGER_RECORD", self.read("trigger_record"), point.index)
        if armed_after or self.trigger.get("streaming", False):
            return
        following = len(entries) - point.index - 1
        post = int(self.trigger.get("post_trigger", 0))
        if self.resets:
            if following > post:
                self.fail(f"{following} ring records after the trigger point, POST_TRIGGER is {post}")
            self.stop = following == post
        else:
            through = self.ring_start + sum(1 for e in entries[:point.index + 1] if e.kind == KIND_ACCESS)
            remaining = sum(len(r) for r in self.probe.records) - through
            self.stop = remaining >= post
            self.expect_equal("ring records after the trigger point", following, min(post, remaining))
        if self.stop:
            self.trigger_status |= STATUS_STOPPED

    def watch_segment(self, segment, numbers):
        """Search one segment. Returns its trigger points and whether its last arm is still armed,
        or None after a failure."""
        raw = [(e.record, e.timestamp) for e in segment if e.kind == KIND_ACCESS]
        merged = [(record, self.cycle(timestamp)) for record, timestamp in raw]
        markers = [e for e in segment if e.kind == KIND_TRIGGER and e.source == SOURCE_WATCH]
        flagged = {self.cycle(e.timestamp) for e in segment if e.kind == KIND_ACCESS and e.trigger}
        regions = [n for n in numbers if self.events[n]["do"] == "region"]
        new_regions = self.new_regions(regions)
        cut_sets = self.region_cut_candidates(raw, regions) if regions else [()]
        searched = 0
        for cuts in cut_sets:
            map_chain, control_chain = self.watch_chains(merged, numbers, cuts)
            fires = self.record_fires(merged, control_chain)
            changes = value_changes(merged, self.region, cuts, new_regions)
            search = Search(merged, changes, map_chain, control_chain,
                            [(self.cycle(m.timestamp), m.record.key()) for m in markers], fires, flagged)
            found = search.run()
            searched += search.steps
            if search.exhausted:
                self.fail(f"watch: the search of the event orders gave up after {search.steps} steps")
                return None
            if found:
                self.note(f"watch: {len(markers)} markers, {len(search.candidates)} changing stores, "
                          f"{len(search.map_chain)} free watch operations, {search.steps} steps"
                          + (f", region cuts at records {list(cuts)}" if cuts else ""))
                return self.watch_points(segment, merged, search, control_chain, fires)
        self.fail(f"watch: no order of the watch operations, arms and enables gives the {len(markers)} watch "
                  f"markers and {len(flagged)} flagged records read ({searched} steps)")
        self.diagnose_watch(merged, markers, cut_sets[0], new_regions, numbers)
        return None

    def region_cut_candidates(self, merged, numbers):
        """Region cut sets that give the last-value readout and update count, else those that give
        the readout, else every cut of a lone region write in its window."""
        matches = self.region_cut_sets(merged, numbers)
        counted = [cuts for cuts, updates in matches if updates == self.read("capture.lastvalue_updates")]
        if counted or matches:
            return counted or [cuts for cuts, _ in matches]
        low, high = self.region_window(merged, numbers[-1])
        lows = tuple(self.region_window(merged, n)[0] for n in numbers[:-1])
        return [lows + (cut,) for cut in range(max((low,) + lows), high + 1)]

    def watch_points(self, segment, merged, search, control_chain, fires):
        """Trigger points of the found order, each with whether a later arm follows it."""
        by_time = {self.cycle(e.timestamp): e for e in segment}
        markers = [e for e in segment if e.kind == KIND_TRIGGER and e.source == SOURCE_WATCH]
        kept = {}
        used = 0
        for index, arm, written in search.outcome:
            if written:
                kept[arm] = markers[used]
                used += 1
                self.note(f"watch marker at ring {kept[arm].index} names merged record {index} "
                          f"at cycle {merged[index][1]:#x}, marker at {kept[arm].timestamp:#x}")
        points = []
        last_point = None
        arms = [position for position, atom in enumerate(control_chain) if atom.kind == "arm"]
        for order, position in enumerate(arms):
            point = kept.get(position)
            if point is None and fires[position] is not None:
                point = by_time[fires[position]]
            if point is None:
                continue
            if order + 1 < len(arms) and not self.trigger.get("streaming", False):
                start = self.event_window(control_chain[arms[order + 1]].number)[0]
                following = sum(1 for e in segment if e.index > point.index and e.timestamp < start)
                if following >= int(self.trigger.get("post_trigger", 0)):
                    self.fail(f"ring {point.index}: capture stops after this trigger point before the next "
                              f"arm, which the checker does not model")
            points.append(point)
            last_point = position
        return points, bool(arms) and last_point != arms[-1]

    def diagnose_watch(self, merged, markers, cuts, new_regions, numbers):
        """Name the first stores that could raise an event, for the failure report."""
        map_chain, _ = self.watch_chains(merged, numbers, cuts)
        watched = set()
        for atom in map_chain:
            if atom.kind == "op" and atom.value:
                watched |= set(atom.entries)
        changes = value_changes(merged, self.region, cuts, new_regions)
        shown = 0
        for index, changed in enumerate(changes):
            if set(changed) & watched and shown < 3:
                record, timestamp = merged[index]
                self.fail(f"  merged record {index} at {timestamp:#x} changes watched entries "
                          f"{sorted(set(changed) & watched)}: {record}")
                shown += 1
        for marker in markers[:3]:
            self.fail(f"  ring {marker.index}: watch marker at {marker.timestamp:#x} names {marker.record}")

    def check_watch_unordered(self, entries):
        """Watch marker when the ring lacks records: the first changing store of each hart."""
        host = self.case.host
        markers = [e for e in entries if e.kind == KIND_TRIGGER and e.source == SOURCE_WATCH]
        moving = [e for e in self.events if e["do"] in ("watch_range", "watch_control", "arm", "region")]
        if moving or self.resets or Trigger(self.trigger).condition is not None:
            self.fail("watch: with records missing from the ring only a watch setup made at configuration, "
                      "without a record condition or reset, is modelled")
            return
        watched = set()
        for start, count, value in config_ranges(host):
            for entry in range_entries(start, count):
                (watched.add if value else watched.discard)(entry)
        values = LastValueMap(self.region)
        writers = {}
        for hart, records in enumerate(self.probe.records):
            for record in records:
                for word, _, _ in word_operations(record) if record.store else []:
                    entry = values.entry(word)
                    if entry in watched:
                        writers.setdefault(entry, set()).add(hart)
        shared = sorted(e for e, harts in writers.items() if len(harts) > 1)
        if shared:
            self.fail(f"watch: entries {shared[:5]} are written by several harts, and the ring lacks the "
                      f"records that order them")
            return
        # A record that the filter drops lies between its hart's ring records around it
        start_time, end_time = self.timestamp("start"), self.timestamp("end")
        candidates = []
        for hart, records in enumerate(self.probe.records):
            values = LastValueMap(self.region)
            values.watch = set(watched)
            ring = [e for e in entries if e.kind == KIND_ACCESS and e.record.hart == hart]
            position = 0
            for record in records:
                exact = self.match.passes(record) and position < len(ring)
                if exact:
                    low = high = ring[position].timestamp
                    position += 1
                else:
                    low = ring[position - 1].timestamp if position else start_time
                    high = ring[position].timestamp if position < len(ring) else end_time
                if values.apply(record, 0):
                    candidates.append((record, low, high, exact))
                    break
        armed = bool(self.trigger) and int(host.get("watch", {}).get("enable", 0)) & 1
        if not armed or not candidates:
            if markers:
                self.fail(f"ring {markers[0].index}: watch marker but no watched store can raise one")
            self.trigger_status = STATUS_ARMED if self.trigger else 0
            return
        if len(markers) != 1:
            self.fail(f"{len(markers)} watch markers in the ring, the model expects exactly one")
            return
        marker = markers[0]
        named = [c for c in candidates if marker_key(c[0]) == marker.record.key()]
        if not named:
            self.fail(f"ring {marker.index}: watch marker names {marker.record}, not the first changing store "
                      f"of a hart: {[c[0] for c in candidates]}")
            return
        record, low, high, exact = named[0]
        if not self.cycle(low) < self.cycle(marker.timestamp) <= self.cycle(high) + WATCH_LATENCY + BUBBLE_LIMIT:
            self.fail(f"ring {marker.index}: watch marker at {marker.timestamp:#x}, its store lies in "
                      f"{low:#x}..{high:#x}")
        for other in candidates:
            if other is not named[0] and other[2] < low:
                self.fail(f"ring {marker.index}: watch marker names {record}, but {other[0]} changes a watched "
                          f"entry before it")
        self.trigger_status = STATUS_TRIGGERED
        self.expect_equal("TRIGGER_TIME", self.timestamp("trigger_time"), marker.timestamp)
        self.expect_equal("TRIGGER_RECORD", self.read("trigger_record"), marker.index)
        following = len(entries) - marker.index - 1
        post = int(self.trigger.get("post_trigger", 0))
        if not self.trigger.get("streaming", False):
            if following > post:
                self.fail(f"{following} ring records after the watch marker, POST_TRIGGER is {post}")
            self.stop = following == post
            if self.stop:
                self.trigger_status |= STATUS_STOPPED
        self.note(f"watch marker at ring {marker.index} names {record}")

    # EXPECTATIONS

    def check_expectations(self, entries, lost):
        expect = self.case.expect
        accesses = [e for e in entries if e.kind == KIND_ACCESS]
        if accesses and accesses[0].timestamp <= self.timestamp("start") and not self.pin_resets:
            self.fail("the host setup ended after the first record, lengthen the case's lead-in")
        if "markers_min" in expect and sum(1 for e in entries if e.kind == KIND_LOSS) < int(expect["markers_min"]):
            self.fail(f"case expects at least {expect['markers_min']} loss markers")
        if "lost_min" in expect and lost < int(expect["lost_min"]):
            self.fail(f"case expects at least {expect['lost_min']} lost records, read {lost}")
        if expect.get("full_ring"):
            self.check_full_ring(entries, lost)
        if "timestamp_cross" in expect:
            boundary = parse_int(expect["timestamp_cross"])
            stamps = [e.timestamp for e in entries]
            if not stamps or not (min(stamps) < boundary <= max(stamps)):
                self.fail(f"ring timestamps do not cross {boundary:#x}")

    def check_full_ring(self, entries, lost):
        """One run of lost records, which began only once the ring and then the capture FIFO were full.

        Every hart's ring records are the model's with one gap, every record ahead of a gap
        lies ahead of every record behind one, and the single loss marker follows them and
        counts the gaps exactly.
        """
        markers = [e for e in entries if e.kind == KIND_LOSS]
        if len(markers) != 1:
            self.fail(f"{len(markers)} loss markers, a ring that fills once loses one run of records")
            return
        accesses = [e for e in entries if e.kind == KIND_ACCESS]
        position = {id(e): n for n, e in enumerate(accesses)}
        ahead, behind, missing = -1, len(accesses), 0
        for hart in range(8):
            ring = [e for e in accesses if e.record.hart == hart]
            want = [r for r in self.probe.records[hart] if self.match.passes(r)]
            got = [e.record for e in ring]
            keep = first_difference(got, want)
            gap = len(want) - len(got)
            if gap < 0 or got[keep:] != want[keep + gap:]:
                self.fail(f"hart {hart}: ring holds the model's records with more than one gap, or out of "
                          f"order (from record {keep})")
                return
            if gap:
                missing += gap
                if keep:
                    ahead = max(ahead, position[id(ring[keep - 1])])
                if keep < len(ring):
                    behind = min(behind, position[id(ring[keep])])
        if ahead >= behind:
            self.fail(f"ring record {accesses[behind].index} follows a gap of its hart but lies ahead of ring "
                      f"record {accesses[ahead].index}, which comes before the gap of another hart")
        marker = markers[0]
        if ahead >= 0 and marker.index < accesses[ahead].index:
            self.fail(f"ring {marker.index}: the loss marker lies ahead of records before the gap")
        self.expect_equal("records in the gap", missing, lost)
        self.expect_equal("loss marker count", marker.since, missing)
        read = next((self.model["ring_marks"][n] for n, e in enumerate(self.events)
                     if e["do"] == "stream" and n in self.model["ring_marks"]), 0)
        full = read + self.ring
        if not full <= ahead + 1 <= full + FIFO_RECORDS:
            self.fail(f"{ahead + 1} records ahead of the gap, but the ring was full with {full} and the capture "
                      f"FIFO with up to {full + FIFO_RECORDS}")
        self.note(f"one run of {missing} lost records after {ahead + 1} ring records, the ring full at {full}")

    def run(self):
        for error in self.readback.errors:
            self.fail(f"testbench error: {error}")
        if not self.readback.ended:
            self.fail("readback has no TB_END")
        if not self.bind():
            return
        try:
            self.check_flash()
            entries = self.ring_entries()
            self.check_ring_registers()
            self.timestamp_loads(entries)
            self.check_order(entries)
            lost_marked = self.check_losses(entries)
            if self.watch:
                self.check_watch(entries, lost_marked)
            elif self.trigger:
                self.check_trigger(entries, lost_marked)
            lost = self.check_counters(entries, lost_marked)
            self.check_ring_restart(entries, lost)
            hart_rings = self.hart_lists(entries)
            complete = [self.compare_hart(h, hart_rings[h], lost) for h in range(8)]
            self.check_status()
            if self.live:
                self.check_live_ring(entries, lost)
            self.check_version()
            self.check_expectations(entries, lost)
            self.check_watch_readout()
            merged = [(e.record, e.timestamp) for e in entries if e.kind == KIND_ACCESS]
            if "core" in self.resets:
                restart = max((i for i in range(1, len(merged)) if merged[i][1] <= merged[i - 1][1]), default=0)
                merged = merged[restart:]
                if self.pass_all and lost == 0:
                    self.note(f"maps replayed from the {len(merged)} records after the core reset")
                    self.check_maps_in_order(merged)
                else:
                    self.note("maps not checked: records after the core reset are incomplete")
            elif self.pass_all and lost == 0 and "sdram" not in self.resets and (
                    all(complete) or any(d.startswith("trace") for d in self.resets)):
                self.check_maps_in_order(merged)
            else:
                self.check_maps_unordered(hart_rings)
        except KeyError as missing:
            self.fail(f"readback lacks the response tagged {missing}")


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m model.check CASE.json OUTDIR", file=sys.stderr)
        return 2
    model = model_case(load_case(argv[1]))
    path = Path(argv[2]) / "readback.txt"
    try:
        readback = parse(path.read_text())
    except (OSError, ReadbackError) as error:
        print(f"FAIL {model['case'].name}: {error}")
        return 1
    checker = Checker(model, readback)
    checker.run()
    for note in checker.notes:
        print(f"note: {note}")
    for failure in checker.failures:
        print(f"MISMATCH: {failure}")
    if checker.failures:
        print(f"FAIL {model['case'].name}: {len(checker.failures)} mismatches")
        return 1
    print(f"PASS {model['case'].name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
