# Run 13: release run of the design with the flash writer

`make release` on a clean clone of commit c2c2a05, with an empty build folder.
The design is the release candidate: the flash writer, the lane and map-unit
changes of run 8, the kept distribution-tree copies, and every new case. It
synthesizes once (34,824 LUT4, 68 register copies kept apart), places and routes
four seeds side by side with the flow's own settings (`--placer static`, no
allow-fail option) and stops a seed that has not routed after 110 minutes. The
simulations ran beside them: the full-length cases, the full flash update, the
coverage run, the gate-level smoke test and the four-state run. It took 118
minutes and reported "NOT signed off".

| Clock (target MHz) | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90) | not routed | not routed | **83.87** | **86.65** |
| sdram_clk_internal (125) | not routed | not routed | 142.49 | 141.62 |
| trace_a_clk (100) | not routed | not routed | 130.79 | 148.35 |
| trace_b_clk (100) | not routed | not routed | 152.81 | 164.53 |
| host_clk (100) | not routed | not routed | 125.52 | 122.35 |
| osc_clk_25 (25) | not routed | not routed | 291.21 | 299.76 |
| Routing | stopped at 110 min, 112,143 arcs queued | stopped at 110 min, 49,237 arcs queued | 52.5 min | 52.2 min |

No seed meets every clock, so the release rule is not met. nextpnr reported no
hold or minimum-delay violation on seeds 3 and 4. Placement used 56,754
TRELLIS_COMB (68%), 44,135 TRELLIS_FF, 146 DP16KD, 148 I/O, 3 PLLs and the
USRMCLK primitive.

Router1's queued arcs on the two seeds that did not finish:

```
seed 1: 223,035 after 7 min | 202,155 after 20 | 161,023 after 39 | 129,750 after 57 | 112,143 at the stop (86 min of routing)
seed 2: 213,314 after 4 min | 159,498 after 19 | 118,733 after 41 | 68,710 after 71 | 49,237 at the stop (89 min of routing)
```

Seed 1 still had 161,023 arcs queued after 300,000, where run 7's seeds had
between 122,881 and 168,727 after 250,000 (run 9), and it slowed to 51 to 56
seconds for every 1,000 arcs. Seed 2 was still shrinking its queue at
about 1,200 arcs a minute when it was stopped. Seeds 3 and 4 routed in 52 minutes, a
little slower than run 7's seeds, on a machine that also ran the simulations,
two other place-and-route trials and a CI run.

## Worst paths

Both routed seeds miss the core clock on the register bank's read path. The
registered read address fans out to the decode and to the ten counter picks,
which shared it, so synthesis shared part of the decode between them and the
placer spread that logic towards the lanes. Seed 4 (11.54 ns):

```
clk-to-q 0.40  0.40  host agent reg_address                       (100,39)
routing  2.24  2.63  -> shared decode LUT                          (100,39) -> (73,21)
routing  5.79  8.60  -> lane 6 counter multiplexer                 (73,21) -> (6,88)
...      LUTs and short routes in lane 6's corner
setup    0.00 11.54  registers.hart_pick[6]
```

Seed 3 (11.92 ns) runs from `registers.read_address` to a LUT among the lanes
at (61,59), back to the right edge at (116,36) and into the register bank's
read choice. The lanes, which limited run 7, are not among the worst paths.

## Simulations

| Step | Result |
|---|---|
| Full flash update, 2,266,153 bytes written and read back | pass, 896 ms simulated in 112 minutes (151 us/s) |
| full_stream_drain_200, 2,201,600 records past one ring wrap | pass, no loss, 198.97 MB/s captured beside 198.97 MB/s of host reads, 46,702 stream readouts, FIFO peak 122 |
| The other five full-length cases | failed on files cut or missing, see below; all five passed in run 13b |
| Line coverage of rtl/ | 97.4% (3,015 of 3,094 lines) over the 54 CI cases and five full-length cases |
| Gate-level smoke test (basic case on the synthesized netlist) | pass |
| Four-state run (Icarus) | pass |

The release tool ran the full-length cases and the coverage run side by side
for the first time in this run, and both wrote into `build/tb/<case>`. The
coverage run's copies of five full-length cases overwrote the readback files
of the plain runs, which then failed with "does not end with TB_END",
"readback.txt is missing" or a checker exit on a cut file. Every coverage run
passed its own check. Coverage runs now have their own folders (commit
2fc8c4c), and the five cases were run again on a clean clone of that commit
(run 13b below). The streaming run past a ring wrap is not part of the
coverage run, so it was not touched.

## Run 13b: the five full-length cases again

`TB_FULL=1 pytest tests/test_top.py -k "test_full_case and not full_stream_drain_200"`
on a clean clone of commit 2fc8c4c, whose `rtl/`, `tb/*.sv`, `model/` and
cases are those of c2c2a05. All five passed in 26 minutes, five at a time.

| Case | Filtered | Written | Lost | Markers | FIFO peak | Rate |
|---|---|---|---|---|---|---|
| full_worst_mix_filtered | 599,694 | 599,694 | 0 | 0 | 153 | 191.5 MB/s filtered, 63.87 M records/s merged |
| full_worst_mix_overload | 1,280,000 | 301,305 | 978,695 | 1,801 | 512 | 2,043.9 MB/s offered, 484.0 MB/s into the ring |
| full_stream_drain_overload | 377,600 | 303,748 | 73,852 | 445 | 512 | 301.0 MB/s offered, 242.5 MB/s written and read by the host |
| full_stream_burst_inside | 70,400 | 70,400 | 0 | 0 | 325 | 112.8 MB/s on average, bursts of 372 records above the bound's rate |
| full_stream_burst_outside | 102,400 | 71,494 | 30,906 | 81 | 512 | 161.6 MB/s on average |

The figures equal those of run 7 and of the streaming runs at commit 96628d6
(doc/testbench.rst).

## Steps made by hand on seed 4

The committed seed did not route, so the release tool packed no bitstream and
drew no picture. We made these steps from seed 4's routed design with the
tools of the same commit:

| Step | Result |
|---|---|
| `ecppack --compress` of seed 4 | 1,585,051 bytes |
| `make flash-image` with that bitstream as golden and update image | `check_flash_image: layout as specified`, both images at their regions' start + 0x11d, jump to 0x400000 with read (0x03) |
| `tools/placement_png.py` | runs/placement.png |
| `tools/budget_figures.py` on seeds 3 and 4 | the flash rows of doc/timing_budget.rst; MISO setup misses by 4.79 and 4.27 ns |

## Placement

runs/placement.png showed seed 4 until run 15 replaced it, four pixels a tile with row 0 at the top.
Colours: lanes green, map unit blue, decoders yellow, capture purple, SDRAM
controller cyan, host port magenta, receiver A red, receiver B orange, register
bank olive, resets brown, the rest grey (the flash writer is among it). The
receivers and decoders sit by the trace pins on the left, the map unit fills
the lower third along the block RAM rows, the capture unit and the SDRAM
controller share the top right, and the host port is on the right edge by the
bridge pins.

## Not checked

Seeds 1 and 2 give no timing figures. The bitstream of the committed seed, and
so its flash image and placement, do not exist. No seed gives a hold figure
for the core clock at a frequency it meets.

## HeAP placer trial

To see whether another placer spreads the capture and register cluster enough
to route, run 13's netlist was placed with `--placer heap` on seeds 1 and 2,
beside the release run. Both were stopped after about 20 minutes of routing,
with 155,967 and 161,386 arcs queued after 345,000 and 341,000 arcs, no faster
than the static placer's seeds. The placement estimates of the core clock were
69.85 and 72.36 MHz. The flow keeps the static placer.
