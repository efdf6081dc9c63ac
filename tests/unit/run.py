import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TESTS = ROOT / "tests" / "unit"
BUILD = ROOT / "build" / "unit"

VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "1"]
BUILD_TIMEOUT = 600
RUN_TIMEOUT = 60

# A run fails on any of these lines even when it also prints PASS.
BAD_LINE = re.compile(r"^(FAIL|ERROR)|%Error|%Fatal|SDRAM MODEL ERROR", re.MULTILINE)
PASS_LINE = re.compile(r"^PASS", re.MULTILINE)


@dataclass
class Bench:
    name: str
    top: str
    rtl: list
    sources: list
    runs: list
    flags: list = field(default_factory=list)
    prepare: list = field(default_factory=list)
    icarus: bool = False
    problem: str = ""


# RX REGRESSION
RX_SCENARIOS = [
    "+test=normal +halfwords=200000",
    "+test=normal +mix=short +halfwords=200000",
    "+test=normal +ready=50 +trace_period=9000 +drift=500",
    "+test=normal +ready=20 +mix=short",
    "+test=stops",
    "+test=stops +ready=60",
    "+test=race",
    "+test=race +race_step=700 +core_period=8333",
    "+test=normal +mix=cuts +ready=40",
    "+test=stops +mix=cuts",
    "+test=race +mix=cuts",
    "+test=overflow",
    "+test=stop_full",
    "+test=stop_burst +mix=cuts",
    "+test=trace_reset",
    "+test=core_reset",
]
RX_RUNS = [f"{scenario} +seed={seed}".split() for seed in range(1, 6) for scenario in RX_SCENARIOS]

# LANE REGRESSION
LANE_CASES = [("directed", 1, "directed1"), ("full", 1, "full"), ("saturate", 1, "saturate")]
LANE_CASES += [(kind, seed, f"{kind}{seed}") for kind in ("burst", "random", "clean") for seed in range(1, 8)]
LANE_HART = 5


def lane_runs():
    runs = [["python3", str(TESTS / "lane" / "crosscheck.py")]]
    for case in ("directed1", "full"):
        for valid, ready in ((100, 100), (100, 30), (70, 60), (40, 5)):
            runs.append([f"+prefix=cases/{case}", f"+valid={valid}", f"+ready={ready}"])
    for kind in ("burst", "random", "clean"):
        for seed in range(1, 8):
            for valid, ready in ((100, 100), (100, 40), (60, 80)):
                runs.append([f"+prefix=cases/{kind}{seed}", f"+valid={valid}", f"+ready={ready}"])
    for seed in range(1, 8):
        runs.append([f"+prefix=cases/burst{seed}", "+valid=100", "+ready=100", "+no_stall=1"])
    runs.append(["+prefix=cases/saturate"])
    for reset_at in (500, 3000, 12345):
        runs.append(["+prefix=cases/clean7", "+valid=90", "+ready=60", f"+reset_at={reset_at}"])
        runs.append(["+prefix=cases/random3", "+valid=100", "+ready=50", f"+reset_at={reset_at}"])
    runs.append(["+prefix=cases/full", "+reset_at=700"])
    return runs


# FLASH WRITER
FLASH_RTL = ["sync_cells.sv", "flash_pkg.sv", "host_kinds_pkg.sv", "host_counter.sv", "host_async_fifo.sv",
             "host_readout_gate.sv", "host_core_agent.sv", "host_bridge.sv", "host_command.sv", "host_port.sv",
             "flash_spi.sv", "flash_writer.sv"]
FLASH_SOURCES = ["flash/spi_flash.sv", "flash/tb_flash.sv"]


# MAP SWEEPS
MAP_SWEEPS = ["times", "swap", "swap_pair", "window_old", "window_new"]


# READ BUFFER
# Every pattern but single words against a random read_ready must reach the room limit.
READ_BUFFER_READY = [["+ready=100"], ["+ready=random"], ["+ready=50", "+stalls"], ["+ready=random", "+stalls"]]


def read_buffer_runs():
    runs = []
    for seed in (1, 2, 3):
        for writes in ("burst", "single", "fill", "mixed"):
            for ready in READ_BUFFER_READY:
                full = ready != ["+ready=100"] and not (writes == "single" and ready == ["+ready=random"])
                runs.append([f"+seed={seed}", f"+writes={writes}"] + ready + (["+expect_full"] if full else []))
    for seed in (4, 5):
        runs.append([f"+seed={seed}", "+writes=mixed", "+ready=random", "+stalls", "+resets=40", "+expect_full"])
    return runs


# READOUT FIFO
# The full-size runs take the FIFO's parameters from the host port, so the bench follows any
# change there. A host port without them fails the bench.
def readout_fifo_bench():
    text = (ROOT / "rtl" / "host_port.sv").read_text()
    found = {name: re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
             for name in ("READOUT_DEPTH_LOG2", "READOUT_BURST")}
    bench = Bench("host_fifo", "tb_async_fifo", ["sync_cells.sv", "host_async_fifo.sv"], ["host/tb_async_fifo.sv"],
                  fifo_runs(60))
    if all(found.values()):
        bench.flags = [f"-GDEPTH_LOG2={found['READOUT_DEPTH_LOG2'].group(1)}",
                       f"-GBURST={found['READOUT_BURST'].group(1)}"]
    else:
        bench.problem = "READOUT_DEPTH_LOG2 or READOUT_BURST not found in rtl/host_port.sv"
    return bench


FIFO_PERIODS = [(10000, 10000), (10000, 10370), (11111, 10000), (10000, 11111), (8000, 10000),
                (10000, 27000), (27000, 10000), (4000, 13000)]


def fifo_runs(bursts):
    runs = []
    for index, (write_period, read_period) in enumerate(FIFO_PERIODS):
        for source in ("", "+random"):
            ready = (100, 70, 35)[(index + len(source)) % 3]
            runs.append([f"+write_period={write_period}", f"+read_period={read_period}", f"+ready={ready}",
                         f"+bursts={bursts}", f"+seed={index + 1}", f"+verilator+seed+{index + 1}"]
                        + ([source] if source else []))
    return runs


BENCHES = [
    Bench("rx", "tb",
          ["tp_pkg.sv", "sync_cells.sv", "rx_fifo_ram.sv", "rx_lane_fifo.sv", "trace_rx.sv", "trace_decoder.sv"],
          ["rx/tb_rx.sv"], RX_RUNS, flags=["-O2"]),
    Bench("host", "tb_host_port",
          ["sync_cells.sv", "flash_pkg.sv", "host_kinds_pkg.sv", "host_counter.sv", "host_async_fifo.sv", "host_readout_gate.sv",
           "host_core_agent.sv", "host_bridge.sv", "host_command.sv", "host_port.sv"],
          ["host/tb_host_port.sv"], [[]]),
    Bench("host_fifo_small", "tb_async_fifo", ["sync_cells.sv", "host_async_fifo.sv"], ["host/tb_async_fifo.sv"],
          fifo_runs(4000), flags=["-GDEPTH_LOG2=5", "-GBURST=8"]),
    readout_fifo_bench(),
    Bench("lane", "tb_lane",
          ["tp_pkg.sv", "lane_counter.sv", "lane_queue.sv", "lane_position_queue.sv", "lane.sv"],
          ["lane/tb_lane.sv"], lane_runs(),
          prepare=[["python3", str(TESTS / "lane" / "lane_ref.py"), kind, str(seed), f"cases/{name}", str(LANE_HART)]
                   for kind, seed, name in LANE_CASES]),
    Bench("maps", "map_unit_tb",
          ["tp_pkg.sv", "map_pkg.sv", "map_coverage_bank.sv", "map_lastvalue_bank.sv", "map_bank_group.sv",
           "map_unit.sv"],
          ["maps/map_unit_tb.sv"], [[], ["+fast"], ["+ready=20"]] + [[f"+sweep={name}"] for name in MAP_SWEEPS],
          flags=["-O2"]),
    Bench("capture", "tb_capture",
          ["tp_pkg.sv", "capture_counter.sv", "capture_match.sv", "capture.sv"],
          ["capture/tb_capture.sv"], [[]], flags=["-Wno-WIDTH"]),
    Bench("capture_system", "tb_system",
          ["tp_pkg.sv", "sync_cells.sv", "capture_counter.sv", "capture_match.sv", "capture.sv",
           "sdram_capture_fifo.sv", "sdram_handshake.sv", "sdram_event_counter.sv", "sdram_read_buffer.sv",
           "sdram_ctrl.sv"],
          ["capture/sdram_model.sv", "capture/tb_system.sv"], [[]], flags=["-Wno-WIDTH"]),
    Bench("capture_age", "tb_age",
          ["tp_pkg.sv", "sync_cells.sv", "capture_counter.sv", "capture_match.sv", "capture.sv",
           "sdram_capture_fifo.sv", "sdram_handshake.sv", "sdram_event_counter.sv", "sdram_read_buffer.sv",
           "sdram_ctrl.sv"],
          ["capture/sdram_model.sv", "capture/tb_age.sv"],
          [["+test=rows"]] + [["+test=mixed", f"+seed={seed}"] for seed in (1, 2, 3)], flags=["-Wno-WIDTH"]),
    Bench("capture_flush", "tb_flush",
          ["tp_pkg.sv", "sync_cells.sv", "capture_counter.sv", "capture_match.sv", "capture.sv",
           "sdram_capture_fifo.sv", "sdram_handshake.sv", "sdram_event_counter.sv", "sdram_read_buffer.sv",
           "sdram_ctrl.sv"],
          ["capture/sdram_model.sv", "capture/tb_flush.sv"],
          [[f"+seed={seed}", f"+verilator+seed+{seed}"] for seed in range(1, 9)], flags=["-Wno-WIDTH"]),
    Bench("read_buffer", "tb_read_buffer", ["sdram_read_buffer.sv"], ["sdram/tb_read_buffer.sv"],
          read_buffer_runs()),
    Bench("flash", "tb_flash",
          FLASH_RTL, FLASH_SOURCES, [[]]),
    Bench("flash_half_period_1", "tb_flash",
          FLASH_RTL, FLASH_SOURCES, [[]], flags=["-GHALF_PERIOD=1"]),

    # Unknown outputs after reset are only visible in a four-state simulator.
    Bench("rx_four_state", "tb_x",
          ["tp_pkg.sv", "sync_cells.sv", "rx_fifo_ram.sv", "rx_lane_fifo.sv", "trace_rx.sv", "trace_decoder.sv"],
          ["rx/tb_x.sv"], [[]], icarus=True),
    Bench("host_four_state", "tb_four_state",
          ["flash_pkg.sv", "host_kinds_pkg.sv", "sync_cells.sv", "host_counter.sv", "host_async_fifo.sv", "host_readout_gate.sv",
           "host_core_agent.sv", "host_bridge.sv", "host_command.sv", "host_port.sv"],
          ["host/tb_four_state.sv"], [[]], icarus=True),
    Bench("capture_four_state", "ivl_smoke",
          ["tp_pkg.sv", "sync_cells.sv", "capture_counter.sv", "capture_match.sv", "capture.sv",
           "sdram_capture_fifo.sv", "sdram_handshake.sv", "sdram_event_counter.sv", "sdram_read_buffer.sv",
           "sdram_ctrl.sv"],
          ["capture/ivl_smoke.sv"], [[]], icarus=True),
]


# JOB SLOTS
class Slots:
    def __init__(self, count):
        self.semaphore = threading.Semaphore(count)

    def execute(self, command, cwd, timeout, log):
        with self.semaphore:
            start = time.monotonic()
            try:
                process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                           text=True, errors="replace", start_new_session=True)
            except OSError as error:
                output, code = f"cannot start {command[0]}: {error}\n", "missing"
            else:
                try:
                    output, _ = process.communicate(timeout=timeout)
                    code = process.returncode
                except subprocess.TimeoutExpired:
                    # The build runs make and the compiler below it, so the whole group is killed.
                    os.killpg(process.pid, signal.SIGKILL)
                    output, _ = process.communicate()
                    output += f"\ntimed out after {timeout} s\n"
                    code = "timeout"
            elapsed = time.monotonic() - start
        log.write_text(" ".join(command) + "\n" + output)
        return code, output, elapsed


def first_problem(output):
    match = BAD_LINE.search(output)
    if match:
        line_start = output.rfind("\n", 0, match.start()) + 1
        return output[line_start:output.find("\n", match.start())].strip()
    lines = [line for line in output.splitlines() if line.strip()]
    return lines[-1] if lines else "no output"


def verdict(code, output):
    if code != 0:
        return f"exit {code}: {first_problem(output)}"
    if BAD_LINE.search(output):
        return first_problem(output)
    if not PASS_LINE.search(output):
        return "no PASS line: " + first_problem(output)
    return None


def run_bench(bench, slots, jobs):
    folder = BUILD / bench.name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "logs").mkdir(parents=True)
    if bench.prepare:
        (folder / "cases").mkdir()
    report = {"name": bench.name, "failures": [], "build": 0.0, "cpu": 0.0, "longest": 0.0, "runs": len(bench.runs)}
    start = time.monotonic()
    if bench.problem:
        report["failures"].append(f"build: {bench.problem}")
        report["wall"] = time.monotonic() - start
        return report

    # BUILD
    sources = [str(ROOT / "rtl" / name) for name in bench.rtl] + [str(TESTS / name) for name in bench.sources]
    if bench.icarus:
        image = folder / "tb.vvp"
        command = ["iverilog", "-g2012", f"-I{ROOT / 'rtl'}", "-s", bench.top, "-o", str(image)] + sources
    else:
        image = folder / "obj" / "tb"
        command = VERILATOR + bench.flags + [f"-I{ROOT / 'rtl'}", "--top-module", bench.top, "-Mdir", "obj",
                                             "-o", "tb"] + sources
    code, output, report["build"] = slots.execute(command, folder, BUILD_TIMEOUT, folder / "logs" / "build.log")
    if code != 0 or not image.exists():
        report["failures"].append(f"build: exit {code}: {first_problem(output)}")
        report["wall"] = time.monotonic() - start
        return report

    # STIMULUS
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: slots.execute(item[1], folder, RUN_TIMEOUT,
                                                           folder / "logs" / f"prepare{item[0]}.log"),
                                enumerate(bench.prepare)))
    for (code, output, _), command in zip(results, bench.prepare):
        if code != 0:
            report["failures"].append(f"{' '.join(command[2:])}: exit {code}: {first_problem(output)}")
    if report["failures"]:
        report["wall"] = time.monotonic() - start
        return report

    # RUNS
    def simulate(item):
        index, arguments = item
        if arguments[:1] == ["python3"]:
            command = arguments
        elif bench.icarus:
            command = ["vvp", "-n", str(image)] + arguments
        else:
            command = [str(image)] + arguments
        return slots.execute(command, folder, RUN_TIMEOUT, folder / "logs" / f"run{index:03d}.log")

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(simulate, enumerate(bench.runs)))
    for index, ((code, output, elapsed), arguments) in enumerate(zip(results, bench.runs)):
        report["cpu"] += elapsed
        report["longest"] = max(report["longest"], elapsed)
        problem = verdict(code, output)
        if problem:
            label = Path(arguments[1]).name if arguments[:1] == ["python3"] else " ".join(arguments) or "default"
            report["failures"].append(f"run{index:03d} {label}: {problem}")
    report["wall"] = time.monotonic() - start
    return report


def main():
    parser = argparse.ArgumentParser(description="Build and run the unit testbenches.")
    parser.add_argument("--list", action="store_true", help="list the benches and exit")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("names", nargs="*", metavar="NAMES")
    options = parser.parse_args()

    known = {bench.name: bench for bench in BENCHES}
    if options.list:
        for bench in BENCHES:
            print(f"{bench.name:20} {len(bench.runs)} runs")
        return 0
    unknown = [name for name in options.names if name not in known]
    if unknown:
        parser.error("unknown bench " + ", ".join(unknown))
    selected = [known[name] for name in options.names] or BENCHES

    slots = Slots(max(1, options.jobs))
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=len(selected)) as pool:
        reports = list(pool.map(lambda bench: run_bench(bench, slots, max(1, options.jobs)), selected))

    passed = failed = 0
    for report in reports:
        timing = (f"build {report['build']:.1f} s, {report['runs']} runs {report['cpu']:.1f} s, "
                  f"longest {report['longest']:.1f} s, wall {report['wall']:.1f} s")
        if report["failures"]:
            failed += 1
            print(f"FAIL {report['name']} ({timing})")
            for failure in report["failures"][:10]:
                print(f"  {failure}")
            if len(report["failures"]) > 10:
                print(f"  and {len(report['failures']) - 10} more")
        else:
            passed += 1
            print(f"PASS {report['name']} ({timing})")
    print(f"total wall {time.monotonic() - start:.1f} s, logs in {BUILD.relative_to(ROOT)}/<bench>/logs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
