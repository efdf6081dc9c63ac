from dataclasses import dataclass, field

from .reconstruct import Record
from .workload import MASK48, parse_int

KIND_ACCESS = 0
KIND_LOSS = 1
KIND_TRIGGER = 2
FIFO_RECORDS = 512
MARKER_ROOM = 1 + 128
RING_RECORDS = 1 << 21

# ARRIVAL BOUND
# Filtered records that the probe takes without loss: at most RATE x T + BURST in every
# window of T seconds, with the burst allowance of the specification for each ring mode.
BOUND_RATE = 6.25e6
BOUND_BURST = {"triggered": 494, "streaming": 421}


def burst_excess(times_s):
    """Largest count minus BOUND_RATE x span over windows of a sorted list of arrival times."""
    best = 0.0
    start_credit = float("-inf")
    for index, time in enumerate(times_s):
        start_credit = max(start_credit, BOUND_RATE * time - index)
        best = max(best, index + 1 - BOUND_RATE * time + start_credit)
    return best


@dataclass
class Match:
    harts: int = 0xFF
    loads: int = 1
    stores: int = 1
    ranges: list = field(default_factory=list)
    value: int | None = None
    mask: int = (1 << 64) - 1

    def passes(self, record):
        if not self.harts >> record.hart & 1:
            return False
        if not (self.stores if record.store else self.loads):
            return False
        if self.ranges and not any(low <= record.address <= high for low, high in self.ranges):
            return False
        if self.value is not None and (record.value ^ self.value) & self.mask:
            return False
        return True


def match_from(config):
    ranges = [(parse_int(low) & MASK48, parse_int(high) & MASK48) for low, high in config.get("ranges", [])]
    value = parse_int(config["value"]) if "value" in config else None
    return Match(harts=parse_int(config.get("harts", 0xFF)), loads=int(config.get("loads", 1)),
                 stores=int(config.get("stores", 1)), ranges=ranges, value=value,
                 mask=parse_int(config.get("mask", (1 << 64) - 1)))


SOURCE_EXTERNAL = 1
SOURCE_MANUAL = 2
SOURCE_WATCH = 3


class Trigger:
    """Trigger state of one arm: record condition counted in merge order, external and
    manual triggers, post-trigger count.

    config is the case's trigger object. events holds (timestamp, source) of the external
    and manual triggers, each taken in the first cycle at or after its timestamp.
    """

    def __init__(self, config, events=()):
        config = config or {}
        record = bool(config) and config.get("record", True)
        self.condition = match_from(config) if record else None
        self.count = max(1, int(config.get("count", 1)))
        self.post = int(config.get("post_trigger", 0))
        self.streaming = bool(config.get("streaming", False))
        self.events = sorted(events)
        self.seen = 0
        self.armed = bool(config)
        self.fired_at = None
        self.time = None

    def arm(self):
        self.seen = 0
        self.armed = True
        self.fired_at = None

    def offer(self, index, record):
        if not self.armed or self.condition is None or not self.condition.passes(record):
            return False
        self.seen += 1
        if self.seen == self.count:
            self.armed = False
            self.fired_at = index
            return True
        return False

    def signal(self, timestamp):
        """Source of an external or manual trigger that fires in this cycle, else 0."""
        while self.events and self.events[0][0] <= timestamp:
            _, source = self.events.pop(0)
            if self.armed:
                self.armed = False
                self.time = timestamp
                return source
        return 0


# RING RECORDS


def quads_to_words(quads):
    words = []
    for quad in quads:
        words += [quad & 0xFFFFFFFF, quad >> 32]
    return words


def pack_access(record, timestamp, trigger=0):
    q0 = (timestamp & MASK48) | record.hart << 48 | record.store << 51 | record.size << 52 | trigger << 56
    q1 = record.address | ((record.pc >> 32) & 0xFFFF) << 48
    q2 = record.value
    q3 = (record.pc & 0xFFFFFFFF) | record.icount << 32
    return quads_to_words([q0, q1, q2, q3])


def pack_loss(timestamp, since, total):
    return quads_to_words([(timestamp & MASK48) | KIND_LOSS << 54, 0, since, total])


def pack_trigger(timestamp, source):
    return quads_to_words([(timestamp & MASK48) | KIND_TRIGGER << 54, source, 0, 0])


def pack_watch(record, timestamp):
    """Watch marker: the store's position and address under the bubble's timestamp."""
    q0 = (timestamp & MASK48) | record.hart << 48 | 1 << 51 | record.size << 52 | KIND_TRIGGER << 54
    q1 = SOURCE_WATCH | ((record.pc >> 32) & 0xFFFF) << 48
    q2 = record.address & MASK48
    q3 = (record.pc & 0xFFFFFFFF) | record.icount << 32
    return quads_to_words([q0, q1, q2, q3])


@dataclass(frozen=True)
class WatchRecord:
    """The watch record of a store, offered to capture in a merge bubble."""
    record: Record


@dataclass
class RingEntry:
    index: int
    kind: int
    timestamp: int
    record: Record | None = None
    trigger: int = 0
    since: int = 0
    total: int = 0
    source: int = 0
    stray: int = 0               # bits that must be zero but are not


def unpack(index, words):
    q = [words[2 * i] | words[2 * i + 1] << 32 for i in range(4)]
    timestamp = q[0] & MASK48
    kind = (q[0] >> 54) & 3
    entry = RingEntry(index, kind, timestamp)
    if kind == KIND_ACCESS:
        hart = (q[0] >> 48) & 7
        store = (q[0] >> 51) & 1
        size = (q[0] >> 52) & 3
        entry.trigger = (q[0] >> 56) & 1
        pc = (q[1] >> 48) << 32 | (q[3] & 0xFFFFFFFF)
        entry.record = Record(hart, store, size, q[1] & MASK48, q[2], pc, q[3] >> 32)
        entry.stray = q[0] >> 57
        if size < 3:
            entry.stray |= q[2] >> (8 << size)
    elif kind == KIND_LOSS:
        entry.since = q[2]
        entry.total = q[3]
        entry.stray = (q[0] >> 48) & ~(3 << 6) | q[1]
    elif kind == KIND_TRIGGER and q[1] & 3 == SOURCE_WATCH:
        entry.source = SOURCE_WATCH
        hart = (q[0] >> 48) & 7
        store = (q[0] >> 51) & 1
        size = (q[0] >> 52) & 3
        pc = (q[1] >> 48) << 32 | (q[3] & 0xFFFFFFFF)
        entry.record = Record(hart, store, size, q[2] & MASK48, 0, pc, q[3] >> 32)
        entry.stray = q[0] >> 56 | (q[1] >> 2) & ((1 << 46) - 1) | q[2] >> 48
    elif kind == KIND_TRIGGER:
        entry.source = q[1] & 3
        entry.stray = (q[0] >> 48) & ~(3 << 6) | q[1] >> 2 | q[2] | q[3]
    return entry


# FORMATTER


@dataclass
class CaptureResult:
    ring: list = field(default_factory=list)
    filtered: int = 0
    written: int = 0
    lost: int = 0
    markers: int = 0
    high_water: int = 0
    trigger_index: int | None = None       # ring index of the trigger point
    trigger_time: int | None = None
    stopped: bool = False


def formatter(cycles, match, drain_per_cycle, trigger=None, arms=(), ring_limit=None):
    """Capture FIFO admission with loss hysteresis, markers and the post-trigger stop.

    cycles holds one (item, timestamp) per core cycle, the item being a record, a
    watch record or None. drain_per_cycle is the average number of records the SDRAM side removes in a
    cycle. arms holds the timestamps of arm writes after the first. ring_limit, given a
    timestamp, gives how many records the ring may hold by then in all, which a streaming
    host that has stopped draining sets.
    """
    result = CaptureResult()
    arms = sorted(arms)
    fill = 0
    dropping = False
    marker_due = False
    since = 0
    total = 0
    credit = 0.0
    trigger_marker = None
    post_left = None
    for record, timestamp in cycles:
        credit += drain_per_cycle
        removed = min(fill, int(credit))
        if ring_limit is not None:
            removed = max(0, min(removed, ring_limit(timestamp) - (len(result.ring) - fill)))
        credit -= removed
        fill -= removed
        if not fill:
            credit = min(credit, 1.0)
        room = FIFO_RECORDS - fill

        # An arm wins over a trigger in its own cycle
        arming = False
        while arms and arms[0] <= timestamp:
            arms.pop(0)
            arming = True
        if arming and trigger is not None:
            trigger.arm()
            trigger_marker = None
            post_left = None
            result.stopped = False
        if post_left == 0 and not trigger.streaming:
            result.stopped = True
            result.high_water = max(result.high_water, fill)
            continue

        fired = 0
        watch = isinstance(record, WatchRecord)
        if watch:
            # A watch record passes the filter and fires on its own, or is discarded
            if trigger is not None and trigger.armed and not arming:
                trigger.armed = False
                trigger.time = timestamp
                fired = 1
            else:
                record = None
        elif record is not None:
            fired = int(trigger is not None and not arming and trigger.offer(result.filtered, record))
            if fired:
                trigger.time = timestamp
            if not match.passes(record) and not fired:
                record = None
        if trigger is not None and not fired and not arming:
            source = trigger.signal(timestamp)
            if source:
                trigger_marker = (timestamp, source)
        if record is not None:
            result.filtered += 1
        if dropping and room >= MARKER_ROOM:
            dropping = False
            marker_due = True

        written = len(result.ring)
        point = bool(fired)
        if record is not None:
            if dropping or room < 1:
                dropping = True
                since += 1
                total += 1
                result.lost += 1
            else:
                result.ring.append(pack_watch(record.record, timestamp) if watch
                                   else pack_access(record, timestamp, fired))
                result.written += 1
                fill += 1
        elif trigger_marker and not dropping and fill < FIFO_RECORDS:
            # A trigger marker goes ahead of a pending loss marker and keeps the time its
            # trigger fired, which records admitted while it waited may already exceed.
            result.ring.append(pack_trigger(trigger_marker[0], trigger_marker[1]))
            trigger_marker = None
            point = True
            fill += 1
        elif marker_due and fill < FIFO_RECORDS:
            result.ring.append(pack_loss(timestamp, since, total))
            result.markers += 1
            since = 0
            marker_due = False
            fill += 1
        if point:
            post_left = trigger.post
            result.trigger_index = written if len(result.ring) > written else None
            result.trigger_time = trigger.time
        elif post_left and len(result.ring) > written:
            post_left -= 1
        result.high_water = max(result.high_water, fill)
    return result
