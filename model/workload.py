import json
import random
from dataclasses import dataclass, field

MASK48 = (1 << 48) - 1
MASK32 = (1 << 32) - 1

WINDOW_SIZE = 1 << 21
REGION_SIZE = 1 << 16

DEFAULT_WINDOW = 0x0000_8000_0000
DEFAULT_REGION = 0x0000_8001_0000
CODE_BASE = 0x0000_4000_0000

HART_DEFAULTS = {
    "packets": 400,              # program length in generated packets
    "run_length": [1, 16],
    "compressed_fraction": 0.3,
    "mem_fraction": 0.3,
    "jump_fraction": 0.15,
    "jump_forms": [0.6, 0.3, 0.1],
    "sizes": [0.25, 0.25, 0.25, 0.25],
    "store_fraction": 0.5,
    "unaligned_fraction": 0.1,
    "pattern": "mixed",
    "stride": 8,
    "area": None,                # first byte of the hart's data area
    "area_size": 0x4000,
    "shared_words": [],          # same_word pattern targets
    "addresses": [],             # listed pattern, taken in turn and exactly as given
    "accesses": [],              # scripted pattern, see expand_accesses
    "outstanding": [[0, 4]],     # phases of [packets, withheld DATA target]
    "sync_interval": 1000,
    "rebase_fraction": 0.05,
    "update_fraction": 0.3,
    "long_offset_fraction": 0.1,
    "gap": [0, 4],               # port clocks a hart stays silent after a packet
    "outside_fraction": 0.03,
}

PORT_DEFAULTS = {
    "period_ps": 10000,
    "start_ps": 0,
}


# The probe's ring holds 2^21 records. A case may ask for the testbench's small-ring image,
# whose controller is built with fewer index bits.
RING_BITS = 21
SMALL_RING_BITS = range(10, RING_BITS)


def ring_bits(case):
    bits = int(case.raw.get("ring_bits", RING_BITS))
    if bits != RING_BITS and bits not in SMALL_RING_BITS:
        raise ValueError(f"{case.name}: ring_bits {bits} is neither {RING_BITS} nor a small ring of "
                         f"{SMALL_RING_BITS.start} to {SMALL_RING_BITS.stop - 1} bits")
    return bits


def ring_records(case):
    return 1 << ring_bits(case)


@dataclass
class MemoryOp:
    hart: int
    store: int
    size: int                    # log2 bytes
    address: int
    value: int
    pc: int = 0
    icount: int = 0
    serial: int = 0


@dataclass
class Instruction:
    length: int
    op: MemoryOp | None = None


@dataclass
class ProgramStep:
    instructions: list
    end_pc: int
    jump: int | None = None      # target PC after the run


@dataclass
class Case:
    name: str
    raw: dict
    seed: int
    harts: list
    ports: list
    lead_in_ns: int
    tail_ns: int
    stops: list
    quiet: list
    faults: list
    bursts: dict
    host: dict
    expect: dict = field(default_factory=dict)


def load_case(path):
    with open(path) as handle:
        raw = json.load(handle)
    return build_case(raw, path)


def parse_int(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def build_case(raw, path="case"):
    name = raw.get("name") or path.rsplit("/", 1)[-1].removesuffix(".json")
    seed = parse_int(raw.get("seed", 1))
    common = dict(HART_DEFAULTS)
    common.update(raw.get("hart_defaults", {}))
    harts = []
    for hart in range(8):
        params = dict(common)
        params.update(raw.get("harts", {}).get(str(hart), {}))
        if params["area"] is None:
            params["area"] = DEFAULT_WINDOW + 0x8000 + hart * 0x4000
        params["area"] = parse_int(params["area"])
        params["shared_words"] = [parse_int(w) for w in params["shared_words"]]
        params["addresses"] = [parse_int(a) & MASK48 for a in params["addresses"]]
        params["accesses"] = expand_accesses(params["accesses"])
        harts.append(params)
    ports = []
    for port in range(2):
        params = dict(PORT_DEFAULTS)
        if port == 1:
            params["start_ps"] = 2500
        params.update(raw.get("ports", [{}, {}])[port])
        ports.append(params)
    host = raw.get("host", {})
    return Case(name=name, raw=raw, seed=seed, harts=harts, ports=ports,
                lead_in_ns=parse_int(raw.get("lead_in_ns", 80000)),
                tail_ns=parse_int(raw.get("tail_ns", 2000)),
                stops=raw.get("stops", []), quiet=raw.get("quiet", []),
                faults=raw.get("faults", []), bursts=raw.get("bursts", {}),
                host=host, expect=raw.get("expect", {}))


ACCESS_KINDS = {"load": 0, "store": 1}


def expand_accesses(entries):
    """(store, size, address, value) of every memory operation of a scripted hart.

    An entry gives kind, size (log2 bytes), address and value, and optionally repeat,
    value_step, step_every and address_step. The value grows by value_step after every
    step_every repeats, so that a run of stores to one word can change its value every
    time, every other time or never. A value is cut to the size of the access.
    """
    accesses = []
    for entry in entries:
        if isinstance(entry, (tuple, list)):
            raise ValueError("a scripted access is an object with kind, size, address and value")
        store = ACCESS_KINDS[entry["kind"]]
        size = int(entry["size"])
        if not 0 <= size <= 3:
            raise ValueError(f"access size {size} is not a log2 byte count from 0 to 3")
        address = parse_int(entry["address"])
        value = parse_int(entry.get("value", 0))
        value_step = parse_int(entry.get("value_step", 0))
        address_step = parse_int(entry.get("address_step", 0))
        every = int(entry.get("step_every", 1))
        width_mask = (1 << (8 << size)) - 1
        for turn in range(int(entry.get("repeat", 1))):
            accesses.append((store, size, (address + turn * address_step) & MASK48,
                             (value + turn // every * value_step) & width_mask))
    return accesses


def weighted(rng, weights):
    total = sum(weights)
    pick = rng.random() * total
    for index, weight in enumerate(weights):
        pick -= weight
        if pick < 0:
            return index
    return len(weights) - 1


class HartProgram:
    """Seeded instruction stream of one hart."""

    def __init__(self, hart, params, seed):
        self.hart = hart
        self.params = params
        self.rng = random.Random(seed * 1000003 + hart * 7919 + 17)
        self.pc = (CODE_BASE + hart * 0x0100_0000) & MASK48
        self.icount = self.rng.randrange(0, 1 << 20)
        self.cursor = params["area"]
        self.word_turn = 0
        self.serial = 0

    def data_address(self, size):
        p = self.params
        rng = self.rng
        width = 1 << size
        pattern = p["pattern"]
        if pattern == "mixed":
            pattern = ("sequential", "strided", "random")[rng.randrange(3)]
        area, span = p["area"], p["area_size"]

        if pattern == "sequential":
            address = self.cursor
            self.cursor += width
        elif pattern == "strided":
            address = self.cursor
            self.cursor += p["stride"]
        elif pattern == "bank_conflict":
            # one last-value bank and one coverage bank for every access
            stride = p["stride"]
            word = (area & ~7) + (self.cursor - area) // stride * stride
            self.cursor += stride
            if self.cursor >= area + span:
                self.cursor = area
            return (word + rng.randrange(0, 8 // width) * width) & MASK48
        elif pattern == "listed":
            addresses = p["addresses"]
            address = addresses[(self.word_turn + self.hart) % len(addresses)]
            self.word_turn += 1
            return address
        elif pattern == "same_word":
            words = p["shared_words"]
            word = words[self.word_turn % len(words)]
            self.word_turn += rng.randrange(1, 3)
            offset = rng.randrange(0, 8 // width) * width
            if rng.random() < p["unaligned_fraction"] and width > 1:
                # last bytes of the shared word's granule, crossing a word and a granule
                return ((word | 15) - rng.randrange(0, width - 1)) & MASK48
            return (word + offset) & MASK48
        else:
            choice = rng.random()
            if choice < p["outside_fraction"]:
                address = rng.randrange(0, 1 << 48)
            elif choice < 0.5:
                address = DEFAULT_REGION + rng.randrange(0, REGION_SIZE)
            else:
                address = DEFAULT_WINDOW + rng.randrange(0, WINDOW_SIZE)
            address &= ~(width - 1)
            if rng.random() < p["unaligned_fraction"] and width > 1:
                address = (address | 15) - rng.randrange(0, width - 1)
            return address & MASK48

        if self.cursor >= area + span:
            self.cursor = area + rng.randrange(0, 16)
        if rng.random() < p["unaligned_fraction"] and width > 1:
            # land on the last bytes of a word or granule to force a crossing
            address = (address | 15) - rng.randrange(0, width - 1)
        return address & MASK48

    def scripted_op(self):
        """Next operation of the access list. Once the list is used up, instructions carry none."""
        accesses = self.params["accesses"]
        if self.word_turn >= len(accesses):
            return None
        store, size, address, value = accesses[self.word_turn]
        self.word_turn += 1
        op = MemoryOp(self.hart, store, size, address, value, self.pc, self.icount, self.serial)
        self.serial += 1
        return op

    def step(self):
        p = self.params
        rng = self.rng
        count = rng.randint(p["run_length"][0], p["run_length"][1])
        instructions = []
        for _ in range(count):
            length = 2 if rng.random() < p["compressed_fraction"] else 4
            op = None
            if p["pattern"] == "scripted":
                op = self.scripted_op()
            elif rng.random() < p["mem_fraction"]:
                size = weighted(rng, p["sizes"])
                store = 1 if rng.random() < p["store_fraction"] else 0
                address = self.data_address(size)
                value = rng.randrange(0, 1 << (8 << size))
                op = MemoryOp(self.hart, store, size, address, value,
                              self.pc, self.icount, self.serial)
                self.serial += 1
            instructions.append(Instruction(length, op))
            self.pc = (self.pc + length) & MASK48
            self.icount = (self.icount + 1) & MASK32
        end_pc = self.pc
        jump = None
        if rng.random() < p["jump_fraction"]:
            form = weighted(rng, p["jump_forms"])
            jump = self.jump_target(form)
            self.pc = jump
        return ProgramStep(instructions, end_pc, jump)

    def jump_target(self, form):
        rng = self.rng
        pc = self.pc
        if form == 0:
            low = rng.randrange(0, 1 << 15) * 2
            return (pc & ~0xFFFF & MASK48) | low
        if form == 1:
            high = (pc >> 16) & 0xFFFF
            new_high = (high + rng.randrange(1, 1 << 16)) & 0xFFFF
            return (pc & ~0xFFFF_FFFF & MASK48) | (new_high << 16) | rng.randrange(0, 1 << 15) * 2
        top = (pc >> 32) & 0xFFFF
        new_top = (top + rng.randrange(1, 1 << 16)) & 0xFFFF
        return (new_top << 32) | (rng.randrange(0, 1 << 31) * 2)
