"""Router1's queue is read at fixed times from nextpnr logs, and a log without router1 fails."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import router_queue  # noqa: E402

HEAD = """Info: Routing..
Info: Setting up routing queue.
Info: Routing 1000 arcs.
Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
"""


def progress(count, remaining, seconds):
    return f"Info: {count:10d} | {0:8d} {count:10d} | {0:4d} {0:5d} | {remaining:9d}| {1.0:10.2f} {seconds:10.2f}|\n"


def write(tmp_path, name, text):
    folder = tmp_path / name
    folder.mkdir()
    (folder / "nextpnr.log").write_text(text)
    return folder / "nextpnr.log"


def test_routed_log_gives_the_queue_at_each_time(tmp_path):
    log = write(tmp_path, "seed1", HEAD + progress(100, 900, 30) + progress(200, 500, 400)
                + progress(300, 0, 700) + "Info: Routing complete.\nInfo: Router1 time 700.50s\n")
    arcs, samples, finished = router_queue.read_log(log)
    assert arcs == 1000 and finished == 700.5
    assert router_queue.queue_at(samples, 60) == 900
    assert router_queue.queue_at(samples, 600) == 500
    assert router_queue.queue_at(samples, 900) is None
    row = router_queue.table([log]).splitlines()[2]
    assert row.startswith("| seed1 | 1,000 | 900 | 900 | 500 |  |") and row.endswith("| 11.7 min |")


def test_stopped_log_is_reported_as_not_routed(tmp_path):
    log = write(tmp_path, "seed4", HEAD + progress(100, 990, 30) + progress(200, 870, 1300))
    row = router_queue.table([log]).splitlines()[2]
    assert "stopped" in row
    assert row.endswith("| not routed, 870 queued at 21.7 min |")


def test_log_without_router1_fails(tmp_path):
    log = write(tmp_path, "seed2", "Info: Placing..\nInfo: Running simulated annealing placer\n")
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "router_queue.py"), str(log)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no router1 run found" in result.stderr


def test_log_with_an_unparsed_progress_table_fails(tmp_path):
    log = write(tmp_path, "seed3", HEAD + "Info:   garbled progress line\n")
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "router_queue.py"), str(log)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no progress line" in result.stderr
