#!/usr/bin/env python3
"""Check the layout of a configuration flash image against the specification's flash layout."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# FLASH LAYOUT
FLASH_BYTES = 0x1000000
SECTOR_BYTES = 0x1000
UPDATE = (0x000000, 0x3FFFFF)
GOLDEN = (0x400000, 0x7FFFFF)
UNUSED = (0x800000, 0xFFEFFF)
BOOT_HEADER = (0xFFF000, 0xFFFFFF)
JUMP_ADDRESS = 0xFFFF00             # last page of the flash, where ecpmulti writes the jump

# BLOCK PROTECTION
# Status registers 1 to 3 that manufacturing programs together with the two images
STATUS_1 = 0x34                     # SRP 0, SEC 0, TB 1, BP2:0 101
STATUS_2 = 0x40                     # CMP 1, SRL 0, QE 0
STATUS_3 = 0x00                     # WPS 0
PROTECTED = (0x400000, 0xFFFFFF)

# BITSTREAM FRAMING
PREAMBLE = bytes.fromhex("ffffbdb3")
VERIFY_ID = 0xE2
PROG_CNTRL0 = 0x22
JUMP = 0x7E
SPI_MODE = 0x79
RESET_CRC = 0x3B
PROG_DONE = bytes.fromhex("5e000000")
PROGRAM_USERCODE = 0xC2              # ISC_PROGRAM_USERCODE, after the frames' trailing dummy bytes
CRC_CHECK = 0x80                     # option bit of a command followed by two CRC bytes
USERCODE_COMMAND = re.compile(rb"\xff{4}\xc2[\x00\x80]\x00\x00")
IDCODE_LFE5U_85F = 0x41113043
MULTIBOOT_BIT = 1 << 20              # control register 0 bit that ecppack --bootaddr and ecpmulti set
SPI_READ_OPCODES = {0x03: "read", 0x0B: "fast read"}
# A bitstream starts within this distance of its region's base (256 bytes of padding and the comment header)
START_WINDOW = 0x1000


class LayoutError(Exception):
    pass


# VERSION of the register bank, which the update bitstream carries as its USERCODE
VERSION_PATTERN = re.compile(r"localparam\s+logic\s*\[31:0\]\s*VERSION_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")


def rtl_version(path=ROOT / "rtl" / "tp_regs.sv"):
    try:
        found = VERSION_PATTERN.findall(Path(path).read_text())
    except OSError as error:
        raise LayoutError(f"cannot read VERSION: {error}")
    if len(found) != 1:
        raise LayoutError(f"{path} holds {len(found)} VERSION_VALUE localparams, not one")
    return int(found[0].replace("_", ""), 16)


def protected_range(status_1, status_2):
    """First and last byte that the status registers protect, or None (W25Q128JV, WPS = 0)."""
    level = status_1 >> 2 & 7
    if level == 0:
        size = 0
    elif level == 7:
        size = FLASH_BYTES
    elif status_1 & 0x40:
        size = 4096 << min(level - 1, 3)
    else:
        size = 0x40000 << (level - 1)
    lower = bool(status_1 & 0x20)
    if status_2 & 0x40:
        size, lower = FLASH_BYTES - size, not lower
    if size == 0:
        return None
    return (0, size - 1) if lower else (FLASH_BYTES - size, FLASH_BYTES - 1)


def protection(status_1=STATUS_1, status_2=STATUS_2, status_3=STATUS_3):
    """The protected range of a status register setting, which must cover exactly the golden image,
    the unused region and the boot header, and leave the registers writable on the board."""
    covered = protected_range(status_1, status_2)
    setting = f"status registers {status_1:#04x} {status_2:#04x} {status_3:#04x}"
    if covered != (GOLDEN[0], BOOT_HEADER[1]):
        where = "nothing" if covered is None else f"{covered[0]:#08x}-{covered[1]:#08x}"
        raise LayoutError(f"{setting} protect {where}, the image needs {GOLDEN[0]:#08x}-{BOOT_HEADER[1]:#08x}")
    if status_1 & 0x80 or status_2 & 0x01:
        raise LayoutError(f"{setting} lock the status registers (SRP or SRL set)")
    if status_3 & 0x04:
        raise LayoutError(f"{setting} select the individual block locks (WPS set)")
    return covered


def erased(data, first, last):
    return data[first:last + 1].count(0xFF) == last + 1 - first


def first_command(data, position, end):
    """Skip dummy bytes after the preamble and return the next command's position."""
    while position < end and data[position] == 0xFF:
        position += 1
    return position


def bitstream(data, name, region):
    """Parse one bitstream at the start of its region and return its facts."""
    base, last = region
    preamble = data.find(PREAMBLE, base, base + START_WINDOW)
    if preamble < 0:
        raise LayoutError(f"{name}: no preamble within {START_WINDOW:#x} bytes of {base:#08x}")
    if not erased(data, base, preamble - 1) and data[base:preamble].find(b"\xff\x00") < 0:
        raise LayoutError(f"{name}: bytes ahead of the preamble at {preamble:#08x} are neither erased "
                          f"nor a comment header")
    position = first_command(data, preamble + len(PREAMBLE), last)
    facts = dict(name=name, preamble=preamble, spi_mode=None, control=None)
    while position < last and data[position] in (SPI_MODE, RESET_CRC, VERIFY_ID, PROG_CNTRL0):
        command = data[position]
        if command == SPI_MODE:
            facts["spi_mode"] = data[position + 1]
            position += 4
        elif command == RESET_CRC:
            position += 4
        elif command == VERIFY_ID:
            facts["idcode"] = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        else:
            facts["control"] = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        position = first_command(data, position, last)
    if "idcode" not in facts:
        raise LayoutError(f"{name}: no VERIFY_ID command after the preamble at {preamble:#08x}")
    if facts["idcode"] != IDCODE_LFE5U_85F:
        raise LayoutError(f"{name}: IDCODE {facts['idcode']:#010x} is not the LFE5U-85F's "
                          f"{IDCODE_LFE5U_85F:#010x}")

    # The image ends at its last PROG_DONE, and only erased bytes may follow up to the region's end.
    done = data.rfind(PROG_DONE, preamble, last + 1)
    if done < 0:
        raise LayoutError(f"{name}: no PROG_DONE command inside {base:#08x}-{last:#08x}, "
                          f"so the bitstream is cut short or runs past its region")
    end = done + len(PROG_DONE)
    if not erased(data, end, last):
        tail = end + next(i for i, byte in enumerate(data[end:last + 1]) if byte != 0xFF)
        raise LayoutError(f"{name}: data at {tail:#08x} after the bitstream's end at {end:#08x}, "
                          f"inside its region")
    facts["end"] = end
    facts["bytes"] = end - preamble
    facts["usercode"] = usercode(data, name, preamble, done)
    return facts


def usercode(data, name, preamble, done):
    """The USERCODE of the ISC_PROGRAM_USERCODE command, with or without its two CRC bytes.

    ecppack writes it after a run of dummy bytes that ends the configuration frames, and ahead of
    the block RAM initialization, which can fill hundreds of kilobytes before PROG_DONE.
    """
    found = []
    for match in USERCODE_COMMAND.finditer(data, preamble, done):
        start = match.end() - 4
        if data[start + 1] & ~CRC_CHECK == 0 and start + 8 <= done:
            found.append(start)
    if not found:
        raise LayoutError(f"{name}: no ISC_PROGRAM_USERCODE command ({PROGRAM_USERCODE:02X}h) after the "
                          f"configuration frames and ahead of the PROG_DONE at {done:#08x}")
    if len(found) > 1:
        raise LayoutError(f"{name}: {len(found)} commands that read as ISC_PROGRAM_USERCODE, at "
                          + ", ".join(f"{start:#08x}" for start in found))
    return int.from_bytes(data[found[0] + 4:found[0] + 8], "big")


def jump(data):
    base, last = BOOT_HEADER
    if not erased(data, base, JUMP_ADDRESS - 1):
        raise LayoutError(f"boot header: data between {base:#08x} and the jump at {JUMP_ADDRESS:#08x}")
    preamble = data.find(PREAMBLE, JUMP_ADDRESS, last + 1)
    if preamble < 0:
        raise LayoutError(f"boot header: no preamble in the last page ({JUMP_ADDRESS:#08x}-{last:#08x})")
    position = first_command(data, preamble + len(PREAMBLE), last)
    while position < last and data[position] == PROG_CNTRL0:
        position = first_command(data, position + 8, last)
    if position + 8 > last + 1 or data[position] != JUMP or data[position + 1:position + 4] != bytes(3):
        raise LayoutError(f"boot header: no JUMP command after the preamble at {preamble:#08x}")
    opcode = data[position + 4]
    if opcode not in SPI_READ_OPCODES:
        raise LayoutError(f"boot header: jump reads with unknown flash opcode {opcode:#04x}")
    target = int.from_bytes(data[position + 5:position + 8], "big")
    if not erased(data, position + 8, last):
        raise LayoutError(f"boot header: data after the JUMP command at {position:#08x}")
    return dict(preamble=preamble, target=target, opcode=opcode)


def check(data, version):
    protection()
    if len(data) != FLASH_BYTES:
        raise LayoutError(f"image holds {len(data):#x} bytes, the flash {FLASH_BYTES:#x}")
    update = bitstream(data, "update image", UPDATE)
    golden = bitstream(data, "golden image", GOLDEN)
    if not erased(data, *UNUSED):
        stray = UNUSED[0] + next(i for i, byte in enumerate(data[UNUSED[0]:UNUSED[1] + 1]) if byte != 0xFF)
        raise LayoutError(f"unused region: data at {stray:#08x}")
    header = jump(data)
    if header["target"] != GOLDEN[0]:
        raise LayoutError(f"boot header: jump to {header['target']:#08x}, the golden image starts at "
                          f"{GOLDEN[0]:#08x}")
    if update["usercode"] != version:
        raise LayoutError(f"update image: USERCODE {update['usercode']:#010x} is not VERSION {version:#010x}")
    return update, golden, header


def describe(update, golden, header):
    lines = ["| Item | Preamble | Last byte | Bytes from the preamble | Content |", "|---|---|---|---|---|"]
    for facts, region in ((update, UPDATE), (golden, GOLDEN)):
        control = "none" if facts["control"] is None else f"{facts['control']:#010x}"
        multiboot = facts["control"] is not None and bool(facts["control"] & MULTIBOOT_BIT)
        mode = "none" if facts["spi_mode"] is None else f"{facts['spi_mode']:#04x}"
        lines.append(f"| {facts['name']} | {facts['preamble']:#08x} | {facts['end'] - 1:#08x} | {facts['bytes']:,} "
                     f"| IDCODE {facts['idcode']:#010x}, USERCODE {facts['usercode']:#010x}, control 0 {control} (multiboot "
                     f"{'set' if multiboot else 'clear'}), SPI mode {mode}, "
                     f"{region[1] + 1 - facts['end']:,} bytes spare in the region |")
    lines.append(f"| boot header | {header['preamble']:#08x} | | | jump to {header['target']:#08x} with "
                 f"{SPI_READ_OPCODES[header['opcode']]} ({header['opcode']:#04x}) |")
    first, last = protection()
    lines.append("")
    lines.append(f"Flash protection to program with the images: status registers 1 to 3 {STATUS_1:#04x} "
                 f"{STATUS_2:#04x} {STATUS_3:#04x}, protecting {first:#08x}-{last:#08x}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", type=Path)
    parser.add_argument("--version-from", type=Path, default=ROOT / "rtl" / "tp_regs.sv",
                        help="register bank whose VERSION the update image's USERCODE must equal")
    arguments = parser.parse_args()
    try:
        data = arguments.image.read_bytes()
        facts = check(data, rtl_version(arguments.version_from))
    except OSError as error:
        sys.exit(f"check_flash_image: {error}")
    except LayoutError as error:
        print(f"check_flash_image: {error}")
        sys.exit(1)
    print(describe(*facts))
    print("check_flash_image: layout as specified")


if __name__ == "__main__":
    main()
