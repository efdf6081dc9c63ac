Clock and reset plan
====================

Clocks
------

====================== ============================== ========= ================================
Clock net              Source                         Frequency Logic
====================== ============================== ========= ================================
``trace_a_clk``        pin N6 (PCLKT7_0), bank 7      100 MHz   port A capture and FIFO write
``trace_b_clk``        pin H2 (PCLKT6_0), bank 6      100 MHz   port B capture and FIFO write
``core_clk``           PLL CLKOP from the oscillator  90 MHz    everything between the FIFOs
``sdram_clk_internal`` PLL CLKOP from the oscillator  125 MHz   SDRAM controller
``sdram_clk_shifted``  same PLL, CLKOS                125 MHz   SDRAM clock pin only, 180 deg
``usb_clk``            pin W25 (LRC_GPLL0T_IN)        100 MHz   reference of the deskew PLL
``host_clk``           deskew PLL CLKOP               100 MHz   bridge interface and parser
``osc_clk_25``         pin C25 (URC_GPLL0T_IN)        25 MHz    PLL reference, reset controller
====================== ============================== ========= ================================

Both trace clocks are independent of each other and of the core. They drift
and either may stop at any edge.

The flash clock (``flash_clock``, 22.5 MHz) is data, not a clock net, so the
table and the LPF leave it out. A core-domain register of the flash writer
toggles every ``FLASH_HALF_PERIOD`` core cycles (default 2, so 22.5 MHz)
and drives USRMCLKI, which takes it to the configuration clock pin. USRMCLKTS is
tied low, so the probe drives the pin from configuration on, and in core reset
the register holds it low. No fabric flip-flop is clocked by it. MOSI and CS#
leave core registers on the edge that lowers the flash clock, and MISO is
sampled by a core register one flash-clock period after the flash launched it,
so the flash bus is timed entirely in the core domain and needs no constraint
of its own.

PLL settings
------------

No VCO between 400 and 800 MHz is a common multiple of 90 and 125 MHz, so the
core and SDRAM clocks come from two PLLs. A third PLL on the bridge clock's
dedicated input cancels the clock network's insertion delay, because the
bridge budget fails without it (see the timing budget, section "USB bridge").

========= ======== ========= ========= ======= ========= ===================
PLL       CLKI_DIV CLKFB_DIV CLKOP_DIV VCO     Output    CLKOS
========= ======== ========= ========= ======= ========= ===================
core      5        18        7         630 MHz 90 MHz    unused
sdram     1        5         5         625 MHz 125 MHz   DIV 5, CPHASE 4,
                                                         FPHASE 4: 180 deg
host      1        1         6         600 MHz 100 MHz   unused
========= ======== ========= ========= ======= ========= ===================

Feedback is taken from CLKOP in all three (FEEDBK_PATH CLKOP). The host PLL's
CLKOP drives a clock buffer placed in the RTL, and its CLKFB takes the
buffer's output, so the feedback passes the primary network. The core and
SDRAM PLLs need no deskew, and nextpnr leaves their CLKFB on the PLL's output
net ahead of the buffer that it inserts.
The phase-shifted copy drives the SDRAM clock pin through an output DDR cell,
which gives it the same pad delay as the commands. One PLL stays free.

Resets
------

Every domain has its own active-low reset. A small controller on the
oscillator clock combines the reset pin, the PLL lock of the domain and the
host's RESET register, stretches each request to at least 16 oscillator cycles
(640 ns) and drives one reset synchronizer per domain. A synchronizer asserts
its reset asynchronously and releases it after three edges of its own clock.
A trace domain whose clock has stopped stays in reset until the clock returns.
After configuration a 16-cycle count on the oscillator clock holds every
domain in reset before any input is looked at.

================= ============================== ===============================
Reset             Sources                        Synchronized to
================= ============================== ===============================
``trace_a_rst_n`` pin, RESET[0]                  ``trace_a_clk``
``trace_b_rst_n`` pin, RESET[1]                  ``trace_b_clk``
``core_rst_n``    pin, RESET[2], core PLL lock   ``core_clk``
``sdram_rst_n``   pin, RESET[3], SDRAM PLL lock  ``sdram_clk_internal``
``host_rst_n``    pin, RESET[4], host PLL lock   ``host_clk``
================= ============================== ===============================

The core reset goes only to state that must start known: valid bits,
pointers, counters, state machines and the registers whose reset value the
specification or the interface gives. Data and payload registers that are
written before they are read, and that a reset valid bit qualifies, have no
reset. This keeps the reset net off most of the datapath, so fewer slices are
tied to its LSR and the placer is freer to pack them. At release 1.1 the net
reached 11,568 flip-flops; at 1.2.1 it reaches 8,836, of which the lanes' event
counters are 3,584 (``tools/reset_fanout.py`` on the synthesized netlist).
The four-state run checks that no control output is unknown after reset.

From release 1.2 the core reset leaves on a primary network. Its
synchronizer keeps the reset active high (``reset_sync_high``), and a clock
buffer (DCCA) in the reset controller takes it to the flip-flops' LSR inputs,
which take it without an inverter. Before, one inverter after the synchronizer
drove every LSR over general routing, and that net had the most overuse of
any in run 22's router2 heatmap. The network is the eighth of the eight
primary networks that can feed logic. nextpnr times the release of the reset
up to the LSR inputs but counts the network's own delay as zero, so the
timing budget adds t_glob to it (section "Core reset release").

The bridge's own reset (``usb_reset_n``) follows the reset pin and the
power-on count alone, through the oscillator-domain synchronizer of the pin.
A host-domain reset must not reset the bridge, because the bridge supplies the
clock that releases it.

Inside the SDRAM domain the controller takes two local copies of
``sdram_rst_n``. The pad registers release two edges after it and the
sequencer three, so the first command after a reset (precharge all) leaves
through pad registers that are already released. Both copies assert at once
with ``sdram_rst_n``, and the pad registers also start from their reset values
at configuration, so the SDRAM pins are safe before the first clock edge.

The effect of each domain's reset is given in the specification, section
"Resets". A unit that crosses two domains takes both resets and resets both
sides of the crossing when either is asserted, each side releasing on its own
clock.
