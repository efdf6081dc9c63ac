# Run 27: trials of the 1.2 fixes and of the core reset network

Run 26 left release 1.2 unsigned: seed 3 missed the core clock on the map
unit's coverage decision, seed 4 the SDRAM clock on the readout FIFO's room
loop and the record buffer's enables, and seed 1 did not route. We fixed the
paths and placed and routed the netlist on the four release seeds before the
next release run. Every trial ran `make pnr SEED=n` (static placer, router1)
on a synthesized netlist of its own, beside other jobs on the machine.

## Fixes

| Path (run 26) | Cause | Fix |
|---|---|---|
| map unit merge register to the coverage state, seed 3, 11.29 ns | the window compares of the split decided the clear in the cut cycle | the dirty flags follow the root register, and a C_DECIDE state a cycle after C_CUT reads them (commit e9d0861) |
| ring readout gate and FIFO, seed 4, 8.80 ns SDRAM; map readout FIFO, 10.68 ns core | the room compare took the write flag, a loop from the credit through the write flag back to the credit | the room counts a write in every cycle, so a burst's credit comes one word late at most (e9d0861) |
| register decode address into the read pick, seed 3, 11.10 ns | synthesis merged the decode address's low bits into hart 7's pick copy, which then sat beside the decode | the decode copy is kept apart, and tools/check_replicas.py covers it (e9d0861) |
| SDRAM record buffer enable, seed 4, 8.40 ns, 512 endpoints | the load came from two flip-flops through two LUTs, routed across the die | load and enable registered a cycle ahead, no reset on the buffer (60ee618) |

The unit benches of the map unit (coverage accesses swept across the cut) and
of the readout FIFO (burst credit) were written for these changes from the
specification. A fault that dropped the last operation ahead of the cut from
the dirty flags passed the older map unit runs and failed the sweeps.

The first form of the record buffer change took the write-data register's
reset off as well, and `make utilization` put the SDRAM controller at 1,062
LUT4 against its row of 1,054, although the same controller synthesized alone
gave 1,020. Four forms of the same logic, each synthesized with the whole
design, gave 1,019 to 1,062 LUT4, so the count moves by about 4% with the
form of the code alone (README, known issue 6). We kept the form with the
register's reset (1,019 LUT4) and stopped the trial of the first form (trial C)
during placement.

## Trial D: the fixes alone (netlist of 60ee618)

35,588 LUT4 after synthesis. Seed 1 routed and met every clock, but seeds 2, 3
and 4 were still queueing arcs when we stopped them after 77 to 79 minutes of
routing.

| Seed | Routing | core_clk | sdram_clk_internal | host_clk | trace A, B |
|---|---|---|---|---|---|
| 1 | 26.9 min | 91.03 | 135.32 | 123.24 | 150.33, 160.28 |
| 2 | stopped, 80,186 arcs queued at 76.9 min | | | | |
| 3 | stopped, 19,718 arcs queued at 77.7 min | | | | |
| 4 | stopped, 38,137 arcs queued at 79.1 min | | | | |

```
| Run | Arcs | 1 min | 5 min | 10 min | 15 min | 20 min | 30 min | 45 min | 60 min | 90 min | 120 min | 150 min | Routed after |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| seed1 | 262,953 | 220,210 | 140,702 | 86,905 | 55,541 | 28,840 |  |  |  |  |  |  | 26.9 min |
| seed2 | 262,993 | 225,357 | 225,743 | 178,410 | 165,224 | 166,120 | 143,350 | 123,492 | 78,856 | stopped | stopped | stopped | not routed, 80,186 queued at 76.9 min |
| seed3 | 262,954 | 224,979 | 160,892 | 108,618 | 83,281 | 61,999 | 40,883 | 38,575 | 23,555 | stopped | stopped | stopped | not routed, 19,718 queued at 77.7 min |
| seed4 | 263,124 | 228,315 | 188,892 | 164,541 | 150,455 | 133,422 | 107,013 | 74,460 | 55,075 | stopped | stopped | stopped | not routed, 38,137 queued at 79.1 min |
```

Seed 1's worst core path (10.98 ns, `tools/worst_paths.py --check`) runs from
lane 2's data count through decoder 0's lane FIFO read and back, with routes
of 4.09 and 3.66 ns between (16,9), (17,85) and (20,15). Its worst SDRAM path
is the capture FIFO's block RAM output to the staging register, a 3.13 ns
route. Router1 stalled on three seeds of four, as on seed 1 of run 26. We also ran
router2 (`--router router2`) on the same netlist and stopped it after 11 to 33
iterations. Its overuse fell to 4,275 and 4,196 wires on seeds 1 and 2 and then
hardly moved, and stood at 6,237 and 26,022 on seeds 3 and 4, so router2 was not
pursued.

Run 22 had found the core reset the net with the most overuse, and putting it
on a primary network halved router1's work on the 1.1 netlist. Its two misses
were the map unit and ring readout paths fixed above.

## Trial E: the core reset on a primary network (netlist of 09ef92a)

The core reset synchronizer keeps the reset active high, and a DCCA takes it to
the 8,980 LSR inputs without an inverter (doc/clocks_resets.rst). tp_resets
synthesizes to 54 LUT4 and 69 FF against its rows of 55 and 69. 35,629 LUT4
after synthesis.

| Seed | Routing | core_clk | sdram_clk_internal | host_clk | trace A, B | osc |
|---|---|---|---|---|---|---|
| 1 | 109.9 min | **82.36** | 150.31 | 126.65 | 171.17, 168.35 | 219.83 |
| 2 | 40.5 min | **78.53** | 140.71 | 126.28 | 162.13, 127.57 | 307.88 |
| 3 (committed) | 16.9 min | 101.94 | 169.72 | 125.47 | 150.44, 160.05 | 291.04 |
| 4 | 50.5 min | 95.30 | 141.70 | 121.68 | 140.57, 149.68 | 271.15 |

Every seed routed, and no hold violation was reported. Seeds 3 and 4 meet
every clock, seed 3 with more than 3% to spare on each. Seeds 1 and 2 miss the
core clock on paths that none of the fixes touched:

| Seed | ns | Path | Routes |
|---|---|---|---|
| 1 | 12.14 | map unit readout: the readout kind flag through the word count's load into its carry chain | 2.10, 2.11 and 2.84 ns between (114,15), (69,15), (111,19) and (55,12) |
| 2 | 12.73 | decoder 0's boundary and stall logic through two lane FIFOs' full flags into the skid register's enables, ten LUT levels | 1.38, 1.80, 1.74 and 1.81 ns around (15,32), (22,53) and (32,45) |

Seed 4's worst core path (10.49 ns) is receiver A's head loss logic into its
FIFO block RAM's read enable, with a 3.40 ns route from (13,15) to (60,46).
Seed 3's worst SDRAM path (5.89 ns) is the record buffer's new enable, inside
a few slices. The core reset's release on seed 3 reaches the LSR inputs 1.89 ns
after the clock edge, 4.39 ns with t_glob (doc/timing_budget.rst, "Core reset
release").

Against trial D, router1's queue fell faster on every seed once the reset had
left general routing. Seed 3 was down to 19,971 arcs after 15 minutes where
trial D's seed 3 still queued 19,718 after 77.7 minutes. Seed 1, the fastest
of trial D, was the slowest here.

Router1's queue (tools/router_queue.py):

```
| Run | Arcs | 1 min | 5 min | 10 min | 15 min | 20 min | 30 min | 45 min | 60 min | 90 min | 120 min | 150 min | Routed after |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| seed1 | 257,183 | 230,886 | 196,218 | 168,413 | 147,385 | 132,391 | 100,560 | 74,239 | 49,008 | 15,205 |  |  | 109.9 min |
| seed2 | 257,250 | 221,434 | 146,432 | 93,401 | 52,738 | 37,042 | 14,607 |  |  |  |  |  | 40.5 min |
| seed3 | 257,117 | 205,373 | 118,872 | 62,365 | 19,971 |  |  |  |  |  |  |  | 16.9 min |
| seed4 | 257,145 | 224,626 | 172,179 | 133,203 | 88,299 | 64,147 | 34,122 | 14,587 |  |  |  |  | 50.5 min |
```

Seed 3 routed first and met every clock with 3% to spare, so it became the
committed seed of release 1.2 (commit c6db285) before the release run (run 28)
started. nextpnr is deterministic for a netlist and a seed, so the release run
places and routes the same design.

## Units alone

`make ooc-all` at 5c9700a (the RTL of 09ef92a), beside the release run:

| Unit | Clock | Target MHz | Fmax MHz | Slack ns |
|---|---|---|---|---|
| lane | core_clk | 120 | 159.36 | +2.06 |
| trace_decoder | core_clk | 120 | 133.16 | +0.82 |
| trace_rx | trace_clk, core_clk | 133, 120 | 226.30, 134.05 | +3.10, +0.87 |
| map_unit | core_clk | 120 | 122.07 | +0.14 |
| capture | core_clk | 120 | 134.50 | +0.90 |
| tp_regs | clk | 120 | 143.27 | +1.35 |
| host_port | host_clk | 133 | **128.07** | -0.29 |
| host_port | core_clk, sdram_clk | 120, 165 | 169.38, 186.60 | +2.43, +0.70 |
| sdram_ctrl | core_clk, sdram_clk | 120, 165 | 135.12, 181.46 | +0.93, +0.55 |

The map unit keeps its third again (117.81 MHz at 879a2ce). The host port now
misses its host clock target by 0.29 ns, on the command parser's path from
the receive FIFO's head pointer through the LUT RAM read into the link request
(nine LUT levels). Its host-clock logic did not change; the unit synthesized
4 LUT4 smaller from the readout FIFO change. nextpnr's seeds 2 and 3 gave
130.07 and 138.27 MHz on the unit at e9d0861, whose host port RTL is the same,
and seed 1 there gave 128.07 as here. In the full design the host clock
keeps 21% or more on every seed.

