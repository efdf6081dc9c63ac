"""The reset fan-out count follows the synchronizer through inverters and buffers and fails without it."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "tools"


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "reset_fanout.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def rows(output):
    table = {}
    for line in output.splitlines():
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if line.startswith("|") and len(cells) == 3 and cells[1][:1].isdigit():
            table[cells[0]] = (int(cells[1].replace(",", "")), int(cells[2].replace(",", "")))
    return table


def test_counts_per_unit_through_inverter_and_buffer():
    result = run(CASES / "reset_fanout_good.json")
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    # The inverter feeds maps and both lanes, the buffer behind it a second maps flop, the
    # synchronizer's own output the capture flop with an inverted LSR. The flop behind the LUT
    # that mixes in another signal is counted apart, and the unreset one not at all.
    assert table["maps"] == (2, 0)
    assert table["capture"] == (1, 1)
    assert table["g_lane[0].lane"] == (1, 0)
    assert table["g_lane[1].lane"] == (1, 0)
    assert table["total"] == (5, 1)


def test_units_from_sources(tmp_path):
    (tmp_path / "tp_top.sv").write_text(
        "module tp_top;\n  map_unit maps (.a(a));\n  capture capture (.a(a));\n"
        "  for (genvar i = 0; i < 2; i++) begin : g_lane\n    lane #(.HART(i)) lane (.a(a));\n  end\nendmodule\n")
    (tmp_path / "map_unit.sv").write_text("module map_unit;\n  map_bank_group group (.a(a));\nendmodule\n")
    for name in ("map_bank_group", "capture", "lane"):
        (tmp_path / f"{name}.sv").write_text(f"module {name};\nendmodule\n")
    result = run(CASES / "reset_fanout_good.json", "--rtl", tmp_path)
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    assert table["maps"] == (2, 0)
    assert table["g_lane[0].lane"] == (1, 0)
    assert table["total"] == (5, 1)


def test_missing_synchronizer_fails():
    result = run(CASES / "reset_fanout_renamed.json")
    assert result.returncode != 0
    assert "core reset synchronizer is not in the netlist" in result.stderr


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "cut.json"
    path.write_text((CASES / "reset_fanout_good.json").read_text()[:200])
    result = run(path)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
