from dataclasses import dataclass

from . import flash
from .maps import watch_range_data
from .workload import DEFAULT_REGION, DEFAULT_WINDOW, parse_int, ring_records

# REGISTERS
ID = 0x000
VERSION = 0x001
CONTROL = 0x002
STATUS = 0x003
RESET = 0x004
COVERAGE_WINDOW = 0x008
COVERAGE_SWAP = 0x009
LASTVALUE_REGION = 0x00A
WATCH_RANGE = 0x00B
WATCH_CONTROL = 0x00C
TIMESTAMP_LO = 0x010
TIMESTAMP_HI = 0x011
TIMESTAMP_LOAD_LO = 0x012
TIMESTAMP_LOAD_HI = 0x013
FILTER_CONTROL = 0x020
FILTER_REGISTERS = 0x021
TRIGGER_CONTROL = 0x030
TRIGGER_REGISTERS = 0x031
TRIGGER_VALUE = 0x035
TRIGGER_COUNT = 0x039
POST_TRIGGER = 0x03A
TRIGGER_TIME_LO = 0x03B
TRIGGER_TIME_HI = 0x03C
TRIGGER_RECORD = 0x03D
RING_WRITE = 0x040
RING_READ = 0x041
RING_FILL = 0x042

ID_VALUE = 0x54505031

STATUS_INIT_DONE = 1 << 0
STATUS_FROZEN_READY = 1 << 1
STATUS_SWAP_BUSY = 1 << 2
STATUS_SWEEP_BUSY = 1 << 3          # also a WATCH_RANGE in progress
STATUS_ARMED = 1 << 4
STATUS_TRIGGERED = 1 << 5
STATUS_STOPPED = 1 << 6

CONTROL_ENABLE = 1 << 0
CONTROL_STREAMING = 1 << 1
CONTROL_ARM = 1 << 2
CONTROL_MANUAL = 1 << 3
CONTROL_CLEAR = 1 << 4

PORT_COUNTER_BASE = 0x100
HART_COUNTER_BASE = 0x120
CAPTURE_COUNTERS = {
    "merged": 0x1A0, "filtered": 0x1A2, "written": 0x1A4, "lost": 0x1A6,
}
CAPTURE_SINGLE = {
    "markers": 0x1A8, "flushed": 0x1A9, "high_water": 0x1AA,
    "coverage_ops": 0x1B0, "lastvalue_updates": 0x1B1, "swaps": 0x1B2, "region_changes": 0x1B3,
    "refreshes": 0x1C0, "write_bursts": 0x1C1, "read_bursts": 0x1C2,
    "commands": 0x1D0, "repeated": 0x1D1, "resyncs": 0x1D2, "bad_commands": 0x1D3,
    "flash_executed": flash.EXECUTED, "flash_refused": flash.REFUSED, "flash_refused_address": flash.REFUSED_ADDRESS,
}

WAIT_NS = 400000
STREAM_CHUNK = 512
RESET_DOMAINS = {"trace_a": 0x01, "trace_b": 0x02, "core": 0x04, "sdram": 0x08, "host": 0x10}
PIN_RESET_NS = 1000
CUT_DOMAINS = {"core": 0x04, "host": 0x10, "pin": 0x20}
CUT_ADDRESS = 0x029              # FILTER_VALUE_L, unused while value matching is off
CUT_DATA = 0x2000_0003           # a READ of STATUS, which would answer if it ran as a command


@dataclass
class Command:
    text: str
    tag: str = ""


class Script:
    def __init__(self):
        self.commands = []

    def add(self, text, tag=""):
        self.commands.append(Command(text, tag))

    def comment(self, text):
        self.commands.append(Command("# " + text))

    def write(self, address, data):
        self.add(f"WRITE {address:03x} {data & 0xFFFFFFFF:08x}")

    def read(self, address, tag):
        self.add(f"READ {address:03x}", tag)

    def wait_status(self, mask, value, timeout=WAIT_NS):
        self.add(f"WAITSTATUS {mask:08x} {value:08x} {timeout}")

    def wait_register(self, address, mask, value, timeout):
        self.add(f"WAITREG {address:03x} {mask:08x} {value:08x} {timeout}")

    def timestamp(self, tag):
        self.read(TIMESTAMP_LO, tag + ".lo")
        self.read(TIMESTAMP_HI, tag + ".hi")

    def text(self):
        return "".join(c.text + "\n" for c in self.commands)

    def readouts(self):
        return [c for c in self.commands if c.tag]


def filter_control(config):
    harts = parse_int(config.get("harts", 0xFF))
    value = harts & 0xFF
    value |= int(config.get("loads", 1)) << 8
    value |= int(config.get("stores", 1)) << 9
    ranges = config.get("ranges", [])
    for index, _ in enumerate(ranges):
        value |= 1 << (10 + index)
    if "value" in config:
        value |= 1 << 12
    return value


def write_filter(script, config):
    ranges = config.get("ranges", [])
    for index, (low, high) in enumerate(ranges):
        low, high = parse_int(low), parse_int(high)
        base = FILTER_REGISTERS + 4 * index
        script.write(base, low)
        script.write(base + 1, low >> 32)
        script.write(base + 2, high)
        script.write(base + 3, high >> 32)
    if "value" in config:
        value = parse_int(config["value"])
        mask = parse_int(config.get("mask", (1 << 64) - 1))
        script.write(0x029, value)
        script.write(0x02A, value >> 32)
        script.write(0x02B, mask)
        script.write(0x02C, mask >> 32)
    script.write(FILTER_CONTROL, filter_control(config))


def trigger_control(config):
    value = parse_int(config.get("harts", 0xFF)) & 0xFF
    value |= int(config.get("loads", 1)) << 8
    value |= int(config.get("stores", 1)) << 9
    if config.get("ranges"):
        value |= 1 << 10
    if "value" in config:
        value |= 1 << 11
    if config.get("record", True):
        value |= 1 << 12
    if config.get("external", False):
        value |= 1 << 13
    return value


def write_trigger(script, config):
    ranges = config.get("ranges", [])
    if len(ranges) > 1:
        raise ValueError("the trigger condition has one address range")
    for low, high in ranges:
        low, high = parse_int(low), parse_int(high)
        script.write(TRIGGER_REGISTERS, low)
        script.write(TRIGGER_REGISTERS + 1, low >> 32)
        script.write(TRIGGER_REGISTERS + 2, high)
        script.write(TRIGGER_REGISTERS + 3, high >> 32)
    if "value" in config:
        value = parse_int(config["value"])
        mask = parse_int(config.get("mask", (1 << 64) - 1))
        script.write(TRIGGER_VALUE, value)
        script.write(TRIGGER_VALUE + 1, value >> 32)
        script.write(TRIGGER_VALUE + 2, mask)
        script.write(TRIGGER_VALUE + 3, mask >> 32)
    script.write(TRIGGER_COUNT, int(config.get("count", 1)))
    script.write(POST_TRIGGER, int(config.get("post_trigger", 0)))
    script.write(TRIGGER_CONTROL, trigger_control(config))


def streaming_mode(host):
    return (bool(host.get("streaming", False)) or bool(host.get("trigger", {}).get("streaming", False))
            or any(event["do"] == "stream" for event in host.get("events", [])))


def control_value(host, clear=False, arm=False, manual=False):
    value = CONTROL_ENABLE
    if streaming_mode(host):
        value |= CONTROL_STREAMING
    if arm:
        value |= CONTROL_ARM
    if manual:
        value |= CONTROL_MANUAL
    if clear:
        value |= CONTROL_CLEAR
    return value


# A WATCH_RANGE takes a host slot per entry, at most one every 16 core cycles
# (178 ns), and readout slots go first, so the wait allows four times that.
WATCH_ENTRY_NS = 712


def watch_range_ns(count):
    return WATCH_ENTRY_NS * min(parse_int(count), 8192)


def write_watch_range(script, first, count, value, wait=True):
    script.write(WATCH_RANGE, watch_range_data(parse_int(first), parse_int(count), int(value)))
    if wait:
        script.wait_status(STATUS_SWEEP_BUSY, 0, WAIT_NS + watch_range_ns(count))


def write_watch(script, config):
    for first, count, value in config.get("ranges", []):
        write_watch_range(script, first, count, value)
    script.write(WATCH_CONTROL, int(config.get("enable", 0)) & 1)


def configure(script, host, first):
    window = parse_int(host.get("window", DEFAULT_WINDOW))
    region = parse_int(host.get("region", DEFAULT_REGION))
    script.wait_status(STATUS_INIT_DONE, STATUS_INIT_DONE)
    script.read(ID, "id")
    script.write(COVERAGE_WINDOW, window >> 21)
    script.wait_status(STATUS_SWAP_BUSY, 0)
    script.write(LASTVALUE_REGION, region >> 16)
    script.wait_status(STATUS_SWEEP_BUSY, 0)
    if "watch" in host:
        write_watch(script, host["watch"])
    if "timestamp_load" in host and first:
        load = parse_int(host["timestamp_load"])
        script.write(TIMESTAMP_LOAD_HI, load >> 32)
        script.write(TIMESTAMP_LOAD_LO, load)
    write_filter(script, host.get("filter", {}))
    if host.get("trigger"):
        write_trigger(script, host["trigger"])
    script.write(CONTROL, control_value(host, clear=first, arm=bool(host.get("trigger"))))


def counter_reads(script):
    for port in range(2):
        for offset in range(8):
            script.read(PORT_COUNTER_BASE + 16 * port + offset, f"port{port}.{offset}")
    for hart in range(8):
        for offset in range(14):
            script.read(HART_COUNTER_BASE + 16 * hart + offset, f"hart{hart}.{offset}")
    for name, address in CAPTURE_COUNTERS.items():
        script.read(address, f"capture.{name}.lo")
        script.read(address + 1, f"capture.{name}.hi")
    for name, address in CAPTURE_SINGLE.items():
        script.read(address, f"capture.{name}")


def flash_script(script, host, event, tag, case_seed):
    """Host lines of a flash event. A configure step after a reset also rereads the start time."""
    for line, suffix in flash.script_lines(flash.expand_steps(event, case_seed)):
        if line == "registers":
            for name, address in flash.register_tags(f"{tag}.{suffix}").items():
                script.read(address, name)
        elif line == "configure":
            configure(script, host, first=True)
            script.timestamp("start")
        else:
            script.add(line, f"{tag}.{suffix}" if suffix else "")


def build_script(case, ring_count, stream_until_ns=0, ring_marks=None):
    """Host script of a case, with a tag on every command that gives readback.

    A STREAM line gives a varying number of readouts and has no tag. ring_marks holds
    the records in the ring at each ring_read event, as the model predicts them.
    """
    host = case.host
    streamed = False
    script = Script()
    script.comment(f"case {case.name}")
    configure(script, host, first=True)
    script.timestamp("start")

    for number, event in enumerate(host.get("events", [])):
        action = event["do"]
        tag = f"event{number}"
        script.add(f"AT {int(event['at_ns'])}")
        if action == "swap":
            script.timestamp(tag + ".before")
            script.write(COVERAGE_SWAP, 1)
            script.wait_status(STATUS_SWAP_BUSY | STATUS_FROZEN_READY, STATUS_FROZEN_READY)
            script.timestamp(tag + ".after")
            script.add("COVERAGE", tag + ".coverage")
        elif action == "region":
            script.timestamp(tag + ".before")
            script.write(LASTVALUE_REGION, parse_int(event["region"]) >> 16)
            if event.get("wait", True):
                script.wait_status(STATUS_SWEEP_BUSY, 0)
            script.timestamp(tag + ".after")
        elif action == "watch_range":
            script.timestamp(tag + ".before")
            write_watch_range(script, event["first"], event["count"], event["set"], event.get("wait", True))
            script.timestamp(tag + ".after")
        elif action == "watch_control":
            script.timestamp(tag + ".before")
            script.write(WATCH_CONTROL, int(event["enable"]) & 1)
            script.timestamp(tag + ".after")
        elif action == "arm":
            script.timestamp(tag + ".before")
            script.write(CONTROL, control_value(host, arm=True))
            script.timestamp(tag + ".after")
        elif action == "timestamp_load":
            load = parse_int(event["value"])
            script.timestamp(tag + ".before")
            script.write(TIMESTAMP_LOAD_HI, load >> 32)
            script.write(TIMESTAMP_LOAD_LO, load)
            script.timestamp(tag + ".after")
        elif action == "lastvalue":
            script.timestamp(tag + ".before")
            script.add(f"LASTVALUE {int(event['first'])} {int(event['count'])}", tag + ".lastvalue")
            script.timestamp(tag + ".after")
        elif action == "reset":
            domain = event["domain"]
            first_cycle = bool(event.get("first_cycle"))
            script.timestamp(tag + ".before")
            if domain == "pin":
                script.add(f"{'PINRESETFIRST' if first_cycle else 'PINRESET'} {PIN_RESET_NS}")
            elif first_cycle and not domain.startswith("trace"):
                script.add(f"RESETFIRST {RESET_DOMAINS[domain]:02x}")
            else:
                script.add(f"RESET {RESET_DOMAINS[domain]:02x}")
            if domain == "sdram":
                script.add("RING 0 1", tag + ".ring")
            script.read(ID, tag + ".id")
            if domain in ("core", "pin"):
                configure(script, host, first=False)
            script.read(STATUS, tag + ".status")
            if event.get("ring_registers"):
                script.read(RING_WRITE, tag + ".ring_write")
                script.read(RING_FILL, tag + ".ring_fill")
                script.read(RING_READ, tag + ".ring_read")
        elif action == "cut":
            # RESET BETWEEN A COMMAND WORD AND ITS PAYLOAD
            domain = event["domain"]
            script.timestamp(tag + ".before")
            script.add(f"CUT {CUT_DOMAINS[domain]:02x} {int(event['delay_ns'])} {int(event['gap_ns'])} "
                       f"{CUT_ADDRESS:03x} {CUT_DATA:08x} {event['place']}")
            script.read(ID, tag + ".id")
            if domain in ("core", "pin"):
                configure(script, host, first=False)
            script.read(CUT_ADDRESS, tag + ".value")
            script.read(STATUS, tag + ".status")
        elif action == "flash":
            flash_script(script, host, event, tag, case.seed)
        elif action == "version":
            script.read(VERSION, tag + ".version")
        elif action in ("manual", "trigin"):
            script.timestamp(tag + ".before")
            if action == "manual":
                script.write(CONTROL, control_value(host, manual=True))
            else:
                script.add("TRIGIN")
            script.timestamp(tag + ".after")
        elif action == "stream":
            until = int(event.get("until_ns", stream_until_ns))
            chunk = int(event.get("chunk", STREAM_CHUNK))
            script.timestamp(tag + ".before")
            script.add(f"STREAM {until} {chunk} {int(event.get('records', 0))}")
            script.timestamp(tag + ".after")
            streamed = True
        elif action == "wait_fill":
            # The host has stopped draining and waits until the ring is full, at the latest
            # until the next event is due
            following = host["events"][number + 1]["at_ns"] if number + 1 < len(host["events"]) else None
            timeout = int(event.get("timeout_ns", int(following) - int(event["at_ns"]) if following else WAIT_NS))
            script.timestamp(tag + ".before")
            script.wait_register(RING_FILL, (1 << 22) - 1, ring_records(case), timeout)
            script.read(RING_FILL, tag + ".ring_fill")
            script.read(RING_WRITE, tag + ".ring_write")
            script.timestamp(tag + ".after")
        elif action == "ring_pointer":
            # RING_READ placed by the RING_WRITE just read, while capture writes
            script.timestamp(tag + ".before")
            script.read(RING_WRITE, tag + ".ring_write")
            script.add(f"RINGPTR {int(event['offset'])}")
            script.read(RING_READ, tag + ".ring_read")
            script.read(RING_FILL, tag + ".ring_fill")
            script.read(RING_WRITE, tag + ".ring_write_after")
            script.timestamp(tag + ".after")
        elif action == "ring_readout":
            script.timestamp(tag + ".before")
            script.read(RING_WRITE, tag + ".ring_write")
            script.add(f"RINGREL {int(event['back'])} {int(event['count'])}", tag + ".readout")
            script.read(RING_WRITE, tag + ".ring_write_after")
            script.timestamp(tag + ".after")
        elif action == "ring_read":
            pointer = (ring_marks[number] + int(event["offset"])) % ring_records(case)
            script.read(RING_WRITE, tag + ".ring_write")
            script.write(RING_READ, pointer)
            script.read(RING_READ, tag + ".ring_read")
            script.read(RING_FILL, tag + ".ring_fill")
        else:
            raise ValueError(f"unknown host event {action}")

    # A full capture FIFO takes eight row bursts and the age limit to reach the ring, about
    # 42 us, and the SDRAM only starts draining 106 us after power-up.
    script.add(f"DRAIN {int(host.get('drain_ns', 60000))}")
    script.timestamp("end")
    script.write(COVERAGE_SWAP, 1)
    script.wait_status(STATUS_SWAP_BUSY | STATUS_FROZEN_READY, STATUS_FROZEN_READY)
    script.read(STATUS, "status")
    counter_reads(script)
    script.read(RING_WRITE, "ring_write")
    script.read(RING_FILL, "ring_fill")
    script.read(RING_READ, "ring_read")
    if host.get("trigger"):
        script.read(TRIGGER_TIME_LO, "trigger_time.lo")
        script.read(TRIGGER_TIME_HI, "trigger_time.hi")
        script.read(TRIGGER_RECORD, "trigger_record")
    script.add("COVERAGE", "coverage")
    script.add("LASTVALUE 0 8192", "lastvalue")
    if not streamed:
        script.add(f"RING 0 {max(1, min(ring_count, ring_records(case), (1 << 21) - 1))}", "ring")
    script.add("END")
    return script
