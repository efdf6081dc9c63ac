# Run 30: trial of the 1.2.1 netlist with three timing fixes

Run 29 missed the release rule because each of seeds 1, 2 and 4 lost its
clock on one path that left a placed cluster for a LUT far across the die and
came back. We read the three paths in the routed designs of run 29 and fixed
each where it starts, without changing what the design does.

| Seed of run 29 | Path | Cause | Fix |
|---|---|---|---|
| 1, core, 12.56 ns | `reading_lastvalue` through the readout source select and `load` into the entry level's carry chain, routes of 2.14, 2.76 and 3.26 ns | `load` was built from the source levels, the words left and the host's ready, so it sat by the host port and its inputs and loads by the entry buffer | `source_ahead`, a flop equal to the source level and the words left being non-zero, computed from the levels before their adders; `load` is one LUT level from flops |
| 2, core, 11.19 ns | the merge grant flop (89,48) to a LUT at lane 1 (32,48) and back | the arbiter's `waiting` shared LUTs with lane 1's queue, since both read the same `lane_ready` flop | a second, kept copy of the grant (`granted`) for the arbiter's loop, the merge valid and the watch take; `lane_ready` goes to the lanes and the record select |
| 4, SDRAM, 9.45 ns | the ring FIFO's room through the read buffer's output enable, an inverter at (61,36) driving the enables of 32 data flops and of a flop at (109,20) | the output register and skid of the read buffer loaded on `!read_valid \|\| read_ready`, so the host side's ready fanned out to 66 enables spread around the block RAM | a two-slot output queue: the slots load from the stage side alone, and `read_ready` reaches only the slot flags and the read slot |

Simulation assertions compare `source_ahead` with the expression it replaces
and the two grant copies on every cycle of every bench and top-level case.
`tools/check_replicas.py` now fails a netlist in which synthesis merged the
grant copies; it did, until both blocks and both names were kept. The new unit
bench `read_buffer` (50 runs) checks order, the valid/ready hold rule, resets,
full rate and a 3-edge latency, and it failed on each of eight faults planted
in a copy of the buffer.

## Cells and units alone

`make utilization` on the fixed RTL: map unit 12,923 LUT4 (12,925 once both grant names were kept, run 31) and 13,150 FF
(limits 13,024 and 13,740), SDRAM controller 1,052 LUT4 and 1,795 FF (row
1,054 and 1,820), host port unchanged at 1,066 FF. Every unit is within its
limit. Alone, the SDRAM controller reaches 137.67 MHz on the core clock (120)
and 172.41 MHz on the SDRAM clock (165), and the map unit 120.77 MHz (120),
its worst path a last-value bank's block RAM output.

## Place and route

Synthesis gave 35,678 LUT4. The four seeds ran side by side beside a clean-clone
CI run for their first 45 minutes.

| Clock (target, bar, MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (90, 92.7) | stopped | 99.59 | stopped | 104.59 |
| sdram_clk_internal (125, 128.75) | stopped | 158.43 | stopped | 167.36 |
| trace_a_clk (100, 103) | stopped | 161.52 | stopped | 154.54 |
| trace_b_clk (100, 103) | stopped | 130.86 | stopped | 150.90 |
| host_clk (100, 103) | stopped | 126.07 | stopped | 127.94 |
| Routing (router1) | 23,039 arcs queued at 51 min | 47.6 min | 53,416 arcs queued at 52 min | 44.1 min |

Seeds 2 and 4 meet every clock with the 3% bar and report no hold violation
(`tools/pnr_summary.py --margin 3`). Both worst core paths are the register
bank's read address into the counter pick (10.04 and 9.56 ns), and seed 4's
worst SDRAM path is the read buffer's prefetch into the block RAM's enable
(5.97 ns). Seeds 1 and 3 were stopped once seeds 2 and 4 had routed, so that
the release run had the machine to itself. The release run places and routes
all four seeds again from the same netlist.

Seed 4 was committed for the release, being the first seed to route with every
clock above the bar.
