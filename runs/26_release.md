# Run 26: release run of release 1.2

`make release` on a clean clone of commit f69e89f, with an empty build folder.
The design is that of commit 879a2ce: the core reset taken off the data
registers, the timing fixes of run 24, VERSION 0x00010200, the high-water mark
after a core reset and a host reset that ends a FLASH_READ. f69e89f adds only
the reason for the committed seed. The committed seed is 2, chosen before the
run from trial B of run 25, which placed and routed the same synthesized
netlist (same checksum) and met every clock on seed 2 with 3% to spare. No
allow-fail option was given. The run shared the machine with a CI run for its
first minutes and with the out-of-context runs below.

The run is **not signed off**. The committed seed 2 meets every clock with the
3% that release 1.2 asks, but seed 3 misses the core clock, seed 4 the SDRAM
clock, and seed 1 did not route within the script's 170-minute limit, so no
seed but the committed one meets every clock. The flash image step failed too.
The release script ended with:

```
| pnr_seed1 | FAIL (timeout) | 170.0 |
| pnr_seed2 | pass | 36.7 |
| pnr_seed3 | FAIL (1) | 51.1 |
| pnr_seed4 | FAIL (1) | 60.9 |
| flash_image | FAIL (2) | 0.0 |
| 1 | no | no |
| 2 (committed) | yes | yes |
| 3 | yes | no |
| 4 | yes | no |
3 of 4 seeds routed.
release: NOT signed off
```

The flash image check failed with "update image: no ISC_PROGRAM_USERCODE command
(C2h) ahead of the PROG_DONE at 0x182d5c". Its USERCODE search, new in 1.2,
looked only just ahead of PROG_DONE, as in the small design its tests packed,
while the probe's bitstream puts about 340 KB of block RAM initialization
between the two. Commit effad0e takes the one USERCODE command after the
frames' dummy bytes instead, with tests for the gap and for a second candidate.
Run on this run's own image, the fixed check passes and reports USERCODE
0x00010200 for the update and 0x00000000 for the golden image.

| Clock (target, bar for the committed seed, MHz) | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90, 92.7) | not routed | 95.06 | **88.53** | 93.63 |
| sdram_clk_internal (125, 128.75) | not routed | 160.62 | 132.96 | **113.65** |
| trace_a_clk (100, 103) | not routed | 132.24 | 138.83 | 144.49 |
| trace_b_clk (100, 103) | not routed | 149.99 | 133.21 | 113.44 |
| host_clk (100, 103) | not routed | 123.12 | 122.03 | 125.74 |
| osc_clk_25 (25) | not routed | 295.86 | 293.34 | 279.33 |
| Routing (router1) | stopped at 153.9 min | 25.1 min | 39.1 min | 47.7 min |

No hold violation was reported on the three routed seeds.

Seed 2 gave the figures of run 25's trial B to the hundredth of a MHz, and
tools/budget_figures.py gave the same pad, flash and output-enable delays on
both, so the timing budget's figures are those of seed 2 of runs 25 and 26.
Seed 2's five worst core paths (`tools/worst_paths.py --check` on run 25's
routed design) are three map unit paths from the merge register through the
byte mask into the coverage controls (10.52, 10.39 and 10.39 ns, a 2.95 ns route
from (69,72) to (97,44)) and the decoder's lane FIFO write flag of run 21 (10.42
and 10.15 ns, a 7.56 ns route from (21,12) to (114,92)). Seeds 3 and 4 miss a clock each. `tools/worst_paths.py --check`, whose worst path
matched nextpnr's on every clock of both, gives:

| Seed | Clock | Rank | ns | Levels | Path | Longest route |
|---|---|---|---|---|---|---|
| 3 | core | 1, 2, 5 | 11.29, 11.10, 11.04 | 8 | map unit merge register through the byte mask and coverage split into the coverage controls | 3.58 ns (73,48) to (38,13) |
| 3 | core | 3, 4 | 11.10, 11.05 | 7, 9 | register bank's hart pick address into the read pick (64 resets) | 3.86 ns (97,83) to (102,12) |
| 4 | SDRAM | 1, 3 to 5 | 8.80 to 8.21 | 5 | ring readout gate's owed count through the ring FIFO's write flag, the read pointer compare and the room into its own enable | 2.78 ns (115,21) to (117,71) |
| 4 | SDRAM | 2 | 8.40 | 2 | the SDRAM controller's fetch flag into the bank address, 512 endpoints | |

The map unit path is the one that run 22's seed 3 missed on, and the ring
readout loop the one of run 15's seed 4. Both are inside units that have no
flip-flops to spare under the field upgrade's budget (the host port) or where a
register changes the pipeline's latency (the map unit), so neither was changed
for 1.2 (README, known issues 1 and 3).

Synthesis gave 35,624 LUT4. Placement on seed 2 used 57,426 TRELLIS_COMB (68%),
44,690 flip-flops, 150 block RAMs, 148 I/O and 3 PLLs. The core reset reaches
8,980 flip-flops, against 11,568 at release 1.1 (run 25).

Router1's queue of remaining arcs (tools/router_queue.py, from the release
summary). Seed 1 never stalled; its queue kept falling, by about 250 arcs a
minute over its last hour, too slowly for the limit:

```
| Run | Arcs | 1 min | 5 min | 10 min | 15 min | 20 min | 30 min | 45 min | 60 min | 90 min | 120 min | 150 min | Routed after |
| seed1 | 263,437 | 226,810 | 180,233 | 155,292 | 137,369 | 125,224 | 109,086 | 93,770 | 84,555 | 66,417 | 57,316 | 51,326 | not routed, 50,478 queued at 153.9 min |
| seed2 | 263,451 | 218,129 | 144,328 | 83,899 | 49,496 | 21,607 |  |  |  |  |  |  | 25.1 min |
| seed3 | 263,700 | 241,513 | 164,467 | 117,942 | 77,775 | 49,653 | 23,463 |  |  |  |  |  | 39.1 min |
| seed4 | 263,603 | 229,224 | 170,889 | 132,719 | 95,149 | 70,759 | 39,328 | 14,039 |  |  |  |  | 47.7 min |
```

## Simulations and checks

| Step | Result |
|---|---|
| Utilization against the 1.0 table | pass, map unit 12,918 LUT4 (+9.1%), 13,141 FF (+5.2%), capture 1,150 LUT4 and 1,215 FF, every other unit within its row |
| full_worst_mix_filtered | pass, 599,694 records, none lost, 191.5 MB/s, FIFO peak 153 |
| full_worst_mix_overload | pass, 2,043.9 MB/s offered, 978,695 lost in 1,801 markers, counted exactly |
| full_stream_drain_200 | pass, 2,201,600 records, none lost, 198.97 MB/s beside 198.97 MB/s of host reads |
| full_stream_drain_overload | pass, 301.0 MB/s offered, 73,852 lost in 445 markers |
| full_stream_burst_inside, _outside | pass, no loss (FIFO peak 325); 30,906 lost in 81 markers |
| full_watch_worst_mix | pass, 6,400,000 merged, 601,586 filtered, none lost, 192.1 MB/s, FIFO peak 143 |
| full_stream_fill_ring | pass, 2,118,400 records offered at 381.3 MB/s, 2,098,392 written, 20,008 lost in one marker once the ring and the FIFO were full, 2,098,393 records streamed in 4,103 readouts across the full point, 381 ms simulated in 35.6 minutes |
| Full flash update | pass, 2,266,153 bytes written and read back with the flash protected, 128.2 minutes beside the other runs (run 21: 135.2) |
| Line coverage of rtl/ | 97.6% (3,177 of 3,256 lines) |
| Gate-level smoke test | pass |
| Four-state run, with traffic | pass |
| Release 1.0 rebuilt as the golden image | pass, 1,574,039 bytes, byte for byte the bitstream of run 21's rebuild |
| Bitstream | pass, seed 2, 1,584,228 bytes, USERCODE 0x00010200 |
| Flash image with 1.0 as golden and 1.2 as update | image built; its check failed in the run and passes with the fixed check (above) |

## Units alone

`make ooc-all` at 879a2ce, beside trial B of run 25 and the start of this run,
with each unit's clocks a third above their targets:

| Unit | Clock | Target MHz | Fmax MHz | Slack ns |
|---|---|---|---|---|
| lane | core_clk | 120 | 159.36 | +2.06 |
| trace_decoder | core_clk | 120 | 133.16 | +0.82 |
| trace_rx | trace_clk | 133 | 226.30 | +3.10 |
| trace_rx | core_clk | 120 | 134.05 | +0.87 |
| map_unit | core_clk | 120 | **117.81** | -0.15 |
| capture | core_clk | 120 | 134.50 | +0.90 |
| tp_regs | clk | 120 | 144.91 | +1.43 |
| host_port | host_clk | 133 | 138.70 | +0.31 |
| host_port | core_clk | 120 | 159.29 | +2.06 |
| host_port | sdram_clk | 165 | 175.56 | +0.36 |
| sdram_ctrl | core_clk | 120 | 126.52 | +0.43 |
| sdram_ctrl | sdram_clk | 165 | 173.07 | +0.28 |

The map unit misses its third by 0.15 ns. Its worst path is one LUT level after
a last-value bank's block RAM output, with a 3.93 ns route from (80,70) to
(55,37): the HeAP placer put the bank's read register far from its block RAM.
The same unit with nextpnr's seeds 2 and 3 gave 115.83 and 122.80 MHz, so the
figure moves by about 6% with the placement alone. Run 21 gave 122.62 MHz on
the 1.1 netlist. We did not change the RTL for it after the release's netlist
was fixed.

## Placement

runs/placement.png is seed 2, drawn by `tools/placement_png.py` from its routed
design with the colours of run 15 (key in runs/21_release.md).
