# Run 24: margin on the committed seed, the worst paths of run 21

Release 1.2 asks for 3% above every clock on the committed seed (core
92.7 MHz, that is 10.787 ns, SDRAM 128.75 MHz or 7.767 ns, trace and host
103 MHz or 9.709 ns) and every clock met on the other seeds. Run 21's seed 2
keeps 0.06 ns on the core clock. nextpnr prints one critical path per clock,
so we first needed the next few paths of every clock before choosing fixes.

## Five worst endpoints per clock

`tools/worst_paths.py` times the routed design again from the SDF that nextpnr
writes for it, with nextpnr's own delays for every routed arc and every cell
arc, and lists the worst endpoints of each clock. Endpoints whose worst paths
end on one net share a row, and the row gives their count.

Reloading routed.json into nextpnr-ecp5 did not re-time it by itself. With the
command of a normal run, nextpnr packs the design again and stops at "failed to
place PLL 'host_pll'". With `--no-pack --no-place`, the router stops at "cannot
route global from X0/Y0/G_CLKO_RDCC3". With `--no-route` as well, nextpnr keeps
the routing and writes the SDF, but report.json then has no critical path and
no fmax, and `--detailed-timing-report` adds an empty net list. The tool
therefore takes the SDF of that third command.

One correction is needed. nextpnr times the upper half of a carry pair (bel
K1) with its own figures, such as no delay from FCI to FCO, and it learns
which half a cell is from the packer, which the reload skips. The SDF of a
reloaded design gives every carry cell the lower half's figures. Without the
correction, osc_clk_25 on seed 2 came out at 3.42 ns against nextpnr's 3.31.
The tool takes both halves' figures from an 8-bit adder that it synthesizes,
places and routes with nextpnr each time it runs, and refuses a carry arc
that matches neither half.

With `--check`, the worst path of every clock must end at the endpoint of
nextpnr's critical path in nextpnr.log, within 0.01 ns. It does on all 24
clocks of run 21 (six clocks on seeds 1 to 4), for example:

```
check $glbnet$core_clk: nextpnr 11.05 ns at g_lane[1].lane.data_used_next_..._TRELLIS_FF_Q.DI, tool 11.051 ns at ..._TRELLIS_FF_Q.DI: match
check $glbnet$sdram_clk_internal: nextpnr 7.53 ns at host.ring_gate.owed_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE, tool 7.534 ns at ...: match
worst_paths: every clock's worst path matches nextpnr's critical path
```

tests/tools/test_worst_paths.py runs it on a small design written for the
purpose (tests/cases/tools/worst_paths*), with two clocks, a cross-domain
path, one net into two endpoints and a carry pair, and on broken inputs (a
loop, a missing cell, a cut SDF, a carry figure of neither half, a log that
disagrees). With the triple's minimum taken in place of its maximum, or the
carry correction left out, 11 of its 13 tests fail.

## Core and SDRAM clocks

Cells are named by the RTL line of their `src` attribute, because nextpnr's
names come from nets and often point at the wrong unit. Delays are in ns, with
the logic levels, the endpoints on the row and the longest route of the path.

| Seed | Clock | Rank | Delay | Levels | Ends | Start | End | Longest route |
|---|---|---|---|---|---|---|---|---|
| 1 | core | 1 | 10.95 | 7 | 500 | capture.sv:81 (input_watch) | capture.sv:169 (fifo_record CE) | 3.59 (100,25)-(37,41) |
| 1 | core | 2 | 10.81 | 4 | 266 | map_unit.sv:99 (grant) | map_unit.sv:434 (watch_out LSR) | 3.19 (77,25)-(9,18) |
| 1 | core | 3 | 10.63 | 8 | 66 | capture.sv:81 | capture.sv:209 | 2.31 (100,25)-(119,52) |
| 1 | core | 4 | 10.49 | 9 | 110 | trace_decoder.sv:196 | trace_decoder.sv:196 | 1.38 (10,16)-(6,21) |
| 1 | core | 5 | 10.45 | 12 | 2 | lane.sv:116 | lane.sv:146 | 3.14 (52,39)-(106,26) |
| 2 | core | 1-3 | 11.05, 11.03, 10.97 | 2 | 2 each | trace_decoder.sv:480 (write_second) | rx_lane_fifo.sv:62 (order queue) | 7.37 (16,16)-(114,93) |
| 2 | core | 4-5 | 10.78, 10.76 | 9, 7 | 2 each | map_unit.sv:472 (flush_count) | map_unit.sv:921 (word queue) | 2.93 (52,80)-(113,79) |
| 3 | core | 1-5 | 10.74 to 10.71 | 8 | 2 each | lane.sv:146 (dispatch_operations) | lane.sv:599 | 3.20 (84,29)-(83,89) |
| 4 | core | 1, 4, 5 | 9.62, 9.49, 9.41 | 7-8 | 2 each | tp_regs.sv:211 | tp_regs.sv:324 (read_picked) | 2.12 (114,54)-(119,25) |
| 4 | core | 2-3 | 9.59, 9.57 | 8-9 | 18 each | lane.sv:146 (lanes 0 and 1) | lane.sv:346 | 3.36 (100,32)-(105,83) |
| 1 | SDRAM | 1 | 7.11 | 2 | 54 | sdram_ctrl.sv:548 | capture FIFO block RAM CEB | 4.89 (117,14)-(6,22) |
| 1 | SDRAM | 2 | 6.92 | 2 | 512 | sdram_ctrl.sv:548 | sdram_ctrl.sv:548 | 2.80 (117,14)-(69,23) |
| 1 | SDRAM | 3 | 6.71 | 1 | 1,542 | SDRAM reset synchronizer | sdram_ctrl.sv:548 (LSR) | 3.06 (116,67)-(96,23) |
| 1 | SDRAM | 4-5 | 6.58, 6.56 | 3, 0 | 92, 2 | read buffer, capture FIFO RAM | | 3.06, 2.29 |
| 2 | SDRAM | 1-2 | 7.53, 6.87 | 4 | 66, 64 | host_async_fifo.sv:68 (ring FIFO) | sdram_read_buffer.sv:73 (CE) | 2.08 (118,33)-(109,61) |
| 2 | SDRAM | 3-5 | 6.41 to 6.06 | 5 | 2 to 22 | sdram_read_buffer.sv:73 | host_async_fifo.sv:68 | 1.56 (118,54)-(111,67) |
| 3 | SDRAM | 1, 5 | 6.98, 6.11 | 6, 5 | 90, 2 | host_readout_gate.sv:40 (owed) | host_port.sv:259 | 2.32 (118,7)-(119,49) |
| 3 | SDRAM | 2-4 | 6.20 | 12 | 22, 2, 2 | ring FIFO pointer sync | host_async_fifo.sv:68 | 1.10 |
| 4 | SDRAM | 1, 4 | 7.18, 6.38 | 5, 4 | 90, 2 | host_readout_gate.sv:40 (owed) | host_port.sv:259 | 2.45 (120,9)-(117,47) |
| 4 | SDRAM | 2, 5 | 6.79, 6.21 | 4 | 66, 64 | host_async_fifo.sv:68 | sdram_read_buffer.sv:73 | 1.57 |
| 4 | SDRAM | 3 | 6.49 | 16 | 2 | sdram_read_buffer.sv:44 | sdram_read_buffer.sv:44 | 1.58 |

The trace clocks' worst path on seven of eight seed and port pairs is the
write-side reset: the release flop of the receiver's reset synchronizer drives
the LSR of 176 flops through one LUT, and the synchronizer sits at the right
edge (x 75 to 115) while the receiver sits at the left edge, so the route takes
3.1 to 6.1 ns (worst 7.90 ns, seed 2 trace A). The other trace paths are the
receiver's gray pointer logic, 7 to 8 levels inside a few tiles (4.4 to
6.5 ns). The host clock's worst path is the command parser, from the bridge's
receive head through 8 or 9 levels to host_command.sv:321, with short routes
(7.72 to 8.19 ns). All of these keep at least 1.8 ns above 103 MHz.

## Causes

- Spread of a unit across the die. The decoder's lane FIFO (seed 2) has its
  block of LUT RAM and write pointer next to the decoder at (16,16) and its
  order queue next to lane 1 at the top edge, so the registered write flag
  crosses the die (7.37 ns) into two LUT levels that are themselves 65 columns
  apart (2.81 ns). The map unit's readout word queue (seed 2, ranks 4 and 5)
  runs twice across 61 columns. A lane's dispatch register and its event logic
  lie 60 rows apart (seed 3, seed 4).
- High fan-out enables and resets. The capture record register's enable
  (seed 1, 500 endpoints, 3.59 ns to the record flops placed beside the SDRAM
  capture FIFO), the watch record's clear (seed 1, the 133 flops' synchronous
  reset, a known issue of release 1.1), the SDRAM capture FIFO's read enable into block RAMs
  from x 6 to x 117 (seed 1) and the receivers' write reset (trace clocks).
- Logic depth. The register read pick (seed 4, 8 levels), the lane's dispatch
  and event logic (seeds 3 and 4, 8 and 9 levels), the ring readout gate's owed
  count and the read buffer (SDRAM, 4 to 16 levels), and the host command
  parser (9 levels).

Only seed 2's core clock is below its bar. Its first three paths (11.05 to
10.97 ns) must gain 0.26 ns, and the map readout path (10.78 ns) sits at the
bar itself, so both must be fixed, and seed 1's two paths above 10.787 ns are
next.

## Fixes

Three fixes landed, each in a unit that still has room under the release rule.
None of them changes what a unit does in any cycle.

- Map unit, word buffer push (seed 2, ranks 4 and 5). `flushing` was
  `flush_count != 0`, two LUT levels in front of the push. It is now a flop set
  with the count and cleared with its last step, and a simulation check compares
  it with the count in every cycle.
- Map unit, watch record (seed 1, rank 2, a known issue of release 1.1). The 133 flops that
  carried the record were cleared outside the take's cycle through their
  synchronous reset, so the take drove 266 reset pins across the die. The copy
  now loads every cycle with no reset, the take passes one flop, and the flop
  gates the copy where it is ORed into the merged record, in the LUT that ORed
  it before.
- Capture, record register (seed 1, rank 1). The 256 record flops loaded only
  on a write, so the full admission decision (room and drop state on top of the
  filter) fed their enables. They now load every cycle and choose the record
  kind from `offered` and `marker_pending`, which give the same kind on every
  write; the record is read only with `fifo_write`. The filter result still
  reaches their data inputs.

The decoder's lane FIFO (seed 2, ranks 1 to 3) is not changed. Every state bit
of its order queue needs two LUT levels after the write flags (two flags and
three local bits), and a register in front of them, or a copy of the flags per
destination, needs flops that the decoder does not have: its row is at the 1.0
figure in every column (2,164 flip-flops, 4,968 LUT4), and the release rule
lets it restructure but not grow. The path is a placement of this seed: the
queue's 64 flops sit at x 112 to 120 on the top row, far from both the decoder
(x 6 to 24, y 9 to 14) and the middle of lane 1 (x 47, y 30). It did not appear
on the other three seeds. of run 21, but the trial below finds it again on seed 2
(9.86 ns), so it is a habit of the placer on this unit rather than chance.

| Check | Result |
|---|---|
| `make lint` | clean |
| Unit benches maps, capture, capture_system, capture_four_state | 4 passed |
| Top-level cases watch_burst_no_loss, overload_loss, trigger_manual, trigger_manual_full_rate | 4 passed |
| Whole CI case list (`pytest tests/test_top.py -k test_case`, two jobs) | 76 passed in 5.9 minutes |
| `make ooc UNIT=map_unit` | 121.55 MHz against 120 (run 21: 122.62), worst path a bank RAM into `c_read` |
| `make ooc UNIT=capture` | 161.32 MHz against 120 (run 21: 155.57) |
| `make utilization` | pass; map unit 12,930 LUT4 (+3 on run 21), 13,144 FF; capture 1,246 LUT4 (+47), 1,214 FF |
| `make synth` | 36,155 LUT4 (run 21: 36,085), 5,488 CCU2C (5,496), 78 register copies kept apart |

## Trial

`make synth` and `make pnr SEED=2` and `SEED=1` on commit 8d3a809, the two
seeds side by side beside other jobs on the machine. Both routed and meet every
clock with no hold violation reported, and `tools/worst_paths.py --check`
matched nextpnr's critical path on all twelve clocks. Placement used 57,941
TRELLIS_COMB, 44,796 flip-flops and 150 block RAMs on seed 2.

| Clock (bar MHz) | Seed 2, run 21 | Seed 2, run 24 | Seed 1, run 21 | Seed 1, run 24 |
|---|---|---|---|---|
| core_clk (92.7) | 90.49 | 99.99 | 91.33 | 100.06 |
| sdram_clk_internal (128.75) | 132.73 | 151.08 | 140.65 | 130.16 |
| trace_a_clk (103) | 126.53 | 132.86 | 148.77 | 135.26 |
| trace_b_clk (103) | 140.51 | 145.03 | 161.94 | 162.23 |
| host_clk (103) | 126.14 | 129.92 | 122.10 | 127.91 |
| Routing (router1) | 18.5 min | 71.7 min | 23.0 min | 50.5 min |

The worst paths after the fixes:

```
seed 2 core   10.00 ns  9 levels  map_unit.sv:99 (grant) -> map_unit.sv:99      route 2.21 (73,18)-(73,47)
seed 2 core    9.86 ns  2 levels  trace_decoder.sv:480 -> rx_lane_fifo.sv:62   route 7.37 (24,16)-(122,89)
seed 2 SDRAM   6.62 ns  7 levels  ring FIFO write side, host_async_fifo.sv:68   route 1.55 (103,69)-(109,51)
seed 1 core    9.99 ns  7 levels  map_unit.sv:161 -> map unit word read          route 3.72 (37,59)-(100,41)
seed 1 SDRAM   7.68 ns  4 levels  host_async_fifo.sv:68 -> sdram_read_buffer.sv:73 route 2.12 (110,44)-(72,47)
```

Both seeds clear the bars, but one trial per seed does not show that the
margin holds. A small change of the netlist moves the SDRAM clock by 10 to
20 MHz here (seed 1 lost 10.5 MHz with no change to the SDRAM controller or
the host port), and seed 1's SDRAM clock keeps only 0.09 ns above its bar.

## Not done or not checked

- Seeds 3 and 4 were not placed and routed on the new netlist, so the rule that
  every other seed meets every clock is not shown for it.
- The trial does not contain the reset changes of release 1.2 (core reset off
  the data registers) that are made beside this work. They change the netlist
  and the placement, so seed 2 must be placed and routed again on the merged
  design, and its figures above then mean nothing.
- The decoder's lane FIFO and the ring readout path between the host port's
  ring FIFO and the SDRAM read buffer are not fixed, because both units are at
  their 1.0 row. They recur on several seeds and are the first to watch.
- The routing time rose from 18.5 to 71.7 minutes on seed 2, with the machine
  shared; we did not find whether the netlist or the load caused it.
- `tools/worst_paths.py` times setup only, like the critical path report that it
  is checked against; hold is as nextpnr reports it. Its carry figures come from
  a small adder placed by the same nextpnr, so a nextpnr whose carry timing
  depends on more than the half of the pair would need a new check.

