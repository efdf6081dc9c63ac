# Run 32: the map unit alone, and the last-value RAM sites

Release 1.2.1 left the map unit alone below its 120 MHz. We saw `make ooc
UNIT=map_unit` fail on commit 7e47753 (the design of 62abbdf) and read the
placement behind it, then tried three mends. The one kept is a placement rule,
not an RTL change.

## Cause

```
ooc_table: map_unit: core_clk reaches 117.81 MHz of 120        (make returns 2)
clk-to-q 4.26  ...lastvalue_bank.memory.0.0.DOB14
routing  3.93  (69,70) -> (51,31), one LUT, into c_read       8.49 ns
```

Each last-value bank keeps its 144-bit entries in four 512 x 36 block RAMs,
and all four are read and written every cycle. The placers legalise block RAMs
one at a time, and a bank's four landed far apart along the rows, while the
bank's read and merge logic sat in one cluster. In the map unit alone (HeAP,
seed 1) bank 8's RAMs sat at X8, X35 and X87 of row Y22 and X71 of row Y70, 79
columns apart. The full device does the same: on the committed seed of run 31
bank 5's RAMs span X8 to X114 and every bank but bank 0 spans 31 columns or
more. There the core clock's 11.1 ns hides it, but the map unit alone has
8.33 ns and the unregistered RAM output takes 4.26 of them.

## Attempts

| Attempt | What changed | Map unit alone, core clock (seeds 1, 2, 3) | Kept |
|---|---|---|---|
| A | RAM output registers on (REGMODE OUTREG, 0.7 ns to the data), choice between the two forwarded writes registered a cycle ahead, latency unchanged, +22 LUT4 | 96.65, 108.48, 96.56 MHz | no |
| B | A with the entry's fields regrouped so that the generation, watch and byte-valid bits share one RAM | 72.18 MHz placement estimate on seed 1 (A 76.27, unchanged RTL 101.43), not routed | no |
| C | unchanged RTL, each bank's four RAMs fixed to one group of four adjacent sites before placement (HeAP) | 145.75, 147.69, 149.21 MHz | yes, for the map unit alone |
| C with A | the same sites with A's RTL | 151.91, 149.63, 147.38 MHz | no |
| D | unchanged RTL, RAMs moved to the free group nearest each bank's logic after placement | 103.19, 106.24, 99.19 MHz | yes, for the full device |

A fails because the register it removes was what split the long way between
a far RAM and its bank into two cycles. Its worst path runs from a RAM's output
register at (82,70) to the merge at (44,27) and back to the same RAM's data
input, 4.17 and 3.79 ns of routing in one cycle (10.35 ns). Keeping a fabric
read register beside the output register would make three writes ahead of a
read miss it, and the third 125-bit forwarding register in each bank needs
2,000 flip-flops, against the 590 that the map unit has left below its limit.
B did not make the placer keep a bank's logic beside each RAM.

C works because HeAP then places each bank's logic around its fixed group.
The static placer of the full device, however, never finished with fixed RAMs:
its RAM overlap stayed at 18.6% with the RAMs bound (stopped after 1,041
iterations, on A's netlist) or given a BEL attribute (3,298 iterations), and at
24% with a four-site region per bank (961 iterations), where run 31's seed 4
finished in 576. Regions in HeAP gave
placement estimates of 66.74, 69.29 and 66.47 MHz, and were dropped.

D needs no change to either placer. In the map unit alone it does not help,
because the logic sits in one cluster and the free groups near it are few (the
farthest bank got a group 76 tiles from its logic). On the full device, seed 4
placed with the static placer, the widest bank spread went from 98 tiles to
the farthest group lying 27.1 tiles from its bank's logic. Its routing was
stopped after 34 minutes, at 139,433 arcs queued on a loaded machine, so that
the release run had the machine; the release run routes the same netlist and
seed again.

`flow/map_sites.py` therefore does C before placement for the map unit alone
and D after placement on the full device. Both give every bank one group of
four adjacent sites. The script stops the run unless the netlist holds exactly
the 64 RAMs it expects, `make synth` runs the same check, and
tests/tools/test_map_sites.py covers the site groups, the assignment and the
refusals.

## Figures of the committed flow

`make ooc UNIT=map_unit` on commit 277bff9, nextpnr's default seed:

```
| map_unit | core_clk | 120 | 140.41 | +1.21 | 12,651 | 326 | 13,107 | 100 | 70 |
map_unit core_clk: entry_read_TRELLIS_FF_Q_2 -> map_read_data_TRELLIS_FF_Q_1
```

The same netlist and flow on nextpnr's seeds 2 and 3: 147.69 and 149.21 MHz,
the figures of attempt C to the hundredth. Attempt C's seed 1 gave 145.75 MHz;
nextpnr's default seed is not seed 1.
The worst path is now the map readout's entry buffer into the readout word,
not a bank.

## Not checked

Attempt B and the regions in HeAP were judged from placement estimates only.
D on the full device was not routed to the end in this run. The OUTREG model
written for attempt A is not in the tree.
