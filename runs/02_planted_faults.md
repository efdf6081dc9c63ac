# Run 2: planted faults

`make mutants` on commit c766b90 with the fault table as committed there.

| Row | Fault | Check | First run | After the fix |
|---|---|---|---|---|
| M1 | reset condition of the capture counters inverted | top-level frames | 22 of 24 cases failed: caught | caught |
| M2 | capture FIFO read pointer stuck at zero | top-level frames | caught | caught |
| M3 | one trace data pin of bank 7 set to LVCMOS33 | pack | survived | caught |

The first run also reported M1 and M2 as "does not build", because the runner
looked for its build-failure marker anywhere in the output and make echoes the
recipe line that contains it. The runner now requires the marker alone on a
line.

M3 survived because nextpnr's pack step accepts a 3.3 V standard in a bank whose
other pins are at 1.8 V. The pack check now reads the package's banks from the
Trellis database and fails when a bank mixes VCCIO, when a bank differs from the
plan (banks 6 and 7 at 1.8 V, the rest at 3.3 V) or when a site is not a pin of
the package:

```
check_pack: bank 7 runs at 1.8 V but trace_a_data[11] use a 3.3 V standard
```

Each RTL fault costs one Verilator build of the copy and the 24 frames, about
two minutes; the constraint fault reuses the tree's synthesis result and costs
the pack step alone.
