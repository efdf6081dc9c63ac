# Run 5: fourth full place and route

The RTL of commit 0c74712 (run 4's RTL with the map slot chosen a cycle ahead, the
lane's data-queue push registered and the bridge PLL's clock buffer placed), four
seeds side by side, `--placer static`, `--timing-allow-fail` so that every seed
reports. Synthesis gave 33,960 LUT4. Placement took 7 to 12 minutes and routing 27
to 46 minutes a seed. nextpnr reported no hold or minimum-delay violation on any
seed.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90) | 97.21 | 97.35 | 88.55 | 86.95 |
| sdram_clk_internal (125) | 134.90 | 132.80 | 142.43 | 123.11 |
| trace_a_clk (100) | 135.98 | 145.88 | 151.26 | 134.79 |
| trace_b_clk (100) | 155.40 | 147.89 | 151.49 | 113.53 |
| host_clk (100) | 117.63 | 114.68 | 113.40 | 124.84 |
| osc_clk_25 (25) | 257.60 | 299.58 | 307.41 | 283.85 |

Seeds 1 and 2 meet every clock, the first seeds to do so. Both map paths of run 4
are gone from every seed. In seed 1 the bridge PLL's CLKFB is routed from the
primary network wire G_HPBX0600 in the PLL's row, which the new feedback check in
`tools/pnr_summary.py` confirms. Run 4's netlist fails that check.

## Worst paths

Seeds 1 and 2 (10.29 and 10.27 ns) end in lane 5, from dispatch through the window
arithmetic into the enable of the new data-push register, with 1.7 to 1.9 ns routes.
This is the path that run 4 seed 4 took, now cut before the queue.

Seeds 3 and 4 miss through the register read multiplexer, from the host agent's
register address and the capture unit's status into the first read stage of the
register bank. Seed 4, 11.50 ns, with 9.5 ns in routing:

```
clk-to-q 0.40  0.40  host.agent.reg_address                  (94,18)
routing  2.00  2.39  -> register read decode                 (94,18) -> (84,42)
routing  2.54  5.11  -> register read decode                 (84,42) -> (104,13)
...      six more levels through (110,7), (92,7), (90,11)
routing  0.89 11.20  -> registers.read_value[10]             (90,11) -> (80,12)
setup    0.00 11.50
```

Seed 4 misses the SDRAM clock at 8.12 ns inside the ring readout FIFO's write side,
from the readout gate's owed flag through the FIFO's burst credit and room check
back to the gate, with a 2.62 ns route between rows 17 and 67. Seed 1's worst SDRAM
path (7.41 ns, met) is the read buffer path that run 4 seed 1 missed.

## What followed

* Commit 9e5793a, made before these results, puts a skid stage on the read
  buffer's output for the read buffer path.
* Not changed: the register read multiplexer and the readout FIFO's credit. A
  register read may take an extra cycle, so the address can be registered inside
  the register bank before the decode. This is listed as open.

## Router trial

Because run 4's seed 2 never converged, commit 9e5793a was routed on seeds 1 and 2
with both routers side by side, router1 as in the flow and router2 with three
threads. router2 fell to about 2,300 overused wires within ten minutes and then
stayed between 1,700 and 2,300 for over 40 iterations, so it was stopped. The
router1 runs were stopped unfinished when commit 0f3d58b replaced the netlist, so
the trial gives no timing figures, and the flow keeps router1.
