import sys
from pathlib import Path

from . import flash
from . import reconstruct as rc
from bisect import bisect_left, bisect_right

from .capture import SOURCE_EXTERNAL, SOURCE_MANUAL, Trigger, WatchRecord, formatter, match_from
from .encoder import STOP_DETECT_NS, PortStream
from .generate import model_case
from .check import modelled_reset
from .documented import register_value
from .host import CAPTURE_COUNTERS, CAPTURE_SINGLE, CUT_DATA, ID_VALUE
from .maps import CoverageMap, LastValueMap
from .readback import Response, format_response
from .workload import DEFAULT_REGION, DEFAULT_WINDOW, load_case, parse_int, ring_records

CORE_PERIOD_PS = 100000 / 9
PIPELINE_CYCLES = 40
COMMIT_CYCLES = 200              # from the merge to the ring write that commits a record
HOST_EVENT_CYCLES = 150          # from the timestamp read before an event to the one after it
HOST_ACTION_CYCLES = 50          # from the read before an event to its write
WATCH_LATENCY = 9
BUBBLE_DELAY = 3
DRAIN_PER_CYCLE = 480 / 32 / 90
OPCODES = {"READ": 2, "COVERAGE": 3, "LASTVALUE": 4, "RING": 5}


def cycle_at(ps):
    return int(ps / CORE_PERIOD_PS)


def cycles_ps(cycles):
    return int(cycles * CORE_PERIOD_PS)


class IdealProbe:
    """Readback of a probe that behaves exactly as the model, with plausible timing.

    It exists to exercise the checker and the file formats. A domain reset is
    emulated coarsely: the words a port loses, the timestamp restart after a core
    reset and the ring restart after an SDRAM reset.
    """

    def __init__(self, model):
        self.model = model
        case = model["case"]
        self.case = case
        self.ring = ring_records(case)
        self.live = any(e["do"] in ("ring_pointer", "ring_readout") for e in case.host.get("events", []))
        host = case.host
        self.offset = 0
        if "timestamp_load" in host:
            self.offset = parse_int(host["timestamp_load"]) - cycle_at(case.lead_in_ns * 1000 // 2)
        resets = [e for e in host.get("events", []) if e["do"] in ("reset", "cut") and not modelled_reset(e)]
        if len(resets) > 1:
            raise ValueError("the ideal probe emulates one domain reset at most")
        self.reset = resets[0]["domain"] if resets else None
        self.reset_ps = int(resets[0]["at_ns"]) * 1000 + 1_000_000 if resets else None
        self.schedule()
        self.streams = model["streams"]
        self.probe = model["probe"]
        self.flash = flash.FlashState.for_case(host)
        self.flash_reads = {}
        self.flash_responses = {}
        for number, event in enumerate(host.get("events", [])):
            if event["do"] == "flash":
                self.flash_responses.update(flash.emulate_steps(
                    self.flash, flash.expand_steps(event, case.seed), f"event{number}", self.flash_reads))
        if self.reset in ("trace_a", "trace_b", "core", "pin"):
            ports = {"trace_a": [0], "trace_b": [1], "core": [0, 1], "pin": [0, 1]}[self.reset]
            lost_ns = 20000 if self.reset in ("core", "pin") else 200
            self.streams = [disturb(s, self.reset_ps, lost_ns) if s.port in ports else s for s in self.streams]
            self.probe = rc.reconstruct(self.streams)
        self.merge()
        self.maps()
        self.place_watch_records()
        match = match_from(host.get("filter", {}))
        if self.reset == "pin":
            # the timestamps restart and the ring starts over, so it holds only the records after
            cycles = self.cycles
            restart = next((i for i in range(1, len(cycles)) if cycles[i][1] < cycles[i - 1][1]), 0)
            self.capture = formatter(cycles[restart:], match, DRAIN_PER_CYCLE)
        elif self.reset in ("core", "sdram"):
            cut = self.stamp(self.reset_ps)
            before = [c for c in self.cycles if c[1] < cut]
            after = [c for c in self.cycles if c[1] >= cut]
            if self.reset == "core":
                cycles = self.cycles
                restart = next((i for i in range(1, len(cycles)) if cycles[i][1] < cycles[i - 1][1]), 0)
                before, after = cycles[:restart], cycles[restart:]
            first = formatter(before, match, DRAIN_PER_CYCLE, self.watch_trigger())
            self.trigger = self.watch_trigger()
            self.capture = formatter(after, match, DRAIN_PER_CYCLE, self.trigger)
            if self.reset == "core":
                # The ring index runs on across a core reset
                self.capture.ring = first.ring + self.capture.ring
                if self.capture.trigger_index is not None:
                    self.capture.trigger_index += len(first.ring)
            elif self.reset == "sdram":
                self.capture.filtered += first.filtered
                self.capture.written += first.written
        else:
            self.trigger = self.make_trigger()
            self.capture = formatter(self.cycles, match, DRAIN_PER_CYCLE, self.trigger, self.arms,
                                     self.ring_limit())
        self.ring_stamps = [words[0] | (words[1] & 0xFFFF) << 32 for words in self.capture.ring]

    def ring_limit(self):
        """Records that the ring may hold in all while a streaming host waits for it to fill."""
        events = self.case.host.get("events", [])
        waits = [n for n, e in enumerate(events) if e["do"] == "wait_fill"]
        if not waits:
            return None
        number = waits[0]
        stop = self.stamp(int(events[number - 1]["until_ns"]) * 1000)
        resume = self.stamp(self.event_ps[number + 1])
        limit = self.model["ring_marks"][number - 1] + self.ring
        return lambda timestamp: limit if stop <= timestamp < resume else 1 << 40

    def written(self, ps):
        """Ring entries written by a time, each some cycles after it was merged."""
        return bisect_right(self.ring_stamps, self.stamp(ps) - COMMIT_CYCLES)

    def slot(self, slot, written):
        """The version that a ring slot holds with the given entries written."""
        if written <= slot:
            return [0xA5A5A5A5] * 8
        return self.capture.ring[slot + self.ring * ((written - 1 - slot) // self.ring)]

    def live_reads(self, number):
        """Entries written at the two RING_WRITE reads of a ring_pointer or ring_readout event."""
        start = self.event_ps[number]
        return (self.written(start + cycles_ps(HOST_ACTION_CYCLES // 2)),
                self.written(start + cycles_ps(HOST_EVENT_CYCLES - HOST_ACTION_CYCLES // 2)))

    def live_pointer(self, number):
        """RING_READ of a ring_pointer event and the entries written when it takes effect."""
        event = self.case.host["events"][number]
        written, _ = self.live_reads(number)
        return (written + int(event["offset"])) % self.ring, written

    def fill_after(self, pointer, at_pointer, written):
        consumed = at_pointer - (at_pointer - pointer) % self.ring
        return min(self.ring, written - consumed)

    def ring_write_value(self, written):
        return written % self.ring | int(written >= self.ring) << 31

    def watch_trigger(self):
        """A trigger that only the watch record fires, which configure() arms again after a reset."""
        config = self.case.host.get("trigger")
        if not config or Trigger(config).condition is not None:
            return None
        return Trigger(config)

    def make_trigger(self):
        host = self.case.host
        config = host.get("trigger")
        if not config:
            return None
        events = []
        for number, event in enumerate(host.get("events", [])):
            # between the timestamp reads around the event
            at = self.stamp(self.action_ps(number))
            if event["do"] == "manual":
                events.append((at, SOURCE_MANUAL))
            elif event["do"] == "trigin" and config.get("external", False):
                events.append((at, SOURCE_EXTERNAL))
        return Trigger(config, events)

    def schedule(self):
        """Start of every host event, one after the other, and the timestamp loads among them."""
        self.event_ps = {}
        self.loads = []
        free = 0
        for number, event in enumerate(self.case.host.get("events", [])):
            start = max(int(event["at_ns"]) * 1000, free)
            self.event_ps[number] = start
            free = start + cycles_ps(HOST_EVENT_CYCLES)
            if event["do"] == "timestamp_load":
                self.loads.append((self.action_ps(number), parse_int(event["value"])))

    def action_ps(self, number):
        return self.event_ps[number] + cycles_ps(HOST_ACTION_CYCLES)

    def stamp(self, ps):
        reset = self.reset_ps if self.reset in ("core", "pin") and ps >= self.reset_ps else None
        loads = [(at, value) for at, value in self.loads if at <= ps and (reset is None or at > reset)]
        if loads:
            at, value = loads[-1]
            return value + cycle_at(ps) - cycle_at(at)
        if reset is not None:
            return cycle_at(ps - reset)
        return cycle_at(ps) + self.offset

    def merge(self):
        streams = self.streams
        arrivals = []
        for lane in self.probe.lanes:
            stream = streams[lane.hart // 4]
            for record, position in zip(lane.records, lane.arrivals):
                arrivals.append((stream.edge_time_ps(position), lane.hart, record))
        arrivals.sort(key=lambda item: (item[0], item[1]))
        merged = []
        self.merged_ps = []
        last = -1
        restarted = self.reset not in ("core", "pin")
        pipeline = cycles_ps(PIPELINE_CYCLES)
        for ps, _, record in arrivals:
            timestamp = self.stamp(ps) + PIPELINE_CYCLES
            if any(ps < at <= ps + pipeline for at, _ in self.loads):
                timestamp = self.stamp(ps + pipeline)
            if restarted or ps < self.reset_ps:
                timestamp = max(last + 1, timestamp)
            else:
                restarted = True
            merged.append((record, timestamp))
            self.merged_ps.append(ps + pipeline)
            last = timestamp
        self.merged = merged
        end = max(s.end_time_ps() for s in streams) + 10_000_000
        cycles = []
        for index, item in enumerate(merged):
            following = merged[index + 1][1] if index + 1 < len(merged) else self.stamp(end)
            cycles.append(item)
            start = item[1] + 1
            # Empty cycles up to a timestamp load, then on from its value
            later = self.merged_ps[index + 1] if index + 1 < len(merged) else end
            for at, value in self.loads:
                if self.merged_ps[index] < at <= later:
                    cycles += [(None, t) for t in range(start, max(start, self.stamp(at - 1) + 1))]
                    start = value
            cycles += [(None, t) for t in range(start, max(start, following))]
        self.cycles = cycles

    def maps(self):
        host = self.case.host
        coverage = CoverageMap(parse_int(host.get("window", DEFAULT_WINDOW)))
        values = LastValueMap(parse_int(host.get("region", DEFAULT_REGION)))
        watch = host.get("watch", {})
        self.configure_watch(values)
        self.watch_start = [(-1, "enable", int(watch.get("enable", 0))), (-1, "arm", int(bool(host.get("trigger"))))]
        self.watch_changes = list(self.watch_start)
        self.watch_events = []
        # Host events are placed in time, because the timestamps restart at a core reset and jump at a load
        cuts = []
        self.event_times = {}
        for number, event in enumerate(host.get("events", [])):
            start = self.event_ps[number]
            self.event_times[number] = (self.stamp(start), self.stamp(start + cycles_ps(HOST_EVENT_CYCLES)))
            cuts.append((self.action_ps(number), number, event))
        self.coverage_reads = {}
        pending = sorted(c for c in cuts if c[2]["do"] not in ("reset", "cut", "timestamp_load"))
        restart = self.stamp(self.reset_ps) if self.reset in ("core", "pin") else None
        previous = -1
        for (record, timestamp), ps in zip(self.merged, self.merged_ps):
            if restart is not None and timestamp < previous:
                coverage.change_window(coverage.window)
                values.change_region(values.region)
                coverage.operations = values.updates = 0
                self.configure_watch(values)
                self.watch_events.append((ps, timestamp, None))
            previous = timestamp
            while pending and pending[0][0] <= ps:
                self.apply_event(pending.pop(0), coverage, values)
            coverage.apply(record)
            if values.apply(record, timestamp):
                self.watch_events.append((ps, timestamp, record))
        while pending:
            self.apply_event(pending.pop(0), coverage, values)
        self.swaps = 1 + sum(1 for *_, e in cuts if e["do"] == "swap")
        self.regions = sum(1 for *_, e in cuts if e["do"] == "region")
        self.arms = [self.stamp(c[0]) for c in cuts if c[2]["do"] == "arm"]
        coverage.swap()
        self.coverage = coverage
        self.values = values

    def configure_watch(self, values):
        for first, count, value in self.case.host.get("watch", {}).get("ranges", []):
            values.watch_range(parse_int(first), parse_int(count), int(value))

    def place_watch_records(self):
        """Turn the first event after each arm into a watch record in a later empty cycle."""
        changes = sorted(self.watch_changes)
        enabled, armed = 0, 0
        stamps = [t for _, t in self.cycles]
        restart = next((i for i in range(1, len(stamps)) if stamps[i] < stamps[i - 1]), len(stamps))
        low, high = 0, restart
        for ps, timestamp, record in self.watch_events:
            if record is None:
                # A core reset clears the arming and WATCH_CONTROL, and configure() writes them again
                changes = sorted(self.watch_start + [c for c in changes if c[0] >= self.reset_ps])
                low, high = restart, len(stamps)
                continue
            arrival = timestamp + WATCH_LATENCY
            while changes and changes[0][0] < ps + cycles_ps(WATCH_LATENCY):
                _, kind, value = changes.pop(0)
                if kind == "enable":
                    enabled = value
                else:
                    armed = value
            if not (armed and enabled):
                continue
            armed = 0
            index = bisect_left(stamps, arrival + BUBBLE_DELAY, low, high)
            while index < high and self.cycles[index][0] is not None:
                index += 1
            if index < high:
                self.cycles[index] = (WatchRecord(record), self.cycles[index][1])

    def apply_event(self, cut, coverage, values):
        at, number, event = cut
        if event["do"] == "swap":
            operations = coverage.operations
            coverage.swap()
            coverage.operations = operations
            self.coverage_reads[number] = coverage.readout()
        elif event["do"] == "region":
            updates = values.updates
            values.change_region(parse_int(event["region"]))
            values.updates = updates
        elif event["do"] == "watch_range":
            values.watch_range(parse_int(event["first"]), parse_int(event["count"]), int(event["set"]))
        elif event["do"] == "watch_control":
            self.watch_changes.append((at, "enable", int(event["enable"])))
        elif event["do"] == "arm":
            self.watch_changes.append((at, "arm", 1))

    def register(self, tag):
        probe = self.probe
        capture = self.capture
        if tag in self.flash_reads:
            return self.flash_reads[tag]
        if tag.endswith("id"):
            return ID_VALUE
        if tag.endswith(".version"):
            return register_value("VERSION")
        if tag.startswith("port"):
            port, offset = (int(x) for x in tag[4:].split("."))
            if offset == rc.WORDS_WRITTEN:
                return probe.port_bounds[port][offset][0] + 1000
            if offset == rc.RECOVERED:
                return probe.port_bounds[port][offset][0]
            return probe.port_counters(port)[offset]
        if tag.startswith("hart"):
            hart, offset = (int(x) for x in tag[4:].split("."))
            return probe.hart_counters(hart)[offset]
        if tag.startswith("capture."):
            name = tag.split(".")[1]
            values = {
                "merged": len(self.merged), "filtered": capture.filtered, "written": capture.written,
                "lost": capture.lost, "markers": capture.markers, "flushed": 0,
                "high_water": capture.high_water, "coverage_ops": self.coverage.operations,
                "lastvalue_updates": self.values.updates, "swaps": self.swaps,
                "region_changes": self.regions, "refreshes": 40, "write_bursts": 10, "read_bursts": 0,
                "commands": 100, "repeated": 0, "resyncs": 0, "bad_commands": self.flash.bad,
                "flash_executed": self.flash.executed, "flash_refused": self.flash.refused,
                "flash_refused_address": self.flash.refused_address,
            }
            value = values[name]
            if name in CAPTURE_COUNTERS:
                return value & 0xFFFFFFFF if tag.endswith(".lo") else value >> 32
            assert name in CAPTURE_SINGLE
            return value
        if tag == "status":
            synchronized = sum(1 << lane.hart for lane in probe.lanes if lane.synchronized)
            state = 0
            trigger = getattr(self, "trigger", None)
            if trigger is not None:
                state = trigger.armed << 4 | (not trigger.armed) << 5 | capture.stopped << 6
            return 0b11 | state | synchronized << 16
        if tag.startswith("event") and ".ring_" in tag:
            number, name = tag[5:].split(".")
            number = int(number)
            kind = self.case.host["events"][number]["do"]
            if kind == "wait_fill":
                mark = self.model["ring_marks"][number]
                return {"ring_write": mark | 1 << 31, "ring_fill": self.ring}[name]
            if kind == "reset":
                pointer, fill, anchor = self.ring_walk(number + 1)
                mark = 0 if self.reset == "sdram" else self.model["ring_marks"][number]
                return {"ring_write": mark, "ring_read": pointer, "ring_fill": min(self.ring, fill + mark - anchor)}[name]
            if kind in ("ring_pointer", "ring_readout"):
                before, after = self.live_reads(number)
                if name != "ring_read" and name != "ring_fill":
                    return self.ring_write_value(before if name == "ring_write" else after)
                pointer, at_pointer = self.live_pointer(number)
                return pointer if name == "ring_read" else self.fill_after(pointer, at_pointer, after)
            mark, pointer = self.ring_pointer(number)
            return {"ring_write": mark, "ring_read": pointer, "ring_fill": (mark - pointer) % self.ring}[name]
        if tag in ("ring_write", "ring_fill", "ring_read"):
            return self.ring_registers()[tag]
        if tag == "trigger_record":
            return (capture.trigger_index or 0) % self.ring
        if tag.startswith("trigger_time."):
            value = capture.trigger_time or 0
            return value & 0xFFFFFFFF if tag.endswith(".lo") else value >> 32
        if tag.endswith(".status"):
            return 1
        if tag.endswith(".value"):
            return CUT_DATA
        stage, _, half = tag.rpartition(".")
        if stage == "start":
            value = self.stamp(self.case.lead_in_ns * 1000 * 3 // 4)
        elif stage == "end":
            value = self.stamp(max(s.end_time_ps() for s in self.model["streams"]) + 5_000_000)
        elif stage.startswith("event"):
            number, moment = stage[5:].split(".")
            before, after = self.event_times[int(number)]
            value = before if moment == "before" else after
        else:
            raise KeyError(tag)
        return value & 0xFFFFFFFF if half == "lo" else value >> 32

    def ring_pointer(self, number):
        event = self.case.host["events"][number]
        mark = self.model["ring_marks"][number]
        return mark, (mark + int(event["offset"])) % self.ring

    def ring_registers(self):
        count = len(self.capture.ring)
        index = count % self.ring
        wrapped = int(count >= self.ring)
        if any(e["do"] == "stream" for e in self.case.host.get("events", [])):
            return {"ring_write": index | wrapped << 31, "ring_fill": 0, "ring_read": index}
        pointers = [n for n, e in enumerate(self.case.host.get("events", [])) if e["do"] == "ring_pointer"]
        if pointers:
            pointer, at_pointer = self.live_pointer(pointers[-1])
            return {"ring_write": index | wrapped << 31, "ring_read": pointer,
                    "ring_fill": self.fill_after(pointer, at_pointer, count)}
        pointer, fill, anchor = self.ring_walk()
        fill = min(self.ring, fill + count - anchor)
        return {"ring_write": index | wrapped << 31, "ring_fill": fill, "ring_read": pointer}

    def ring_walk(self, stop=None):
        """RING_READ, and the fill with the ring count it was set at, after the events before stop.

        An SDRAM reset restarts the ring empty and keeps RING_READ, a core reset clears RING_READ.
        """
        pointer, fill, anchor = 0, 0, 0
        for number, event in enumerate(self.case.host.get("events", [])[:stop]):
            if event["do"] == "ring_read":
                mark, pointer = self.ring_pointer(number)
                fill, anchor = (mark - pointer) % self.ring, mark
            elif event["do"] in ("reset", "cut") and event["domain"] in ("sdram", "pin"):
                fill, anchor = 0, 0
            if event["do"] in ("reset", "cut") and event["domain"] in ("core", "pin"):
                pointer = 0
        return pointer, fill, anchor

    def stream_responses(self, command, start, end):
        chunk = int(command.text.split()[2])
        ring = self.capture.ring
        responses = []
        for first in range(start, end, chunk):
            records = ring[first:min(first + chunk, end)]
            response = Response("STREAM", 0, first=first % self.ring, count=len(records),
                                words=[word for record in records for word in record])
            response.trailer = OPCODES["RING"] << 28 | 1 << 26
            responses.append(format_response(response))
        return responses

    def block(self, tag, command):
        fields = command.text.split()
        if tag == "coverage":
            return self.coverage.readout()
        if tag.endswith(".coverage"):
            return self.coverage_reads[int(tag[5:].split(".")[0])]
        if fields[0] == "LASTVALUE":
            return self.values.readout(int(fields[1]), int(fields[2]))
        if tag.endswith(".ring"):
            return [0] * 8
        if fields[0] == "RINGREL":
            written, _ = self.live_reads(int(tag[5:].split(".")[0]))
            first = (written - int(fields[1])) % self.ring
            return [word for index in range(first, first + int(fields[2]))
                    for word in self.slot(index % self.ring, written)]
        if fields[0] == "RING":
            first, count = int(fields[1]), int(fields[2])
            words = []
            for index in range(first, first + count):
                if self.live:
                    words += self.slot(index % self.ring, len(self.capture.ring))
                else:
                    words += self.capture.ring[index] if index < len(self.capture.ring) else [0] * 8
            return words
        raise KeyError(tag)

    def readback(self):
        text = []
        events = self.case.host.get("events", [])
        marks = self.model["ring_marks"]
        ends = [marks.get(n, len(self.capture.ring)) for n, e in enumerate(events) if e["do"] == "stream"]
        streamed = 0
        for command in self.model["script"].commands:
            fields = command.text.split()
            kind = fields[0]
            if kind == "STREAM":
                end = ends.pop(0)
                text += self.stream_responses(command, streamed, end)
                streamed = end
            if not command.tag:
                continue
            if command.tag in self.flash_responses:
                text.append(format_response(self.flash_responses[command.tag]))
                continue
            trailer = OPCODES["RING" if kind == "RINGREL" else kind] << 28 | 1 << 26
            if kind == "READ":
                response = Response("READ", 0, address=int(fields[1], 16), words=[self.register(command.tag)])
            elif kind == "RINGREL":
                written, _ = self.live_reads(int(command.tag[5:].split(".")[0]))
                response = Response("RING", 0, words=self.block(command.tag, command),
                                    first=(written - int(fields[1])) % self.ring, count=int(fields[2]))
            else:
                response = Response(kind, 0, words=self.block(command.tag, command))
                if kind != "COVERAGE":
                    response.first, response.count = int(fields[1]), int(fields[2])
            response.trailer = trailer
            text.append(format_response(response))
        text.append("TB_END\n")
        return "".join(text)


def disturb(stream, at_ps, lost_ns):
    """Copy of a port stream that loses lost_ns of halfwords at at_ps behind a boundary."""
    position = next(p for p in range(len(stream.halfwords)) if stream.edge_time_ps(p) >= at_ps)
    lost = lost_ns * 1000 // stream.period_ps
    copy = PortStream(stream.port, stream.period_ps, stream.start_ps)
    copy.halfwords = stream.halfwords[:position] + stream.halfwords[position + lost:]
    copy.stops = [(p if p < position else p - lost, ns) for p, ns in stream.stops
                  if not position <= p < position + lost] + [(position, STOP_DETECT_NS)]
    copy.traffic_start, copy.traffic_end = stream.traffic_start, stream.traffic_end - lost
    return copy


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m model.emulate CASE.json OUTDIR", file=sys.stderr)
        return 2
    model = model_case(load_case(argv[1]))
    probe = IdealProbe(model)
    Path(argv[2]).mkdir(parents=True, exist_ok=True)
    (Path(argv[2]) / "readback.txt").write_text(probe.readback())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
