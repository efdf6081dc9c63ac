Top-level testbench
===================

The testbench ``tb_top`` drives the probe only through the pins of ``tp_top``.
Two trace sources replay the port streams that the Python model writes, a
bridge and host model runs the host script and records every response, an
SDRAM model stores the ring and checks the controller's timing, and
behavioural models stand in for the ECP5 primitives that Verilator lacks. The
model then compares the recorded responses with its own reconstruction. The
testbench itself knows nothing of the expected records, so every check that
it makes is about the pins and the protocols.

Each case runs in three steps:

* ``python3 -m model.generate tests/cases/X.json build/tb/X`` writes
  ``port0.txt``, ``port1.txt``, ``host.txt`` and ``plusargs.txt``.
* The Verilator image runs with the plusargs and ``+casedir=build/tb/X``, and
  writes ``readback.txt``.
* ``python3 -m model.check tests/cases/X.json build/tb/X`` compares.

A case fails when any step fails or times out, when a file is missing, when
``readback.txt`` does not end with ``TB_END`` or when it holds a ``TB_ERROR``
line.

Components
----------

===================== ============================================================
Module                Role
===================== ============================================================
``tb_top``            clocks, pin wiring, end of run
``tb_trace_source``   one per port, replays a halfword file on its own clock
``tb_sdram``          512 Mbit x32 SDR SDRAM with timing checks
``tb_host``           bridge pins, host script, readback file
``EHXPLLL``           PLL model with the primitive's parameter and port names
``ODDRX1F``           output DDR register
``USRMCLK``           hands the flash clock to the testbench
``tb_pkg``            error reporting, readback file, plusargs, random numbers
``tb_smoke``          four-state smoke run under Icarus
===================== ============================================================

Every error is one line ``TB_ERROR <check>: <text> at <time> ns``, both on
the console and in the readback file. After 20 lines of one check the rest
are only counted, and a summary line follows at the end. Errors raised while
a response is being written are held back until its trailer, so a response
stays in one piece for the checker.

Clocks
------

================= ====================== ========================================
Clock             Plusarg                Default
================= ====================== ========================================
``osc_clk_25``    ``+osc_period_ps``     40,000 ps
``usb_clk``       ``+host_period_ps``    10,000 ps, first edge after
                                         ``+host_start_ps``
trace port N      ``+portN_period_ps``   10,000 ps, first edge one period after
                                         ``+portN_start_ps``
================= ====================== ========================================

Edges are placed at absolute times, so periods that are not whole picoseconds
do not drift through rounding. The probe reset pin falls 1 ps after time
zero, so asynchronous resets see an edge, and rises after ``+reset_ns``
(1,000 ns).

Trace sources
-------------

A source reads its file one line per rising edge: five hex digits with CTL
in bit 16 and the halfword in bits 15:0. ``STOP <ns>`` holds the clock low for
that long on top of its normal low half period, so the next rising edge comes
one period plus the stop time after the last one. Text after ``#`` is
ignored. After the last line the clock keeps running and the port sends IDLE
(``0x10000``, CTL high). The source reports when it has sent its last line,
which ``DRAIN`` waits for.

Data and CTL change half a period before each rising edge, so the target is
assumed to launch its trace centre-aligned with its clock. ``+trace_skew_ps``
moves the change towards the edge to exercise the receiver's margin. The
assumed target output skew belongs to the trace input budget and is not
modelled beyond this.

PLL model
---------

The model measures the CLKI period over one cycle after RST falls. With
feedback from output F (``CLKOP`` or ``INT_OP`` for CLKOP, likewise for the
other outputs) the VCO period is

    T_vco = T_in x CLKI_DIV / (CLKFB_DIV x CLKF_DIV)

and output X runs at ``T_vco x CLKX_DIV``. Output F is aligned with the CLKI
edge, and output X rises ``(CPHASE_X + FPHASE_X / 8) - (CPHASE_F + FPHASE_F / 8)``
VCO cycles after it. LOCK rises ``+pll_lock_ns`` (5,000 ns, assumed) after the
outputs start. RST high stops the outputs and drops LOCK, and so does a CLKI
that stops for four periods. The model reports a configuration outside these
assumed device limits:

============== =================
Quantity       Range (assumed)
============== =================
CLKI           8 to 400 MHz
Phase detector 3.125 to 400 MHz
VCO            400 to 800 MHz
Outputs        3.125 to 400 MHz
============== =================

Dynamic phase stepping, STDBY without ``STDBY_ENABLE``, the ``CLKOx_ENABLE``
parameters and the ENCLKOx pins are not modelled, so every output runs.

``ODDRX1F`` registers D0 and D1 on the rising edge of SCLK and sends them in
the high and low half of the next cycle. ``USRMCLK`` copies its clock input to ``tb_pkg::flash_clock`` while USRMCLKTS
is low, for the flash model. Until that model exists ``flash_miso`` is tied
low.

SDRAM model
-----------

The model holds 4 banks of 8,192 rows of 512 columns of 32 bits in a sparse
array. A word never written reads as ``0xA5`` followed by its 24-bit bank, row
and column index, so a read of the wrong place shows in the data. It samples
its inputs at the rising edge of ``sdram_clk`` as they were 1 ps before the
edge, so a pin that the probe changes at the same instant is taken at its old
value, as a part with positive hold margin would see it.

Supported commands are ACTIVE, READ, WRITE, BURST TERMINATE, PRECHARGE (one
bank, or all with A10), AUTO REFRESH, LOAD MODE and NOP. Bursts of 1, 2, 4, 8
and full page are sequential. A full-page burst wraps within the row and runs
until a BURST TERMINATE, a PRECHARGE of its bank or another READ or WRITE. A
READ or PRECHARGE that interrupts a read lets the data already in the CAS
pipeline come out. DQM masks write data in the same cycle and read data two
cycles later. CAS latency 2 and 3 are taken from the mode register.

Read data is driven tAC after the edge before the one it is captured at and
held until tOH after that edge. Between tOH and tAC the bus carries the
inverted data, so a controller that samples outside the window reads wrong
data. At the end of a burst the bus is released at tHZ. The model sees the
clock at the probe's pin, so the delay of the clock out to the part and of
the data back through the board and pads is missing. ``+sdram_read_delay_ps``
adds this round trip and moves the whole read window later by it. Its default
of 3 ns is an assumed figure inside the 2.3 to 5.1 ns that the SDRAM timing
budget derives for the output DDR cell, both pad buffers and the board. With
no delay the data would be valid from 2.6 ns before to 2.5 ns after each edge
of ``sdram_clk`` at 125 MHz, and the probe, which samples half a period after
that edge, would read it in transition.

============================ ========= =============================================
Check                        Limit     Rule
============================ ========= =============================================
``sdram tRCD``               18 ns     ACTIVE to READ or WRITE, same bank
``sdram tRP``                18 ns     PRECHARGE to ACTIVE, REFRESH or LOAD MODE
``sdram tRAS``               42 ns     ACTIVE to PRECHARGE, same bank
``sdram tRC``                60 ns     ACTIVE to ACTIVE, same bank
``sdram tRFC``               60 ns     AUTO REFRESH to any command
``sdram tWR``                16 ns     last unmasked write data to PRECHARGE
``sdram tMRD``               16 ns     LOAD MODE to any command
``sdram tRRD``               12 ns     ACTIVE to ACTIVE, different banks
``sdram refresh rate``       7.8125 us at most 8 refreshes behind the average since
                                       initialization
``sdram refresh gap``        70.3 us   nine refresh intervals without AUTO REFRESH
``sdram init``               100 us    clock running before PRECHARGE ALL, then two
                                       AUTO REFRESH, then LOAD MODE, before any
                                       other command
``sdram idle bank``                    READ or WRITE to a bank without an open row
``sdram active bank``                  ACTIVE to a bank with an open row
``sdram refresh open bank``            AUTO REFRESH with a bank open
``sdram mode open bank``               LOAD MODE with a bank open
``sdram dq contention``                the probe drives a byte lane that the SDRAM
                                       drives
``sdram mode``                         reserved burst length, interleaved burst,
                                       CAS latency other than 2 or 3
``sdram auto precharge``               READ or WRITE with A10 set (not modelled)
``sdram cke``                          a command with CKE low (not modelled)
============================ ========= =============================================

All limits are assumed part figures. Read data timing uses tAC 5.4 ns, tOH 2.5 ns
and tHZ 5.4 ns, also assumed. Timing is checked in nanoseconds, so the checks
hold at any SDRAM clock. The refresh gap of nine intervals follows from the
controller's right to postpone eight refreshes. A reset of the probe's SDRAM
domain (``RESET`` with bit 3, or ``PINRESET``) suspends the refresh checks
until the controller's next AUTO REFRESH, from which they start over. The
initialization is required once, after the clock starts. A run that ends
within 150 us of the first SDRAM clock edge is not faulted for an
unfinished initialization.

Bridge and host
---------------

The bridge follows the interface document, section Bridge signals, from the
bridge's side. A word moves to the probe at a rising edge of ``usb_clk`` where
``usb_rxf_n`` and ``usb_rd_n`` are both low, and the next word is presented
after that edge. A word moves to the host at an edge where ``usb_txe_n`` and
``usb_wr_n`` are both low. The bridge drives ``usb_data`` and ``usb_be``
(``1111``) from the moment ``usb_oe_n`` falls until tCO after it rises. Its
flags and data change tCO after the edge (``+bridge_tco_ps``, 2,000 ps,
assumed). The probe's pins are sampled as they were 1 ps before the edge.

RXF and TXE stall at random. At every edge without a stall, one starts with
probability ``+stall_per_65536`` / 65,536 (2,048 by default) and lasts 1 to 8
cycles. The stream is an xorshift generator seeded from ``+seed``, so a seed
gives the same stalls in every simulator.

================================= ===============================================
Check                             Rule
================================= ===============================================
``bridge reset strobes``          ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` are
                                  high while the probe reset pin or
                                  ``usb_reset_n`` is low
``bridge reset drive``            the probe does not drive ``usb_data`` in reset
``bridge usb_reset_n``            ``usb_reset_n`` is low from the third edge of a
                                  probe reset pin pulse
``bridge oe rule``                ``usb_oe_n`` is low one cycle before
                                  ``usb_rd_n`` falls and while it is low, the bus
                                  is released for one cycle before ``usb_oe_n``
                                  falls, ``usb_wr_n`` is never low with
                                  ``usb_oe_n`` low
``bridge contention``             the probe drives ``usb_data`` or ``usb_be``
                                  while the bridge drives it
``bridge be``                     ``usb_be`` is ``1111`` on every probe write
``bridge siwu``                   ``usb_siwu_n`` is high out of reset
``bridge strobes unknown``        no strobe is X or Z out of reset
================================= ===============================================

The first two edges after time zero are not checked, because a two-state
simulator starts every flop at zero where the device starts it at its reset
value.

The host sends the 72-word NOP run at time zero and then runs ``host.txt``
line by line. Lines starting with ``#`` are skipped, and a line with the wrong
number of fields is reported as ``host script``.

============================== ====================================================
Line                           Action
============================== ====================================================
``AT <ns>``                    wait until that simulation time
``WRITE <addr> <data>``        WRITE with the next sequence bit, check the response
``READ <addr>``                READ, record the word
``COVERAGE``                   coverage readout, record 8,192 words
``LASTVALUE <first> <count>``  last-value readout, record 4 words an entry
``RING <first> <count>``       ring readout, record 8 words a record
``WAITSTATUS <mask> <v> <ns>`` read STATUS every 200 ns until it matches under the
                               mask, fault after the time given
``DRAIN <ns>``                 wait until both sources have sent their last line,
                               then the time given
``RESET <bits>``               WRITE to RESET, wait 5 us, send the NOP run
``PINRESET <ns>``              hold the probe reset pin low, then send the NOP run
``TRIGIN``                     100 ns pulse on ``trigger_in``
``RESYNC``                     send the 72-word NOP run
``END``                        finish the run
============================== ====================================================

Hex fields are hex and counts and times are decimal. The host toggles its
sequence bit before every WRITE (RESET included) and sends the current bit
with other commands. Every response must carry the command's opcode and
sequence bit, the executed bit set, the error bit clear and the expected
payload length. Its trailer must repeat the header's bits 31:25, and it may
carry a pad count only with the aborted bit. A response to ``RESET`` is
required only when neither the core nor the host domain is reset, since
either may cut it. Words from the probe that arrive while no response is
expected are reported as ``host unexpected words``.

A response that has not started, or stops, for ``+command_timeout_ns``
(1 ms) is reported as ``host timeout``. After a timeout or a framing error
the host discards words until the probe has been quiet for 10 us, and then
sends a NOP run before it goes on. The whole run is cut at ``+timeout_ns``
(``host time limit``).

Readback file
-------------

``readback.txt`` holds one entry for each recorded response, in order:

* ``READ <addr> <data>`` followed by ``TRAILER <trailer>``.
* ``COVERAGE``, ``LASTVALUE <first> <count>`` or ``RING <first> <count>``,
  then the payload, eight words a line of eight hex digits each, then
  ``TRAILER <trailer>``.

STATUS reads made by ``WAITSTATUS`` are not recorded. ``TB_ERROR`` lines fall
between entries, and the last line is ``TB_END``.

Running
-------

==================================================== ==========================================
Command                                              Result
==================================================== ==========================================
``python3 tb/run.py build``                          Verilator image of ``rtl/*.sv`` and the
                                                     testbench in ``build/tb/obj``
``python3 tb/run.py case basic``                     one case, outputs in ``build/tb/basic``
``python3 tb/run.py case basic --plusarg +seed=5``    the same with extra plusargs
``python3 tb/run.py case basic --netlist FILE``      the same on a synthesized netlist, outputs
                                                     in ``build/tb/netlist_basic``
``python3 tb/run.py coverage basic reset_core``      cases on a ``--coverage-line`` image, then
                                                     the line coverage of ``rtl/`` per file and
                                                     in total (``--minimum 90`` to enforce)
``python3 tb/run.py icarus --elaborated``            four-state smoke run
``python3 tb/run.py selftest``                       self-tests of the testbench components
``python3 -m pytest tests/test_top.py``              CI cases, self-tests and smoke run
``TB_FULL=1 python3 -m pytest tests/test_top.py``    also the full-length cases and the
                                                     coverage target
==================================================== ==========================================

The image is rebuilt only when a source is newer than it. The CI cases are
listed in ``CI_CASES`` and the full-length ones in ``FULL_CASES`` at the top of
the test file.

A gate-level run takes the netlist that yosys writes after ``synth_ecp5``
(``write_verilog -noattr``) in place of ``rtl/``, with the yosys ECP5 cell
models and a model of the ``$_TBUF_`` cells left for the bidirectional pins.
Its image takes about 6 minutes to build and runs about 25 times slower than
the RTL image.

Four-state smoke run
--------------------

``tb_smoke`` runs the probe under Icarus (``iverilog -g2012``) with the
models of the ECP5 primitives. Icarus does not accept the named assignment
patterns (``'{member: value}`` and ``'{default: value}``) that the RTL uses, so
``python3 tb/run.py icarus --elaborated`` and the CI test first let yosys
elaborate the RTL (``read_slang``, ``proc``) and write it as plain Verilog,
with the primitives as black boxes. ``python3 tb/run.py icarus`` reads the RTL
itself. The ports send IDLE, the bridge neither sends nor takes words and the
SDRAM data bus floats. The probe reset pin is low for 1 us. From 10 us after
its release (``+smoke_settle_ns``) to 30 us (``+smoke_ns``) every edge of the
bridge clock and the oscillator checks that no control output is X or Z:
``trigger_out``, ``led``, ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``, the five
bridge strobes and ``flash_cs_n``.

Self-tests
----------

Every check of the testbench is shown to fire on bad input by the self-tests,
which ``tests/test_top.py`` runs in CI.

* ``sdram``: a scripted controller initializes the part, writes and reads a
  burst with one masked byte, checks the read window, and then breaks each
  timing and state rule once. Each step must raise exactly its own check.
* ``pll``: 90 MHz from 25 MHz, 125 MHz with a 90 degree CLKOS, a one-to-one
  deskew PLL, lock time, reset and relock, the output DDR cell forwarding a
  clock, and a VCO below its range that must be reported.
* ``trace``: two ports with different periods and a start offset, a STOP, IDLE
  fill after the end, data stable half a period around every edge, and a
  missing file that must be reported.
* ``host``: the host script runs against a stand-in of the probe's side of the
  bridge with a small register file, and the readback must match the expected
  lines exactly. The stand-in then plants one fault a run (contention, OE
  rule, strobes in reset, ``usb_reset_n``, SIWU, byte enables, bad header,
  bad trailer, no response, short payload, extra word, a bad script line, the
  overall time limit), and each must raise its own check.

Limitations
-----------

* Verilator resolves a bus with two drivers to the OR of both, and an
  undriven bus to zero. Contention is therefore seen only where the two values
  differ, and a probe that drives zeros in reset is not seen. Icarus shows
  both as X.
* Setup and hold at the SDRAM and bridge pins are not checked. The models
  sample just before the edge, which matches a design whose timing budget
  holds, and the budgets themselves are checked by the timing analysis.
* Auto precharge, power-down, self refresh and interleaved bursts are not
  modelled and are reported if used.
* The PLL has no jitter, and the trace sources have no skew between data bits.
* The flash model is not written yet, so ``flash_miso`` is low.
