# Run 6: gate-level smoke test

The basic case on the netlist that yosys writes after `synth_ecp5`
(`python3 tb/run.py case basic --netlist FILE`), first on the netlist of run 4's
synthesis (commit e4ea649).

## First attempt: failed

Every trace halfword reached the decoders with CTL low. Each port counted about
47,000 framing errors (47,024 and 47,234) and decoded no packet, while the host port,
the registers and the counters answered as in the RTL run.

The cause was in the testbench, not the design. The yosys ECP5 library
(`cells_sim.v`) declares DP16KD only as an empty black box, so Verilator read every
block RAM output as zero. The receiver FIFO sits in block RAM, so every word left it
as zero. The netlist image was built with `-Wno-lint`, which hid the missing body.

The receiver was synthesized alone and simulated against its RTL in one run. The
first signal to differ was the FIFO RAM's read data at 122,210 ps (RTL `34cd14d41`,
netlist `000000000`) while the pointers and the stored data agreed on both sides.

## Fix

The netlist image now uses a copy of the library without its black boxes, and
`tb/netlist_cells.sv` adds a DP16KD model for the settings that synthesis gives the
probe (widths 1 to 36, byte enables on the 36-bit port, NORMAL and READBEFOREWRITE
writes). A netlist cell without a model now stops the build. `tests/test_netlist_cells.py`,
run in CI, synthesizes the probe's three block RAM shapes and compares each netlist
with its RTL, and shows that the empty black box fails that comparison (42,256
mismatches).

## Result

| Netlist | Cell library | Result |
|---|---|---|
| commit e4ea649 | yosys library as shipped | failed, 47,024 and 47,234 framing errors |
| commit e4ea649 | with the DP16KD model | pass, readback identical to the RTL run (7,233 lines) |

The image took 445 s to build and the case 424 s to run. The receiver alone, netlist
against RTL, matched over about 200,000 core cycles for each of five seeds, with two
clock stops, a reader stall and a FIFO overflow.

Not checked: the DP16KD output reset, which no block RAM of the probe uses, and ports
of unequal width. The model's bit layout follows the yosys mapping rules and was not
compared with the vendor's own simulation model.
