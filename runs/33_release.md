# Run 33: first release run of release 1.2.2

`make release` on a clean clone of commit 277bff9, with an empty build folder
apart from the Python environment. The design is the RTL of release 1.2.1 with
VERSION 0x00010202 (1e4f0b4), placed with the first form of
flow/map_sites.py, which moved every last-value bank's four block RAMs after
placement to the free group of four adjacent sites nearest the bank's logic.
Seed 4 stayed the committed seed. It was chosen before the run while a trial
of the same seed was still routing, and that trial was stopped at 34 minutes
to free the machine. The first start of this run was stopped after 18
minutes, when a process cleanup on the machine ended its gate-level step, and
the run was started again from an empty build folder. Beside it the machine
ran the map unit alone on three seeds, trials of the move on seeds 2 and 3
and, from its second hour, a clean-clone CI run, at a load of up to about 25
on 15 cores in its first half hour and 6 to 14 later.

The run is **not signed off**. It took 251 minutes and ended with:

```
| pnr_seed1 | pass | 45.0 |
| pnr_seed2 | FAIL (125) | 19.9 |
| pnr_seed3 | FAIL (1) | 153.3 |
| pnr_seed4 | FAIL (1) | 81.2 |
| full_length | pass | 98.0 |
| full_flash | FAIL (timeout) | 240.0 |
| coverage | FAIL (1) | 54.9 |
| gate_level | pass | 27.7 |
| four_state | pass | 5.7 |
release: NOT signed off
```

| Clock (target, bar for the committed seed, MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| core_clk (90, 92.7) | 98.16 | stopped | **87.83** | **89.66** |
| sdram_clk_internal (125, 128.75) | 168.63 | stopped | 169.18 | **127.94** |
| trace_a_clk (100, 103) | 151.98 | stopped | 154.46 | 149.61 |
| trace_b_clk (100, 103) | 150.24 | stopped | 180.31 | 146.65 |
| host_clk (100, 103) | 118.34 | stopped | 112.02 | 126.73 |
| osc_clk_25 (25, 25.75) | 326.90 | stopped | 247.95 | 297.71 |
| Routing (router1) | 20.6 min | | 127.3 min | 57.1 min |
| RAM move (widest bank spread before; farthest group from its logic after) | 55; 19.8 tiles | 15 free groups for 16 banks, stopped | 128; 132.4 tiles | 88; 20.7 tiles |

Seed 1 meets every clock with the 3% bar. The others miss for two causes:

| Seed | Worst core path | Cause |
|---|---|---|
| 3 | bank 15's RAM at (98,82) into its read register at (14,19), route 6.99 ns, 11.39 ns | the move gave the bank the nearest group still free, which lay across the die from its logic |
| 4 | lane 1's data count at (27,7) into decoder 0's lane FIFO read at (8,89) and on to (52,28), routes 5.00, 3.39 and 2.01 ns, 11.15 ns | the decoder's lane FIFO flags, README known issue 3; the move does not touch it |

Seed 2's placement left 15 whole free groups, and the script stopped the
seed. Both faults of the move are mended on main: a bank now moves only into a
free group that lies nearer its logic than its farthest placed RAM (4e975db),
so no bank ends farther from its RAMs than placed. That form has not been
through a release run. With it, and the same netlist, seed 3 moved three banks
(farthest RAM from its logic 96.3 tiles before, 59.7 after) and met every
clock with the 3% bar: core 96.57, SDRAM 167.06, host 115.15, trace 154.46 and
180.31 MHz. Seed 2 moved two banks (81.1 to 65.2 tiles) and missed the core clock with
86.11 MHz on decoder 0's lane FIFO full flags into its skid register's enable
(README known issue 3, the path of run 27's seed 2); every other clock met.
Seeds 1 and 4 with the present move moved two and five banks (farthest RAM
33.0 tiles before and after on seed 1, 60.3 before and 49.3 after on seed 4).
Seed 1 met every clock with the 3% bar (core 98.55, SDRAM 173.13, host 119.79
MHz), and seed 4 missed the core clock with 82.43 MHz on the lane 1 to decoder
0 lane FIFO path of run 33's seed 4 (routes of 5.52, 3.38 and 2.48 ns).

| Trial of the present move (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90, bar 92.7) | 98.55 | **86.11** | 96.57 | **82.43** |
| sdram_clk_internal (125, bar 128.75) | 173.13 | 146.91 | 167.06 | 170.47 |
| lowest trace or host clock (100, bar 103) | 119.79 (host) | 125.96 (host) | 115.15 (host) | 136.93 (host) |

Seed 1 is committed for the next release run of 1.2.2, chosen from this trial
before that run; seed 3 meets the same rule. Both misses lie on the decoder's
lane FIFO flags (README known issue 3).

Other steps of the run:

| Step | Result |
|---|---|
| synthesis | 35,686 LUT4 after synthesis; the last-value RAM check found the 64 RAMs |
| cells per unit (`make utilization`) | every unit within its limit; map unit 12,925 LUT4, 13,150 FF, 100 DP16KD as at 1.2.1; tp_regs 5,563 LUT4 (row 5,626) |
| full-length runs | 8 passed in 98 minutes |
| coverage | failed: full_worst_mix_filtered, full_worst_mix_overload and full_watch_worst_mix did not end within the 30-minute case limit; 97.4% of lines (3,216 of 3,301) from the other cases, which passed, version_register among them |
| gate level | basic passed on the synthesized netlist |
| four-state | passed |
| golden image | release 1.0 rebuilt from 8e0a4b3 |
| full flash update | stopped by the script's 240-minute step limit, on a machine that ran trial seeds and CI beside it (README known issue 2) |

## Not checked

The script still packed seed 4's bitstream, built the flash image and took the
budget figures (all passed as steps), but none of them is used, since the
committed seed missed. The timing budget stays on run 31's
layout of 1.2.1.
