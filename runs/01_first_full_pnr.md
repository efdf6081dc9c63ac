# Run 1: first full-device place and route

The RTL of commit e4f74ff with the capture and SDRAM units as they stood just before
commit dbb43d5 (whose DQM and DQ-enable changes came after this run), `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --placer static` on seeds 1
and 2 with `--timing-allow-fail`, because this run was only meant to show where the
design stands. Seed 2 finished routing in 22 minutes, seed 1 was still routing at 36
minutes and was stopped once the fixes below were in.

## Result (seed 2)

| Clock | Achieved MHz | Target MHz | Result |
|---|---|---|---|
| core_clk | 76.42 | 90.0 | missed |
| sdram_clk_internal | 123.81 | 125.0 | missed |
| trace_a_clk | 140.85 | 100.0 | met |
| trace_b_clk | 132.29 | 100.0 | met |
| host_clk | 115.47 | 100.0 | met |
| osc_clk_25 | 303.03 | 25.0 | met |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 56,546 | 83,640 |
| TRELLIS_FF | 37,345 | 83,640 |
| DP16KD | 146 | 208 |
| TRELLIS_IO | 148 | 365 |
| EHXPLLL | 3 | 4 |
| IOLOGIC / SIOLOGIC | 34 / 52 | 224 / 141 |

The placer's estimate for the core clock was 56.9 MHz, and routing gave 76.4 MHz.

## Causes

Core clock, 13.09 ns, 1.84 ns of it logic:

```
clk-to-q  0.40  0.40 Source host.commands.request_argument ... .Q
routing   2.02  2.42 Net ... -> request_argument ... LUT4.D
...
routing   2.22 12.79 Net g_lane[6].lane ... -> ... LUT4_Z_15.D
setup     0.00 13.09 Source registers.read_stage_value_TRELLIS_FF_Q_30.DI
```

The register address went through the counter read multiplexer to every lane's
counters and back in one cycle. The multiplexer spans the die because the counters
live in their units.

SDRAM clock, 8.08 ns against 8.0 ns:

```
routing   3.36  7.98 Net sdram_ba_TRELLIS_FF_Q_DI[0] (77,4) -> (13,0)
setup     0.10  8.08 Source sdram_ba[0]$tr_io$IOL.TXDATA0
```

The sequencer sits at column 77 and the SDRAM pins span the top edge from column
13, so logic and a 3.4 ns route shared one cycle into the I/O register.

## Fixes for the next run

* The register bank picks each port's and each hart's counters into a register next
  to them first and chooses among those a cycle later (commit 911670a).
* Every SDRAM pin leaves through a kept pad register one cycle after the sequencer,
  and the read latency is five cycles counted from the sequencer (commit 911670a).

## Not checked in this run

Hold: nextpnr printed no hold or minimum-delay violation. The bridge pins have no
I/O registers (0 of 44), which the timing budget flags; that is open.
