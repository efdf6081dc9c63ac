from dataclasses import dataclass, field

import numpy as np

from .readback import Response
from .workload import parse_int

SIZE = 1 << 24
PAGE = 256
SECTOR = 4096
UPDATE_LAST = 0x3FFFFF
READ_WORDS_MAX = 65536
UPDATE_IMAGE_BYTES = 2266153            # largest uncompressed LFE5U-85F bitstream
JEDEC_WORD = 0x001840EF                 # EFh, 40h, 18h in the order the flash sends them
WIP, WEL = 1, 2

# Status registers 1 to 3 as manufacturing programs them, which protect 0x400000 to 0xFFFFFF
STATUS_REGISTERS = (0x34, 0x40, 0x00)

OPCODES = {"FLASHREAD": 6, "FLASHID": 7, "FLASHSTATUS": 8, "FLASHWREN": 9, "FLASHPROGRAM": 10,
           "FLASHERASE": 11, "FLASHWAIT": 8, "FLASHREADCUT": 6}
SEQUENCED = {9, 10, 11}

# Registers
REFUSED_ADDRESS = 0x050
BAD_COMMANDS = 0x1D3
EXECUTED = 0x1D4
REFUSED = 0x1D5

# Default plusargs: typical data-sheet times
TPP_NS = 400_000
TSE_NS = 45_000_000

# Flash clock of the writer (FLASH_HALF_PERIOD of 2 at 90 MHz, so 22.5 MHz)
FLASH_HALF_PERIOD = 2
BIT_NS = 2 * FLASH_HALF_PERIOD * 1000 / 90


# PAGE CONTENTS
def xorshift_words(seeds, count=64):
    """The testbench's xorshift32 words, count per seed, one row per seed."""
    state = np.array(seeds, dtype=np.uint32).reshape(-1)
    state[state == 0] = 0x12345678
    words = np.empty((state.size, count), dtype=np.uint32)
    for i in range(count):
        state ^= state << np.uint32(13)
        state ^= state >> np.uint32(17)
        state ^= state << np.uint32(5)
        words[:, i] = state
    return words


def seeded_pages(seeds, sizes=None):
    """Pages as the testbench builds them from seeds: lowest byte first, all ones from size on."""
    pages = xorshift_words(seeds).astype("<u4").view(np.uint8).reshape(-1, PAGE).copy()
    if sizes is not None:
        sizes = np.asarray(sizes).reshape(-1, 1)
        pages[np.arange(PAGE).reshape(1, -1) >= sizes] = 0xFF
    return pages


def seeded_page(seed, size=PAGE):
    return seeded_pages([seed], [size])[0].tobytes()


def update_seed(case_seed, page):
    return (case_seed * 0x9E3779B1 + page * 0x85EBCA6B + 1) & 0xFFFFFFFF


def update_image(case_seed, size):
    """Pseudo-random update image of size bytes, the last page padded with ones."""
    pages = (size + PAGE - 1) // PAGE
    seeds = [update_seed(case_seed, page) for page in range(pages)]
    return seeded_pages(seeds).reshape(-1)[:size].tobytes()


# STEPS OF A FLASH EVENT
def update_steps(case_seed, size, timeout_ns):
    """Erase the sectors first sector first, program every page with sector 0 last, read back."""
    sectors = (size + SECTOR - 1) // SECTOR
    pages = (size + PAGE - 1) // PAGE
    steps = []
    for sector in range(sectors):
        steps += [{"op": "wren"}, {"op": "erase", "address": sector * SECTOR}]
    order = list(range(SECTOR // PAGE, pages)) + list(range(min(pages, SECTOR // PAGE)))
    for page in order:
        steps += [{"op": "wren"}, {"op": "program", "address": page * PAGE, "seed": update_seed(case_seed, page),
                                   "bytes": min(PAGE, size - page * PAGE)}]
    steps.append({"op": "wait", "timeout_ns": timeout_ns})
    words = (size + 3) // 4
    for first in range(0, words, READ_WORDS_MAX):
        steps.append({"op": "read", "address": 4 * first, "count": min(READ_WORDS_MAX, words - first)})
    return steps


def expand_steps(event, case_seed):
    steps = []
    for step in event["steps"]:
        if step["op"] == "update":
            steps += update_steps(case_seed, int(step.get("bytes", UPDATE_IMAGE_BYTES)),
                                  int(step.get("timeout_ns", 1_000_000)))
        else:
            steps.append({k: parse_int(v) if k in ("address", "seed", "argument", "payload") else v
                          for k, v in step.items()})
    return steps


def verdict(step):
    """None for a command the writer runs, "refused" for the range refusal, "bad" otherwise."""
    op = step["op"]
    address = step.get("address", 0)
    if op == "program":
        outside, misaligned = address + PAGE - 1 > UPDATE_LAST, address % PAGE != 0
    elif op == "erase":
        outside, misaligned = address + SECTOR - 1 > UPDATE_LAST, address % SECTOR != 0
    elif op in ("read", "cut_read"):
        count = int(step["count"])
        return "bad" if address % 4 or not 1 <= count <= READ_WORDS_MAX or address >= SIZE else None
    elif op == "raw":
        return "bad"
    else:
        return None
    return "refused" if outside else "misaligned" if misaligned else None


def cut_bytes(step, bits):
    """Data bytes that a program cut after the given clock edge leaves programmed."""
    if bits is None:
        return 0
    if step["op"] == "erase":
        if bits >= 32:
            raise ValueError("an erase cut at or after its 32nd bit is not a cut")
        return 0
    data_bits = bits - 32
    return data_bits // 8 if data_bits > 0 and data_bits % 8 == 0 else 0


# SCRIPT LINES
def script_lines(steps):
    """(line, tag suffix or None) for each step; a tag names a response in the readback."""
    resets = [i for i, step in enumerate(steps)
              if step["op"] in ("cut", "cut_read") or step.get("domain") == "core"]
    configures = [i for i, step in enumerate(steps) if step["op"] == "configure"]
    if resets and (not configures or configures[-1] < resets[-1]):
        raise ValueError(f"flash step {resets[-1]} resets the core, and no configure step follows it")
    lines = []
    cut_next = False
    for index, step in enumerate(steps):
        op = step["op"]
        tag = f"flash{index}"
        prefix = "BAD " if verdict(step) else ""
        if op in ("program", "erase") and cut_next:
            tag = None
            cut_next = False
        if op == "id":
            lines.append(("FLASHID", tag))
        elif op == "status":
            lines.append(("FLASHSTATUS", tag))
        elif op == "wren":
            lines.append(("FLASHWREN", tag))
        elif op == "program":
            lines.append((f"{prefix}FLASHPROGRAM {step['address']:06x} {step['seed']:08x} "
                          f"{int(step.get('bytes', PAGE))}", tag))
        elif op == "erase":
            lines.append((f"{prefix}FLASHERASE {step['address']:06x}", tag))
        elif op == "read":
            lines.append((f"{prefix}FLASHREAD {step['address']:06x} {int(step['count'])}", tag))
        elif op == "cut_read":
            if prefix or step["domain"] not in RESET_BITS or not 1 <= int(step["words"]) < int(step["count"]):
                raise ValueError("a cut read needs a valid read, a core or host reset and 1 to count - 1 words "
                                 "ahead of the cut")
            lines.append((f"FLASHREADCUT {step['address']:06x} {int(step['count'])} {int(step['words'])} "
                          f"{RESET_BITS[step['domain']]:02x} {int(step['cs_ns'])} {int(step['wait_ns'])}",
                          tag if step["domain"] == "core" else None))
        elif op == "lastvalue":
            lines.append((f"LASTVALUE {int(step['first'])} {int(step['count'])}", tag))
        elif op == "raw":
            payload = f"{step['payload']:08x}" if "payload" in step else "-"
            lines.append((f"BAD RAW {int(step['opcode'])} {step['argument']:06x} {payload}", tag))
        elif op == "wait":
            lines.append((f"FLASHWAIT {int(step.get('timeout_ns', 1_000_000))}", tag))
        elif op == "cut" and "words" in step:
            if not 1 <= int(step["words"]) <= 64:
                raise ValueError("a cut in the payload falls after 1 to 64 words")
            lines.append((f"CUTWORDS {int(step['words'])} {int(step.get('hold_ns', 2000))}", None))
            cut_next = True
        elif op == "cut":
            lines.append((f"CUTAT {int(step['bits'])} {int(step.get('hold_ns', 2000))}", None))
            cut_next = True
        elif op == "reset":
            lines.append((f"RESETNOW {RESET_BITS[step['domain']]:02x}", None))
        elif op in ("registers", "configure"):
            lines.append((op, tag))
        else:
            raise ValueError(f"unknown flash step {op}")
    return lines


RESET_BITS = {"core": 0x04, "host": 0x10}


def duration_ns(steps, tpp_ns, tse_ns):
    """Generous simulated time of the steps, for the case's time limit."""
    total = 0
    for step in steps:
        total += 5_000
        if step["op"] == "program":
            total += int(1.3 * 260 * 8 * BIT_NS) + tpp_ns
        elif step["op"] == "erase":
            total += tse_ns
        elif step["op"] in ("read", "cut_read"):
            total += int(step["count"] * (32 * BIT_NS + 100))
            total += 600_000 if step["op"] == "cut_read" else 0
        elif step["op"] == "wait":
            total += tse_ns
        elif step["op"] in ("reset", "cut", "configure"):
            total += 600_000
    return total


def status_registers(host):
    """The case's starting status registers, the manufacturing setting unless it names others."""
    given = host.get("flash_status", {})
    return tuple(parse_int(given.get(f"sr{n}", default)) for n, default in zip((1, 2, 3), STATUS_REGISTERS))


# EXPECTED FLASH AND WRITER
@dataclass
class FlashState:
    image: bytearray = field(default_factory=lambda: bytearray(b"\xff" * SIZE))
    protection: int = STATUS_REGISTERS[0]    # status register 1 without WEL and WIP
    write_enable: bool = False
    maybe_busy: bool = False
    executed: int = 0
    bad: int = 0
    refused: int = 0
    refused_address: int = 0

    @classmethod
    def for_case(cls, host):
        state = cls(protection=status_registers(host)[0] & 0xFC)
        state.preload(host.get("flash_preload", []))
        return state

    def preload(self, pages):
        for entry in pages:
            address = parse_int(entry["address"]) & ~(PAGE - 1)
            self.image[address:address + PAGE] = seeded_page(parse_int(entry["seed"]))

    def clear_counters(self):
        self.executed = self.bad = self.refused = self.refused_address = 0

    def program(self, address, data):
        page = np.frombuffer(bytes(self.image[address:address + len(data)]), dtype=np.uint8)
        self.image[address:address + len(data)] = (page & np.frombuffer(data, dtype=np.uint8)).tobytes()
        self.maybe_busy = True

    def erase(self, address):
        self.image[address:address + SECTOR] = b"\xff" * SECTOR
        self.maybe_busy = True

    def settle(self):
        """The writer polled WIP clear, so any program or erase has completed."""
        if self.maybe_busy:
            self.maybe_busy = False
            self.write_enable = False

    def status_values(self):
        """Status register values that a FLASH_STATUS may read now."""
        if self.maybe_busy:
            return {self.protection | WIP | WEL, self.protection}
        return {self.protection | (WEL if self.write_enable else 0)}

    def idle_status(self):
        return self.protection | (WEL if self.write_enable and not self.maybe_busy else 0)

    def read_words(self, address, count):
        end = address + 4 * count
        data = bytes(self.image[address:min(end, SIZE)]) + bytes(self.image[:max(0, end - SIZE)])
        return np.frombuffer(data, dtype="<u4").tolist()

    def refuse(self, step, kind):
        self.bad += 1
        if kind in ("refused", "misaligned"):
            self.refused += 1
            self.refused_address = 1 << 31 | OPCODES["FLASH" + step["op"].upper()] << 24 | step["address"]


def register_tags(tag):
    return {f"{tag}.refused_address": REFUSED_ADDRESS, f"{tag}.bad": BAD_COMMANDS,
            f"{tag}.executed": EXECUTED, f"{tag}.refused": REFUSED}


# CHECKING A READBACK
def expect_trailer(response, step, refused, fail):
    opcode = OPCODES.get(response.kind, step.get("opcode"))
    want = opcode << 28 | (1 << 25 if refused else 1 << 26)
    if response.trailer & ~(1 << 27) != want:
        verb = "refused" if refused else "executed"
        fail(f"readback line {response.line}: trailer {response.trailer:08x}, expected opcode {opcode}, "
             f"{verb}, not aborted")
    if refused and response.words and response.kind != "FLASHID":
        fail(f"readback line {response.line}: a refused {response.kind} returned {len(response.words)} words")


def walk(state, steps, prefix, respond, registers, note, lastvalue=None):
    """Walk the steps of one flash event through the flash and the writer that the interface allows.

    respond(tag, step, refused) returns the response to a command, or None to stop, and
    registers(tag) takes the register reads. Both see the state before the command acts.
    """
    cut = None
    cutting = False
    for index, step in enumerate(steps):
        op = step["op"]
        tag = f"{prefix}.flash{index}"
        if op == "cut":
            cut = int(step["bits"]) if "bits" in step else None
            cutting = True
            continue
        if op == "reset":
            if step["domain"] == "core":
                state.clear_counters()
            continue
        if op == "configure":
            state.clear_counters()
            continue
        if op == "registers":
            registers(tag)
            continue
        if op == "lastvalue":
            if lastvalue is not None:
                lastvalue(tag, step)
            continue
        if op == "cut_read":
            # Only a core reset leaves a response. The counters after a host reset are taken
            # again after the configure step that must follow.
            if step["domain"] == "core" and respond(tag, step, False) is None:
                return
            state.settle()
            if step["domain"] == "core":
                state.clear_counters()
            continue
        if cutting and op in ("program", "erase"):
            kept = cut_bytes(step, cut)
            if op == "program" and kept:
                state.program(step["address"], seeded_page(step["seed"], int(step.get("bytes", PAGE)))[:kept])
            where = f"after bit {cut}" if cut is not None else "in its payload"
            note(f"{prefix}: {op} at {step['address']:06x} cut {where}, {kept} bytes programmed")
            cutting = False
            state.clear_counters()
            continue

        kind = verdict(step)
        response = respond(tag, step, kind is not None)
        if response is None:
            return
        if kind:
            state.refuse(step, kind)
            continue
        if op not in ("status", "wait"):
            state.settle()
        state.executed += 1
        if op == "wren":
            state.write_enable = True
        elif op == "program":
            state.program(step["address"], seeded_page(step["seed"], int(step.get("bytes", PAGE))))
        elif op == "erase":
            state.erase(step["address"])
        elif op == "wait":
            state.settle()
            state.executed += response.words[0] - 1


def check_steps(state, steps, prefix, responses, reads, fail, note, blocks=None):
    def respond(tag, step, refused):
        response = responses.get(tag)
        if response is None:
            fail(f"readback lacks the response to {tag} ({step['op']})")
            return None
        if step["op"] == "cut_read":
            compare_cut_read(state, step, response, fail)
            return response
        expect_trailer(response, step, refused, fail)
        if refused:
            return response
        op = step["op"]
        if op == "id" and response.words != [JEDEC_WORD]:
            fail(f"readback line {response.line}: FLASH_ID {response.words}, expected {JEDEC_WORD:08x}")
        elif op == "status" and response.words[0] not in state.status_values():
            fail(f"readback line {response.line}: FLASH_STATUS {response.words[0]:08x}, the flash "
                 f"can read {sorted(state.status_values())}")
        elif op == "read":
            compare_read(state, step, response, fail)
        elif op == "wait":
            polls, status = response.words
            if status != state.idle_status():
                fail(f"readback line {response.line}: FLASH_STATUS {status:08x} after {polls} polls of the wait")
            if polls < int(step.get("min_polls", 1)):
                fail(f"readback line {response.line}: the wait ended after {polls} polls, the case needs "
                     f"{step['min_polls']} to see the flash busy")
        return response

    def lastvalue(tag, step):
        # Flash events with this step run before any record, so every entry reads empty
        words = (blocks or {}).get(tag)
        if words is None:
            fail(f"readback lacks the readout tagged {tag}")
        elif words != [0] * (4 * int(step["count"])):
            first = next(i for i, w in enumerate(words) if w)
            fail(f"{tag}: last-value entry {int(step['first']) + first // 4} reads {words[first]:08x} in word "
                 f"{first % 4}, no record has been merged")

    walk(state, steps, prefix, respond, lambda tag: check_registers(state, tag, reads, fail), note, lastvalue)


def emulate_steps(state, steps, prefix, registers_read):
    """Responses of a writer that behaves exactly as the interface says, by tag."""
    responses = {}

    def respond(tag, step, refused):
        op = step["op"]
        if op == "cut_read":
            count, words = int(step["count"]), int(step["words"])
            response = Response("FLASHREADCUT", 0, address=step["address"], count=count,
                                words=state.read_words(step["address"], words) + [0] * (count - words))
            response.trailer = OPCODES["FLASHREAD"] << 28 | 1 << 26 | 1 << 24 | count - words
            responses[tag] = response
            return response
        kind = "RAW" if op == "raw" else "FLASHWREN" if op == "wren" else "FLASH" + op.upper()
        response = Response(kind, 0, address=step.get("address", 0))
        opcode = step["opcode"] if op == "raw" else OPCODES[kind]
        response.trailer = opcode << 28 | (1 << 25 if refused else 1 << 26)
        if op == "raw":
            response.first = opcode
        elif op == "id":
            response.words = [JEDEC_WORD]
        elif op == "status":
            response.words = [min(state.status_values())]
        elif op == "wait":
            response.words = [int(step.get("min_polls", 1)), state.idle_status()]
        elif op == "read":
            response.count = 0 if refused else int(step["count"])
            response.words = [] if refused else state.read_words(step["address"], response.count)
        responses[tag] = response
        return response

    def registers(tag):
        values = {REFUSED_ADDRESS: state.refused_address, BAD_COMMANDS: state.bad, EXECUTED: state.executed,
                  REFUSED: state.refused}
        for name, address in register_tags(tag).items():
            registers_read[name] = values[address]

    walk(state, steps, prefix, respond, registers, lambda text: None)
    return responses


def compare_read(state, step, response, fail):
    want = state.read_words(step["address"], int(step["count"]))
    got = response.words
    if got == want:
        return
    if len(got) != len(want):
        fail(f"readback line {response.line}: FLASH_READ gave {len(got)} words, expected {len(want)}")
        return
    wrong = [i for i in range(len(want)) if got[i] != want[i]]
    first = wrong[0]
    fail(f"readback line {response.line}: FLASH_READ at {step['address']:06x}: {len(wrong)} words differ, "
         f"first at {step['address'] + 4 * first:06x}: read {got[first]:08x}, flash {want[first]:08x}")


def compare_cut_read(state, step, response, fail):
    """A FLASH_READ cut by a core reset: the flash's words, then zeros up to the count, and an aborted
    trailer that gives the number of zeros. The cut came after the given number of words."""
    count, words = int(step["count"]), int(step["words"])
    pad = response.trailer & 0xFFFFFF
    want = OPCODES["FLASHREAD"] << 28 | 1 << 26 | 1 << 24 | pad
    if response.trailer & ~(1 << 27) != want:
        fail(f"readback line {response.line}: trailer {response.trailer:08x} of the cut FLASH_READ, expected "
             f"opcode 6, executed, no error, aborted")
    if not 0 < pad <= count - words:
        fail(f"readback line {response.line}: the cut FLASH_READ pads {pad} words, the cut after {words} of "
             f"{count} words allows 1 to {count - words}")
        return
    if len(response.words) != count:
        fail(f"readback line {response.line}: the cut FLASH_READ gave {len(response.words)} words, expected {count}")
        return
    read = count - pad
    compare_read(state, {"address": step["address"], "count": read},
                 Response("FLASHREAD", response.line, words=response.words[:read]), fail)
    padded = [i for i in range(read, count) if response.words[i]]
    if padded:
        fail(f"readback line {response.line}: the cut FLASH_READ's padding holds {response.words[padded[0]]:08x} "
             f"at word {padded[0]}")


def check_registers(state, tag, reads, fail):
    want = {REFUSED_ADDRESS: state.refused_address, BAD_COMMANDS: state.bad, EXECUTED: state.executed,
            REFUSED: state.refused}
    for name, address in register_tags(tag).items():
        if name not in reads:
            fail(f"readback lacks the READ tagged {name}")
        elif reads[name] != want[address]:
            fail(f"register {address:03x} ({name}): read {reads[name]:08x}, expected {want[address]:08x}")
