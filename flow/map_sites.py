import re

# Each last-value bank's four block RAMs hold one 144-bit entry, and the bank's read and merge
# logic touches all four every cycle. Left to the placer, the RAMs of one bank were legalised up
# to 80 columns apart, and the bank's read register could not sit near all of them (runs 31, 32).
# Constraining each bank to one group of four adjacent RAM sites keeps the bank together. A region
# is used rather than a binding, because the static placer never legalised around bound RAMs. Banks 0 to 7
# take the middle eight groups of row Y70, banks 8 to 15 those of row Y82, in bank order.
BANK_ROWS = (70, 82)
FIRST_GROUP = 2
BANKS = 16
RAMS_PER_BANK = 4

RAM_NAME = re.compile(r"g_group\[(\d+)\]\.group\.g_bank\[(\d+)\]\.lastvalue_bank\.memory\.0\.(\d+)$")


def groups_of_row(sites, row):
    """Groups of four adjacent block RAM sites of one row, left to right."""
    columns = sorted(x for x, y in sites if y == row)
    groups = [columns[i:i + RAMS_PER_BANK] for i in range(0, len(columns), RAMS_PER_BANK)]
    return [group for group in groups if len(group) == RAMS_PER_BANK and group[-1] - group[0] < 3 * RAMS_PER_BANK]


def plan(sites):
    """Bel name of every (bank, RAM) pair."""
    per_row = BANKS // len(BANK_ROWS)
    bels = {}
    for bank in range(BANKS):
        row = BANK_ROWS[bank // per_row]
        groups = groups_of_row(sites, row)
        if len(groups) < FIRST_GROUP + per_row:
            raise RuntimeError(f"map_sites: row Y{row} has {len(groups)} groups of four block RAM sites")
        for ram, column in enumerate(groups[FIRST_GROUP + bank % per_row]):
            bels[bank, ram] = f"X{column}/Y{row}/EBR{ram}"
    return bels


def bank_box(bels, bank):
    """Region (x0, y0, x1, y1) that holds exactly the bank's four sites."""
    locations = [re.match(r"X(\d+)/Y(\d+)/", bels[bank, ram]).groups() for ram in range(RAMS_PER_BANK)]
    columns = [int(x) for x, y in locations]
    rows = {int(y) for x, y in locations}
    return min(columns), min(rows), max(columns), max(rows)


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
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            sites.append((location.x, location.y))
    bels = plan(sites)
    cells = []
    for name, cell in ctx.cells:
        cells.append((name, cell.type))
    rams = bank_rams(cells)
    for bank in range(BANKS):
        region = f"lastvalue_bank{bank}"
        x0, y0, x1, y1 = bank_box(bels, bank)
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        for ram in range(RAMS_PER_BANK):
            ctx.constrainCellToRegion(rams[bank, ram], region)
    print(f"map_sites: {len(rams)} last-value block RAMs constrained")


def check_netlist(path):
    """Fail a synthesized netlist whose last-value block RAMs the binding would not find."""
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
