# Run 31: release run of release 1.2.1

`make release` on a clean clone of commit 61ff068, with an empty build folder
apart from the Python environment. The design is that of commit 62abbdf:
release 1.2.1 of run 29 with the three timing fixes of run 30 (the map unit's
registered readout availability, the merge arbiter's own grant copy, the ring
read buffer's two-slot output queue) and the read buffer's unit bench. The
commits from 62abbdf to 61ff068 add only the new anchor of planted fault M15,
the README's count of unit benches and the choice of seed 4 as committed seed,
made from run 30's trial before this run started.
No allow-fail option was given. Beside it the machine ran one planted-fault
check (M15, 14 minutes), the extraction of the timing budget's figures from
run 30's routed seeds and three out-of-context runs of units, at a load of at
most about 17 on 15 cores.

The synthesized netlist is byte for byte that of run 30 (35,678 LUT4), and
seeds 2 and 4 gave run 30's configuration files byte for byte.

The run is **signed off**. It took 218 minutes, bound by the full flash update, and the script ended with:

```
| synth | pass | 5.0 |
| pnr_seed1 | pass | 82.3 |
| pnr_seed2 | pass | 62.1 |
| pnr_seed3 | pass | 119.4 |
| pnr_seed4 | pass | 61.4 |
| golden_bitstream | pass | 65.4 |
| utilization | pass | 6.7 |
| full_length | pass | 80.5 |
| full_flash | pass | 207.4 |
| coverage | pass | 53.7 |
| gate_level | pass | 21.9 |
| four_state | pass | 3.9 |
| bitstream | pass | 0.1 |
| flash_image | pass | 0.0 |
| 1 | yes | yes | targets |
| 2 | yes | yes | targets |
| 3 | yes | yes | targets |
| 4 (committed) | yes | yes | targets + 3% |
4 of 4 seeds routed.
release: signed off
```

| Clock (target, bar for the committed seed, MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| core_clk (90, 92.7) | 100.55 | 99.59 | 94.31 | 104.59 |
| sdram_clk_internal (125, 128.75) | 142.27 | 158.43 | 133.44 | 167.36 |
| trace_a_clk (100, 103) | 142.25 | 161.52 | 145.67 | 154.54 |
| trace_b_clk (100, 103) | 126.29 | 130.86 | 139.49 | 150.90 |
| host_clk (100, 103) | 132.59 | 126.07 | 117.18 | 127.94 |
| osc_clk_25 (25, 25.75) | 276.93 | 277.78 | 260.96 | 317.26 |
| Routing (router1) | 62.8 min | 44.0 min | 99.7 min | 41.2 min |

Every seed meets every clock, and no hold violation was reported. For the
first time since release 1.1 the bar that every seed meets every clock holds
as well. The worst paths no longer run through the three fixed paths:

| Seed | Core clock worst path | SDRAM clock worst path |
|---|---|---|
| 1 | lane 0's dispatch into its event counter, 9.94 ns | read buffer block RAM into its stage register, 7.03 ns |
| 2 | register bank's read address into the counter pick, 10.04 ns | ring request synchronizer into the controller's enables, 6.31 ns |
| 3 | lane 0's input packet into its dispatch count, 10.60 ns | capture FIFO block RAM into the staged record, 7.49 ns |
| 4 | register bank's read address into the counter pick, 9.56 ns | read buffer prefetch into the block RAM's enable, 5.97 ns |

Placement on seed 4 used 57,460 TRELLIS_COMB (68%), 44,685 flip-flops, 150
block RAMs, 148 I/O and 3 PLLs. The core reset reaches 8,836 flip-flops, nine
more than in run 29 for the grant copy and the readout flag.

## Simulations and checks

| Step | Result |
|---|---|
| Utilization against the 1.0 table | pass, map unit 12,923 LUT4 and 13,150 FF, SDRAM controller 1,052 LUT4 and 1,795 FF, every unit within its limit |
| Full-length runs | pass, every figure equal to runs 28 and 29 (191.5 MB/s filtered with none lost, 978,695 lost at 2,044 MB/s offered, 2,201,600 streamed at 198.97 MB/s, 20,008 lost once the ring filled) |
| Coverage | pass, 97.6% (3,222 of 3,301 lines), 53.7 minutes |
| Gate level (basic on the synthesized netlist) | pass |
| Four-state run | pass |
| Full flash update | pass, 2,266,153 bytes written and read back with the flash protected, 8,853 pages, 207.4 minutes (141.6 us of simulated time a second; run 15 ran at 261) |
| Release 1.0 rebuilt as the golden image | pass, 1,574,039 bytes |
| Bitstream | pass, seed 4, 1,593,717 bytes, USERCODE 0x00010201 |
| Flash image with 1.0 as golden and 1.2.1 as update | pass, the update at 0x00011d with 2,600,335 bytes spare in its region, the golden image at 0x40011d with USERCODE 0x00000000 |

`tools/budget_figures.py` on seed 4 gave, line for line, the figures that
doc/timing_budget.rst took from run 30's routed seed 4. runs/placement.png is
seed 4, drawn by `tools/placement_png.py`.

Router1's queue of remaining arcs:

```
| Run | Arcs | 5 min | 15 min | 30 min | 60 min | 90 min | Routed after |
| seed1 | 257,252 | 193,754 | 124,648 | 67,166 | 10,912 |  | 62.8 min |
| seed2 | 257,229 | 185,003 | 115,347 | 48,921 |  |  | 44.0 min |
| seed3 | 257,273 | 213,912 | 156,934 | 104,306 | 42,108 | 9,900 | 99.7 min |
| seed4 | 257,252 | 197,594 | 120,702 | 39,248 |  |  | 41.2 min |
```

## Units alone

`make ooc UNIT=sdram_ctrl` on 62abbdf gave 137.67 MHz on the core clock (120)
and 172.41 MHz on the SDRAM clock (165). `make ooc UNIT=map_unit` gave 117.81
MHz against 120 on nextpnr's default seed, and 127.28 and 117.65 MHz with
`OOC_FLAGS="--seed 2"` and `"--seed 3"`. Every seed's worst path is a last-value
bank's block RAM output into the bank's read register, which the fixes did not
touch (README, known issue 6).
