"""The release judges the committed seed at the margin that the README reports, the other seeds at the targets."""

import sys
import time
from pathlib import Path

import pytest

from test_checks import ALL_MET, run, write_run

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import release  # noqa: E402

# The clocks of release 1.2 with 3% to spare
BARS = {"core_clk": 92.7, "sdram_clk_internal": 128.75, "trace_a_clk": 103.0, "trace_b_clk": 103.0,
        "host_clk": 103.0, "osc_clk_25": 25.75}
TARGETS = {"core_clk": 90.0, "sdram_clk_internal": 125.0, "trace_a_clk": 100.0, "trace_b_clk": 100.0,
           "host_clk": 100.0, "osc_clk_25": 25.0}


def frequencies(**clocks):
    result = dict(ALL_MET)
    result.update({f"$glbnet${clock}": value for clock, value in clocks.items()})
    return result


def problems(result):
    return [line for line in result.stdout.splitlines() if line.startswith("pnr_summary:")]


@pytest.fixture
def seed(tmp_path):
    def make(**clocks):
        folder = tmp_path / "seed3"
        write_run(folder, frequencies(**clocks))
        return folder
    return make


def test_core_at_91_meets_the_bare_target(seed):
    result = run("pnr_summary.py", seed(core_clk=91.0))
    assert result.returncode == 0, result.stdout + result.stderr


def test_core_at_91_misses_the_margin(seed):
    result = run("pnr_summary.py", "--margin", "3", seed(core_clk=91.0))
    assert result.returncode == 1, result.stdout + result.stderr
    assert problems(result), result.stdout
    assert all("core_clk" in line for line in problems(result)), problems(result)


def test_every_clock_at_its_bar_meets_the_margin(seed):
    result = run("pnr_summary.py", "--margin", "3", seed(**BARS))
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("clock", BARS)
def test_a_clock_just_below_its_bar_misses_the_margin(seed, clock):
    folder = seed(**{clock: BARS[clock] - 0.01})
    assert BARS[clock] - 0.01 > TARGETS[clock]
    bare = run("pnr_summary.py", folder)
    assert bare.returncode == 0, bare.stdout + bare.stderr
    result = run("pnr_summary.py", "--margin", "3", folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert [line for line in problems(result) if clock in line], result.stdout
    assert not [line for line in problems(result) if clock not in line], problems(result)


def test_a_missing_clock_still_fails_with_a_margin(tmp_path):
    clocks = frequencies(core_clk=95.0)
    del clocks["$glbnet$host_clk"]
    write_run(tmp_path / "seed3", clocks)
    result = run("pnr_summary.py", "--margin", "3", tmp_path / "seed3")
    assert result.returncode == 1, result.stdout + result.stderr
    assert any("host_clk missing" in line for line in problems(result)), result.stdout


def test_release_margin_is_the_reported_bar():
    assert release.RELEASE_MARGIN_PERCENT == 3.0


def test_release_rejects_a_committed_seed_below_the_bar(seed):
    folder = seed(core_clk=91.0)
    assert not release.summary_ok(sys.executable, folder, release.RELEASE_MARGIN_PERCENT)
    assert release.summary_ok(sys.executable, folder, 0)


def test_release_accepts_a_committed_seed_at_the_bar(seed):
    assert release.summary_ok(sys.executable, seed(core_clk=92.7), release.RELEASE_MARGIN_PERCENT)


# A step that runs past its limit takes its children with it, as a simulation under pytest
def test_step_limit_ends_the_children(tmp_path, monkeypatch):
    monkeypatch.setattr(release, "OUT", tmp_path)
    marker = tmp_path / "child.pid"
    name, code, _ = release.run("slow", ["sh", "-c", f"sleep 60 & echo $! > {marker}; wait"], timeout=2)
    assert (name, code) == ("slow", "timeout")
    child = int(marker.read_text())
    time.sleep(0.2)
    state = Path(f"/proc/{child}/stat")
    assert not state.exists() or state.read_text().split()[2] == "Z"


def test_step_returns_its_exit_code(tmp_path, monkeypatch):
    monkeypatch.setattr(release, "OUT", tmp_path)
    assert release.run("quick", ["sh", "-c", "exit 3"], timeout=10)[:2] == ("quick", 3)
