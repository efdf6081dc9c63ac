# Run 15: release run of release 1.0

`make release` on a clean clone of commit 8e0a4b3, with an empty build folder.
The design is run 14's, with the read address copy for every counter group,
and one change: the flash writer's half period is two core cycles (22.5 MHz)
instead of one, because the routed flash paths of run 13 missed MISO setup at
45 MHz. The committed seed is 3, chosen before this run because seed 1 had not
routed in runs 13 and 14 while seed 3 routed in both. Unrouted seeds were
allowed 170 minutes instead of 110, since the full flash update sets the
length of the run anyway. No allow-fail option was given. The run took 117
minutes and reported "signed off".

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core_clk (90) | 101.18 | 98.02 | 94.75 | **81.45** |
| sdram_clk_internal (125) | 130.98 | 128.34 | 126.20 | **114.81** |
| trace_a_clk (100) | 162.63 | 162.60 | 127.05 | 120.32 |
| trace_b_clk (100) | 157.01 | 149.93 | 139.35 | 125.79 |
| host_clk (100) | 125.30 | 121.02 | 122.31 | 112.88 |
| osc_clk_25 (25) | 292.91 | 307.79 | 274.27 | 276.47 |
| Routing | 48.7 min | 73.7 min | 20.1 min | 32.5 min |

All four seeds routed. Seeds 1, 2 and 3 meet every clock, and nextpnr reported
no hold or minimum-delay violation on any of them. Seed 4 misses the core and
SDRAM clocks, and nextpnr ended it with two errors:

```
ERROR: Max frequency for clock        '$glbnet$sdram_clk_internal': 114.81 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                  '$glbnet$core_clk': 81.45 MHz (FAIL at 90.00 MHz)
```

Synthesis gave 35,036 LUT4 with 78 register copies kept apart. Placement used
56,966 TRELLIS_COMB (68%), 44,176 TRELLIS_FF, 146 DP16KD, 148 I/O, 3 PLLs,
71 IOLOGIC and 56 SIOLOGIC.

## Worst paths

The committed seed's worst core path (10.55 ns) lies inside lane 2, from the
input packet through the run's instruction count and length into the dispatch
halfword count, with routes of 2.55 and 1.70 ns between (42,9), (67,25) and
(40,21). Seeds 1 and 2 are limited by the same dispatch arithmetic in lanes 2
and 0 (9.88 and 10.20 ns). The committed seed's SDRAM path (7.92 ns of 8.00)
runs from the read buffer's data valid through its fetch decision into the
level count, with routes of 2.55 and 2.16 ns across the top right:

```
clk-to-q 0.40  0.40  sdram.read_buffer.memory_data_valid           (110,54)
routing  2.55  2.94  -> output_free                                 (110,54) -> (87,24)
routing  2.16  6.06  fetch -> level_next carry chain               (87,21) -> (122,13)
setup    0.00  7.92  level register
```

Seed 4's core path (12.28 ns) runs from the host agent's last-value read
request through the map readout's word push and load logic and back, between
(113,26), (62,16), (79,29) and (91,29). Its SDRAM path (8.71 ns) starts at the
ring readout gate's owed count, passes the SDRAM reset synchronizer's output
and crosses from (88,27) to (53,6) into the owed count's adder.

## Simulations

| Step | Result |
|---|---|
| Full flash update, 2,266,153 bytes written and read back at 22.5 MHz | pass, 1.75 s simulated in 112 minutes (261 us/s), 8,853 pages programmed, 62,557 flash commands |
| full_worst_mix_filtered | pass, 599,694 records, none lost, 191.5 MB/s filtered, 63.87 M records/s merged, FIFO peak 153 |
| full_worst_mix_overload | pass, 2,043.9 MB/s offered, 301,305 written, 978,695 lost in 1,801 markers, counted exactly |
| full_stream_drain_200 | pass, 2,201,600 records past one ring wrap, none lost, 198.97 MB/s captured beside 198.97 MB/s of host reads, FIFO peak 122 |
| full_stream_drain_overload | pass, 301.0 MB/s offered, 242.5 MB/s written and read, 73,852 lost in 445 markers |
| full_stream_burst_inside | pass, no loss, FIFO peak 325 |
| full_stream_burst_outside | pass, 30,906 lost in 81 markers |
| Line coverage of rtl/ | 97.4% (3,014 of 3,093 lines) over the 54 CI cases and five full-length cases |
| Gate-level smoke test (basic case on the synthesized netlist) | pass |
| Four-state run (Icarus) | pass |

The full-length figures equal those of runs 7 and 13b. The coverage run and
the full-length runs had their own case folders and ran side by side without
the collision of run 13.

## Bitstream, flash image and budget

| Step | Result |
|---|---|
| `ecppack --compress` of seed 3 | 1,574,039 bytes |
| `make flash-image` with it as golden and update image | `check_flash_image: layout as specified`, both images at their region's start + 0x11d, jump to 0x400000 with read (0x03) |
| `tools/budget_figures.py` on seed 3, and by hand on seed 1 | flash rows of doc/timing_budget.rst, every row met, the tightest by 4.28 ns |

With the half period of 2, MISO setup has 19.41 ns on seed 3 and 17.06 ns on
seed 1, where run 13 missed by 4.79 and 4.27 ns at 45 MHz. The hold rows at
the flash have 11.34 ns or more.

| Flash check (ns) | Run 13 seed 3, 45 MHz | Run 15 seed 3, 22.5 MHz |
|---|---|---|
| MISO setup | -4.79 | 19.41 |
| CS# hold | -0.08 | 11.34 |
| MOSI hold | 0.55 | 12.40 |

## Placement

runs/placement.png is seed 3, four pixels a tile with row 0 at the top.
Colours: lanes green, map unit blue, decoders yellow, capture purple, SDRAM
controller cyan, host port magenta, receiver A red, receiver B orange, register
bank olive, resets brown, the rest grey (the flash writer is among it). The
receivers and decoders sit by the trace pins on the left, the map unit fills
the lower third along the block RAM rows, the capture unit and the SDRAM
controller share the top right, and the host port is on the right edge by the
bridge pins.

## Not checked

The flash budget's USRMCLK delay and every flash figure stay assumed. Hold is
as nextpnr reports it at the one corner of its database. Seed 4 misses the
core and SDRAM clocks, and the committed seed meets the SDRAM clock by 0.08 ns,
so the margin that the field upgrade needs is not shown on every seed.
