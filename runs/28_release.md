# Run 28: release run of release 1.2

`make release` on a clean clone of commit c6db285, with an empty build folder
apart from the Python environment. The design is that of commit 09ef92a: run
26's design with the fixes of run 27 (the coverage decision a cycle after the
cut, the readout FIFOs' room without the write flag, the register decode
address kept apart, the SDRAM record buffer's registered enables) and the core
reset on a primary network. c6db285 adds only the choice of the committed seed
3, made from run 27's trial of the same netlist (synthesis checksum 9af012c1 in
both) before this run started. No allow-fail option was given. The run shared
the machine with the end of run 27's trial, `make ooc-all` and a CI run.

The run is **signed off**. The release script ended with:

```
| pnr_seed1 | FAIL (1) | 108.9 |
| pnr_seed2 | FAIL (1) | 47.1 |
| pnr_seed3 | pass | 27.3 |
| pnr_seed4 | pass | 52.0 |
| full_flash | pass | 125.1 |
| 1 | yes | no |
| 2 | yes | no |
| 3 (committed) | yes | yes |
| 4 | yes | yes |
4 of 4 seeds routed.
release: signed off
```

A seed's step reads FAIL when nextpnr ends on a missed clock; the release rule
counts every seed routed and every clock met on the committed seed and at
least one other. The run took 131 minutes, bound by the full flash update.

| Clock (target, bar for the committed seed, MHz) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core_clk (90, 92.7) | **82.36** | **78.53** | 101.94 | 95.30 |
| sdram_clk_internal (125, 128.75) | 150.31 | 140.71 | 169.72 | 141.70 |
| trace_a_clk (100, 103) | 171.17 | 162.13 | 150.44 | 140.57 |
| trace_b_clk (100, 103) | 168.35 | 127.57 | 160.05 | 149.68 |
| host_clk (100, 103) | 126.65 | 126.28 | 125.47 | 121.68 |
| osc_clk_25 (25) | 219.83 | 307.88 | 291.04 | 271.15 |
| Routing (router1) | 94.4 min | 32.2 min | 14.8 min | 38.9 min |

No hold violation was reported on any seed. Every figure is the one of run
27's trial to the hundredth of a MHz. Seeds 1 and 2 miss the core clock on the
map unit's readout count and on decoder 0's stall logic (run 27, README known
issues 1 and 2). The committed seed and seed 4 meet every clock, so the release
rule holds, while the bar of release 1.2 that every seed meets every clock does
not.

Router1's queue of remaining arcs (tools/router_queue.py, from the release
summary):

```
| Run | Arcs | 1 min | 5 min | 10 min | 15 min | 20 min | 30 min | 45 min | 60 min | 90 min | 120 min | 150 min | Routed after |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| seed1 | 257,183 | 231,454 | 195,207 | 166,756 | 145,811 | 129,221 | 88,429 | 53,400 | 32,037 | 2,470 |  |  | 94.4 min |
| seed2 | 257,250 | 219,326 | 142,546 | 83,792 | 49,228 | 31,841 | 6,906 |  |  |  |  |  | 32.2 min |
| seed3 | 257,117 | 205,373 | 112,160 | 49,378 |  |  |  |  |  |  |  |  | 14.8 min |
| seed4 | 257,145 | 224,626 | 169,527 | 120,100 | 78,897 | 51,349 | 23,592 |  |  |  |  |  | 38.9 min |
```

With the core reset on general routing, the same fixes had left three seeds
of four with 19,718 to 80,186 arcs queued after 77 minutes (run 27, trial D),
and run 26's seed 1 did not route in 170 minutes.

Synthesis gave 35,629 LUT4. Placement on seed 3 used 57,413 TRELLIS_COMB
(68%), 44,695 flip-flops, 150 block RAMs, 148 I/O, 3 PLLs and 8 DCCAs. The core
reset reaches 8,980 flip-flops, all through the DCCA's LSR connections, and its
release reaches them 1.89 ns after the clock edge on seed 3 (4.39 ns with
t_glob, doc/timing_budget.rst). The timing budget's routed figures and crossing
bounds are those of seed 3, with seed 4 as the second placement, from
`tools/budget_figures.py` and `tools/pnr_summary.py` on run 27's identical
design.

## Simulations and checks

| Step | Result |
|---|---|
| Utilization against the 1.0 table | pass, map unit 12,914 LUT4 (+9.1%), 13,141 FF (+5.2%), capture 1,150 LUT4 and 1,215 FF, SDRAM controller 1,019 LUT4, every other unit within its row; the regenerated table is byte for byte the committed one |
| full_worst_mix_filtered | pass, 191.5 MB/s, none lost, FIFO peak 153 |
| full_worst_mix_overload | pass, 2,043.9 MB/s offered, 978,695 lost in 1,801 markers, counted exactly |
| full_stream_drain_200 | pass, 2,201,600 records, none lost, 198.97 MB/s beside 198.97 MB/s of host reads |
| full_stream_drain_overload | pass, 301.0 MB/s offered, 73,852 lost in 445 markers |
| full_stream_burst_inside, _outside | pass, no loss (FIFO peak 325); 30,906 lost in 81 markers |
| full_watch_worst_mix | pass, 6,400,000 merged, 601,586 filtered, none lost, 192.1 MB/s, FIFO peak 143 |
| full_stream_fill_ring | pass, 2,118,400 records offered at 381.3 MB/s, 20,008 lost in one marker once the ring and the FIFO were full, 2,098,393 records streamed in 4,103 readouts at 377.7 MB/s of host reads |
| Full flash update | pass, 2,266,153 bytes written and read back with the flash protected, 125.1 minutes beside the other runs (run 26: 128.2) |
| Line coverage of rtl/ | 97.6% (3,185 of 3,264 lines) |
| Gate-level smoke test | pass |
| Four-state run, with traffic | pass |
| Release 1.0 rebuilt as the golden image | pass, 1,574,039 bytes, byte for byte the bitstream of runs 21 and 26 |
| Bitstream | pass, seed 3, 1,582,241 bytes, USERCODE 0x00010200 (66048 to ecppack) |
| Flash image with 1.0 as golden and 1.2 as update | pass, the update at 0x00011d with USERCODE 0x00010200 and 2,611,811 bytes spare in its region, the golden image at 0x40011d with USERCODE 0x00000000 |

The eight full-length runs took 44.9 minutes and gave run 26's figures, so the
readout FIFO's later room did not slow the host readouts.

## Placement

runs/placement.png is seed 3, drawn by `tools/placement_png.py` from its routed
design with the colours of run 15 (key in runs/21_release.md).

## Not checked

- The bar that every seed meets every clock is missed on seeds 1 and 2 (above).
- The bridge's bus turnaround figures were not derived again from this
  placement (README, known issue 16).
- The primary network's delay on the core reset is the assumed t_glob.
