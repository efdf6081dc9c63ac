import re

# Each last-value bank's four block RAMs hold one 144-bit entry, and the bank's read and merge
# logic touches all four every cycle. The placers legalise block RAMs one at a time and spread a
# bank's four up to 106 columns apart along the rows, so the bank's read register could not sit
# near all of them (run 32). This script gives every bank one group of four adjacent RAM sites.
#
# Before placement (--pre-place, the map unit alone with HeAP) it fixes bank b to the middle
# groups of the lower RAM rows, banks 0 to 7 in Y70 and 8 to 15 in Y82, and the placer puts the
# bank logic around them. The static placer of the full device never legalises around fixed
# RAMs, so there it runs after placement (--pre-route) and moves each bank's RAMs to a free group
# of four adjacent sites that lies nearer the bank's placed logic than its farthest RAM did. A
# bank that no free group brings nearer keeps its sites, so no bank ends worse than placed (run
# 33). Only the 64 last-value RAMs move, and only to sites that are free or were held by one of
# them.
BANKS = 16
RAMS_PER_BANK = 4
FIXED_ROWS = (70, 82)
FIXED_FIRST_GROUP = 2

RAM_NAME = re.compile(r"g_group\[(\d+)\]\.group\.g_bank\[(\d+)\]\.lastvalue_bank\.memory\.0\.(\d+)$")
BANK_CELL = re.compile(r"g_group\[(\d+)\]\.group\.g_bank\[(\d+)\]\.lastvalue_bank\.")


def site_groups(sites):
    """Groups of four adjacent block RAM sites, each a list of (x, y) from left to right."""
    groups = []
    for row in sorted({y for x, y in sites}):
        columns = sorted(x for x, y in sites if y == row)
        for i in range(0, len(columns) - RAMS_PER_BANK + 1, RAMS_PER_BANK):
            group = columns[i:i + RAMS_PER_BANK]
            if group[-1] - group[0] < 3 * RAMS_PER_BANK:
                groups.append([(x, row) for x in group])
    return groups


def reach(centre, sites):
    """Farthest of the sites from a bank's logic, in tiles."""
    return max(abs(x - centre[0]) + abs(y - centre[1]) for x, y in sites)


def assign(centres, groups, free, current):
    """Sites of each bank after the move, in RAM order.

    A bank moves only into a whole free group that lies nearer its logic than its farthest RAM
    does now, closest first, so no bank ends farther from its RAMs than the placer left it. The
    sites a bank leaves are free for the banks after it. A bank that no group brings nearer keeps
    its sites.
    """
    chosen = {bank: list(sites) for bank, sites in current.items()}
    free = set(free)
    while True:
        pairs = sorted((reach(centres[bank], group), bank, index)
                       for bank in centres if chosen[bank] == current[bank]
                       for index, group in enumerate(groups)
                       if all(site in free for site in group)
                       and reach(centres[bank], group) < reach(centres[bank], current[bank]))
        if not pairs:
            return chosen
        cost, bank, index = pairs[0]
        free -= set(groups[index])
        free |= set(current[bank])
        chosen[bank] = list(groups[index])


def fixed_plan(groups):
    """Group of each bank before placement."""
    per_row = BANKS // len(FIXED_ROWS)
    chosen = {}
    for bank in range(BANKS):
        row = [group for group in groups if group[0][1] == FIXED_ROWS[bank // per_row]]
        if len(row) < FIXED_FIRST_GROUP + per_row:
            raise RuntimeError(f"map_sites: row Y{FIXED_ROWS[bank // per_row]} has {len(row)} groups")
        chosen[bank] = row[FIXED_FIRST_GROUP + bank % per_row]
    return chosen


def bank_rams(cells):
    """(bank, RAM) of every last-value block RAM among (name, type) pairs."""
    found = {}
    for name, cell_type in cells:
        match = RAM_NAME.search(name)
        if match and cell_type == "DP16KD":
            key = (4 * int(match.group(1)) + int(match.group(2)), int(match.group(3)))
            if key in found:
                raise RuntimeError(f"map_sites: {name} and {found[key]} are both bank {key[0]} RAM {key[1]}")
            found[key] = name
    expected = {(bank, ram) for bank in range(BANKS) for ram in range(RAMS_PER_BANK)}
    if set(found) != expected:
        missing = sorted(expected - set(found))
        extra = sorted(set(found) - expected)
        raise RuntimeError(f"map_sites: {len(found)} last-value block RAMs found, missing {missing[:4]}, "
                           f"unexpected {extra[:4]}")
    return found


def apply(ctx):
    # SITES
    site_bel = {}
    occupied = set()
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            site_bel[location.x, location.y] = bel
            if not ctx.checkBelAvail(bel):
                occupied.add((location.x, location.y))

    # CELLS
    cells = []
    sums = {}
    for name, cell in ctx.cells:
        cells.append((name, cell.type))
        match = BANK_CELL.search(name)
        if match and cell.type != "DP16KD" and cell.bel is not None:
            location = ctx.getBelLocation(cell.bel)
            total = sums.setdefault(4 * int(match.group(1)) + int(match.group(2)), [0, 0, 0])
            total[0] += location.x
            total[1] += location.y
            total[2] += 1
    rams = bank_rams(cells)

    # BEFORE PLACEMENT
    if all(ctx.cells[name].bel is None for name in rams.values()):
        chosen = fixed_plan(site_groups(list(site_bel)))
        for (bank, ram), name in sorted(rams.items()):
            x, y = chosen[bank][ram]
            ctx.cells[name].setAttr("BEL", f"X{x}/Y{y}/EBR{ram}")
        print("map_sites: 64 last-value block RAMs fixed before placement")
        return

    # AFTER PLACEMENT
    if sorted(sums) != list(range(BANKS)):
        raise RuntimeError(f"map_sites: placed logic found for banks {sorted(sums)}")
    centres = {bank: (x / count, y / count) for bank, (x, y, count) in sums.items()}

    # MOVE
    current = {}
    for bank in range(BANKS):
        current[bank] = []
        for ram in range(RAMS_PER_BANK):
            location = ctx.getBelLocation(ctx.cells[rams[bank, ram]].bel)
            current[bank].append((location.x, location.y))
    held = {site for sites in current.values() for site in sites}
    free = set(site_bel) - occupied - held
    chosen = assign(centres, site_groups(list(site_bel)), free, current)
    moved = [bank for bank in range(BANKS) if chosen[bank] != current[bank]]
    for bank in moved:
        for ram in range(RAMS_PER_BANK):
            ctx.unbindBel(ctx.cells[rams[bank, ram]].bel)
    for bank in moved:
        for ram in range(RAMS_PER_BANK):
            ctx.bindBel(site_bel[chosen[bank][ram]], ctx.cells[rams[bank, ram]], STRENGTH_USER)
    before = max(reach(centres[bank], current[bank]) for bank in range(BANKS))
    after = max(reach(centres[bank], chosen[bank]) for bank in range(BANKS))
    print(f"map_sites: {len(moved)} of {BANKS} last-value banks moved to a group of adjacent sites; "
          f"farthest RAM from its bank's logic {before:.1f} tiles before, {after:.1f} after")


def check_netlist(path):
    """Fail a synthesized netlist whose last-value block RAMs the script would not find."""
    import json
    with open(path) as handle:
        netlist = json.load(handle)
    top = next(module for module in netlist["modules"].values() if module.get("attributes", {}).get("top"))
    rams = bank_rams((name, cell["type"]) for name, cell in top["cells"].items())
    print(f"map_sites: {len(rams)} last-value block RAMs in {path}")


if "ctx" in globals():
    apply(globals()["ctx"])
elif __name__ == "__main__":
    import sys
    try:
        check_netlist(sys.argv[1])
    except (RuntimeError, IndexError, OSError, StopIteration, KeyError, ValueError) as error:
        sys.exit(f"map_sites: {error!r}")
