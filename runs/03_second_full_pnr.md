# Run 3: second full place and route

Commit 911670a (counter read pipelined, SDRAM pad stage), three seeds side by side,
`--placer static`, `--timing-allow-fail` so that every seed reports. Placement took
about 9 minutes and routing 20 to 25 minutes a seed. nextpnr reported no hold or
minimum-delay violation on any seed.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| core_clk (90) | 81.39 | 74.41 | 84.73 |
| sdram_clk_internal (125) | 117.88 | 130.48 | 135.56 |
| trace_a_clk (100) | 151.01 | 132.07 | 147.04 |
| trace_b_clk (100) | 150.01 | 157.06 | 152.35 |
| host_clk (100) | 125.42 | 139.57 | 137.38 |
| osc_clk_25 (25) | 295.33 | 288.10 | 283.85 |

Against run 1 the core clock moved from 76.4 MHz to 74 to 85 MHz, and the SDRAM
clock now meets 125 MHz on two seeds of three. The placement picture in this
folder is seed 3.

## Worst paths

Every core path now runs between the decoders and the lanes, with more than 80% of
its delay in routing. Seed 3, 11.80 ns:

```
clk-to-q 0.40  0.40  decoder[0] g_lane[0].fifo head ...          (89,28)
routing  2.79  3.18  -> g_lane[0].lane.accept                    (89,28) -> (21,28)
routing  1.67  5.04  g_lane[0].lane.accept                       (21,28) -> (59,28)
routing  2.91  8.12  decoder[0] g_lane[0].read_second            (59,28) -> (11,11)
...      level1_next carry, take_boundary                        (11,9)
setup    0.00 11.80
```

The lane input FIFO sits next to its lane, while the decoder's room check and stall
decision sit next to the port, so the FIFO's read, its fill level and the stall
decision shared one cycle across the die. Seed 1 (12.29 ns) is the same crossing in
the other direction, from the decoder's boundary handling into the write side of a
lane FIFO. Seed 2 (13.44 ns) is inside lane 1: dispatch and window arithmetic at
column 101 feed the position-queue counter at column 14, next to the lane's block
RAMs.

Seed 1 missed the SDRAM clock through the release of the SDRAM reset into the pad
registers, 8.48 ns with a 5.78 ns route across the top edge from a LUT.

## Fixes for the next run

* The decoder registers every signal between its central logic and each lane FIFO
  in both directions, and counts the extra writes in flight in its room check.
* The lane registers the position push before the queue and takes the queue's
  nearly-full flag from registered counts.
* The SDRAM pads take a local reset synchronizer (commit 3aaf7e7).
