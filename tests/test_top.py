import os
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tb"))
import run as testbench  # noqa: E402

CI_CASES = [
    "bank_conflict",
    "basic",
    "cex_back_to_back_same_word",
    "cex_double_sync",
    "cex_full_queue",
    "cex_lost_data",
    "cex_lost_run",
    "cex_owed_after_run",
    "cex_stop_without_reset",
    "coverage_swap_mid_traffic",
    "drifting_ports",
    "encoder_overflow",
    "overload_loss",
    "protocol_errors",
    "region_change_mid_traffic",
    "reset_core",
    "reset_host",
    "reset_sdram",
    "reset_trace_a",
    "restart_immediate_syncs",
    "same_word_back_to_back",
    "stop_mid_packet",
    "timestamp_near_40bit",
    "worst_mix_full_rate",
]

# Full-length runs, outside CI: TB_FULL=1 python3 -m pytest tests/test_top.py
FULL_CASES = []
FULL_TIMEOUT = 6 * 3600
full = pytest.mark.skipif(os.environ.get("TB_FULL") != "1", reason="full-length set needs TB_FULL=1")


def check(step, *arguments, **keywords):
    try:
        return step(*arguments, **keywords)
    except testbench.StepError as error:
        failure = str(error)
    pytest.fail(failure, pytrace=False)


# The cases are independent simulations of one shared build, so they run side by side and each
# test reports its own case's result.
@pytest.fixture(scope="session")
def case_failures():
    def attempt(case):
        try:
            testbench.run_case(case)
        except testbench.StepError as error:
            return str(error)
        return None

    first = attempt(CI_CASES[0])           # builds the simulation once
    workers = max(1, min(12, (os.cpu_count() or 2) - 2))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = dict(zip(CI_CASES[1:], pool.map(attempt, CI_CASES[1:])))
    results[CI_CASES[0]] = first
    return results


@pytest.mark.parametrize("case", CI_CASES)
def test_case(case, case_failures):
    if case_failures[case]:
        pytest.fail(case_failures[case], pytrace=False)


@full
@pytest.mark.parametrize("case", FULL_CASES)
def test_full_case(case):
    check(testbench.run_case, case, timeout=FULL_TIMEOUT)


@full
def test_line_coverage():
    check(testbench.coverage_report, CI_CASES + FULL_CASES, minimum=90.0)


# TESTBENCH COMPONENTS AGAINST SCRIPTED AND PLANTED FAULTS
@pytest.mark.parametrize("name", ["sdram", "pll", "trace"])
def test_component_checks(name):
    check(testbench.run_selftest, name)


@pytest.mark.parametrize("fault", ["none", *testbench.HOST_FAULTS])
def test_bridge_checks(fault):
    check(testbench.run_host_selftest, fault)


# Icarus lacks the named assignment patterns of the RTL, so the run reads the
# yosys-elaborated design; python3 tb/run.py icarus tries the RTL itself.
def test_four_state_smoke():
    check(testbench.icarus_smoke, elaborated=True)
