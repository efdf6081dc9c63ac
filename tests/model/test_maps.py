from model.maps import CoverageMap, LastValueMap
from model.reconstruct import Record

WINDOW = 0x0000_8000_0000
REGION = 0x0000_8001_0000


def access(address, size, store, value=0, hart=0):
    return Record(hart, store, size, address & ((1 << 48) - 1), value, 0x4000_0000, 0)


def frozen(coverage):
    coverage.swap()
    return coverage.readout()


# COVERAGE


def test_coverage_granules():
    coverage = CoverageMap(WINDOW)
    for record in (access(WINDOW + 0x35, 3, 0),
                   access(WINDOW + 0x3C, 3, 1),
                   access(WINDOW + 0x1F_FFF8, 3, 1),
                   access(WINDOW + 0x10F, 1, 0),
                   access(WINDOW - 1, 1, 0),
                   access(WINDOW + 0x20_0000, 3, 1),
                   access(WINDOW - 0x10, 2, 1),
                   access(WINDOW + 0x1F_FFFF, 1, 0)):
        coverage.apply(record)
    assert coverage.operations == 8
    words = frozen(coverage)
    assert len(words) == 8192
    expected = [0] * 8192
    expected[0] = 1 << 0 | 1 << 3 | 1 << 19 | 1 << 20
    expected[1] = 1 << 0 | 1 << 1
    expected[8191] = 1 << 15 | 1 << 31
    assert words == expected


def test_coverage_granule_boundaries():
    coverage = CoverageMap(WINDOW)
    coverage.apply(access(WINDOW + 0x1F, 0, 1))
    coverage.apply(access(WINDOW + 0x20, 3, 1))
    coverage.apply(access(WINDOW + 0x2E, 1, 0))
    coverage.apply(access(WINDOW + 0x2F, 1, 0))
    words = frozen(coverage)
    assert words[0] == (1 << 18 | 1 << 17) | (1 << 2 | 1 << 3)
    assert coverage.operations == 1 + 1 + 1 + 2


def test_coverage_swap_shows_interval_only():
    coverage = CoverageMap(WINDOW)
    coverage.apply(access(WINDOW + 0x100, 2, 0))
    first = frozen(coverage)
    coverage.apply(access(WINDOW + 0x200, 2, 1))
    second = frozen(coverage)
    assert first[1] == 1 << 0 and first[2] == 0
    assert second[1] == 0 and second[2] == 1 << 16
    assert sum(1 for w in first if w) == 1 and sum(1 for w in second if w) == 1


def test_coverage_window_change_clears():
    coverage = CoverageMap(WINDOW)
    coverage.apply(access(WINDOW + 0x100, 2, 0))
    coverage.swap()
    coverage.apply(access(WINDOW + 0x300, 2, 0))
    coverage.change_window(WINDOW + 0x20_0000)
    assert not any(coverage.readout())
    coverage.apply(access(WINDOW + 0x100, 2, 0))
    coverage.apply(access(WINDOW + 0x20_0040, 2, 1))
    words = frozen(coverage)
    assert words[0] == 1 << 20
    assert sum(1 for w in words if w) == 1


# LAST VALUE


def entry(values, index):
    return values.readout(index, 1)


def test_last_value_merge_and_crossing():
    values = LastValueMap(REGION)
    values.apply(access(REGION + 8, 3, 1, 0x1122_3344_5566_7788, hart=1), 100)
    assert entry(values, 1) == [0x55667788, 0x11223344, 100, 0xFF010000]

    values.apply(access(REGION + 0xA, 1, 1, 0xBBAA, hart=2), 0xABCD_1234_5678)
    assert entry(values, 1) == [0xBBAA7788, 0x11223344, 0x12345678, 0xFF02ABCD]

    values.apply(access(REGION + 0x16, 2, 1, 0xDDCC_BBAA, hart=7), 300)
    assert entry(values, 2) == [0x00000000, 0xBBAA0000, 300, 0xC0070000]
    assert entry(values, 3) == [0x0000DDCC, 0x00000000, 300, 0x03070000]

    values.apply(access(REGION + 0x18, 3, 0, 0xFFFF_FFFF_FFFF_FFFF, hart=5), 350)
    assert entry(values, 3) == [0x0000DDCC, 0x00000000, 300, 0x03070000]

    values.apply(access(REGION + 0x1A, 0, 1, 0xEE, hart=3), 400)
    assert entry(values, 3) == [0x00EEDDCC, 0x00000000, 400, 0x07030000]

    values.apply(access(REGION + 0x19, 0, 1, 0x99, hart=4), 500)
    assert entry(values, 3) == [0x00EE99CC, 0x00000000, 500, 0x07040000]
    assert entry(values, 4) == [0, 0, 0, 0]


def test_last_value_region_edges():
    values = LastValueMap(REGION)
    values.apply(access(REGION + 0x1_0000, 3, 1, 0x1234), 10)
    values.apply(access(REGION + 0xFFFC, 3, 1, 0x8877_6655_4433_2211, hart=4), 20)
    values.apply(access(REGION - 4, 3, 1, 0x8877_6655_4433_2211, hart=6), 30)
    assert values.updates == 2
    assert entry(values, 8191) == [0x00000000, 0x44332211, 20, 0xF0040000]
    assert entry(values, 0) == [0x88776655, 0x00000000, 30, 0x0F060000]
    words = values.readout()
    assert len(words) == 4 * 8192
    assert sum(1 for w in words if w) == 6


def test_last_value_update_count():
    values = LastValueMap(REGION)
    values.apply(access(REGION + 8, 3, 1, 1), 1)
    values.apply(access(REGION + 0xA, 1, 1, 1), 2)
    values.apply(access(REGION + 0x16, 2, 1, 1), 3)
    values.apply(access(REGION + 0x18, 3, 0, 1), 4)
    values.apply(access(REGION + 0x1F, 3, 1, 1), 5)
    assert values.updates == 1 + 1 + 2 + 0 + 2


def test_last_value_readout_wraps():
    values = LastValueMap(REGION)
    values.apply(access(REGION + 0xFFF8, 3, 1, 0xAAAA_AAAA_BBBB_BBBB, hart=2), 5)
    values.apply(access(REGION, 3, 1, 0xCCCC_CCCC_DDDD_DDDD, hart=3), 6)
    assert values.readout(8191, 2) == [0xBBBBBBBB, 0xAAAAAAAA, 5, 0xFF020000,
                                       0xDDDDDDDD, 0xCCCCCCCC, 6, 0xFF030000]


def test_region_change_empties_entries():
    values = LastValueMap(REGION)
    values.apply(access(REGION + 0x40, 3, 1, 0x1111, hart=1), 5)
    values.change_region(REGION + 0x1_0000)
    assert not any(values.readout())
    values.apply(access(REGION + 0x40, 3, 1, 0x2222, hart=1), 6)
    assert not any(values.readout())
    values.apply(access(REGION + 0x1_0040, 0, 1, 0x33, hart=2), 7)
    assert entry(values, 8) == [0x33, 0, 7, 0x01020000]
    assert sum(1 for w in values.readout() if w) == 3
