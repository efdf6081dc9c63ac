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


def test_sites_form_groups_of_four_adjacent(sites):
    groups = sites.site_groups(RAM_SITES)
    assert len(groups) == 52
    for group in groups:
        assert len(group) == 4 and len({y for x, y in group}) == 1
        assert group[-1][0] - group[0][0] == 6
    assert groups[0] == [(4, 22), (6, 22), (8, 22), (10, 22)]


def test_a_scattered_bank_moves_to_the_nearest_free_group(sites):
    groups = sites.site_groups(RAM_SITES)
    current = {0: [(4, 70), (40, 70), (87, 70), (120, 70)]}
    free = set(RAM_SITES) - set(current[0])
    chosen = sites.assign({0: (25.0, 70.0)}, groups, free, current)
    assert chosen[0] == [(22, 70), (24, 70), (26, 70), (28, 70)]


def test_no_bank_ends_farther_than_placed(sites):
    groups = sites.site_groups(RAM_SITES)
    centres = {0: (25.0, 70.0), 1: (26.0, 70.0), 2: (100.0, 22.0)}
    current = {0: [(4, 70), (6, 70), (40, 70), (42, 70)],
               1: [(13, 70), (15, 70), (17, 70), (31, 70)],
               2: [(96, 22), (98, 22), (100, 22), (102, 22)]}
    free = {site for site in RAM_SITES if site[1] == 70 and 20 <= site[0] <= 30}
    chosen = sites.assign(centres, groups, free, current)
    for bank in centres:
        assert sites.reach(centres[bank], chosen[bank]) <= sites.reach(centres[bank], current[bank])
    assert chosen[0] == [(22, 70), (24, 70), (26, 70), (28, 70)]
    assert chosen[1] == current[1]
    assert chosen[2] == current[2]


def test_a_bank_near_its_logic_stays_when_the_free_group_is_farther(sites):
    groups = sites.site_groups(RAM_SITES)
    current = {2: [(96, 22), (98, 22), (100, 22), (104, 46)]}
    free = {(22, 70), (24, 70), (26, 70), (28, 70)}
    chosen = sites.assign({2: (100.0, 30.0)}, groups, free, current)
    assert chosen[2] == current[2]


def test_sites_a_bank_leaves_are_free_for_the_next(sites):
    groups = sites.site_groups(RAM_SITES)
    centres = {0: (25.0, 70.0), 1: (7.0, 70.0)}
    current = {0: [(4, 70), (6, 70), (8, 70), (10, 70)],
               1: [(4, 22), (6, 22), (100, 82), (102, 82)]}
    free = {(22, 70), (24, 70), (26, 70), (28, 70)}
    chosen = sites.assign(centres, groups, free, current)
    assert chosen[0] == [(22, 70), (24, 70), (26, 70), (28, 70)]
    assert chosen[1] == [(4, 70), (6, 70), (8, 70), (10, 70)]


def test_moved_banks_never_share_a_site(sites):
    groups = sites.site_groups(RAM_SITES)
    centres = {bank: (25.0 + bank, 70.0) for bank in range(6)}
    current = {bank: [(x, 46) for x in RAM_COLUMNS[4 * bank:4 * bank + 4]] for bank in range(6)}
    free = {site for site in RAM_SITES if site[1] == 70}
    chosen = sites.assign(centres, groups, free, current)
    used = [site for group in chosen.values() for site in group]
    assert len(used) == len(set(used))
    assert all(group[0][1] == 70 for group in chosen.values())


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


def test_fixed_plan_takes_the_middle_of_the_lower_rows(sites):
    chosen = sites.fixed_plan(sites.site_groups(RAM_SITES))
    assert chosen[0] == [(22, 70), (24, 70), (26, 70), (28, 70)]
    assert chosen[15] == [(87, 82), (89, 82), (91, 82), (93, 82)]
    assert len({site for group in chosen.values() for site in group}) == 64


def test_fixed_plan_refuses_a_short_row(sites):
    short = [(x, y) for x, y in RAM_SITES if not (y == 82 and x > 60)]
    with pytest.raises(RuntimeError, match="Y82"):
        sites.fixed_plan(sites.site_groups(short))
