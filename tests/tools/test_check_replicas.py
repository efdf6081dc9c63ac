"""The replica check passes a netlist with every copy on its own flip-flops and fails a merged one."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))

from check_replicas import replicas  # noqa: E402


def netlist(merge_with_first=(), missing=(), constant_bit=False):
    cells, netnames, next_bit = {}, {}, 10
    for names in replicas().values():
        first_bits = None
        for name in names:
            if name in missing:
                continue
            if name in merge_with_first and first_bits is not None:
                netnames[name] = {"bits": first_bits}
                continue
            bits = list(range(next_bit, next_bit + 3))
            next_bit += 3
            for bit in bits:
                cells[f"ff{bit}"] = {"type": "TRELLIS_FF", "connections": {"Q": [bit]}}
            if constant_bit:
                bits = bits + ["0"]
            netnames[name] = {"bits": bits}
            first_bits = first_bits or bits
    return {"modules": {"tp_top": {"cells": cells, "netnames": netnames}}}


def test_separate_copies_pass(run_on_json):
    result = run_on_json("check_replicas.py", netlist(constant_bit=True))
    assert result.returncode == 0, result.stdout
    assert "none merged" in result.stdout


def test_merged_node_register_fails(run_on_json):
    result = run_on_json("check_replicas.py", netlist(merge_with_first={"maps.g_group[2].group.node_payload"}))
    assert result.returncode == 1
    assert "g_group[2].group.node_payload: shares its flip-flops" in result.stdout


def test_merged_bank_payload_fails(run_on_json):
    name = "maps.g_group[3].group.g_bank[1].lastvalue_bank.p_data"
    result = run_on_json("check_replicas.py", netlist(merge_with_first={name}))
    assert result.returncode == 1


def test_decode_address_merged_with_a_pick_copy_fails(run_on_json):
    result = run_on_json("check_replicas.py", netlist(merge_with_first={"registers.read_address"}))
    assert result.returncode == 1
    assert "registers.read_address: shares its flip-flops" in result.stdout


def test_arbiter_grant_merged_with_lane_ready_fails(run_on_json):
    result = run_on_json("check_replicas.py", netlist(merge_with_first={"maps.granted"}))
    assert result.returncode == 1
    assert "maps.granted: shares its flip-flops with maps.lane_ready" in result.stdout


def test_missing_copy_fails(run_on_json):
    name = "maps.g_group[1].group.g_bank[0].coverage_bank.port_b_address"
    result = run_on_json("check_replicas.py", netlist(missing={name}))
    assert result.returncode == 1
    assert "not in the netlist" in result.stdout


def test_unreadable_netlist_fails(run_on_json):
    assert run_on_json("check_replicas.py", "[").returncode != 0
