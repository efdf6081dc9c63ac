"""The flow's own checks pass on good logs and reports and fail on bad ones."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "tools"


def run(tool, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "tools" / tool), *map(str, arguments)],
                          capture_output=True, text=True)


def test_synth_check_accepts_a_clean_log():
    result = run("check_synth.py", CASES / "yosys_clean.log")
    assert result.returncode == 0, result.stdout
    assert "10 LUT4" in result.stdout


def test_synth_check_rejects_a_latch():
    result = run("check_synth.py", CASES / "yosys_latch.log")
    assert result.returncode == 1
    assert "latch inferred" in result.stdout


def test_synth_check_rejects_a_missing_log(tmp_path):
    assert run("check_synth.py", tmp_path / "absent.log").returncode != 0


def test_pack_check_accepts_placed_ports():
    result = run("check_pack.py", CASES / "pack_ok.log", CASES / "two_pins.lpf")
    assert result.returncode == 0, result.stdout


def test_pack_check_rejects_an_unconstrained_port():
    result = run("check_pack.py", CASES / "pack_unplaced.log", CASES / "two_pins.lpf")
    assert result.returncode == 1
    assert "unconstrained" in result.stdout


def test_pack_check_rejects_a_port_without_standard(tmp_path):
    lpf = tmp_path / "missing.lpf"
    lpf.write_text((CASES / "two_pins.lpf").read_text().replace(
        'IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;\n', ""))
    result = run("check_pack.py", CASES / "pack_ok.log", lpf)
    assert result.returncode == 1
    assert "without an I/O standard" in result.stdout


def routed_design(buffered=True, routing="X114/Y94/R_HPBX0600;a;1;X123/Y94/G_HPBX0600;b;1;X124/Y94/CLKFB;c;1"):
    cells = {"host_pll": {"type": "EHXPLLL", "attributes": {"NEXTPNR_BEL": "X124/Y94/EHXPLL_LR"},
                          "connections": {"CLKOP": [4], "CLKFB": [5 if buffered else 4]}},
             "host_clock_buffer": {"type": "DCCA", "attributes": {},
                                   "connections": {"CLKI": [4], "CLKO": [5]}}}
    nets = {"host_pll_clock": {"bits": [4], "attributes": {"ROUTING": "X124/Y94/CLKOP;d;1"}},
            "host_clk": {"bits": [5], "attributes": {"ROUTING": routing}}}
    return {"modules": {"tp_top": {"cells": cells, "netnames": nets}}}


def write_run(folder, frequencies, log_extra="", design=None):
    folder.mkdir()
    (folder / "routed.json").write_text(json.dumps(design or routed_design()))
    report = {"fmax": {name: {"achieved": achieved, "constraint": 100.0}
                       for name, achieved in frequencies.items()},
              "utilization": {"TRELLIS_COMB": {"used": 10, "available": 83640}},
              "critical_paths": []}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / "nextpnr.log").write_text("Info: Routing complete.\n" + log_extra)


ALL_MET = {"$glbnet$core_clk": 95.0, "$glbnet$sdram_clk_internal": 130.0, "$glbnet$trace_a_clk": 120.0,
           "$glbnet$trace_b_clk": 120.0, "$glbnet$host_clk": 110.0, "$glbnet$osc_clk_25": 200.0}


def test_pnr_summary_accepts_met_clocks(tmp_path):
    write_run(tmp_path / "seed1", ALL_MET)
    result = run("pnr_summary.py", tmp_path / "seed1")
    assert result.returncode == 0, result.stdout


def test_pnr_summary_rejects_a_missed_clock(tmp_path):
    write_run(tmp_path / "seed1", {**ALL_MET, "$glbnet$core_clk": 89.9})
    result = run("pnr_summary.py", tmp_path / "seed1")
    assert result.returncode == 1
    assert "core_clk 89.90 MHz" in result.stdout


def test_pnr_summary_rejects_a_missing_clock(tmp_path):
    frequencies = dict(ALL_MET)
    del frequencies["$glbnet$host_clk"]
    write_run(tmp_path / "seed1", frequencies)
    result = run("pnr_summary.py", tmp_path / "seed1")
    assert result.returncode == 1
    assert "host_clk missing" in result.stdout


def test_pnr_summary_rejects_a_hold_violation(tmp_path):
    write_run(tmp_path / "seed1", ALL_MET, "Info: 3 Hold/min time violations (showing 10 worst paths):\n")
    result = run("pnr_summary.py", tmp_path / "seed1")
    assert result.returncode == 1
    assert "hold" in result.stdout


def test_pnr_summary_rejects_pll_feedback_ahead_of_the_buffer(tmp_path):
    write_run(tmp_path / "seed1", ALL_MET, design=routed_design(buffered=False))
    result = run("pnr_summary.py", tmp_path / "seed1")
    assert result.returncode == 1
    assert "not taken behind a clock buffer" in result.stdout


def test_pnr_summary_rejects_pll_feedback_on_general_routing(tmp_path):
    write_run(tmp_path / "seed1", ALL_MET, design=routed_design(routing="X124/Y93/E1_H02;a;1;X124/Y94/CLKFB;b;1"))
    result = run("pnr_summary.py", tmp_path / "seed1")
    assert result.returncode == 1
    assert "from the primary network" in result.stdout


def test_pnr_summary_rejects_a_missing_routed_design(tmp_path):
    write_run(tmp_path / "seed1", ALL_MET)
    (tmp_path / "seed1" / "routed.json").unlink()
    result = run("pnr_summary.py", tmp_path / "seed1")
    assert result.returncode == 1
    assert "no routed.json" in result.stdout


def test_pack_check_rejects_a_mixed_bank(tmp_path):
    lpf = tmp_path / "mixed.lpf"
    lpf.write_text((CASES / "two_pins.lpf").read_text().replace(
        'IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;', 'IOBUF PORT "led[1]" IO_TYPE=LVCMOS18;'))
    result = run("check_pack.py", CASES / "pack_ok.log", lpf)
    assert result.returncode == 1
    assert "bank 4 runs at 3.3 V" in result.stdout


def test_pack_check_rejects_an_unknown_site(tmp_path):
    lpf = tmp_path / "unknown.lpf"
    lpf.write_text((CASES / "two_pins.lpf").read_text().replace('SITE "AA23"', 'SITE "ZZ99"'))
    result = run("check_pack.py", CASES / "pack_ok.log", lpf)
    assert result.returncode == 1
    assert "not a pin of the package" in result.stdout


# LPF CLOCKS AGAINST THE CLOCK PLAN
LPF = ROOT / "flow" / "tp_top.lpf"
PLAN = ROOT / "doc" / "clocks_resets.rst"


def lpf_clock_check(tmp_path, old=None, new=None, plan_old=None, plan_new=None):
    lpf = tmp_path / "clocks.lpf"
    plan = tmp_path / "plan.rst"
    lpf_text = LPF.read_text()
    plan_text = PLAN.read_text()
    if old is not None:
        assert old in lpf_text
        lpf_text = lpf_text.replace(old, new)
    if plan_old is not None:
        assert plan_old in plan_text
        plan_text = plan_text.replace(plan_old, plan_new)
    lpf.write_text(lpf_text)
    plan.write_text(plan_text)
    return run("check_lpf_clocks.py", lpf, "--plan", plan)


def test_lpf_clock_check_accepts_the_committed_constraints(tmp_path):
    result = lpf_clock_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "8 clocks constrained as planned" in result.stdout


def test_lpf_clock_check_accepts_a_period(tmp_path):
    result = lpf_clock_check(tmp_path, 'FREQUENCY NET "core_clk" 90.0 MHZ;', 'PERIOD NET "core_clk" 11.111 NS;')
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("old, new, message", [
    ('FREQUENCY NET "core_clk" 90.0 MHZ;', 'FREQUENCY NET "core_clk" 89.0 MHZ;',
     "core_clk: eased to 89 MHz, the clock plan gives 90 MHz"),
    ('FREQUENCY PORT "trace_a_clk" 100.0 MHZ;', 'PERIOD PORT "trace_a_clk" 10.5 NS;', "trace_a_clk: eased"),
    ('FREQUENCY NET "host_clk" 100.0 MHZ;\n', "", "host_clk: 100 MHz in the clock plan, no constraint in the LPF"),
    ("# CLOCKS\n", '# CLOCKS\nFREQUENCY NET "spare_clk" 50.0 MHZ;\n',
     "spare_clk: constrained in the LPF but not in the clock plan"),
    ('FREQUENCY NET "core_clk" 90.0 MHZ;', "FREQUENCY NET core_clk 90.0 MHZ;",
     "not understood: FREQUENCY NET core_clk"),
], ids=["eased", "eased-period", "missing", "extra", "unparsed"])
def test_lpf_clock_check_rejects_a_bad_constraint(tmp_path, old, new, message):
    result = lpf_clock_check(tmp_path, old, new)
    assert result.returncode == 1
    assert message in result.stdout


def test_lpf_clock_check_rejects_an_unparsed_plan_row(tmp_path):
    result = lpf_clock_check(tmp_path, plan_old="``core_clk``           PLL CLKOP from the oscillator  90 MHz ",
                             plan_new="``core_clk``           PLL CLKOP from the oscillator  fast   ")
    assert result.returncode == 1
    assert "clock table row not understood" in result.stdout


def test_lpf_clock_check_rejects_a_plan_without_clock_table(tmp_path):
    result = lpf_clock_check(tmp_path, plan_old="Clocks\n------\n", plan_new="Clock sources\n-------------\n")
    assert result.returncode == 1
    assert "no section Clocks" in result.stdout + result.stderr


def test_planted_frequency_fault_fails_the_clock_check(tmp_path):
    sys.path.insert(0, str(ROOT / "tools"))
    from mutate import lpf_ease_frequency
    line = 'FREQUENCY PORT "osc_clk_25" 25.0 MHZ;'
    assert lpf_ease_frequency(line) == 'FREQUENCY PORT "osc_clk_25" 22.5 MHZ;'
    assert lpf_ease_frequency('LOCATE COMP "led[0]" SITE "AA23";') is None
    result = lpf_clock_check(tmp_path, line, lpf_ease_frequency(line))
    assert result.returncode == 1
    assert "osc_clk_25: eased to 22.5 MHz" in result.stdout


def test_fault_draw_keeps_to_its_section_and_skips_simulation_code(tmp_path):
    sys.path.insert(0, str(ROOT / "tools"))
    from mutate import candidate_lines
    source = tmp_path / "unit.sv"
    source.write_text("\n".join([
        "  // FIRST PART",
        "  assign a = b && c;",
        "`ifndef SYNTHESIS",
        "  always_ff @(posedge clk) if (a) $error(\"a\");",
        "`endif",
        "  // SECOND PART",
        "  assign d = e || f;",
        "",
    ]))
    assert list(candidate_lines(source, "FIRST PART")) == ["  assign a = b && c;"]
    assert list(candidate_lines(source, "SECOND PART")) == ["  assign d = e || f;"]
    assert list(candidate_lines(source, "THIRD PART")) == []
    assert len(list(candidate_lines(source))) == 2


def test_fault_draw_fails_on_an_empty_section(tmp_path):
    source = tmp_path / "unit.sv"
    source.write_text("  // ONLY PART\n  assign a = b;\n")
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "mutate.py"), "draw", "--seed", "1",
                             "--section", "OTHER PART", str(source)],
                            cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode != 0
    assert "no candidate line" in result.stderr + result.stdout
    assert not (tmp_path / "tests" / "mutations.tsv").exists()


def test_drop_reset_applies_only_inside_a_reset_branch():
    sys.path.insert(0, str(ROOT / "tools"))
    from mutate import mutate
    lines = [
        "  always_ff @(posedge clk or negedge rst_n) begin",
        "    if (!rst_n) begin",
        "      valid <= 1'b0;",
        "      count <= '0;          // cleared",
        "    end else begin",
        "      valid <= take;",
        "      if (take) begin",
        "        count <= count + 4'd1;",
        "      end",
        "    end",
        "  end",
        "  always_ff @(posedge clk or negedge core_rst_n)",
        "    if (!core_rst_n) flag <= 1'b0;",
        "    else             flag <= valid;",
        "  always_ff @(posedge clk) begin",
        "    data <= '0;",
        "  end",
    ]
    assert mutate("drop-reset", lines, 2) == "      "
    assert mutate("drop-reset", lines, 3) == "      "
    for index in (5, 7, 12, 13, 15):
        assert mutate("drop-reset", lines, index) is None, lines[index]


def test_four_state_draw_takes_a_reset_line_of_its_section(tmp_path):
    source = tmp_path / "unit.sv"
    source.write_text("\n".join([
        "  // STATE",
        "  always_ff @(posedge clk or negedge rst_n) begin",
        "    if (!rst_n) begin",
        "      valid <= 1'b0;",
        "    end else begin",
        "      valid <= take;",
        "    end",
        "  end",
        "  // OTHER",
        "  always_ff @(posedge clk or negedge rst_n) begin",
        "    if (!rst_n) begin",
        "      other <= 1'b0;",
        "    end",
        "  end",
        "",
    ]))
    (tmp_path / "tests").mkdir()
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "mutate.py"), "draw", "--seed", "3",
                             "--kind", "four-state", "--section", "STATE", "unit.sv"],
                            cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    rows = (tmp_path / "tests" / "mutations.tsv").read_text().splitlines()
    assert rows[1:] == ["M1\tunit.sv\tdrop-reset\tmutant-four-state\tvalid <= 1'b0;"]
