# Run 34: second release run of release 1.2.2

`make release` on a clean clone of commit b7a1ab5, with an empty build folder
apart from the Python environment. The design is that of run 33 (RTL of
1.2.1 with VERSION 0x00010202), and synthesis gave the same netlist byte for
byte (35,686 LUT4, the 64 last-value RAMs found). The RAMs are placed with the
present form of flow/map_sites.py (4e975db), which moves a bank's RAMs into a
free group of four adjacent sites only when that group lies nearer the bank's
logic than its farthest RAM. Seed 1 was committed before the run (b4460ae),
from the trial of this move on the same netlist after run 33. Beside the run
the machine ran `make ooc-all` on three jobs from its 88th minute, and from its
90th minute two testbench builds and short simulations of the flash update
(the timings below), at a load of 17 to 20 on 15 cores in the first hour,
mostly the run's own steps, and 2 to 9 later.

The run is **not signed off**. It took 256 minutes. Place and route meets the
release rule, but two simulation steps ran past their time limits (the
pnr_seed steps of seeds 2 and 4 fail on their missed clocks, which the rule
allows):

```
| Step | Result | Minutes |
|---|---|---|
| synth | pass | 5.0 |
| testbench_build | pass | 4.6 |
| pnr_seed1 | pass | 51.2 |
| pnr_seed2 | FAIL (1) | 118.4 |
| pnr_seed3 | pass | 72.3 |
| pnr_seed4 | FAIL (1) | 65.7 |
| golden_bitstream | pass | 91.9 |
| utilization | pass | 8.2 |
| full_length | pass | 113.9 |
| full_flash | FAIL (timeout) | 240.0 |
| coverage | FAIL (1) | 63.1 |
| gate_level | pass | 35.4 |
| four_state | pass | 7.8 |
| bitstream | pass | 0.1 |
| flash_image | pass | 0.1 |
| placement | pass | 0.1 |
| budget_figures | pass | 1.7 |
release: NOT signed off
```

| Clock (target, bar for the committed seed, MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90, 92.7) | 98.55 | **86.11** | 96.57 | **82.43** |
| sdram_clk_internal (125, 128.75) | 173.13 | 146.91 | 167.06 | 170.47 |
| trace_a_clk (100, 103) | 151.79 | 130.96 | 154.46 | 147.51 |
| trace_b_clk (100, 103) | 145.94 | 127.44 | 180.31 | 144.99 |
| host_clk (100, 103) | 119.79 | 125.96 | 115.15 | 136.93 |
| osc_clk_25 (25, 25.75) | 326.90 | 279.25 | 261.30 | 297.71 |
| Routing (router1) | 20.8 min | 93.6 min | 39.7 min | 37.7 min |
| Banks moved; farthest RAM from its bank's logic before and after (tiles) | 2; 33.0, 33.0 | 2; 81.1, 65.2 | 3; 96.3, 59.7 | 5; 60.3, 49.3 |

Every seed routed. The committed seed 1 meets every clock with the 3% bar
(`tools/pnr_summary.py --margin 3` returns 0), and seed 3 meets every clock,
also with the bar. Seeds 2 and 4 miss the core clock on the decoder's lane
FIFO flags (README known issue 3), as in the trial after run 33: seed 2 on
decoder 0's full flags into its skid register's enable, seed 4 on lane 1's
data count into decoder 0's lane FIFO read. Every seed's log equals the
trial's in every frequency line. Every seed places 57,466 TRELLIS_COMB,
44,685 TRELLIS_FF and 150 DP16KD.

Other steps of the run:

| Step | Result |
|---|---|
| cells per unit (`make utilization`) | every unit within its limit; map unit 12,925 LUT4, 13,150 FF, 100 DP16KD; tp_regs 5,563 LUT4 (row 5,626) with VERSION 0x00010202, where 0x00010201 gave 5,521 |
| full-length runs | 8 passed in 114 minutes, with run 31's figures: 601,586 records filtered at 192.1 MB/s with none lost in the watch run, the ring-filling run 20,008 lost in one marker |
| coverage | failed: full_worst_mix_filtered, full_worst_mix_overload and full_watch_worst_mix did not end within the 30-minute case limit, the first after a quarter of its readback; 97.4% of lines (3,216 of 3,301) from the other cases |
| gate level | basic passed on the synthesized netlist |
| four-state | passed |
| golden image | release 1.0 rebuilt from 8e0a4b3 on its seed 3, 1,574,039 bytes as in runs 21 to 33 |
| full flash update | stopped by the 240-minute step limit during the read back, after all 8,853 pages were programmed and 380,096 words (1.52 of the 2.27 MB) had been read back |
| bitstream | seed 1, 1,563,644 bytes, USERCODE 0x00010202 (not committed) |
| flash image | layout as specified: update at 0x00011d with USERCODE 0x00010202 and 2,630,408 bytes spare in its region, golden image at 0x40011d with USERCODE 0 |
| budget figures | the figures of doc/timing_budget.rst for seed 1 |
| placement picture | runs/placement.png |

## Cause of the two time-outs

The full flash update simulated about 107 us a second (256 pages in 240 s in
its second hour), against 141.6 us/s in run 31 and 261 us/s in run 15, so it
was on course for about 270 minutes. A profile of the first 150 s of the case
put about half of the time in Verilator's scheduler (trigger evaluation and
coroutine resumption) and a tenth in the design's own sequential logic. The
PLL model gave every output its own clock process, and eight of the twelve
outputs are disabled in the probe, so each PLL still produced three or four
clocks near 78 MHz that nothing used. Holding the disabled outputs low, and
compiling the full-length images with -O2, gave for the first 15 ms of the
case (two images side by side each time):

| Image | Wall time | Speed |
|---|---|---|
| -Os, every PLL output running | 140 s | 107 us/s |
| -Os, disabled outputs held low | 100 s | 150 us/s |
| -Os, disabled outputs held low (second pair) | 127 s | 118 us/s |
| -O2, disabled outputs held low (second pair) | 86 s | 174 us/s |

The coverage image ran the same full-length cases about four times slower
than the plain image at this load, and the coverage step gave them the
30-minute limit of the short cases. Both are changed on main (5cd1e60): the
PLL model holds disabled outputs low, the full-length images use -O2, the
coverage step gives the full-length cases the six-hour limit that they have in
the full-length step, the release script allows its simulation steps the same
six hours, and every step but the full flash update runs at nice 10. No
release run has used these changes yet.

## The two steps on the changed testbench

After the run, the two failed steps were run alone with `TB_FULL=1` on a clean
clone of 8eed489 (the changes of 5cd1e60 and documents), beside each other, a
clean-clone CI run for their first hour, and the simulation that run 34's full
flash step had left running (below):

| Step | Result | Minutes |
|---|---|---|
| coverage (`-k test_line_coverage`) | pass, 97.6% of lines (3,222 of 3,301), every case ended | 46.7 |
| full flash update (`-k test_full_flash_case`) | pass, 0 testbench errors, the simulation 160.6 minutes at 179 us/s (the -O2 image built first) | 167.3 |

When the full flash step reached its limit, the script stopped pytest but
not the simulation under it, which ran on for about 25 minutes until it was
stopped by hand. The script now kills a step's whole process group at its
limit (77eeb4a).

## Units alone at b7a1ab5

`make ooc-all` on a checkout of b7a1ab5 beside this run returned 2, on the host port only:

| Unit | Clock | Target MHz | Fmax MHz |
|---|---|---|---|
| lane | core_clk | 120 | 159.36 |
| trace_decoder | core_clk | 120 | 133.16 |
| trace_rx | trace_clk / core_clk | 133 / 120 | 226.30 / 134.05 |
| map_unit | core_clk | 120 | 140.41 |
| capture | core_clk | 120 | 134.50 |
| tp_regs | clk | 120 | 147.41 |
| host_port | host_clk / core_clk / sdram_clk | 133 / 120 / 165 | **128.07** / 169.38 / 186.60 |
| sdram_ctrl | core_clk / sdram_clk | 120 / 165 | 137.67 / 172.41 |

```
ooc_table: host_port: host_clk reaches 128.07 MHz of 133
```

## Not checked

The timing budget moved to this run's seeds 1 and 3 (doc/timing_budget.rst).
There, the core reset's paths into the map readout, which take the reset as
data, miss the core period by 0.35 ns on seed 3 once the assumed t_glob of
2.5 ns is added (8.96 ns routed); seed 1 keeps 1.42 ns. That the late edge
cannot change what those flip-flops take was read from the RTL only.
