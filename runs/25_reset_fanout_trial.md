# Run 25: the core reset off the data registers, and the 1.2 netlist on four seeds

Release 1.2 takes the core reset off data registers that a reset valid bit
qualifies. We placed and routed two netlists with the static placer before the
release run: trial A with the reset change alone (commit 22a7ffa) and trial B
with the reset change and the timing fixes of run 24 (commit 879a2ce), which is
the design of release 1.2. Both ran beside CI, the other seeds and up to eight
simulations, so their routing times are longer than a quiet run would give.

## Reset fan-out

`tools/reset_fanout.py` counts the flip-flops whose LSR is driven by the core
reset synchronizer, on the synthesized netlist.

| Unit | 2f7b336 (1.1) | 879a2ce (1.2) |
|---|---|---|
| lanes (8) | 4,997 | 4,596 |
| decoders (2) | 1,376 | 1,224 |
| map unit | 1,909 | 1,029 |
| capture | 1,200 | 425 |
| register bank | 959 | 763 |
| host port and flash writer, with their counters | 493 | 310 |
| SDRAM controller, receivers, trigger input, top | 634 | 633 |
| Total | 11,568 | 8,980 |

Most of what stays is counters, which the interface requires to read zero after
reset: the lanes' 14 event counters a lane are 3,584 flip-flops. The rest are
valid bits, pointers and state. The lanes and decoders gave less than expected,
because their payload registers were already few beside the counters. A deeper
cut needs the counters cleared some other way, which we did not do. The per-unit
split of the last two rows rests on net names (the tool's note), the totals do
not.

## Trial A, the reset change alone

35,564 LUT4 after synthesis. Seed 3 routed in 19.9 minutes and met every clock:
core 100.99 MHz, SDRAM 143.02, trace A 123.70, trace B 139.37, host 114.42.
Seeds 1, 2 and 4 were stopped after 37 to 39 minutes of routing, when trial B
needed the machine:

| Run | Arcs | 1 min | 5 min | 10 min | 15 min | 20 min | 30 min | Stopped or routed |
|---|---|---|---|---|---|---|---|---|
| seed1 | 263,401 | 228,147 | 200,798 | 176,781 | 163,308 | 148,651 | 120,519 | 103,507 queued at 38.6 min |
| seed2 | 263,278 | 237,102 | 206,369 | 150,573 | 145,603 | 135,003 | 91,853 | 69,986 queued at 37.2 min |
| seed3 | 263,243 | 211,574 | 123,013 | 73,023 | 46,427 | | | routed after 19.9 min |
| seed4 | 263,354 | 228,357 | 190,483 | 163,669 | 144,375 | 120,244 | 76,795 | 56,987 queued at 37.7 min |

Fewer flip-flops on the reset did not make router1's queue fall faster. On
seed 2 the queue at 10 minutes was 150,573 against 73,696 on run 21's netlist,
so the reset net was not what held router1 back on these seeds.

## Trial B, the 1.2 netlist

35,624 LUT4 after synthesis, 57,426 TRELLIS_COMB (68%), 44,690 flip-flops and
150 block RAMs on seed 2. Its synthesized netlist has the same checksum as the
release run's (run 26), so the release run places and routes it again with the
same results.

| Clock (bar for the committed seed, MHz) | Seed 2 | Seed 3 |
|---|---|---|
| core_clk (92.7) | 95.06 | **88.53** |
| sdram_clk_internal (128.75) | 160.62 | 132.96 |
| trace_a_clk (103) | 132.24 | 138.83 |
| trace_b_clk (103) | 149.99 | 133.21 |
| host_clk (103) | 123.12 | 122.03 |
| osc_clk_25 (25) | 295.86 | 293.34 |
| Routing (router1) | 29.3 min | 48.4 min |

```
| Run | Arcs | 1 min | 5 min | 10 min | 15 min | 20 min | 30 min | 45 min | Routed after |
| seed2 | 263,451 | 218,880 | 152,834 | 86,275 | 61,965 | 29,611 | | | 29.3 min |
| seed3 | 263,700 | 239,238 | 165,978 | 123,079 | 83,398 | 58,873 | 29,032 | 11,477 | 48.4 min |
| seed1 | 263,437 | 227,837 | 186,006 | 158,330 | 141,848 | 132,242 | 116,824 | | 102,838 queued at 41.9 min, stopped |
| seed4 | 263,603 | 230,425 | 174,877 | 138,284 | 104,695 | 78,027 | 48,460 | 26,255 | 23,393 queued at 48.0 min, stopped |
```

Seeds 1 and 4 were stopped once the release run had started on the same
netlist, to give its seeds the cores.

Seed 2 meets every clock with the 3% that release 1.2 asks of the committed
seed, and no hold violation was reported. Its worst core path is the map unit's
merge register through the byte mask and the coverage split into the coverage
port B controls (10.52 ns, seven LUT levels, routes of 2.24 and 2.95 ns from
(62,44) to (67,72) and on to (97,44)). The decoder's lane FIFO write flag of
run 21 is second (10.42 ns, a 7.56 ns route from (21,12) to (114,92)), so that
placement pattern comes back on this seed with another netlist.

Seed 3 misses the core clock on the same map unit path, spread further:

```
  routing   3.59   3.98  maps.merged[241] (73,48) -> (38,13)
  routing   1.22   5.91  maps.byte_mask_LUT4_Z_2_C_LUT4_C_Z[2] (39,13) -> (61,13)
  routing   2.42   8.51  maps.byte_mask[8] (61,13) -> (95,24)
  setup     0.00  11.30  maps.port_b_clear_LUT4_Z_B_TRELLIS_FF_Q.DI
```

Run 22 found this path on its seed 3 as well. It has seven LUT levels between
the merge register and the coverage controls, and the placer spreads them
between the lanes in the middle and the coverage banks. A register after the
byte mask would cut it, but it adds a cycle to the map pipeline that the watch
event latency and the position RAM count on, so it was not made for 1.2.

## Outcome

Seed 2 stays the committed seed of release 1.2 (tools/release.py), chosen from
trial B before the release run. The bar that every other seed meets every clock
is missed on seed 3, after three attempts: the fixes of run 24 (seeds 1 and 2
met every clock, seeds 3 and 4 not run), the reset change (trial A, seed 3 met
every clock, the others not routed when stopped) and both together (trial B).
