import re
from dataclasses import dataclass, field

WORDS_PER_LINE = 8
HEX_WORD = re.compile(r"^[0-9a-fA-F]{8}$")


class ReadbackError(Exception):
    pass


@dataclass
class Response:
    kind: str                    # READ, COVERAGE, LASTVALUE, RING, STREAM, RAW or a FLASH line
    line: int
    address: int = 0
    first: int = 0
    count: int = 0
    words: list = field(default_factory=list)
    trailer: int | None = None


@dataclass
class Readback:
    responses: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    ended: bool = False


def payload_length(response):
    if response.kind == "COVERAGE":
        return 8192
    if response.kind == "LASTVALUE":
        return 4 * response.count
    if response.kind in ("RING", "STREAM"):
        return 8 * response.count
    if response.kind in ("FLASHREAD", "FLASHREADCUT"):
        return response.count
    return 0


def parse(text):
    """Parse readback.txt, raising ReadbackError on the first malformed line."""
    result = Readback()
    current = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if result.ended:
            raise ReadbackError(f"line {number}: text after TB_END")
        fields = line.split()
        head = fields[0]
        try:
            if current is not None and len(current.words) < payload_length(current):
                if not all(HEX_WORD.match(f) for f in fields) or len(fields) > WORDS_PER_LINE:
                    raise ReadbackError(f"line {number}: expected payload words, got {line!r}")
                current.words += [int(f, 16) for f in fields]
                if len(current.words) > payload_length(current):
                    raise ReadbackError(f"line {number}: payload longer than {payload_length(current)} words")
                continue
            if head == "TRAILER" and len(fields) == 2:
                if current is None or current.trailer is not None:
                    raise ReadbackError(f"line {number}: TRAILER without a response")
                current.trailer = int(fields[1], 16)
                continue
            if current is not None and current.trailer is None:
                raise ReadbackError(f"line {number}: response of line {current.line} has no TRAILER")
            if head == "READ" and len(fields) == 3:
                current = Response("READ", number, address=int(fields[1], 16), words=[int(fields[2], 16)])
            elif head == "COVERAGE" and len(fields) == 1:
                current = Response("COVERAGE", number)
            elif head in ("LASTVALUE", "RING", "STREAM") and len(fields) == 3:
                current = Response(head, number, first=int(fields[1]), count=int(fields[2]))
            elif head in ("FLASHID", "FLASHSTATUS") and len(fields) == 2:
                current = Response(head, number, words=[int(fields[1], 16)])
            elif head == "FLASHWREN" and len(fields) == 1:
                current = Response(head, number)
            elif head in ("FLASHPROGRAM", "FLASHERASE") and len(fields) == 2:
                current = Response(head, number, address=int(fields[1], 16))
            elif head in ("FLASHREAD", "FLASHREADCUT") and len(fields) == 3:
                current = Response(head, number, address=int(fields[1], 16), count=int(fields[2]))
            elif head == "RAW" and len(fields) == 3:
                current = Response(head, number, first=int(fields[1]), address=int(fields[2], 16))
            elif head == "FLASHWAIT" and len(fields) == 3:
                current = Response(head, number, words=[int(fields[1]), int(fields[2], 16)])
            elif head == "TB_ERROR":
                result.errors.append(f"line {number}: {line}")
                continue
            elif head == "TB_END" and len(fields) == 1:
                result.ended = True
                continue
            else:
                raise ReadbackError(f"line {number}: cannot parse {line!r}")
        except ValueError as error:
            raise ReadbackError(f"line {number}: cannot parse {line!r} ({error})") from None
        result.responses.append(current)
    if current is not None and len(current.words) < payload_length(current):
        raise ReadbackError(f"response of line {current.line} is short of its payload")
    if current is not None and current.trailer is None:
        raise ReadbackError(f"response of line {current.line} has no TRAILER")
    return result


FLASH_LINES = {
    "FLASHID": lambda r: f"FLASHID {r.words[0]:08x}",
    "FLASHSTATUS": lambda r: f"FLASHSTATUS {r.words[0]:08x}",
    "FLASHWREN": lambda r: "FLASHWREN",
    "FLASHPROGRAM": lambda r: f"FLASHPROGRAM {r.address:06x}",
    "FLASHERASE": lambda r: f"FLASHERASE {r.address:06x}",
    "FLASHREAD": lambda r: f"FLASHREAD {r.address:06x} {r.count}",
    "FLASHREADCUT": lambda r: f"FLASHREADCUT {r.address:06x} {r.count}",
    "RAW": lambda r: f"RAW {r.first} {r.address:06x}",
    "FLASHWAIT": lambda r: f"FLASHWAIT {r.words[0]} {r.words[1]:08x}",
}


def format_response(response):
    """Readback text of one response, as the testbench writes it."""
    if response.kind == "READ":
        lines = [f"READ {response.address:03x} {response.words[0]:08x}"]
    elif response.kind in FLASH_LINES:
        lines = [FLASH_LINES[response.kind](response)]
        if response.kind in ("FLASHREAD", "FLASHREADCUT"):
            lines += [" ".join(f"{w:08x}" for w in response.words[i:i + WORDS_PER_LINE])
                      for i in range(0, len(response.words), WORDS_PER_LINE)]
    else:
        head = "COVERAGE" if response.kind == "COVERAGE" else f"{response.kind} {response.first} {response.count}"
        lines = [head]
        for i in range(0, len(response.words), WORDS_PER_LINE):
            lines.append(" ".join(f"{w:08x}" for w in response.words[i:i + WORDS_PER_LINE]))
    lines.append(f"TRAILER {response.trailer:08x}")
    return "\n".join(lines) + "\n"
