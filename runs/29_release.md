# Run 29: release run of release 1.2.1

`make release` on a clean clone of commit 191e281, with an empty build folder
apart from the Python environment. The design is that of commit b512461: release
1.2 with the SDRAM domain mends of 7b318cb (both-sided resets of the ring
handshakes, the flush count of entries cut out of a burst, the record age of the
oldest waiting record) and VERSION 0x00010201. 191e281 adds only the note that
seed 3 stays committed; it was chosen before the run, without a trial of the new
netlist. No allow-fail option was given. The run shared the machine with a
clean-clone CI run (14b7ecc, 55.5 minutes) and with testbench runs during its
first hour, and the load stood near 30 on 15 cores for most of that hour.

The run is **not signed off**. Only the committed seed meets every clock, the
coverage step failed on a time-out, and the full flash update was stopped at
the script's four-hour step limit. The script ended about 262 minutes after it started, with:

```
| pnr_seed1 | FAIL (1) | 112.7 |
| pnr_seed2 | FAIL (1) | 142.8 |
| pnr_seed3 | pass | 50.6 |
| pnr_seed4 | FAIL (1) | 95.0 |
| golden_bitstream | pass | 87.8 |
| utilization | pass | 9.2 |
| full_length | pass | 102.4 |
| full_flash | FAIL (timeout) | 240.0 |
| coverage | FAIL (1) | 53.0 |
| gate_level | pass | 31.8 |
| four_state | pass | 7.3 |
| bitstream | pass | 0.1 |
| flash_image | pass | 0.1 |
| 1 | yes | no | targets |
| 2 | yes | no | targets |
| 3 (committed) | yes | yes | targets + 3% |
| 4 | yes | no | targets |
4 of 4 seeds routed.
release: NOT signed off
```

Router1's queue of remaining arcs (tools/router_queue.py):

```
| Run | Arcs | 1 min | 5 min | 10 min | 15 min | 20 min | 30 min | 45 min | 60 min | 90 min | Routed after |
| seed1 | 257,257 | 232,621 | 199,219 | 170,894 | 148,286 | 126,074 | 96,824 | 57,742 | 30,606 |  | 82.2 min |
| seed2 | 257,259 | 240,208 | 206,042 | 182,746 | 159,812 | 143,867 | 109,984 | 83,150 | 58,814 | 23,098 | 116.6 min |
| seed3 | 257,113 | 241,502 | 192,953 | 138,433 | 68,943 | 28,711 |  |  |  |  | 24.2 min |
| seed4 | 257,160 | 243,319 | 207,162 | 171,491 | 138,063 | 115,404 | 69,616 | 44,603 | 18,885 |  | 66.0 min |
```

| Clock (target, bar for the committed seed, MHz) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| core_clk (90, 92.7) | **79.60** | **89.37** | 99.19 | 104.64 |
| sdram_clk_internal (125, 128.75) | 142.05 | 148.99 | 160.41 | **105.85** |
| trace_a_clk (100, 103) | 128.30 | 128.80 | 139.49 | 156.89 |
| trace_b_clk (100, 103) | 120.00 | 119.99 | 162.55 | 150.33 |
| host_clk (100, 103) | 119.86 | 114.77 | 127.80 | 116.12 |
| osc_clk_25 (25, 25.75) | 230.89 | 250.25 | 287.77 | 306.65 |
| Routing (router1) | 82.2 min | 116.6 min | 24.2 min | 66.0 min |

No hold violation was reported on any seed. The release script judged seed 3
against the targets raised by 3% (`tools/pnr_summary.py --margin 3`) and the
other seeds against the bare targets.

The three misses, from each seed's nextpnr critical path report:

- Seed 1, core, 12.56 ns: `maps.request_lastvalue` through the map unit's entry
  load into a carry chain, seven LUT levels, routes of 2.14, 2.76 and 3.26 ns
  between (85,11), (104,13) and (45,4).
- Seed 2, core, 11.19 ns against 11.11: the map unit's merge grant, from its
  flip-flop at (89,48) to a LUT at (32,48) and back to (89,47), routes of 2.71
  and 2.75 ns, into the grant flip-flops' enables.
- Seed 4, SDRAM, 9.45 ns: the ring readout gate's owed count through its taken
  logic, routed (114,25) to (107,25) to (61,36) and back to (109,20), routes of
  2.72 and 2.99 ns. Seed 4 of run 15 missed on the same gate.

None of these paths runs through the logic that 1.2.1 changed. The committed
seed's worst core path is the register bank's read address into the counter
pick (10.08 ns), its SDRAM path the read buffer. The entry-done toggle's
falling-edge crossing to the core takes 0.91 ns on seeds 1 to 3 and 1.07 ns on
seed 4.

Synthesis gave 35,655 LUT4 (run 28: 35,629). Placement on seed 3 used 57,437
TRELLIS_COMB (68%), 44,674 flip-flops, 150 block RAMs, 148 I/O, 3 PLLs and 8
DCCAs. The core reset reaches 8,827 flip-flops (tools/reset_fanout.py), and its
release reaches their LSR inputs 3.17 ns after the edge on
seed 3 (5.67 ns with t_glob; 1.89 ns in run 28), because its synchronizer was
placed 40 rows from the clock buffer.

## Simulations and checks

| Step | Result |
|---|---|
| Utilization against the 1.0 table | pass, SDRAM controller 1,052 LUT4, 304 CCU2C, 1,793 FF (row 1,054, 315, 1,820), tp_regs 5,521 LUT4, map unit and capture as in run 28 |
| full_worst_mix_filtered | pass, 191.5 MB/s, none lost, FIFO peak 153 |
| full_worst_mix_overload | pass, 978,695 lost in 1,801 markers at 2,044 MB/s offered |
| full_stream_drain_200 | pass, 2,201,600 records, none lost, 198.97 MB/s beside 198.97 MB/s of host reads |
| full_stream_drain_overload | pass, 73,852 lost at 301.0 MB/s offered |
| full_stream_burst_inside, full_stream_burst_outside | pass, none lost (FIFO peak 325); 30,906 lost in 81 markers |
| full_watch_worst_mix | pass, 601,586 filtered at 192.1 MB/s, none lost |
| full_stream_fill_ring | pass, 20,008 lost in one marker at 381.3 MB/s filtered |
| Coverage | FAIL: full_worst_mix_filtered, full_worst_mix_overload and full_watch_worst_mix ran past 1,800 s each under the coverage build (53.0 minutes in all) |
| Coverage, the same step run again on the same clone | pass, 97.6% (3,212 of 3,291 lines) in 42.9 minutes, after the place and route had ended |
| Gate level (basic on the synthesized netlist) | pass |
| Four-state run | pass |
| Full flash update | FAIL (timeout): stopped at 240 minutes during the read-back, after every page was programmed (run 28: 125.1 minutes); not run again |
| Release 1.0 rebuilt as the golden image | pass, 1,574,039 bytes |
| Bitstream | pass, 1,579,409 bytes, USERCODE 0x00010201 |
| Flash image with 1.0 as golden and 1.2.1 as update | pass, the update at 0x00011d with 2,614,643 bytes spare in its region, the golden image at 0x40011d with USERCODE 0x00000000 |

Every full-length figure equals run 28's. The age and flush changes do not move
them, because at these rates every write burst fills the rest of its row.

## Units alone

`make ooc UNIT=sdram_ctrl` on the final RTL of the controller (7b318cb):

| Unit | Clock | Target MHz | Fmax MHz | Slack ns |
|---|---|---|---|---|
| sdram_ctrl | core_clk | 120 | 127.02 | +0.46 |
| sdram_ctrl | sdram_clk | 165 | 185.84 | +0.68 |

A first form of the mends, which subtracted each burst's length from a waiting
count at the decision, gave 155.86 MHz on the SDRAM clock, with start_write
feeding that carry chain, and 1,102 LUT4 in the cell check. A second form took
the flush count from the adder's output and gave 117.69 MHz on the core clock,
with the done synchronizer feeding two carry chains in a row. Both were
replaced before the release netlist: the age now needs no count of waiting
records, and the flush count is taken from the register a cycle later.

## Not done

No second release run was made, so the release rule stays missed for 1.2.1
(README known issue 1). The full flash update was not run again, and neither
the coverage step's per-case limit nor the script's step limit was raised
(README known issue 2).
