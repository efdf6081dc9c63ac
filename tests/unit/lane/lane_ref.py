import random
import sys
from collections import deque

LK_RUN, LK_JUMP, LK_DATA, LK_BASE, LK_SYNC, LK_OVERFLOW, LK_DESYNC = range(7)
M48 = (1 << 48) - 1
M32 = (1 << 32) - 1


def popcount(x):
    return bin(x).count("1")


# ---------------------------------------------------------------- packets
def run(count, memory, length=0xFFFF):
    return (LK_RUN, (count - 1) << 32 | (length & 0xFFFF) << 16 | (memory & 0xFFFF))


def jump(form, target):
    width = (16, 32, 48, 48)[form]
    return (LK_JUMP, form << 48 | (target & ((1 << width) - 1)))


def data(base, store, size, update, offset, value):
    value &= (1 << (8 << size)) - 1
    return (LK_DATA, base << 116 | update << 115 | size << 113 | store << 112
            | (offset & M48) << 64 | value)


def base_packet(index, address):
    return (LK_BASE, index << 116 | (address & M48))


def sync(pc, icount, owed):
    return (LK_SYNC, owed << 80 | (icount & M32) << 48 | (pc & M48))


def overflow(instructions, datas):
    return (LK_OVERFLOW, (instructions & 0x7FF) << 16 | (datas & 0xFFFF))


def desync(cause=0):
    return (LK_DESYNC, cause & 3)


def packet_hex(p):
    kind, body = p
    return "%031x" % (kind << 118 | body)


# ---------------------------------------------------------------- model
class Lane:
    def __init__(self, hart):
        self.hart = hart
        self.tracking = False
        self.pc = 0
        self.icount = 0
        self.base = [0] * 4
        self.valid = [False] * 4
        self.positions = deque()
        self.surplus = 0
        self.counters = [0] * 14
        self.records = []

    def count(self, index, amount=1):
        self.counters[index] = min(M32, self.counters[index] + amount)

    def leave(self):
        self.count(13)
        self.count(2, len(self.positions))
        self.positions.clear()
        self.surplus = 0
        self.tracking = False

    def step(self, p):
        kind, body = p
        if kind == LK_SYNC:
            owed = body >> 80 & 0x1FF
            self.count(6)
            if self.tracking and len(self.positions) + self.surplus != owed:
                self.count(7)
            if len(self.positions) > owed:
                surplus_positions = len(self.positions) - owed
                for _ in range(surplus_positions):
                    self.positions.popleft()
                self.count(2, surplus_positions)
                self.surplus = 0
            else:
                self.surplus = owed - len(self.positions)
            self.pc = body & M48
            self.icount = body >> 48 & M32
            self.valid = [False] * 4
            self.tracking = True
            return
        if kind == LK_OVERFLOW:
            self.count(8)
            self.count(9, body >> 16 & 0x7FF)
            self.count(10, body & 0xFFFF)
            if self.tracking:
                self.leave()
            return
        if kind == LK_DESYNC:
            if self.tracking:
                self.leave()
            return
        if not self.tracking:
            self.count(12)
            return
        if kind == LK_RUN:
            n = (body >> 32 & 0xF) + 1
            low = (1 << n) - 1
            memory = body & 0xFFFF & low
            length = body >> 16 & 0xFFFF & low
            ops = popcount(memory)
            if ops and len(self.positions) + self.surplus + ops > 256:
                self.count(11)
                self.leave()
                return
            pc = self.pc
            for i in range(n):
                if memory >> i & 1:
                    self.positions.append((pc, (self.icount + i) & M32))
                pc = (pc + (4 if length >> i & 1 else 2)) & M48
            self.pc = pc
            self.icount = (self.icount + n) & M32
            self.count(1, ops)
        elif kind == LK_JUMP:
            form = body >> 48 & 3
            width = (16, 32, 48, 48)[form]
            keep = M48 & ~((1 << width) - 1)
            self.pc = (self.pc & keep) | (body & ((1 << width) - 1))
        elif kind == LK_BASE:
            index = body >> 116 & 3
            self.base[index] = body & M48
            self.valid[index] = True
        elif kind == LK_DATA:
            index = body >> 116 & 3
            update = body >> 115 & 1
            size = body >> 113 & 3
            store = body >> 112 & 1
            offset = body >> 64 & M48
            value = body & ((1 << 64) - 1)
            address = (self.base[index] + offset) & M48
            was_valid = self.valid[index]
            if update and was_valid:
                self.base[index] = address
            if self.surplus:
                self.surplus -= 1
                self.count(3)
            elif not self.positions:
                self.count(4)
            else:
                pc, icount = self.positions.popleft()
                if not was_valid:
                    self.count(5)
                    self.count(2)
                else:
                    self.records.append((self.hart, store, size, address, value, pc, icount))
                    self.count(0)


def record_hex(r):
    hart, store, size, address, value, pc, icount = r
    word = hart
    word = word << 1 | store
    word = word << 2 | size
    word = word << 48 | address
    word = word << 64 | value
    word = word << 48 | pc
    word = word << 32 | icount
    return "%050x" % word


# ---------------------------------------------------------------- stimulus
class Encoder:
    """Loose encoder: keeps a program flow and owes DATA for every memory operation."""

    def __init__(self, rng, density=0.3):
        self.rng = rng
        self.density = density
        self.pc = rng.getrandbits(48) & ~1
        self.icount = rng.getrandbits(32)
        self.valid = [False] * 4
        self.pending = 0
        self.out = []

    def emit(self, p):
        self.out.append(p)

    def do_sync(self, owed=None):
        owed = self.pending if owed is None else owed
        self.emit(sync(self.pc, self.icount, min(owed, 511)))
        self.valid = [False] * 4

    def do_base(self, index=None):
        index = self.rng.randrange(4) if index is None else index
        self.emit(base_packet(index, self.rng.getrandbits(48)))
        self.valid[index] = True

    def do_run(self, n=None, memory=None, short=None, garbage=False):
        rng = self.rng
        n = rng.randint(1, 16) if n is None else n
        if memory is None:
            memory = 0
            for i in range(n):
                if rng.random() < self.density:
                    memory |= 1 << i
        short = rng.random() < 0.5 if short is None else short
        length = rng.getrandbits(16) if short else 0xFFFF
        low = (1 << n) - 1
        memory &= low
        if not short:
            length = 0xFFFF
        else:
            length &= low
        if garbage:
            memory |= rng.getrandbits(16) & ~low & 0xFFFF
            if short:
                length |= rng.getrandbits(16) & ~low & 0xFFFF
        self.emit(run(n, memory, length))
        for i in range(n):
            self.pc += 4 if (length >> i & 1) else 2
        self.pc &= M48
        self.icount = (self.icount + n) & M32
        self.pending += popcount(memory & low)

    def do_jump(self):
        form = self.rng.randrange(3)
        target = self.rng.getrandbits(48) & ~1
        width = (16, 32, 48)[form]
        self.pc = (self.pc & (M48 & ~((1 << width) - 1))) | (target & ((1 << width) - 1))
        self.emit(jump(form, target))

    def do_data(self, force_index=None):
        rng = self.rng
        choices = [i for i in range(4) if self.valid[i]]
        if force_index is not None:
            index = force_index
        elif choices:
            index = rng.choice(choices)
        else:
            self.do_base()
            index = [i for i in range(4) if self.valid[i]][0]
        offlen = rng.randrange(3)
        offset = rng.getrandbits(16 * (offlen + 1))
        if offset >> (16 * (offlen + 1) - 1):
            offset -= 1 << (16 * (offlen + 1))
        size = rng.randrange(4)
        self.emit(data(index, rng.getrandbits(1), size, int(rng.random() < 0.3), offset,
                       rng.getrandbits(64)))
        if self.pending:
            self.pending -= 1


def gen_random(rng, length, errors=True):
    e = Encoder(rng, density=rng.choice((0.1, 0.3, 0.7)))
    # a few packets before the first SYNC are dropped
    for _ in range(rng.randrange(4)):
        e.do_run()
        e.do_data(0)
    e.do_sync(0)
    e.pending = 0
    e.do_base(0)
    while len(e.out) < length:
        x = rng.random()
        if x < 0.25:
            e.do_run(garbage=rng.random() < 0.1)
        elif x < 0.55:
            for _ in range(rng.randint(1, 6)):
                if e.pending:
                    e.do_data()
        elif x < 0.60:
            e.do_jump()
        elif x < 0.65:
            e.do_base()
        elif x < 0.67:
            e.do_sync()
        elif errors and x < 0.69:
            e.do_sync(max(0, e.pending + rng.choice((-3, -1, 1, 4))))
        elif errors and x < 0.70:
            e.emit(desync(rng.randrange(3)))
            if rng.random() < 0.5:
                e.do_sync()
        elif errors and x < 0.71:
            e.emit(overflow(rng.getrandbits(11), rng.getrandbits(16)))
            e.do_sync()
        elif errors and x < 0.72:
            e.do_data()  # orphan when nothing is pending
        elif errors and x < 0.73:
            invalid = [i for i in range(4) if not e.valid[i]]
            if invalid and e.pending:
                e.do_data(rng.choice(invalid))
        elif errors and x < 0.735:
            # window overflow
            while e.pending <= 256:
                e.do_run(16, 0xFFFF)
            e.emit(overflow(rng.getrandbits(11), rng.getrandbits(16)))
            e.pending = rng.choice((0, 3, 256, 300))
            e.do_sync()
        else:
            if e.pending:
                e.do_data()
            else:
                e.do_run()
    return e.out


def gen_directed(rng):
    out = []
    e = Encoder(rng)
    e.out = out

    # before any SYNC
    e.do_run(4, 0b1010)
    e.emit(base_packet(0, 0x1000))
    e.do_data(0)

    # plain start, mask bits above count and all RUN lengths
    e.do_sync(0)
    e.pending = 0
    e.do_base(0)
    e.do_base(1)
    e.emit(run(3, 0xFFFF, 0x0005))
    e.emit(run(16, 0x8001, 0x7FFF))
    e.emit(run(1, 0x0001))
    e.pending += 3 + 2 + 1
    for _ in range(6):
        e.do_data()

    # SYNC with fewer owed than outstanding
    e.do_run(16, 0xFFFF)
    e.do_run(8, 0x00F0)
    for _ in range(5):
        e.do_data()
    e.do_sync(e.pending - 7)
    e.pending -= 7
    e.do_base(0)
    e.do_base(2)
    for _ in range(e.pending):
        e.do_data()

    # SYNC with more owed than outstanding
    e.do_run(10, 0x3FF)
    e.do_data()
    e.do_sync(e.pending + 5)
    e.do_base(3)
    e.pending += 5
    for _ in range(e.pending):
        e.do_data()
    e.do_run(3, 0b101)
    e.do_data()
    e.do_data()

    # DESYNC then SYNC with owed data
    e.do_run(16, 0xAAAA)
    e.do_data()
    e.emit(desync(2))
    e.do_run(4, 0xF)
    e.do_data(0)
    e.do_sync()
    e.do_base(1)
    for _ in range(e.pending):
        e.do_data()
    e.do_run(5, 0b10011)
    for _ in range(3):
        e.do_data()

    # invalid base, with and without update
    e.do_sync(0)
    e.pending = 0
    e.do_base(2)
    e.do_run(6, 0b111111)
    e.emit(data(0, 1, 3, 1, 0x10, 0x1122334455667788))
    e.emit(data(2, 0, 2, 1, -0x20, 0xCAFEF00D))
    e.emit(data(1, 0, 0, 0, 0x8, 0xAB))
    e.emit(data(2, 1, 1, 1, 0x7FFF, 0xBEEF))
    e.emit(data(2, 1, 1, 0, -0x8000, 0xBEEF))
    e.emit(data(2, 1, 1, 0, 0x7FFFFFFFFFFF, 0xBEEF))

    # orphans
    e.pending = 0
    e.emit(data(2, 1, 0, 0, 1, 1))
    e.emit(data(2, 1, 0, 0, 2, 2))
    e.do_run(2, 0b01)
    e.emit(data(2, 1, 0, 0, 3, 3))
    e.emit(data(2, 1, 0, 0, 4, 4))

    # OVERFLOW with outstanding operations
    e.do_run(16, 0xFFFF)
    e.do_data()
    e.emit(overflow(0x7FF, 0xFFFF))
    e.do_run(2, 0b11)
    e.emit(overflow(3, 9))
    e.do_sync(7)
    e.do_base(2)
    e.pending = 7
    for _ in range(7):
        e.do_data()
    e.do_run(1, 1)
    e.do_data()

    # window overflow
    for _ in range(16):
        e.do_run(16, 0xFFFF)
    e.do_run(1, 1)
    e.do_data()
    e.do_sync(0)
    e.pending = 0
    e.do_base(0)
    for _ in range(16):
        e.do_run(16, 0xFFFF)
    for _ in range(256):
        e.do_data()

    # exactly 256 outstanding is legal
    for _ in range(256):
        e.do_run(1, 1)
    for _ in range(256):
        e.do_data()

    # jumps of every form
    e.do_run(2, 0b10)
    e.do_data()
    e.emit(jump(0, 0x1234))
    e.do_run(2, 0b01, short=True)
    e.emit(jump(1, 0xDEADBEEE))
    e.do_run(2, 0b11)
    e.emit(jump(2, 0x7FFFFFFFFFFE))
    e.do_run(3, 0b100)
    e.do_data()
    e.do_data()
    e.do_data()
    e.do_data()
    return out


def gen_burst(rng, length):
    """Back-to-back RUNs full of memory operations with their DATA right behind."""
    e = Encoder(rng)
    e.do_sync(0)
    e.pending = 0
    for i in range(4):
        e.do_base(i)
    while len(e.out) < length:
        pattern = rng.choice((0xFFFF, 0x5555, 0x8001, 0x0001, rng.getrandbits(16) | 1))
        runs = rng.randint(1, 4)
        for _ in range(runs):
            e.do_run(16, pattern)
        while e.pending:
            e.do_data()
    return e.out


def gen_full():
    out = [sync(0x1000, 0, 0), base_packet(0, 0x8000)]
    out += [run(16, 0xFFFF)] * 2
    out += [data(0, 0, 2, 1, 8, i) for i in range(20)]
    out += [run(1, 1)] * 244
    out += [desync(0), sync(0x2000, 100, 0)]
    out += [run(1, 1)] * 256
    out += [desync(0), sync(0x3000, 200, 0)]
    out += [run(1, 1)] * 16
    out += [jump(0, 0x10)] * 600
    out += [sync(0x4000, 300, 0), base_packet(1, 0x9000), run(4, 0xF, 0x5)]
    out += [data(1, 1, 3, 0, -4, i) for i in range(4)]

    # The output is held, so the first DATA packets fill the output queue and the skip markers
    # wait behind the rest. At most entry 0 is walked and freed, so the queue holds every entry
    # pushed, or all but one. The input must stop once eight entries or fewer are left, and the
    # queue never holds more than 512.
    entries = [0]
    for kind, _ in out:
        entries.append(entries[-1] + (kind == LK_RUN))
    low = min(k for k, pushed in enumerate(entries) if pushed >= 512 - 8)
    high = max(k for k, pushed in enumerate(entries) if pushed <= 512 + 1)
    return out, low, high


def main():
    case, seed, prefix = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    hart = int(sys.argv[4]) if len(sys.argv) > 4 else 0
    rng = random.Random(seed)
    hold = stall_low = stall_high = 0
    if case == "random":
        packets = gen_random(rng, 20000)
    elif case == "clean":
        packets = gen_random(rng, 20000, errors=False)
    elif case == "directed":
        packets = gen_directed(rng)
    elif case == "burst":
        packets = gen_burst(rng, 20000)
    elif case == "full":
        packets, stall_low, stall_high = gen_full()
        hold = 1
    elif case == "saturate":
        packets = [overflow(0x7FF, 0xFFFF)] * 65540 + [sync(0, 0, 0)]
    else:
        raise SystemExit("unknown case " + case)
    lane = Lane(hart)
    for p in packets:
        lane.step(p)
    with open(prefix + "_packets.hex", "w") as f:
        for p in packets:
            f.write(packet_hex(p) + "\n")
    with open(prefix + "_records.hex", "w") as f:
        for r in lane.records:
            f.write(record_hex(r) + "\n")
    with open(prefix + "_counters.hex", "w") as f:
        for c in lane.counters:
            f.write("%08x\n" % c)
    with open(prefix + "_sizes.txt", "w") as f:
        f.write("%d %d %d %d %d %d\n" % (len(packets), len(lane.records), int(lane.tracking), hold,
                                          stall_low, stall_high))
    print(case, seed, "packets", len(packets), "records", len(lane.records),
          "counters", lane.counters)


if __name__ == "__main__":
    main()
