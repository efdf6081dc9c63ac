"""The last-value block RAM sites: the plan, the name match and the netlist check."""

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

RAM_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
               58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
               109, 111, 114, 116, 118, 120]
RAM_SITES = [(x, y) for y in (22, 46, 70, 82) for x in RAM_COLUMNS]


@pytest.fixture
def sites():
    spec = importlib.util.spec_from_file_location("map_sites", ROOT / "flow" / "map_sites.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def ram_names(prefix="maps."):
    return [f"{prefix}g_group[{g}].group.g_bank[{b}].lastvalue_bank.memory.0.{r}"
            for g in range(4) for b in range(4) for r in range(4)]


def test_each_bank_takes_one_group_of_adjacent_sites(sites):
    bels = sites.plan(RAM_SITES)
    assert len(set(bels.values())) == 64
    for bank in range(16):
        x0, y0, x1, y1 = sites.bank_box(bels, bank)
        assert y0 == y1 == (70 if bank < 8 else 82)
        assert x1 - x0 == 6
        inside = [(x, y) for x, y in RAM_SITES if x0 <= x <= x1 and y0 <= y <= y1]
        assert len(inside) == 4
    assert bels[0, 0] == "X22/Y70/EBR0" and bels[15, 3] == "X93/Y82/EBR3"


def test_boxes_do_not_overlap(sites):
    bels = sites.plan(RAM_SITES)
    boxes = [sites.bank_box(bels, bank) for bank in range(16)]
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            assert a[1] != b[1] or a[2] < b[0] or b[2] < a[0]


def test_row_without_room_is_refused(sites):
    short = [(x, y) for x, y in RAM_SITES if not (y == 82 and x > 60)]
    with pytest.raises(RuntimeError, match="Y82"):
        sites.plan(short)


def test_names_map_to_bank_and_ram(sites):
    cells = [(name, "DP16KD") for name in ram_names()] + [("maps.g_group[0].group.g_bank[0].coverage_bank.x",
                                                           "DP16KD")]
    found = sites.bank_rams(cells)
    assert found[5, 2] == "maps.g_group[1].group.g_bank[1].lastvalue_bank.memory.0.2"
    assert len(found) == 64


def test_missing_ram_is_refused(sites):
    cells = [(name, "DP16KD") for name in ram_names()[:-1]]
    with pytest.raises(RuntimeError, match="63 last-value block RAMs"):
        sites.bank_rams(cells)


def test_renamed_rams_are_refused(sites):
    cells = [(name.replace("memory.0.", "entries.g_ram."), "DP16KD") for name in ram_names()]
    with pytest.raises(RuntimeError, match="0 last-value block RAMs"):
        sites.bank_rams(cells)


def netlist(names):
    cells = {name: {"type": "DP16KD", "connections": {}} for name in names}
    return {"modules": {"tp_top": {"attributes": {"top": "1"}, "cells": cells}}}


def test_netlist_check_passes_and_fails(tmp_path):
    good = tmp_path / "good.json"
    good.write_text(json.dumps(netlist(ram_names())))
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps(netlist(ram_names()[1:])))
    script = str(ROOT / "flow" / "map_sites.py")
    assert subprocess.run([sys.executable, script, str(good)], capture_output=True).returncode == 0
    result = subprocess.run([sys.executable, script, str(bad)], capture_output=True, text=True)
    assert result.returncode != 0 and "63 last-value block RAMs" in result.stderr
    missing = subprocess.run([sys.executable, script, str(tmp_path / "absent.json")], capture_output=True)
    assert missing.returncode != 0
