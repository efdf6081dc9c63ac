# Run 4: third full place and route

The RTL of commit e4ea649 (registered decoder-lane crossings, registered position
push, SDRAM pad reset, bridge pins in I/O registers, registered decoder FIFO reads),
four seeds side by side, `--placer static`, `--timing-allow-fail` so that every seed
reports. Synthesis gave 34,795 LUT4. Placement took 8 to 11 minutes a seed. Seeds 3
and 4 routed in 28 and 31 minutes and seed 1 in 61 minutes. Seed 2 was stopped after
72 minutes of routing with 107,000 wire overuses left and falling by under 1% an
iteration, so it gives no figures. nextpnr reported no hold or minimum-delay
violation on the three routed seeds.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90) | 80.37 | not routed | 88.01 | 88.92 |
| sdram_clk_internal (125) | 121.68 | not routed | 130.80 | 135.61 |
| trace_a_clk (100) | 141.30 | not routed | 126.39 | 138.89 |
| trace_b_clk (100) | 150.42 | not routed | 137.14 | 127.76 |
| host_clk (100) | 112.84 | not routed | 115.10 | 112.27 |
| osc_clk_25 (25) | 314.76 | not routed | 274.65 | 251.07 |

Against run 3 (81.4, 74.4 and 84.7 MHz) the core clock rose to 88.0 and 88.9 MHz on
two seeds, about 1.2 ns short of 11.1 ns. The decoder-lane crossings no longer appear
among the worst paths.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 56,303 | 83,640 |
| TRELLIS_FF | 40,068 | 83,640 |
| DP16KD | 146 | 208 |
| TRELLIS_IO | 148 | 365 |
| EHXPLLL | 3 | 4 |
| IOLOGIC / SIOLOGIC | 71 / 56 | 224 / 141 |

## Worst paths

Seeds 1 and 3 share one core path, from the map readout's slot decision into the
merge arbiter. Seed 3, 11.36 ns:

```
clk-to-q 0.40  0.40  maps readout flush count                 (109,92)
routing  1.13  2.89  -> maps.slot_decide                      (109,92) -> (104,91)
routing  2.26  5.32  -> maps.grant, first level               (104,91) -> (78,71)
routing  2.10  7.61  -> maps.grant                            (78,71) -> (72,38)
...      five more levels of the lowest-waiting-lane search   (72,38)
setup    0.00 11.36  maps lane_ready enable
```

The slot decision sits beside the readout logic in one corner, while the arbiter sits
between the eight lanes, so the decision crossed half the die before the arbiter's
own six levels. Seed 1 took the same path at 12.44 ns with 3.37 and 2.46 ns routes.

Seed 4 (11.25 ns) runs inside lane 2, from dispatch through the window arithmetic
and the tracker into the data queue's count, with one 4.28 ns route from (71,71) to
(17,33). The data queue and its count sit beside the pairing loop and the position
queue's block RAMs, away from the dispatch logic, as the position queue did before
its push was registered.

Seed 1 missed the SDRAM clock at 8.22 ns from the ring readout gate through the read
buffer's output stage and back into its fetch and level logic and the gate's owed
count. The host side's ready reached the fetch decision through logic, and the path
made two 1.9 ns routes along the right edge. Seed 3 met 125 MHz on the same path at
7.64 ns.

## Fixes for the next run

* The map unit chooses the slot one cycle ahead into a register, which the arbiter
  reads directly (commit ebdff3a).
* The lane registers the data-queue push as it registers the position push, with the
  ready limit lowered from 12 to 11 for the packet in flight (commit ebdff3a).
* The bridge PLL's feedback is taken from a clock buffer placed in the RTL, so that
  it passes the primary network (commit 0c74712). This is a timing-budget fix, not a
  response to these paths.
* The read buffer takes the ring read ready at a two-word skid stage (commit 9e5793a,
  which came after run 5 had started).

Seed 2's failure to route is not explained by these reports. Its placement estimate
(67.6 MHz core) was no worse than the others'.
