#!/usr/bin/env python3
import argparse
import fcntl
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
CASES = ROOT / "tests" / "cases"

TB_FILES = ["tb/tb_pkg.sv", "tb/ecp5_models.sv", "tb/tb_sdram.sv", "tb/tb_trace_source.sv",
            "tb/tb_flash.sv", "tb/tb_host.sv", "tb/tb_top.sv"]
SELFTESTS = {
    "sdram": ["tb/tb_pkg.sv", "tb/tb_sdram.sv", "tb/selftest/sdram_selftest.sv"],
    "pll": ["tb/tb_pkg.sv", "tb/ecp5_models.sv", "tb/selftest/pll_selftest.sv"],
    "trace": ["tb/tb_pkg.sv", "tb/tb_trace_source.sv", "tb/selftest/trace_selftest.sv"],
    "flash": ["tb/tb_pkg.sv", "tb/tb_flash.sv", "tb/selftest/flash_selftest.sv"],
    "host": ["tb/tb_pkg.sv", "tb/tb_host.sv", "tb/selftest/probe_standin.sv", "tb/selftest/host_selftest.sv"],
}

SMOKE_TOP = "tb_smoke"
SMOKE_CASE = "four_state"


class StepError(Exception):
    pass


def rtl_files():
    # Packages first, tp_pkg ahead of the others
    files = sorted(p.relative_to(ROOT).as_posix() for p in (ROOT / "rtl").glob("*.sv"))
    return sorted(files, key=lambda f: (f != "rtl/tp_pkg.sv", not f.endswith("_pkg.sv"), f))


def run(command, log, timeout, cwd=ROOT):
    started = time.time()
    name = str(command[2]) if str(command[1]) == "-m" else Path(str(command[0])).name
    with open(log, "w") as output:
        output.write("$ " + " ".join(shlex.quote(str(c)) for c in command) + "\n")
        output.flush()
        try:
            result = subprocess.run([str(c) for c in command], cwd=cwd, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise StepError(f"{name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise StepError(f"{name} exited with {result.returncode} "
                        f"after {time.time() - started:.0f} s, see {log}")


def up_to_date(target, sources):
    if not target.exists():
        return False
    built = target.stat().st_mtime
    return all((ROOT / s).stat().st_mtime < built for s in sources)


# VERILATOR BUILDS
def verilate(name, top, sources, extra=(), timeout=3600, checked=None):
    directory = BUILD / name
    binary = directory / "sim"
    directory.mkdir(parents=True, exist_ok=True)
    # Runs in parallel share one image, so only one of them builds it
    with open(BUILD / f"{name}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if up_to_date(binary, list(checked or sources) + ["tb/run.py"]):
            return binary
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ps/1ps",
                   "-Irtl", "--top-module", top, "-Mdir", directory, "-o", "sim",
                   "-j", os.environ.get("TB_JOBS", str(os.cpu_count() or 1)), *extra, *sources]
        run(command, BUILD / f"{name}.log", timeout)
    return binary


# The library declares DP16KD as an empty black box, and Verilator reads its outputs as zero.
# A copy without the black boxes goes into the image and tb/netlist_cells.sv models DP16KD. A
# netlist cell left without a model then fails the build as an unknown module.
BLACK_BOX = re.compile(r"\(\*\s*blackbox\s*\*\)\s*module\s+\S+?\s*\(.*?\bendmodule\b", re.S)


def netlist_cell_library(cells):
    BUILD.mkdir(parents=True, exist_ok=True)
    library = BUILD / "cells_sim.v"
    stripped = BLACK_BOX.sub("", (cells / "cells_sim.v").read_text())
    if not library.exists() or library.read_text() != stripped:
        library.write_text(stripped)
    return library


# Gate-level image of a netlist written by yosys (write_verilog after synth_ecp5).
# The cell library is large, so its C++ is compiled without optimization.
def build_netlist(netlist):
    cells = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()) / "ecp5"
    sources = [str(netlist_cell_library(cells)), "tb/netlist_cells.sv", str(Path(netlist).resolve())] + TB_FILES
    return verilate("obj_netlist", "tb_top", sources,
                    [f"-I{cells}", "-DTB_NETLIST", "-Wno-lint", "-Wno-style", "--output-split", "5000",
                     "--output-split-cfuncs", "500", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"])


# SMALL-RING IMAGES
# A case with ring_bits below 21 runs on an image whose SDRAM controller has that many ring
# index bits, so that it fills and wraps the ring in a short run. tp_top does not pass the
# parameter down and Verilator takes a defparam with one dot only, so the image compiles a
# copy of sdram_ctrl.sv in which only the parameter's default differs.
RING_BITS = 21
RING_PARAMETER = re.compile(r"(parameter\s+int\s+RING_INDEX_BITS\s*=\s*)21\b")


def case_ring_bits(case):
    spec = CASES / f"{case}.json"
    try:
        return int(json.loads(spec.read_text()).get("ring_bits", RING_BITS))
    except (OSError, ValueError) as error:
        raise StepError(f"{spec}: {error}")


def small_ring_sources(bits):
    original = ROOT / "rtl" / "sdram_ctrl.sv"
    text, count = RING_PARAMETER.subn(rf"\g<1>{bits}", original.read_text())
    if count != 1:
        raise StepError(f"{original}: found {count} defaults of RING_INDEX_BITS = 21, the small-ring image needs one")
    copy = BUILD / f"ring{bits}" / "sdram_ctrl.sv"
    copy.parent.mkdir(parents=True, exist_ok=True)
    if not copy.exists() or copy.read_text() != text:
        copy.write_text(text)
    return [str(copy) if name == "rtl/sdram_ctrl.sv" else name for name in rtl_files()] + ["rtl/sdram_ctrl.sv"]


# The full-length runs compile their images with -O2, which runs the flash update about 1.5 times
# faster than Verilator's default of -Os and takes twice as long to build.
FULL_LENGTH = os.environ.get("TB_FULL") == "1"
FULL_LENGTH_FLAGS = ["-MAKEFLAGS", "OPT_FAST=-O2 OPT_GLOBAL=-O2"]


def build(coverage=False, threads=1, ring_bits=RING_BITS):
    if ring_bits != RING_BITS:
        sources = small_ring_sources(ring_bits)
        design, checked = sources[:-1], sources
        suffix = f"_ring{ring_bits}"
    else:
        design = checked = rtl_files()
        suffix = ""
    extra = []
    if FULL_LENGTH:
        suffix += "_full"
        extra = FULL_LENGTH_FLAGS
    if coverage:
        return verilate(f"obj_coverage{suffix}", "tb_top", design + TB_FILES, ["--coverage-line", *extra],
                        checked=checked + TB_FILES)
    if threads > 1:
        return verilate(f"obj_threads{threads}{suffix}", "tb_top", design + TB_FILES,
                        ["--threads", str(threads), *extra], checked=checked + TB_FILES)
    return verilate(f"obj{suffix}", "tb_top", design + TB_FILES, extra, checked=checked + TB_FILES)


# ONE CASE
def read_plusargs(path):
    words = []
    for line in path.read_text().splitlines():
        words += line.split("#", 1)[0].split()
    bad = [w for w in words if not w.startswith("+")]
    if bad:
        raise StepError(f"{path} holds words that are not plusargs: {bad[:3]}")
    return words


def readback_errors(path):
    if not path.exists():
        raise StepError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "TB_END":
        raise StepError(f"{path} does not end with TB_END")
    return [line for line in lines if line.startswith("TB_ERROR")]


def case_directory(case, coverage=False, netlist=None):
    """A case's output folder. Coverage and netlist runs have their own, so that they can run beside
    the plain run of the same case."""
    return BUILD / (f"netlist_{case}" if netlist else f"coverage_{case}" if coverage else case)


def run_case(case, coverage=False, timeout=1800, extra_plusargs=(), netlist=None, threads=1):
    spec = CASES / f"{case}.json"
    directory = case_directory(case, coverage, netlist)
    if not spec.exists():
        raise StepError(f"{spec} is missing")
    ring_bits = case_ring_bits(case)
    if netlist and ring_bits != RING_BITS:
        raise StepError(f"{case} needs a small-ring image, which a netlist cannot give")
    binary = build_netlist(netlist) if netlist else build(coverage, threads, ring_bits)
    directory.mkdir(parents=True, exist_ok=True)
    for stale in ("readback.txt", "coverage.dat"):
        (directory / stale).unlink(missing_ok=True)

    run([sys.executable, "-m", "model.generate", spec.relative_to(ROOT), directory.relative_to(ROOT)],
        directory / "generate.log", timeout)
    for name in ("port0.txt", "port1.txt", "host.txt", "plusargs.txt"):
        if not (directory / name).exists():
            raise StepError(f"model.generate wrote no {name} in {directory}")

    plusargs = read_plusargs(directory / "plusargs.txt") + [f"+casedir={directory}", *extra_plusargs]
    if coverage:
        plusargs.append(f"+verilator+coverage+file+{directory / 'coverage.dat'}")
    simulation_failure = None
    try:
        run([binary, *plusargs], directory / "sim.log", timeout)
    except StepError as error:
        simulation_failure = error
    errors = readback_errors(directory / "readback.txt")

    run([sys.executable, "-m", "model.check", spec.relative_to(ROOT), directory.relative_to(ROOT)],
        directory / "check.log", timeout)
    if simulation_failure:
        raise simulation_failure
    if errors:
        raise StepError(f"{len(errors)} testbench errors, first: {errors[0]}")
    return directory


# SELF-TESTS OF THE TESTBENCH COMPONENTS
SELFTEST_INPUTS = {
    "trace": {
        "port0.txt": "# two packets around a stop\n1A001\n0B002\n0C003 # last of the first\n"
                     "STOP 200\n1D004\n0E005\n",
        "port1.txt": "1F00F\n00001\n",
    },
}
SELFTEST_PLUSARGS = {
    "sdram": ["+sdram_read_delay_ps=0"],    # the self-test samples the model's own pin timing
    "trace": ["+port0_period_ps=10000", "+port1_period_ps=9990", "+port1_start_ps=3333"],
}


HOST_SCRIPT = """AT 2000
READ 000
WRITE 010 12345678
READ 010
WAITSTATUS 2 2 100000
COVERAGE
LASTVALUE 5 3
RING 100 2
WRITE 040 00000005
STREAM 0 2 0
READ 041
RESET 08
TRIGIN
RESET 10
READ 010
PINRESET 500
READ 010
FLASHID
FLASHWREN
FLASHPROGRAM 000100 00001234 256
FLASHWAIT 100000
FLASHERASE 001000
BAD FLASHERASE 400000
BAD FLASHPROGRAM 7FF000 00000001 256
FLASHREAD 000100 3
FLASHSTATUS
BAD RAW 6 000000 00000000
RESYNC
READ 000
DRAIN 100
END
"""

# Planted faults of the probe stand-in and the error that each must raise
HOST_FAULTS = {
    "contention": "bridge contention",
    "oe_rule": "bridge oe rule",
    "reset_strobe": "bridge reset strobes",
    "reset_n": "bridge usb_reset_n",
    "siwu": "bridge siwu",
    "be": "bridge be",
    "bad_header": "host framing",
    "trailer": "host framing",
    "no_response": "host timeout",
    "short_payload": "host response",
    "extra_word": "host unexpected words",
    "time_limit": "host time limit",
    "script": "host script",
    "refused_select": "host refusal",
    "flash_busy": "host flash wait",
}


def expected_host_readback():
    def words(first, count):
        values = [f"{(first + i * 0x01010001) & 0xFFFFFFFF:08x}" for i in range(count)]
        return [" ".join(values[i:i + 8]) for i in range(0, count, 8)]

    def trailer(opcode, sequence):
        return f"TRAILER {(opcode << 28) | (sequence << 27) | (1 << 26):08x}"

    def read(address, value, sequence):
        return [f"READ {address:03x} {value:08x}", f"TRAILER {(2 << 28) | (sequence << 27) | (1 << 26):08x}"]

    sequence = 1
    lines = read(0, 0x54505031, 0) + read(0x10, 0x12345678, 1)
    lines += ["COVERAGE"] + words(0x30000000, 8192) + [trailer(3, sequence)]
    lines += ["LASTVALUE 5 3"] + words(0x40000005, 12) + [trailer(4, sequence)]
    lines += ["RING 100 2"] + words(0x50000064, 16) + [trailer(5, sequence)]
    for first, count in ((0, 2), (2, 2), (4, 1)):
        sequence ^= 1
        lines += [f"STREAM {first} {count}"] + words(0x50000000 + first, 8 * count) + [trailer(5, sequence)]
    lines += read(0x41, 5, sequence ^ 1)
    lines += read(0x10, 0x12345678, 1) + read(0x10, 0, 1)

    def flash(head, opcode, sequence, error=False):
        return [head, f"TRAILER {(opcode << 28) | (sequence << 27) | (1 << (25 if error else 26)):08x}"]

    lines += ["FLASHID 001840ef"] + flash("FLASHID", 7, 1)[1:] + flash("FLASHWREN", 9, 0)
    lines += flash("FLASHPROGRAM 000100", 10, 1) + ["FLASHWAIT 3 00000000"] + flash("", 8, 1)[1:]
    lines += flash("FLASHERASE 001000", 11, 0) + flash("FLASHERASE 400000", 11, 1, True)
    lines += flash("FLASHPROGRAM 7ff000", 10, 1, True)
    lines += ["FLASHREAD 000100 3"] + words(0x60000100, 3) + flash("", 6, 0)[1:]
    lines += ["FLASHSTATUS 00000003"] + flash("", 8, 0)[1:] + flash("RAW 6 000000", 6, 0, True)
    return lines + read(0, 0x54505031, 0) + ["TB_END"]


def run_host_selftest(fault, timeout=600):
    binary = verilate("selftest_host", "host_selftest", SELFTESTS["host"], timeout=timeout)
    directory = BUILD / "selftest_host" / fault
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "host.txt").write_text(("READ 000 extra\n" if fault == "script" else "") + HOST_SCRIPT)
    (directory / "readback.txt").unlink(missing_ok=True)
    plusargs = [f"+casedir={directory}", f"+fault={fault}", "+seed=7", "+stall_per_65536=8192"]
    if fault != "none":
        plusargs.append("+command_timeout_ns=20000")
    if fault == "time_limit":
        plusargs.append("+timeout_ns=50000")
    try:
        run([binary, *plusargs], directory / "run.log", timeout, cwd=directory)
    except StepError:
        if fault == "none":
            raise
    errors = readback_errors(directory / "readback.txt")
    if fault == "none":
        lines = (directory / "readback.txt").read_text().splitlines()
        if lines != expected_host_readback():
            raise StepError(f"readback differs from the expected lines, see {directory}")
    elif not any(line.startswith(f"TB_ERROR {HOST_FAULTS[fault]}:") for line in errors):
        raise StepError(f"planted fault {fault} raised no '{HOST_FAULTS[fault]}' error, see {directory}")


def run_selftest(name, timeout=600, plusargs=()):
    if name == "host":
        for fault in ["none", *HOST_FAULTS]:
            run_host_selftest(fault, timeout)
        return
    binary = verilate(f"selftest_{name}", f"{name}_selftest", SELFTESTS[name], timeout=timeout)
    directory = BUILD / f"selftest_{name}"
    for file_name, text in SELFTEST_INPUTS.get(name, {}).items():
        (directory / file_name).write_text(text)
    log = directory / "run.log"
    run([binary, f"+casedir={directory}", *SELFTEST_PLUSARGS.get(name, []), *plusargs], log, timeout,
        cwd=directory)
    text = log.read_text()
    if "SELFTEST FAIL" in text or f"SELFTEST {name}: all steps passed" not in text:
        raise StepError(f"self-test {name} failed, see {log}")
    return text


# LINE COVERAGE
def coverage_report(cases, minimum=None, jobs=1, timeouts=None):
    def attempt(case):
        try:
            run_case(case, coverage=True, timeout=(timeouts or {}).get(case, 1800))
        except StepError as error:
            return str(error)
        return None

    build(coverage=True)
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        errors = list(pool.map(attempt, cases))
    data, failed = [], []
    for case, error in zip(cases, errors):
        if error:
            print(f"FAIL {case}: {error}")
            failed.append(case)
        if (case_directory(case, coverage=True) / "coverage.dat").exists():
            data.append(case_directory(case, coverage=True) / "coverage.dat")
    if not data:
        raise StepError("no case wrote coverage data")
    info = BUILD / "coverage.info"
    run(["verilator_coverage", "--write-info", info, *data], BUILD / "coverage.log", 600)
    hit, total, per_file = 0, 0, {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            path = Path(line[3:])
            current = path.name if path.parent.name == "rtl" else None
        elif line.startswith("DA:") and current:
            count = int(line[3:].split(",")[1])
            file_hit, file_total = per_file.get(current, (0, 0))
            per_file[current] = (file_hit + (count > 0), file_total + 1)
    for name, (file_hit, file_total) in sorted(per_file.items()):
        print(f"{name:32s} {file_hit:6d} / {file_total:6d}  {100.0 * file_hit / file_total:6.1f} %")
        hit += file_hit
        total += file_total
    if total == 0:
        raise StepError("no rtl/ lines in the coverage data")
    percent = 100.0 * hit / total
    print(f"{'rtl total':32s} {hit:6d} / {total:6d}  {percent:6.1f} %")
    if minimum is not None and percent < minimum:
        raise StepError(f"line coverage {percent:.1f} % is below {minimum} %")
    if failed:
        raise StepError(f"cases failed during the coverage run: {' '.join(failed)}")
    return percent


# FOUR-STATE SMOKE RUN
# Icarus reads the RTL directly, or after yosys has elaborated it into plain
# Verilog, for RTL constructs that Icarus does not support.
def icarus_smoke(elaborated=False, timeout=1800):
    directory = BUILD / ("icarus_elaborated" if elaborated else "icarus")
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / "smoke.vvp"
    if elaborated:
        netlist = directory / "tp_top.v"
        script = ("read_slang -D SYNTHESIS --empty-blackboxes flow/ecp5_cells.sv " + " ".join(rtl_files())
                  + f" --top tp_top; hierarchy -top tp_top; proc; bwmuxmap; opt_clean; "
                  f"write_verilog -noattr {netlist}")
        run(["yosys", "-q", "-p", script], directory / "yosys.log", timeout)
        sources = [netlist, "tb/ecp5_models.sv", "tb/tb_smoke.sv"]
        defines = ["-DSMOKE_ELABORATED"]
    else:
        sources = rtl_files() + ["tb/ecp5_models.sv", "tb/tb_smoke.sv"]
        defines = []
    run(["iverilog", "-g2012", "-Irtl", *defines, "-s", SMOKE_TOP, "-o", image, *sources],
        directory / "compile.log", timeout)

    # Port streams of the smoke case, read by tb_smoke from its working folder
    spec = CASES / f"{SMOKE_CASE}.json"
    for stale in ("port0.txt", "port1.txt"):
        (directory / stale).unlink(missing_ok=True)
    run([sys.executable, "-m", "model.generate", spec.relative_to(ROOT), directory.relative_to(ROOT)],
        directory / "generate.log", timeout)
    log = directory / "run.log"
    run(["vvp", "-n", image], log, timeout, cwd=directory)
    text = log.read_text()
    if "SMOKE PASS" not in text or "SMOKE FAIL" in text:
        raise StepError(f"four-state smoke run failed, see {log}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Top-level testbench runner")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("build")
    case = commands.add_parser("case")
    case.add_argument("names", nargs="+")
    case.add_argument("--coverage", action="store_true")
    case.add_argument("--plusarg", action="append", default=[])
    case.add_argument("--netlist", help="synthesized netlist to run instead of rtl/")
    case.add_argument("--threads", type=int, default=1, help="Verilator threads, in an image of its own")
    selftest = commands.add_parser("selftest")
    selftest.add_argument("names", nargs="*", default=sorted(SELFTESTS))
    coverage = commands.add_parser("coverage")
    coverage.add_argument("names", nargs="+")
    coverage.add_argument("--minimum", type=float)
    coverage.add_argument("--jobs", type=int, default=1)
    icarus = commands.add_parser("icarus")
    icarus.add_argument("--elaborated", action="store_true")
    arguments = parser.parse_args()

    failures = 0
    try:
        if arguments.command == "build":
            print(build())
        elif arguments.command == "case":
            for name in arguments.names:
                try:
                    run_case(name, arguments.coverage, extra_plusargs=arguments.plusarg,
                             netlist=arguments.netlist, threads=arguments.threads)
                    print(f"PASS {name}")
                except StepError as error:
                    print(f"FAIL {name}: {error}")
                    failures += 1
        elif arguments.command == "selftest":
            for name in arguments.names:
                try:
                    run_selftest(name)
                    print(f"PASS selftest {name}")
                except StepError as error:
                    print(f"FAIL selftest {name}: {error}")
                    failures += 1
        elif arguments.command == "coverage":
            coverage_report(arguments.names, arguments.minimum, arguments.jobs)
        elif arguments.command == "icarus":
            icarus_smoke(arguments.elaborated)
            print("PASS icarus smoke")
    except StepError as error:
        print(f"FAIL: {error}")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
