"""The flash image check passes a correct layout and names every fault planted in a synthetic image."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
from check_flash_image import (BOOT_HEADER, FLASH_BYTES, GOLDEN, IDCODE_LFE5U_85F, JUMP_ADDRESS, PROTECTED,  # noqa: E402
                               STATUS_1, STATUS_2, STATUS_3, UPDATE, LayoutError, protected_range, protection,
                               rtl_version)

VERSION = rtl_version()


def test_layout_matches_the_writer_package():
    text = (ROOT / "rtl" / "flash_pkg.sv").read_text()
    pattern = r"localparam logic \[23:0\] (\w+)\s*=\s*24'h(\w+);"
    values = {name: int(value, 16) for name, value in re.findall(pattern, text)}
    assert values == {"UPDATE_FIRST": UPDATE[0], "UPDATE_LAST": UPDATE[1], "GOLDEN_FIRST": GOLDEN[0],
                      "GOLDEN_LAST": GOLDEN[1], "BOOT_HEADER_FIRST": BOOT_HEADER[0]}


# SYNTHETIC BITSTREAMS
# Framing as ecppack writes it: comment header, preamble, CRC reset, IDCODE check, control register 0,
# frame data (here a counting pattern), dummy bytes, USERCODE, block RAM initialization and PROG_DONE.
EBR_INIT = bytes.fromhex("f600000000001800b2d00100") + bytes(900) + bytes.fromhex("877a")


def bitstream(frame_bytes=4096, idcode=IDCODE_LFE5U_85F, control=0x40000000, done=True, usercode=0,
              usercode_command=True, ebr_init=EBR_INIT):
    data = b"\xff\x00Part: LFE5U-85F-8CABGA554\x00"
    data += bytes.fromhex("ffffbdb3ffffffff3b000000e2000000") + idcode.to_bytes(4, "big")
    data += bytes.fromhex("22000000") + control.to_bytes(4, "big") + bytes.fromhex("4600000082000000")
    data += bytes(i % 251 for i in range(frame_bytes)) + b"\xff" * 12
    if usercode_command:
        data += bytes.fromhex("c2800000") + usercode.to_bytes(4, "big") + bytes.fromhex("8888")
    data += ebr_init
    if done:
        data += bytes.fromhex("5e000000ffffffff")
    return data


def jump_record(target):
    return b"\xff" * 16 + bytes.fromhex("ffffbdb3ffffffff2200000000000000") + \
        bytes.fromhex("7e00000003") + target.to_bytes(3, "big") + b"\xff" * 10


def image(update=None, golden=None, golden_at=GOLDEN[0], jump_to=GOLDEN[0], jump=True):
    data = bytearray(b"\xff" * FLASH_BYTES)
    for start, stream in ((0, update or bitstream(usercode=VERSION)), (golden_at, golden or bitstream())):
        data[start + 256:start + 256 + len(stream)] = stream
    if jump:
        record = jump_record(jump_to)
        data[JUMP_ADDRESS:JUMP_ADDRESS + len(record)] = record
    return data


def check(tmp_path, data):
    path = tmp_path / "flash.bin"
    path.write_bytes(bytes(data))
    return subprocess.run([sys.executable, str(ROOT / "tools" / "check_flash_image.py"), str(path)],
                          capture_output=True, text=True)


def test_correct_layout_passes(tmp_path):
    result = check(tmp_path, image())
    assert result.returncode == 0, result.stdout
    assert "jump to 0x400000 with read (0x03)" in result.stdout
    assert "| golden image | 0x40011c |" in result.stdout
    rows = {line.split("|")[1].strip(): line for line in result.stdout.splitlines() if line.startswith("| ")}
    assert f"USERCODE {VERSION:#010x}, control 0" in rows["update image"]
    assert "USERCODE 0x00000000, control 0" in rows["golden image"]
    assert "status registers 1 to 3 0x34 0x40 0x00, protecting 0x400000-0xffffff" in result.stdout


def truncated_golden():
    return image(golden=bitstream(done=False))


def update_into_golden_region():
    data = image()
    stream = bitstream(frame_bytes=GOLDEN[0])
    data[256:256 + len(stream)] = stream
    return data


def stray_byte(address):
    data = image()
    data[address] = 0x00
    return data


FAULTS = {
    "golden moved": (lambda: image(golden_at=0x500000, jump_to=0x500000),
                     "golden image: no preamble within 0x1000 bytes of 0x400000"),
    "image truncated": (lambda: image()[:FLASH_BYTES - 4096], "image holds 0xfff000 bytes"),
    "golden bitstream cut short": (truncated_golden, "golden image: no PROG_DONE command"),
    "jump to the update image": (lambda: image(jump_to=0x000000), "jump to 0x000000, the golden image starts"),
    "jump off by a page": (lambda: image(jump_to=GOLDEN[0] + 0x100), "jump to 0x400100"),
    "no boot header": (lambda: image(jump=False), "boot header: no preamble in the last page"),
    "update runs into the golden region": (update_into_golden_region, "update image: no PROG_DONE command"),
    "wrong device": (lambda: image(update=bitstream(idcode=0x41112043)), "IDCODE 0x41112043 is not the LFE5U-85F"),
    "data in the unused region": (lambda: stray_byte(0x900000), "unused region: data at 0x900000"),
    "data in the boot header sector": (lambda: stray_byte(0xFFF800), "boot header: data between 0xfff000"),
    "data behind the update image": (lambda: stray_byte(0x300000), "update image: data at 0x300000"),
    "update USERCODE other than VERSION": (lambda: image(update=bitstream(usercode=VERSION ^ 0x100)),
                                           f"update image: USERCODE {VERSION ^ 0x100:#010x} is not VERSION"),
    "golden image without a USERCODE command": (lambda: image(golden=bitstream(usercode_command=False)),
                                                "golden image: no ISC_PROGRAM_USERCODE command (C2h)"),
}


@pytest.mark.parametrize("fault", FAULTS)
def test_planted_fault_fails(tmp_path, fault):
    build, message = FAULTS[fault]
    result = check(tmp_path, build())
    assert result.returncode == 1
    assert message in result.stdout, result.stdout


def test_usercode_without_crc_bytes(tmp_path):
    stream = bitstream(usercode=VERSION).replace(bytes.fromhex("c2800000"), bytes.fromhex("c2000000"))
    stream = stream.replace(bytes.fromhex("8888") + EBR_INIT[:4], EBR_INIT[:4])
    result = check(tmp_path, image(update=stream))
    assert result.returncode == 0, result.stdout
    assert f"USERCODE {VERSION:#010x}" in result.stdout


def test_version_comes_from_the_register_bank(tmp_path):
    registers = tmp_path / "tp_regs.sv"
    registers.write_text("  localparam logic [31:0] VERSION_VALUE = 32'h0001_0200;\n")
    assert rtl_version(registers) == 0x00010200
    path = tmp_path / "flash.bin"
    path.write_bytes(bytes(image()))
    command = [sys.executable, str(ROOT / "tools" / "check_flash_image.py"), str(path), "--version-from"]
    result = subprocess.run(command + [str(registers)], capture_output=True, text=True)
    assert result.returncode == (0 if VERSION == 0x00010200 else 1), result.stdout
    registers.write_text("  localparam logic [31:0] ID_VALUE = 32'h5450_5031;\n")
    result = subprocess.run(command + [str(registers)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "holds 0 VERSION_VALUE localparams" in result.stdout


# The Makefile takes the USERCODE from the same localparam with sed, so both readings must agree,
# and a register bank without it must stop the bitstream.
def test_makefile_usercode_is_version(tmp_path):
    result = subprocess.run(["make", "-s", "--no-print-directory", "usercode"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert int(result.stdout) == VERSION
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "tp_regs.sv").write_text("module tp_regs; endmodule\n")
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(ROOT / "Makefile"), "usercode"],
                            cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode != 0
    assert "no VERSION_VALUE localparam" in result.stderr


# BLOCK PROTECTION
# Rows of the data sheet's protection table for CMP = 0 (status register 1 with CMP clear), typed in
ROWS_CMP_0 = {
    0x00: None, 0x04: (0xFC0000, 0xFFFFFF), 0x08: (0xF80000, 0xFFFFFF), 0x0C: (0xF00000, 0xFFFFFF),
    0x10: (0xE00000, 0xFFFFFF), 0x14: (0xC00000, 0xFFFFFF), 0x18: (0x800000, 0xFFFFFF),
    0x24: (0x000000, 0x03FFFF), 0x28: (0x000000, 0x07FFFF), 0x2C: (0x000000, 0x0FFFFF),
    0x30: (0x000000, 0x1FFFFF), 0x34: (0x000000, 0x3FFFFF), 0x38: (0x000000, 0x7FFFFF),
    0x1C: (0x000000, 0xFFFFFF), 0x3C: (0x000000, 0xFFFFFF), 0x7C: (0x000000, 0xFFFFFF),
    0x44: (0xFFF000, 0xFFFFFF), 0x48: (0xFFE000, 0xFFFFFF), 0x4C: (0xFFC000, 0xFFFFFF),
    0x50: (0xFF8000, 0xFFFFFF), 0x54: (0xFF8000, 0xFFFFFF),
    0x64: (0x000000, 0x000FFF), 0x68: (0x000000, 0x001FFF), 0x6C: (0x000000, 0x003FFF),
    0x70: (0x000000, 0x007FFF), 0x74: (0x000000, 0x007FFF),
}


@pytest.mark.parametrize("status_1", ROWS_CMP_0)
def test_protection_table_rows(status_1):
    assert protected_range(status_1, 0x00) == ROWS_CMP_0[status_1]
    complement = protected_range(status_1, 0x40)
    if ROWS_CMP_0[status_1] is None:
        assert complement == (0, FLASH_BYTES - 1)
    elif ROWS_CMP_0[status_1] == (0, FLASH_BYTES - 1):
        assert complement is None
    else:
        first, last = ROWS_CMP_0[status_1]
        assert complement == ((last + 1, FLASH_BYTES - 1) if first == 0 else (0, first - 1))


def test_manufacturing_setting_protects_all_above_the_update_image():
    assert protection() == PROTECTED == (UPDATE[1] + 1, FLASH_BYTES - 1)
    assert (STATUS_1, STATUS_2, STATUS_3) == (0x34, 0x40, 0x00)


PROTECTION_FAULTS = {
    "CMP clear": ((0x34, 0x00, 0x00), "protect 0x000000-0x3fffff"),
    "TB clear": ((0x14, 0x40, 0x00), "protect 0x000000-0xbfffff"),
    "one level short": ((0x30, 0x40, 0x00), "protect 0x200000-0xffffff"),
    "SEC set": ((0x74, 0x40, 0x00), "protect 0x008000-0xffffff"),
    "nothing protected": ((0x00, 0x00, 0x00), "protect nothing"),
    "SRP set": ((0xB4, 0x40, 0x00), "lock the status registers"),
    "SRL set": ((0x34, 0x41, 0x00), "lock the status registers"),
    "WPS set": ((0x34, 0x40, 0x04), "individual block locks"),
}


@pytest.mark.parametrize("fault", PROTECTION_FAULTS)
def test_protection_fault_fails(fault):
    setting, message = PROTECTION_FAULTS[fault]
    with pytest.raises(LayoutError, match=message):
        protection(*setting)


def test_missing_image_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "check_flash_image.py"),
                             str(tmp_path / "absent.bin")], capture_output=True, text=True)
    assert result.returncode != 0


# IMAGE BUILD FROM A REAL BITSTREAM
# A small counter design is placed, packed and built into an image, so the jump record comes from
# the installed ecpmulti. A missing tool fails the test.
def test_image_build_from_packed_bitstreams(tmp_path):
    for tool in ("yosys", "nextpnr-ecp5", "ecppack", "ecpmulti"):
        assert shutil.which(tool), f"{tool} is not installed"
    (tmp_path / "counter.v").write_text(
        "module counter(input clk, output reg led);\n  reg [23:0] count;\n"
        "  always @(posedge clk) begin count <= count + 1; led <= count[23]; end\nendmodule\n")
    (tmp_path / "counter.lpf").write_text(
        'LOCATE COMP "clk" SITE "C25";\nIOBUF PORT "clk" IO_TYPE=LVCMOS33;\n'
        'LOCATE COMP "led" SITE "AA23";\nIOBUF PORT "led" IO_TYPE=LVCMOS33;\n')
    steps = [["yosys", "-q", "-p", "synth_ecp5 -top counter -json counter.json", "counter.v"],
             ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", "counter.json",
              "--lpf", "counter.lpf", "--textcfg", "counter.config", "--quiet"],
             ["ecppack", "--compress", "--usercode", str(VERSION), "counter.config", "update.bit"],
             ["ecppack", "--compress", "--bootaddr", "0x400000", "counter.config", "golden.bit"],
             [sys.executable, str(ROOT / "tools" / "flash_image.py"), "--update", "update.bit",
              "--golden", "golden.bit", "--output", "flash.bin"],
             [sys.executable, str(ROOT / "tools" / "check_flash_image.py"), "flash.bin"]]
    for step in steps:
        result = subprocess.run(step, cwd=tmp_path, capture_output=True, text=True)
        assert result.returncode == 0, f"{step[0]}: {result.stdout[-2000:]}{result.stderr[-2000:]}"
    assert "jump to 0x400000 with read (0x03)" in result.stdout
    assert "control 0 0x40100000 (multiboot set)" in result.stdout
    assert f"USERCODE {VERSION:#010x}, control 0 0x40000000 (multiboot clear)" in result.stdout
    assert "USERCODE 0x00000000, control 0 0x40100000" in result.stdout


# A design with block RAM puts its initialization between USERCODE and PROG_DONE, so the command is
# found after the frames' dummy bytes and not by its distance from PROG_DONE.
def test_usercode_found_ahead_of_block_ram_initialization(tmp_path):
    stream = bitstream(usercode=VERSION, ebr_init=EBR_INIT * 300)
    result = check(tmp_path, image(update=stream))
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"USERCODE {VERSION:#010x}" in result.stdout


def test_second_usercode_candidate_is_refused(tmp_path):
    extra = b"\xff" * 4 + bytes.fromhex("c2800000") + (VERSION ^ 1).to_bytes(4, "big") + bytes.fromhex("8888")
    stream = bitstream(usercode=VERSION, ebr_init=EBR_INIT + extra)
    result = check(tmp_path, image(update=stream))
    assert result.returncode != 0
    assert "2 commands that read as ISC_PROGRAM_USERCODE" in result.stdout + result.stderr
