import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "tools"
TOOL = ROOT / "tools" / "worst_paths.py"

spec = importlib.util.spec_from_file_location("worst_paths", TOOL)
worst_paths = importlib.util.module_from_spec(spec)
spec.loader.exec_module(worst_paths)

# Carry figures as nextpnr gives them for the two halves of a pair
FIGURES = {"K0": {("FCI", "F"): 328, ("FCI", "FCO"): 56, ("LUT", "FCO"): 355},
           "K1": {("FCI", "F"): 293, ("FCI", "FCO"): 0, ("LUT", "FCO"): 355}}


def run_folder(tmp_path, sdf_text=None, log="worst_paths.log"):
    shutil.copy(CASES / "worst_paths_design.json", tmp_path / "routed.json")
    shutil.copy(CASES / log, tmp_path / "nextpnr.log")
    sdf = tmp_path / "routed.sdf"
    sdf.write_text(sdf_text if sdf_text is not None else (CASES / "worst_paths.sdf").read_text())
    return tmp_path, sdf


def analyse(tmp_path, sdf_text=None):
    folder, sdf = run_folder(tmp_path, sdf_text)
    return worst_paths.analyse(str(folder / "routed.json"), str(sdf), 5, FIGURES)


def test_worst_endpoint_of_each_clock(tmp_path):
    results = analyse(tmp_path)
    assert sorted(results) == ["clk_a", "clk_b"]
    first = results["clk_a"]["paths"][0]
    assert first["end"] == "far_data.DI"
    assert first["start"] == "launch_b.Q"
    assert first["total_ns"] == pytest.approx(0.395 + 1.5 + 0.18 + 2.0)
    assert first["levels"] == 1
    assert first["longest_route"] == {"net": "n3", "ns": 2.0, "from": (2, 1), "to": (40, 30)}
    only_b = results["clk_b"]["paths"]
    assert [path["end"] for path in only_b] == ["other_domain.LSR"]
    assert only_b[0]["total_ns"] == pytest.approx(0.395 + 0.8 + 0.287)


def test_endpoints_on_one_net_share_a_row(tmp_path):
    paths = analyse(tmp_path)["clk_a"]["paths"]
    assert [path["end"] for path in paths] == ["far_data.DI", "carry_end.DI"]
    assert paths[0]["endpoints"] == 2


def test_end_pin_keeps_only_those_endpoints(tmp_path):
    folder, sdf = run_folder(tmp_path)
    results = worst_paths.analyse(str(folder / "routed.json"), str(sdf), 5, FIGURES, end_pin="LSR")
    assert sorted(results) == ["clk_b"]
    assert [path["end"] for path in results["clk_b"]["paths"]] == ["other_domain.LSR"]


def test_end_pin_without_endpoints_is_refused(tmp_path):
    folder, sdf = run_folder(tmp_path)
    with pytest.raises(worst_paths.InputError, match="no timed endpoint is a CEB pin"):
        worst_paths.analyse(str(folder / "routed.json"), str(sdf), 5, FIGURES, end_pin="CEB")


def test_upper_carry_half_takes_its_own_figures(tmp_path):
    carry = analyse(tmp_path)["clk_a"]["paths"][1]
    assert carry["total_ns"] == pytest.approx(0.395 + 1.5 + 0.18 + 0.3 + 0.355 + 0.293 + 0.4)
    assert carry["levels"] == 3


def test_cross_domain_path_is_left_out(tmp_path):
    ends = [path["end"] for result in analyse(tmp_path).values() for path in result["paths"]]
    assert "other_domain.DI" not in ends


def test_check_passes_against_the_log(tmp_path):
    results = analyse(tmp_path)
    logged = worst_paths.critical_paths_of_log(str(CASES / "worst_paths.log"))
    assert logged == {"clk_a": {"total_ns": 4.08, "end": "far_data.DI"},
                      "clk_b": {"total_ns": 1.48, "end": "other_domain.LSR"}}
    assert worst_paths.compare(results, logged) == []


def test_check_fails_on_another_endpoint(tmp_path):
    results = analyse(tmp_path)
    logged = {"clk_a": {"total_ns": 4.08, "end": "carry_end.DI"},
              "clk_b": {"total_ns": 1.48, "end": "other_domain.LSR"}}
    assert worst_paths.compare(results, logged) == ["clk_a"]


def test_check_fails_on_another_delay(tmp_path):
    results = analyse(tmp_path)
    logged = {"clk_a": {"total_ns": 4.10, "end": "far_data.DI"},
              "clk_b": {"total_ns": 1.48, "end": "other_domain.LSR"}}
    assert worst_paths.compare(results, logged) == ["clk_a"]


def test_check_fails_on_a_clock_missing_from_the_log(tmp_path):
    results = analyse(tmp_path)
    logged = {"clk_a": {"total_ns": 4.08, "end": "far_data.DI"}}
    assert len(worst_paths.compare(results, logged)) == 1


def test_combinational_loop_is_refused(tmp_path):
    text = (CASES / "worst_paths.sdf").read_text().replace(
        "(INTERCONNECT reset_b/Q", "(INTERCONNECT gate/F gate/A (1:1:1) (1:1:1))\n        (INTERCONNECT reset_b/Q")
    with pytest.raises(worst_paths.InputError, match="combinational loop"):
        analyse(tmp_path, text)


def test_cell_missing_from_the_design_is_refused(tmp_path):
    text = (CASES / "worst_paths.sdf").read_text().replace("(INSTANCE far_enable)", "(INSTANCE elsewhere)")
    with pytest.raises(worst_paths.InputError, match="elsewhere"):
        analyse(tmp_path, text)


def test_truncated_sdf_is_refused(tmp_path):
    text = (CASES / "worst_paths.sdf").read_text()
    with pytest.raises(worst_paths.InputError):
        analyse(tmp_path, text[: len(text) // 2])


def test_upper_carry_figure_unknown_to_both_halves_is_refused(tmp_path):
    text = (CASES / "worst_paths.sdf").read_text().replace("(179:253:328) (179:253:328)", "(179:253:310) (179:253:310)")
    with pytest.raises(worst_paths.InputError, match="neither half"):
        analyse(tmp_path, text)


def test_command_line_checks_against_the_log(tmp_path):
    folder, sdf = run_folder(tmp_path)
    result = subprocess.run([sys.executable, str(TOOL), str(folder), "--sdf", str(sdf), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "far_data.DI" in result.stdout

    (folder / "nextpnr.log").write_text((CASES / "worst_paths.log").read_text().replace("4.08", "3.90"))
    result = subprocess.run([sys.executable, str(TOOL), str(folder), "--sdf", str(sdf), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "MISMATCH" in result.stdout


def test_falling_edge_flip_flop_is_left_out_and_named(tmp_path, capsys):
    text = (CASES / "worst_paths.sdf").read_text()
    marker = "(INSTANCE far_data)"
    head, tail = text.split(marker, 1)
    tail = tail.replace("(SETUPHOLD (posedge DI) (posedge CLK)", "(SETUPHOLD (posedge DI) (negedge CLK)", 1)
    results = analyse(tmp_path, head + marker + tail)
    assert "far_data.DI" not in [path["end"] for path in results["clk_a"]["paths"]]
    printed = capsys.readouterr().out
    assert "1 falling-edge flip-flops are left out" in printed
    assert printed.rstrip().endswith("far_data")


def test_falling_edge_other_than_negedge_is_refused(tmp_path):
    text = (CASES / "worst_paths.sdf").read_text().replace("(posedge CLK)", "(anyedge CLK)", 1)
    with pytest.raises(worst_paths.InputError, match="anyedge timing check is not supported"):
        analyse(tmp_path, text)
