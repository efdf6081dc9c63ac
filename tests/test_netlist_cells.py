import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
import run as testbench  # noqa: E402

BUILD = ROOT / "build" / "netlist_cells"
DESIGN = ["rtl/rx_fifo_ram.sv", "tests/gate/gate_memories.sv"]
BENCH = "tests/gate/tb_gate_memories.sv"


def cell_directory():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    return Path(datdir.stdout.strip()) / "ecp5"


@pytest.fixture(scope="module")
def netlist():
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / "gate_memories_netlist.v"
    script = (f"read_slang {' '.join(DESIGN)} --top gate_memories; synth_ecp5 -nowidelut -top gate_memories; "
              f"rename gate_memories gate_memories_netlist; write_verilog -noattr {path}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    return path


def simulate(netlist, name, library):
    folder = BUILD / name
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
               "1ps/1ps", f"-I{cell_directory()}", "--top-module", "tb_gate_memories", "-Mdir", folder, "-o", "sim",
               *library, *DESIGN, netlist, BENCH]
    build = subprocess.run([str(c) for c in command], cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    run = subprocess.run([folder / "sim", "+seed=3"], cwd=ROOT, capture_output=True, text=True, timeout=300)
    return run.stdout + run.stderr


# The netlist must hold the three DP16KD settings that the probe uses, or the check covers less
# than it claims.
def test_netlist_holds_the_probe_block_ram_settings(netlist):
    text = netlist.read_text()
    for setting in ("DATA_WIDTH_A(32'd1)", "DATA_WIDTH_A(32'd18)", "DATA_WIDTH_A(32'd36)",
                    'WRITEMODE_A("READBEFOREWRITE")', 'WRITEMODE_B("NORMAL")'):
        assert setting in text, setting


def test_block_ram_model_matches_rtl(netlist):
    library = [testbench.netlist_cell_library(cell_directory()), ROOT / "tb" / "netlist_cells.sv"]
    output = simulate(netlist, "model", library)
    assert "PASS" in output.splitlines() and "ERROR" not in output, output


# With the library's empty DP16KD every read returns zero, which the bench must catch.
def test_empty_black_box_is_caught(netlist):
    output = simulate(netlist, "black_box", [cell_directory() / "cells_sim.v"])
    assert "PASS" not in output.splitlines() and "ERROR fifo" in output, output
