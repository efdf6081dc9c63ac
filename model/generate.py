import sys
from bisect import bisect_left
from pathlib import Path

from . import flash
from .capture import BOUND_BURST, BOUND_RATE, FIFO_RECORDS, Trigger, burst_excess, match_from
from .encoder import PAUSE_LIMIT_NS, STOP_DETECT_NS, encode_case
from .host import build_script, streaming_mode, watch_range_ns
from . import reconstruct as rc
from .reconstruct import reconstruct
from .watch import refusals, uses_watch
from .workload import load_case, parse_int, ring_records

HOST_PERIOD_PS = 10000
OSC_PERIOD_PS = 40000
READOUT_NS_PER_WORD = 20


def port_text(stream):
    lines = [f"# port {stream.port} period {stream.period_ps} ps start {stream.start_ps} ps\n"]
    stops = {}
    for position, ns in stream.stops:
        stops.setdefault(position, []).append(ns)
    releases = {position: (watch, count) for position, watch, count in stream.releases}
    for position, halfword in enumerate(stream.halfwords):
        for ns in stops.get(position, []):
            lines.append(f"STOP {ns}\n")
        if position in releases:
            lines.append("RELEASE %d %d\n" % releases[position])
        lines.append(f"{halfword:05x}\n")
    return "".join(lines)


def check_stops(case):
    for stop in case.stops:
        ns = int(stop["stop_ns"])
        if stop.get("uncertain"):
            if stop.get("resume") != "immediate" or int(stop.get("offset", 1)) != 0:
                raise ValueError("a stop that may or may not be detected must sit at a packet boundary "
                                 "and resume with immediate SYNCs")
            continue
        if PAUSE_LIMIT_NS < ns < STOP_DETECT_NS:
            raise ValueError(f"stop of {ns} ns may or may not be detected, use at most "
                             f"{PAUSE_LIMIT_NS} or at least {STOP_DETECT_NS}")


COUNTER_KEYS = {
    "framing": ("port", rc.FRAMING), "truncated": ("port", rc.TRUNCATED),
    "bad_headers": ("port", rc.BAD_HEADERS), "stops": ("port", rc.STOPS),
    "positions_dropped": ("hart", rc.POSITIONS_DROPPED), "data_dropped": ("hart", rc.DATA_DROPPED),
    "orphan": ("hart", rc.ORPHAN), "invalid_base": ("hart", rc.INVALID_BASE),
    "sync_mismatch": ("hart", rc.SYNC_MISMATCH), "overflows": ("hart", rc.OVERFLOWS),
    "window_overflows": ("hart", rc.WINDOW_OVERFLOWS),
    "unsynchronized_drops": ("hart", rc.UNSYNCHRONIZED_DROPS), "desyncs": ("hart", rc.DESYNCS),
}


def model_expectations(case, probe):
    """Fail a case whose workload does not reach the conditions it was written for."""
    for key, minimum in case.expect.get("model_min", {}).items():
        unit, offset = COUNTER_KEYS[key]
        if unit == "port":
            total = sum(decoder.counters[offset] for decoder in probe.decoders)
        else:
            total = sum(lane.counters[offset] for lane in probe.lanes)
        if total < int(minimum):
            raise ValueError(f"{case.name}: expects {key} of at least {minimum}, the workload gives {total}")


def range_edges(case, probe):
    """Fail a filter-range case whose records miss an edge of an enabled range on either side."""
    if not case.expect.get("range_edges"):
        return
    addresses = {r.address for records in probe.records for r in records}
    for low, high in case.host.get("filter", {}).get("ranges", []):
        low, high = parse_int(low), parse_int(high)
        for edge in (low - 1, low, high, high + 1):
            if edge not in addresses:
                raise ValueError(f"{case.name}: no record at {edge:#014x}, an edge of range "
                                 f"{low:#014x} to {high:#014x}")


def check_arrival_bound(case, probe, streams, match, mode):
    """Hold a workload to the side of the arrival bound that its case states."""
    expect = case.expect.get("arrival_bound")
    if expect is None:
        return None
    times = sorted(streams[lane.hart // 4].edge_time_ps(position) * 1e-12
                   for lane in probe.lanes for record, position in zip(lane.records, lane.arrivals)
                   if match.passes(record))
    excess = burst_excess(times)
    burst = BOUND_BURST[mode]
    if (expect == "inside") != (excess <= burst):
        raise ValueError(f"{case.name}: filtered records exceed {BOUND_RATE:.3g} records/s by up to {excess:.0f}, "
                         f"the {mode} allowance is {burst} and the case expects {expect}")
    return excess


def check_trigger(case, probe):
    """Refuse trigger setups that the checker cannot predict."""
    host = case.host
    for reason in refusals(host):
        raise ValueError(f"{case.name}: {reason}")
    config = host.get("trigger")
    events = [e for e in host.get("events", []) if e["do"] in ("manual", "trigin")]
    if not config:
        if events:
            raise ValueError(f"{case.name}: a {events[0]['do']} event needs a trigger configuration")
        return
    trigger = Trigger(config)
    watch_only = uses_watch(host) and trigger.condition is None and not events
    if any(e["do"] == "reset" for e in host.get("events", [])) and not watch_only:
        raise ValueError(f"{case.name}: a trigger together with a domain reset is not modelled")
    if trigger.condition is not None and not events:
        hits = sum(1 for records in probe.records for r in records if trigger.condition.passes(r))
        if hits < trigger.count:
            raise ValueError(f"{case.name}: the trigger needs {trigger.count} matching records, "
                             f"the workload gives {hits}")


QUIET_BEFORE_TRACE_RESET_NS = 5000


def check_first_cycle(case):
    """A trace reset is modelled as a boundary only when the port FIFO holds nothing but IDLE."""
    for event in case.host.get("events", []):
        if event["do"] != "reset" or not event.get("first_cycle") or not event["domain"].startswith("trace"):
            continue
        at = int(event["at_ns"])
        if not any(q["at_ns"] <= at - QUIET_BEFORE_TRACE_RESET_NS and at <= q["at_ns"] + q["duration_ns"]
                   for q in case.quiet):
            raise ValueError(f"{case.name}: the first-cycle trace reset at {at} ns needs a quiet window "
                             f"from at least {QUIET_BEFORE_TRACE_RESET_NS} ns before it")


# A ring_read event needs the ring at rest: no record arrives from SETTLE_NS before it to
# QUIET_AFTER_NS after it, which covers the age limit of a write burst and the event's reads.
# A stream event that ends before a later event needs the same around its end.
SETTLE_NS = 40000
QUIET_AFTER_NS = 20000
# A full ring holds the capture FIFO's records back, and they reach the ring only after the
# host has read its first readout and moved RING_READ. No record may arrive meanwhile, so that
# the loss marker follows that readout and the run of lost records stays one.
FLUSH_NS = 250000


def filtered_arrivals(probe, streams, match):
    return sorted(streams[lane.hart // 4].edge_time_ps(position)
                  for lane in probe.lanes for record, position in zip(lane.records, lane.arrivals)
                  if match.passes(record))


def at_rest(case, arrivals, at_ns, what, after_ns=QUIET_AFTER_NS):
    """Records that arrived well before at_ns, with none around it."""
    at_ps = int(at_ns) * 1000
    before = bisect_left(arrivals, at_ps - SETTLE_NS * 1000)
    close = bisect_left(arrivals, at_ps + after_ns * 1000) - before
    if close:
        raise ValueError(f"{case.name}: {close} records arrive within {SETTLE_NS} ns before or "
                         f"{after_ns} ns after the {what} at {at_ns} ns")
    return before


# A reset with ring_registers reads the ring registers once the host has set the probe up again,
# which after a core reset waits for the 182 us clear of the maps.
RESET_QUIET_NS = 250000
RING_RESETS = ("core", "sdram")


def ring_room(case, arrivals, marks):
    """Refuse a streaming case without stream events in which the ring could fill.

    The writer then holds records back, which the model does not predict, so the fill that the
    pointers and restarts leave must stay below the ring size to the end of the traffic.
    """
    ring = ring_records(case)
    fill, anchor, restart = 0, 0, 0
    peaks = []
    for number, event in enumerate(case.host.get("events", [])):
        if number not in marks:
            continue
        mark = marks[number]
        if event["do"] == "ring_read":
            peaks.append((fill + mark - anchor, f"the ring_read event at {event['at_ns']} ns"))
            fill, anchor = -int(event["offset"]) % ring, mark
        elif event["domain"] == "sdram":
            peaks.append((fill + mark - anchor, f"the SDRAM reset at {event['at_ns']} ns"))
            fill, anchor = 0, 0
            restart += mark
    peaks.append((fill + len(arrivals) - restart - anchor, "the end"))
    for peak, where in peaks:
        if peak >= ring:
            raise ValueError(f"{case.name}: up to {peak} unconsumed records by {where}, but a streaming case "
                             f"without stream events must keep the ring of {ring} from filling")


# The checker counts the records written from RING_WRITE, which holds the count modulo the
# ring size, so fewer than half a ring may reach it between two reads. The margin covers a host
# that runs late and the records still on their way to the ring.
LIVE_EVENTS = ("ring_pointer", "ring_readout")
LIVE_MARGIN_NS = 100000


def live_ring(case, probe, streams, match):
    """Refuse a case that reads the ring while capture writes unless the ring order is known."""
    events = case.host.get("events", [])
    if streaming_mode(case.host) or any(e["do"] == "ring_read" for e in events):
        raise ValueError(f"{case.name}: ring_pointer and ring_readout events are for triggered mode, without "
                         f"ring_read events")
    harts = [h for h in range(8) if any(match.passes(r) for r in probe.records[h])]
    if len(harts) != 1:
        raise ValueError(f"{case.name}: ring_pointer and ring_readout events need the filtered records of one "
                         f"hart, whose order is the ring's, not of harts {harts}")
    hart = harts[0]
    stream = streams[hart // 4]
    lane = probe.lanes[hart]
    config = case.host.get("trigger") or {}
    condition = Trigger(config).condition if config else None
    captured = [stream.edge_time_ps(position) for record, position in zip(lane.records, lane.arrivals)
                if match.passes(record)]
    if condition is not None:
        hits = [n for n, r in enumerate(lane.records) if condition.passes(r)]
        if any(not match.passes(lane.records[n]) for n in hits):
            raise ValueError(f"{case.name}: the trigger condition must lie inside the filter")
        count = max(1, int(config.get("count", 1)))
        if len(hits) >= count:
            fired = sum(match.passes(r) for r in lane.records[:hits[count - 1]])
            captured = captured[:fired + 1 + int(config.get("post_trigger", 0))]
    ring = ring_records(case)
    samples = [0] + [int(e["at_ns"]) for e in events if e["do"] in LIVE_EVENTS] + [None]
    for start, end in zip(samples, samples[1:]):
        low = bisect_left(captured, start * 1000)
        high = len(captured) if end is None else bisect_left(captured, (end + LIVE_MARGIN_NS) * 1000)
        if high - low >= ring // 2:
            after = f"{start} ns" if start else "the start"
            raise ValueError(f"{case.name}: {high - low} records reach the ring between the RING_WRITE reads "
                             f"after {after}, half the ring or more")


def ring_events(case, probe, streams, match):
    """Check the stream, wait_fill and ring_read events and return the ring index at each.

    The index is the ring fill at a ring_read, the records read at the end of a stream
    event that stops early, and the records read before a wait_fill.
    """
    events = case.host.get("events", [])
    ring = ring_records(case)
    arrivals = filtered_arrivals(probe, streams, match)
    streams_at = [n for n, e in enumerate(events) if e["do"] == "stream"]
    if streams_at and (events[-1]["do"] != "stream"
                       or any(e["do"] not in ("stream", "wait_fill") for e in events[streams_at[0]:])):
        raise ValueError(f"{case.name}: once streaming starts only stream and wait_fill events follow, "
                         f"and the last event is a stream event")
    trigger = case.host.get("trigger")
    if streams_at and trigger and not trigger.get("streaming", False):
        raise ValueError(f"{case.name}: a stream event needs streaming mode, the trigger sets triggered mode")
    if any(e["do"] in LIVE_EVENTS for e in events):
        live_ring(case, probe, streams, match)
    marks = {}
    read = 0
    # Ring counts are taken from the last restart. A reset that may lose records ends what is known.
    restart, known = 0, True
    for number, event in enumerate(events):
        action = event["do"]
        if action == "ring_read":
            if streams_at:
                raise ValueError(f"{case.name}: ring_read events are for a case without stream events, "
                                 f"which move RING_READ themselves")
            if not known:
                raise ValueError(f"{case.name}: a ring_read event after a reset needs an SDRAM reset with "
                                 f"ring_registers in between")
            marks[number] = at_rest(case, arrivals, event["at_ns"], "ring_read event") - restart
        elif action in ("reset", "cut") and event.get("ring_registers"):
            domain = event["domain"]
            if action != "reset" or domain not in RING_RESETS or event.get("first_cycle"):
                raise ValueError(f"{case.name}: ring_registers is for a plain reset of the core or SDRAM domain")
            if not known:
                raise ValueError(f"{case.name}: a reset with ring_registers after a reset that may lose records")
            before = at_rest(case, arrivals, event["at_ns"], f"{domain} reset", RESET_QUIET_NS)
            marks[number] = before - restart
            if domain == "sdram":
                restart = before
            else:
                known = False
        elif action in ("reset", "cut") and event["domain"] != "host":
            known = False
        elif action == "stream" and number != len(events) - 1:
            if "until_ns" not in event or int(event.get("records", 0)):
                raise ValueError(f"{case.name}: a stream event ahead of another event ends at its until_ns")
            read = marks[number] = at_rest(case, arrivals, event["until_ns"], "end of the stream event")
        elif action == "wait_fill":
            following = events[number + 1]
            if following["do"] != "stream":
                raise ValueError(f"{case.name}: a wait_fill event is followed by the stream event that resumes")
            full = read + ring + FIFO_RECORDS
            resume_ps = int(following["at_ns"]) * 1000
            if len(arrivals) <= full or arrivals[full] > resume_ps - SETTLE_NS * 1000:
                raise ValueError(f"{case.name}: the ring and the capture FIFO are not full {SETTLE_NS} ns "
                                 f"before the host resumes at {following['at_ns']} ns")
            late = (bisect_left(arrivals, resume_ps + FLUSH_NS * 1000)
                    - bisect_left(arrivals, resume_ps - SETTLE_NS * 1000))
            if late:
                raise ValueError(f"{case.name}: {late} records arrive from {SETTLE_NS} ns before to "
                                 f"{FLUSH_NS} ns after the host resumes at {following['at_ns']} ns")
            marks[number] = read % ring
    if streaming_mode(case.host) and not streams_at:
        ring_room(case, arrivals, marks)
    return marks


def model_case(case):
    """Encode, reconstruct and build the host script of a case."""
    check_stops(case)
    check_first_cycle(case)
    streams, encoders = encode_case(case)
    probe = reconstruct(streams)
    model_expectations(case, probe)
    range_edges(case, probe)
    check_trigger(case, probe)
    match = match_from(case.host.get("filter", {}))
    filtered = sum(1 for records in probe.records for r in records if match.passes(r))
    ring_count = filtered + filtered // 64 + 16
    end_ns = max(s.end_time_ps() for s in streams) // 1000
    marks = ring_events(case, probe, streams, match)
    excess = check_arrival_bound(case, probe, streams, match,
                                 "streaming" if streaming_mode(case.host) else "triggered")
    stream_until_ns = end_ns + int(case.host.get("drain_ns", 60000))
    script = build_script(case, ring_count, stream_until_ns, marks)
    readout_words = 8192 * 2 + 32768 + 8 * ring_count + 2000
    last_ns = max([end_ns] + [int(e.get("until_ns", stream_until_ns)) for e in case.host.get("events", [])
                              if e["do"] == "stream"])
    timeout_ns = last_ns + int(case.host.get("drain_ns", 5000)) + readout_words * READOUT_NS_PER_WORD + 500000
    timing = flash_timing(case)
    resets = sum(1 for e in case.host.get("events", []) if e["do"] in ("reset", "cut") and e["domain"] in ("core", "pin"))
    for _, count, _ in case.host.get("watch", {}).get("ranges", []):
        timeout_ns += (1 + resets) * watch_range_ns(count)
    for event in case.host.get("events", []):
        if event["do"] == "watch_range":
            timeout_ns += watch_range_ns(event["count"])
        if event["do"] == "flash":
            timeout_ns += flash.duration_ns(flash.expand_steps(event, case.seed), timing["tpp_ns"], timing["tse_ns"])
    return {
        "case": case, "streams": streams, "encoders": encoders, "probe": probe,
        "script": script, "end_ns": end_ns, "timeout_ns": timeout_ns, "filtered": filtered,
        "ring_marks": marks, "burst_excess": excess,
    }


def flash_timing(case):
    """Program and erase times, shortened by the case where it says so."""
    timing = {"tpp_ns": flash.TPP_NS, "tse_ns": flash.TSE_NS}
    timing.update({k: int(v) for k, v in case.host.get("flash_timing", {}).items()})
    return timing


def write_outputs(model, outdir):
    outdir = Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    case = model["case"]
    streams = model["streams"]
    for stream in streams:
        (outdir / f"port{stream.port}.txt").write_text(port_text(stream))
    timing = flash_timing(case)
    plusargs = (f"+port0_period_ps={streams[0].period_ps} +port1_period_ps={streams[1].period_ps} "
                f"+port1_start_ps={streams[1].start_ps} +host_period_ps={HOST_PERIOD_PS} "
                f"+osc_period_ps={OSC_PERIOD_PS} +timeout_ns={model['timeout_ns']} +seed={case.seed} "
                f"+flash_tpp_ns={timing['tpp_ns']} +flash_tse_ns={timing['tse_ns']} "
                f"+flash_timeout_ns={2 * timing['tse_ns'] + 1_000_000}")
    plusargs += " +flash_sr1={:02x} +flash_sr2={:02x} +flash_sr3={:02x}".format(*flash.status_registers(case.host))
    if any(event["do"] == "flash" for event in case.host.get("events", [])):
        plusargs += " +flash_state=flash_state.txt"
    if ring_records(case) != 1 << 21:
        plusargs += f" +ring_records={ring_records(case)}"
    preload = case.host.get("flash_preload", [])
    if preload:
        plusargs += " +flash_preload=flash_preload.txt"
        (outdir / "flash_preload.txt").write_text(
            "".join(f"{parse_int(p['address']):06x} {parse_int(p['seed']):08x}\n" for p in preload))
    plusargs += "\n"
    (outdir / "plusargs.txt").write_text(plusargs)
    (outdir / "host.txt").write_text(model["script"].text())
    lines = []
    for hart, records in enumerate(model["probe"].records):
        for r in records:
            lines.append(f"{hart} {r.store} {r.size} {r.address:012x} {r.value:016x} {r.pc:012x} {r.icount:08x}\n")
    (outdir / "model_records.txt").write_text("".join(lines))


def summary(model):
    probe = model["probe"]
    streams = model["streams"]
    parts = [f"{model['case'].name}:"]
    for stream in streams:
        busy = sum(1 for h in stream.halfwords[stream.traffic_start:stream.traffic_end] if h != 0x10000)
        span = max(1, stream.traffic_end - stream.traffic_start)
        parts.append(f"port{stream.port} {len(stream.halfwords)} halfwords, "
                     f"{len(stream.packet_starts)} packets, busy {100 * busy / span:.0f}%,")
    records = sum(len(r) for r in probe.records)
    first = min(s.edge_time_ps(s.traffic_start) for s in streams) // 1000
    last = max(s.edge_time_ps(s.traffic_end) for s in streams) // 1000
    rate = records / max(1, last - first) * 1000
    parts.append(f"{records} records ({rate:.1f} M/s), {model['filtered']} filtered, "
                 f"traffic {first} to {last} ns, end {model['end_ns']} ns")
    if model["burst_excess"] is not None:
        parts.append(f"burst above the arrival bound's rate {model['burst_excess']:.0f} records")
    return " ".join(parts)


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m model.generate CASE.json OUTDIR", file=sys.stderr)
        return 2
    model = model_case(load_case(argv[1]))
    write_outputs(model, argv[2])
    print(summary(model))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
