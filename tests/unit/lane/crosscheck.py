import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import reconstruct as R
import lane_ref as L


def halfwords(value, count):
    return [(value >> (16 * i)) & 0xFFFF for i in range(count)]


def to_port(p, hart):
    kind, body = p
    h = (hart & 3) << 11
    if kind == L.LK_RUN:
        count = (body >> 32 & 15) + 1
        memory, length = body & 0xFFFF, body >> 16 & 0xFFFF
        words = [1 << 13 | h | (count - 1) << 7 | 1 << 6 | 1 << 5, memory, length]
        return R.PT_RUN, words
    if kind == L.LK_JUMP:
        form = body >> 48 & 3
        return R.PT_JUMP, [2 << 13 | h | form << 9] + halfwords(body, form + 1)
    if kind == L.LK_DATA:
        base, update, size, store = body >> 116 & 3, body >> 115 & 1, body >> 113 & 3, body >> 112 & 1
        info = base << 9 | store << 8 | size << 6 | update << 5 | 3 << 3
        return R.PT_DATA, [3 << 13 | h | info] + halfwords(body >> 64, 3) + halfwords(body, (1, 1, 2, 4)[size])
    if kind == L.LK_BASE:
        return R.PT_BASE, [4 << 13 | h | (body >> 116 & 3) << 9] + halfwords(body, 3)
    if kind == L.LK_SYNC:
        return R.PT_SYNC, [5 << 13 | h | (body >> 80 & 0x1FF)] + halfwords(body, 3) + halfwords(body >> 48, 2)
    if kind == L.LK_OVERFLOW:
        return R.PT_OVERFLOW, [6 << 13 | h | (body >> 16 & 0x7FF), body & 0xFFFF]
    return R.PT_DESYNC, []


def compare(name, packets):
    mine = L.Lane(5)
    theirs = R.Lane(5)
    for p in packets:
        mine.step(p)
        kind, words = to_port(p, 5)
        theirs.packet(kind, words)
    records = [r.key() for r in theirs.records]
    same = records == mine.records and [min(c, L.M32) for c in theirs.counters] == mine.counters
    print(name, "records", len(records), "same" if same else "DIFFERENT")
    if not same:
        print(" mine  ", mine.counters)
        print(" theirs", theirs.counters)
    return same


ok = True
for seed in range(1, 8):
    ok &= compare("random%d" % seed, L.gen_random(random.Random(seed), 20000))
    ok &= compare("clean%d" % seed, L.gen_random(random.Random(seed), 20000, errors=False))
    ok &= compare("burst%d" % seed, L.gen_burst(random.Random(seed), 20000))
ok &= compare("directed", L.gen_directed(random.Random(1)))
print("PASS" if ok else "FAIL")
sys.exit(0 if ok else 1)
