# Run 7: release run

`make release` on a clean clone of commit 0f3d58b, with an empty build folder. It
synthesizes once, places and routes four seeds side by side with the flow's own
settings (`--placer static`, no allow-fail option), packs the bitstream of the
committed seed (seed 1), draws its placement, and runs the full-length cases, the
line coverage, the gate-level smoke test and the four-state run. Synthesis gave
33,999 LUT4. Placement took 7 to 9 minutes a seed, and seeds 1 to 3 routed in 42,
35 and 23 minutes. Seed 4 was stopped after 51 minutes of routing, when its
overused wires had risen again from 27,438 to 29,460 over its last eleven
progress lines.

| Clock (target MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90) | 93.62 | 95.00 | 92.28 | not routed |
| sdram_clk_internal (125) | 143.16 | 141.76 | 148.17 | not routed |
| trace_a_clk (100) | 127.53 | 141.80 | 129.99 | not routed |
| trace_b_clk (100) | 153.54 | 139.98 | 157.06 | not routed |
| host_clk (100) | 127.73 | 124.33 | 125.39 | not routed |
| osc_clk_25 (25) | 295.51 | 278.63 | 285.39 | not routed |

Seeds 1, 2 and 3 meet every clock, and nextpnr reported no hold or minimum-delay
violation on them. On all three the bridge PLL's feedback passes the primary
network, which `tools/pnr_summary.py` checks.

| Resource (seed 1) | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 55,553 | 83,640 |
| TRELLIS_FF | 41,093 | 83,640 |
| DP16KD | 146 | 208 |
| TRELLIS_IO | 148 | 365 |
| EHXPLLL | 3 | 4 |
| IOLOGIC / SIOLOGIC | 71 / 56 | 224 / 141 |

## Worst paths

Seed 1's core path, 10.68 ns, runs inside lane 6 from the window arithmetic
through the tracker into the registered data-queue push, as in run 5:

```
clk-to-q 0.40  0.40  lane 6 room arithmetic                   (37,62)
...      carry chain, event and tracking logic                 (34,62) -> (39,64)
routing  2.19  6.86  -> lane 6 dispatch_data_push              (39,64) -> (50,87)
routing  2.08  9.11  -> data push entry                        (50,87) -> (51,53)
routing  1.10 10.40  -> data push entry                        (51,53) -> (60,50)
setup    0.29 10.68  lane 6 data_push_entry reset input
```

Seed 2 (10.53 ns) is the same path in lane 1. Seed 3 (10.84 ns) runs from lane 2's
packet ready through the decoder's lane FIFO read into the lane's input register,
with routes of 3.45, 4.29 and 2.06 ns. The register read decode, which missed on
seeds 3 and 4 of run 5, is not among the worst paths. The worst SDRAM path on all
three seeds starts at the ring readout gate and stays under 7.0 ns.

## Other steps

| Step | Result |
|---|---|
| Full-length runs | pass, the figures of doc/testbench.rst, "Full-length runs" |
| Line coverage of rtl/ | 93.7% (2,696 of 2,876 lines), lowest capture.sv 77.5% and tp_regs.sv 78.8% |
| Gate-level smoke test (basic case on the synthesized netlist) | pass |
| Four-state run (Icarus) | pass |
| Bitstream of seed 1 (ecppack) | packed |

## Placement

runs/placement.png is seed 1, drawn by `tools/placement_png.py`, four pixels a
tile with row 0 at the top. Colours: receiver A red, receiver B orange, decoders
yellow, lanes green, map unit blue, capture purple, SDRAM controller cyan, host
port magenta, register bank olive, resets brown, the rest grey. The receivers and
decoders sit by the trace pins on the left edge, the SDRAM controller and host
port by their pins on the right, the map unit across the lower third next to its
block RAM rows, and the eight lanes fill the middle.

## Not checked

Seed 4 gives no figures. The cause of its congestion was not found, and run 4's
seed 2 failed the same way. The placement picture in this folder is seed 1's.
