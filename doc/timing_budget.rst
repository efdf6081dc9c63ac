Timing budget
=============

Every external interface of the probe is budgeted at its pins. Trace data and
CTL are captured in I/O registers on each port's own clock. The SDRAM runs
from one PLL whose 180 degree copy drives the SDRAM clock pin through an output
DDR cell. The bridge supplies the host clock, and the remaining pins are
asynchronous.

Figures
-------

nextpnr does not time I/O paths in a way that a budget can use. Its ECP5 model
gives the primary clock network zero delay and the pad buffers none, so the
pin-to-register paths that it prints leave out the two largest terms. The
device figures below therefore come from the data sheet and the Trellis timing
database, and they stay assumed until a measurement replaces them. The Trellis
database holds a single slow corner, so we take every minimum delay as half of
its minimum.

Figures marked "run" are routed delays of the full design, taken from the
committed seed 1 of the release run of 1.2.2 (run 34, the design of commit
b7a1ab5 with VERSION 0x00010202, speed grade 8) by ``tools/budget_figures.py``,
which loads the routed design back into nextpnr and sums the delays of each
arc's own wires. Seed 1 meets every clock with 3% to spare (core 98.55 MHz)
and gave the same t_ff, t_pclk, t_wire_in and t_wire_out as every run from 7
to 31 that measured them, a reset pin route of 3.72 ns, a DQ output enable of
at most 3.70 ns and a bridge output enable of at most 3.65 ns. We use seed 3
of run 34 as a second placement. It also meets every clock with 3% to spare
(core 96.57 MHz) and gave the same four figures, a reset pin route of 3.47 ns
and output enables of 3.55 and 4.39 ns.
A flip-flop's clock to output and a LUT's delay come from the timing report's
critical paths.
Figures marked "partial run" come from an earlier run that placed and routed
the receivers, the SDRAM controller, the host port and the reset controller with
small stand-ins for the core units, and the full design has no such path.

All figures are in ns.

.. list-table:: Device
   :header-rows: 1
   :widths: 14 40 8 8 30

   * - Symbol
     - Quantity
     - Min
     - Max
     - Source
   * - t_in18
     - LVCMOS18 input buffer, pad to I/O cell
     - 0.57
     - 1.24
     - assumed, Trellis timing database, speed grade 8, cell PIO
   * - t_in33
     - LVCMOS33 input buffer, pad to I/O cell
     - 0.46
     - 0.97
     - assumed, as above
   * - t_out33
     - LVCMOS33 output buffer, I/O cell to pad
     - 0.91
     - 2.19
     - assumed, as above
   * - t_oe33
     - LVCMOS33 output enable to pad
     - 1.06
     - 2.54
     - assumed, as above
   * - t_oreg
     - output register, clock to I/O cell output
     - 0.51
     - 1.02
     - assumed, as above, cell IOLOGIC
   * - t_oddr
     - ODDRX1F, clock to I/O cell output
     - 0.37
     - 0.74
     - assumed, as above, cell IOLOGIC
   * - t_su
     - input register setup
     - 0.32
     -
     - assumed, as above, cell IOLOGIC
   * - t_h
     - input register hold
     - 0.26
     -
     - assumed, as above, cell IOLOGIC
   * - t_glob
     - primary clock network, clock buffer or PLL output to an I/O cell
     - 1.5
     - 2.5
     - assumed, estimate consistent with the ECP5 and ECP5-5G Family Data
       Sheet, External Switching Characteristics (primary clock without PLL)
   * - t_pll
     - CLKOS against CLKOP, phase error and jitter
     - -0.2
     - 0.2
     - assumed, ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing
   * - t_skew
     - two primary clock nets at banks 0 and 1
     - -0.3
     - 0.3
     - assumed, as t_glob
   * - t_deskew
     - deskew PLL, I/O register clock against the W25 pad
     - -0.5
     - 0.5
     - assumed, as t_pll
   * - t_match_in
     - two input buffers of one type in one bank
     - -0.1
     - 0.1
     - assumed
   * - t_match_out
     - two output buffers of one type in one bank
     - -0.2
     - 0.2
     - assumed
   * - t_ff
     - fabric flip-flop, clock to output
     -
     - 0.40
     - run
   * - t_pclk
     - trace clock pad (PCLK input) to its clock buffer
     -
     - 0.25
     - run
   * - t_w25
     - bridge clock pad W25 to a clock buffer through general routing
     - 2.00
     - 2.35
     - partial run. In the full design the pad drives the deskew PLL's
       input directly (0.25).
   * - t_wire_in
     - pad buffer to I/O cell
     -
     - 0.05
     - run
   * - t_wire_out
     - I/O cell to pad buffer
     -
     - 0.10
     - run

.. list-table:: Target, parts and board
   :header-rows: 1
   :widths: 14 40 8 8 30

   * - Symbol
     - Quantity
     - Min
     - Max
     - Source
   * - t_target
     - trace clock to data at the target's pins, duty-cycle error included
     - -1.0
     - 1.0
     - assumed, the SoC's trace port output timing (no data sheet held)
   * - t_board
     - skew within one interface's traces
     - -0.2
     - 0.2
     - assumed
   * - t_flight
     - flight time of one trace
     - 0.3
     - 0.6
     - assumed
   * - tAC
     - SDRAM access time from the clock, CAS latency 3
     -
     - 5.4
     - assumed, IS42S32160F data sheet, AC Characteristics, -7 grade
   * - tOH
     - SDRAM output hold after the clock
     - 2.5
     -
     - assumed, as above
   * - tIS
     - SDRAM input setup (command, address, DQ, DQM)
     - 1.5
     -
     - assumed, as above
   * - tIH
     - SDRAM input hold
     - 0.8
     -
     - assumed, as above
   * - t_bco
     - bridge CLK to DATA, BE, RXF# and TXE#
     - 1.0
     - 7.0
     - assumed, FT600/FT601 data sheet, FT245 mode timing
   * - t_bsu
     - bridge input setup (DATA, BE, RD#, WR#, OE#)
     - 1.0
     -
     - assumed, as above
   * - t_bh
     - bridge input hold
     - 0.0
     -
     - assumed, as above

Trace ports
-----------

The target launches CTL and data on the falling edge of its 100 MHz clock, so
they are centred on the rising edge. Each port's clock enters on a PCLK input
and reaches the 17 input registers of its port through the primary network.
The data path is the pad buffer alone, while the clock path adds the clock
buffer and the network, so the registers sample late in the window. The input
buffers of clock and data are of one type in one bank, so only t_match_in
separates them, and it is included in the clock path row (1.60 to 2.80).

===================================================== ======== ========
Term                                                  Setup    Hold
===================================================== ======== ========
Half period                                           5.00     5.00
Target skew (t_target)                                -1.00    -1.00
Board skew (t_board)                                  -0.20    -0.20
Window at the probe pins                              3.80     3.80
Clock path beyond data (t_pclk + t_glob - t_wire_in)  +1.60    -2.80
Register (t_su, t_h)                                  -0.32    -0.26
Slack                                                 5.08     0.74
===================================================== ======== ========

Both margins are positive, and the hold side is the one at risk. Hold is met
while t_glob stays below 3.24 ns. The trace input budget rests on the target's
output skew of ±1.0 ns, which is assumed. If the measured network delay or the
target's skew turns out larger, a fixed input delay on CTL and data (the I/O
cell's delay element) moves the sampling point back towards the centre, since
setup has 5 ns to spare.

The routed design puts all 17 input registers of each port in I/O cells. They
have no reset, so no set/reset net has to reach the I/O cells.

SDRAM
-----

Commands, address, bank, DQM, write data and read data use I/O registers
clocked by the 125 MHz internal clock (CLKOP). The SDRAM clock leaves through
an output DDR cell clocked by CLKOS, which lags CLKOP by half a period. Clock
and commands then pass through the same kind of output buffer, so the pad
delay cancels and the SDRAM samples each command half a period after it was
launched.

Write
~~~~~

===================================================== ======== ========
Term                                                  Setup    Hold
===================================================== ======== ========
Half period (CLKOS lags CLKOP)                        4.00     4.00
Output DDR faster than output register (0.14 to 0.28) -0.28    +0.14
PLL phase and jitter (t_pll)                          -0.20    -0.20
Clock network skew (t_skew)                           -0.30    -0.30
Output buffer mismatch (t_match_out)                  -0.20    -0.20
Board skew (t_board)                                  -0.20    -0.20
Window at the SDRAM pins                              2.82     3.24
SDRAM (tIS, tIH)                                      -1.50    -0.80
Slack                                                 1.32     2.44
===================================================== ======== ========

This holds for every signal launched from an I/O register, DQM included. Only
the DQ output enable is launched from the fabric, and it is covered below.

Read capture
~~~~~~~~~~~~

The read path is a round trip, so its delays add instead of cancelling. We
count from the CLKOP edge that launches READ (edge E0 at 0 ns). The SDRAM
registers READ at its clock edge S0, drives a word tAC after S2 and holds it
until tOH after S3.

===================================================== ======== ========
Term                                                  Latest   Earliest
                                                      start    end
===================================================== ======== ========
CLKOS edge (4.00 ± t_pll ± t_skew)                    4.50     3.50
Output DDR, wiring, output buffer                     3.03     1.38
Flight of the clock                                   0.60     0.30
SDRAM edge S0                                         8.13     5.18
Two or three SDRAM cycles                             16.00    24.00
tAC after S2, tOH after S3                            5.40     2.50
Flight of the data                                    0.60     0.30
Input buffer and wiring                               1.02     0.51
Word valid at the input register                      31.15    32.49
===================================================== ======== ========

The window is 1.34 ns wide and contains only one CLKOP edge, E4 at 32 ns. E4
leaves 0.53 ns of setup and 0.23 ns of hold after the register's own figures.
E3 comes before the word arrives and E5 after it has gone, so E4 is the only
edge that captures read data. The margins are small because the window is
narrow, not because the edge is off centre. They need a board round trip
(clock out and data back) between 0.4 and 1.7 ns and a part with tAC no more
than 5.4 ns at CAS latency 3. A part with tAC of 6.0 ns would fail setup by
0.07 ns. The testbench's SDRAM model uses 5.4 ns.

The controller matches this. Every pin leaves through a pad register one cycle
after the sequencer sets it, so E0 is the edge at which the READ leaves the pad
register, and the read-valid shift register is five stages long counted from
the sequencer. The word that reaches the read buffer is the one that the DQ
input registers took at E4, and each later word follows one edge later. The
pack step puts the 32 DQ input registers in the DQ I/O cells beside the
write-data registers. Both registers of one I/O cell must share their reset,
and both take the pad reset, the controller's own copy of the SDRAM reset (see
the clock and reset plan, section Resets).

Signals outside I/O cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The four DQM bits are always equal, but each pin has its own pad flip-flop in
its I/O cell. Synthesis merges equal flip-flops even when their wires carry a
keep attribute, so the keep attribute sits on the always_ff block of the pad
stage, and the pack step places all four in the DQM I/O cells. DQM therefore
has the full write margin above. With DQM from one fabric flip-flop, the partial
run measured 2.33 ns to the farthest DQM pad buffer, which left 0.11 ns.

The DQ output enable comes from one fabric flip-flop that drives 32
tristate controls. In our trial nextpnr refused to pack an enable flip-flop
into the I/O cell, so the enable stays in the fabric. The routed design takes
3.70 ns from its clock to the farthest tristate control (t_ff, the route to the
packer's inverter LUT, the LUT and the route to the pad buffer, run), and with
t_oe33 the enable reaches the pins 3.70 + 2.54 - 3.31 = 2.93 ns after the other
signals (t_oreg, t_wire_out and t_out33 at their maxima). The controller
therefore raises the enable one cycle before the WRITE command, so the first
word of a burst meets tIS with 1.32 + 8.00 - 2.93 = 6.39 ns. Seed 3 takes
3.55 ns to the farthest control, so the enable arrives 2.78 ns after the other
signals and leaves 1.32 + 8.00 - 2.78 = 6.54 ns. The bus is idle in that
cycle, because a write burst always follows an activate and its row-to-column
wait. The enable falls at the edge that ends the last word, so it takes
nothing from the write hold margin.

CKE is tied high, so it needs no budget.

USB bridge
----------

The bridge drives the 100 MHz clock, and the probe samples and launches every
bridge signal on its rising edge (the probe interface, section Bridge signals).
The clock enters on W25, the dedicated input of a PLL. Without that PLL the
clock reaches the primary network through general routing (t_w25), so the
probe's registers see the clock 4.3 to 6.4 ns after the bridge's CLK pin. We
compare that with a deskew PLL whose feedback is the primary network net that
clocks the I/O registers, so its residual error is t_deskew. Both columns
assume I/O registers on every input and output.

========================== ============== ==============
Slack                      Clock through  Deskew PLL
                           the network
========================== ============== ==============
Input setup                5.32           0.86
Input hold                 -4.87          0.45
Output setup               -1.33          3.99
Output hold                6.08           1.62
========================== ============== ==============

Input setup is 10 ns plus the earliest clock at the register, less t_bco, the
flight, t_in33, the wiring and t_su. Input hold is the earliest data change
(t_bco minimum, flight, t_in33, wiring) less the latest clock and t_h. Output
setup is 10 ns less t_bsu, the latest clock, t_oreg, the wiring, t_out33 and
the flight. Output hold is the earliest clock plus the minimum output path.

The deskew PLL is needed. Through the network alone the late clock breaks
input hold by almost 5 ns and output setup by more than 1 ns, and no I/O
register placement changes that.

The top level passes the bridge clock through a third PLL (host_pll), and its
lock holds the host domain in reset as the other two locks hold theirs.
CLKOP drives a clock buffer (DCCA) placed in the RTL, and CLKFB takes the
buffer's output, with FEEDBK_PATH set to CLKOP. nextpnr routes that net on
the primary network, so the feedback reaches the PLL through the same spine
and branch wires that clock the I/O registers. The buffer has to be placed by
hand. When nextpnr promotes a PLL output to the primary network itself, it
leaves CLKFB on the net ahead of the buffer that it inserts, and the feedback
then runs from the PLL's output pin through general routing and cancels none
of t_glob. With that feedback the registers would see the clock 1.42 to 3.63
ns after the bridge's CLK pin, and input hold would fail by about 2 ns.

The bridge logic meets the budget's other assumptions:

* Every data and flag input and every data and strobe output passes an I/O
  register, and the pack step places all of them (data in and out, RXF#,
  TXE#, RD#, WR# and OE#) in I/O cells. The pad flip-flops share one reset and
  have no clock enable, because the two I/O cells of a pair share both. Byte
  enables are ignored on input and driven to a constant 1111 on output.
* TXE# is used only from its I/O register, so the probe learns one edge later
  whether a strobed word moved. The transmit side keeps up to four words,
  sends the next one on the guess that the strobe succeeds, and after a
  refusal sends again from the oldest word not taken. This relies on TXE#
  staying high for at least two edges once it rises, which is assumed from
  the bridge's flow control and is to be confirmed in its data sheet.
* RXF# is registered before use, and RD# does not depend on it in the same
  cycle.

The bus turns around through the fabric output enable. With the deskew PLL the
probe drives the bus no earlier than 12.95 ns after the edge that raised OE#,
and OE# reaches the bridge by 5.01 ns, so the bridge must release the bus
within 7.9 ns of OE# rising. This figure is not yet checked against the bridge
data sheet. In the other direction the probe has released the bus 2.6 ns
before OE# can fall at the bridge.

Configuration flash
-------------------

The writer runs the flash in SPI mode 0 at the core clock divided by four
(22.5 MHz, FLASH_HALF_PERIOD of 2). Its clock, MOSI and CS# come from fabric
flip-flops on ``core_clk``, and the clock leaves through USRMCLK to the
configuration clock pin. We count from the core edge E0 that lowers the flash
clock and launches MOSI or CS#. E2 (22.22 ns) raises the clock, and E4
(44.44 ns) lowers it again, launches the next bit and samples MISO in a
fabric flip-flop. All launching and sampling flip-flops share the core clock
network, so its insertion delay cancels and only t_skew remains.

The flash figures are assumed, taken from the AC electrical characteristics
of the W25Q128JV data sheet, and must be confirmed for the part fitted.

========== ================================================ =======
Symbol     Quantity                                         Value
========== ================================================ =======
fR         clock rate of the read instruction (03h), max    50 MHz
tCLH, tCLL clock high and low time for 03h, min             8
tDVCH      data in setup, min                               2
tCHDX      data in hold, min                                5
tSLCH      CS# active setup before the first rising clock   5
tCHSH      CS# active hold after the last rising clock      5
tSHSL      CS# high between instructions, after a program   50
           or erase, min
tCLQV      clock low to output valid, max                   6
tCLQX      output hold after the clock falls, min           1.5
========== ================================================ =======

USRMCLK has no figure in the data sheet that we found and none in the
Trellis timing database, so its delay from USRMCLKI to the pad, t_usrmclk, is
assumed to lie between 0 and 6 ns. Its duty-cycle distortion is assumed below
3 ns, which keeps the clock's high and low times (22.22 ns each) far above
tCLH and tCLL.

The four routed delays below were read by ``tools/budget_figures.py`` from
the committed seed 1 of run 34 and from seed 3, its second placement.

========== ====================================== ========= =========
Symbol     Routed delay                           Seed 1    Seed 3
========== ====================================== ========= =========
r_sck      clock flip-flop to USRMCLKI            5.23      7.21
r_mosi     MOSI flip-flop to its pad buffer       6.22      7.62
r_cs       CS# flip-flop to its pad buffer        5.71      7.64
r_miso     MISO pad buffer to the sampling        5.00 to   5.72 to
           flip-flop (the earlier and the later   5.11      6.35
           of two)
========== ====================================== ========= =========

The budget uses t_ff (0.20 to 0.40), t_out33, t_in33, t_su, t_h, t_skew,
t_flight and t_board from the device table. Each slack is a number that
holds with every routed delay at zero, plus the routed terms with their sign.

====================================== ====================== ================= ======== ========
Check at the flash or at the probe     Slack in ns            Bound             Seed 1   Seed 3
====================================== ====================== ================= ======== ========
MOSI setup before the rising clock     17.33 + r_sck - r_mosi E2 against tDVCH  16.34    16.92
MOSI hold after the rising clock       11.43 + r_mosi - r_sck E4 against tCHDX  12.42    11.84
CS# setup before the first rising edge 14.33 + r_sck - r_cs   E2 against tSLCH  13.85    13.90
CS# hold after the last rising edge    11.43 + r_cs - r_sck   E4 against tCHSH  11.91    11.86
MISO setup at the sampling flip-flop   29.25 - r_sck - r_miso E4, tCLQV max     18.91    15.69
MISO hold at the sampling flip-flop    2.20 + r_sck + r_miso  E4, tCLQX min     12.43    15.13
CS# high time after a program or erase 4.28                   5 core cycles     4.28     4.28
====================================== ====================== ================= ======== ========

Every row is met on both seeds, the tightest by 4.28 ns. The tightest routed
row is MOSI hold on seed 3 (11.84 ns), and MISO setup keeps 15.69 ns or more.
MISO setup takes the later r_miso and MISO hold the earlier.

MOSI setup is 22.22 ns plus the earliest flash clock (t_ff, r_sck, t_usrmclk
at 0) less the latest MOSI (t_ff, r_mosi, t_out33), t_skew, t_board and tDVCH.
MOSI hold is 22.22 ns plus the earliest MOSI change less the latest flash
clock (t_usrmclk at 6 ns), t_skew, t_board and tCHDX. The CS# rows follow the
same pattern with tSLCH and tCHSH. MISO setup is 44.44 ns less the latest
flash clock, twice t_flight, tCLQV, t_in33, t_skew and t_su. MISO hold is the
earliest flash clock plus twice t_flight, tCLQX and t_in33, less t_skew and
t_h.

The writer's flip-flops sit beside the host port on the right of the die,
while the flash pins and USRMCLK are at the bottom left (X11 to X13, Y95), so
the clock out and the data back each cross the die, 5.6 to 7.0 ns a route in
run 13. At the earlier half period of 1 (45 MHz) MISO setup had 22.22 ns less
and missed by 4.79 and 4.27 ns on run 13's seeds 3 and 4, and the hold rows
at the flash had 11.11 ns less, 0.32 ns before the routed delays, so CS# hold
missed by 0.08 ns on seed 3. The half period of 2 adds 22.22 ns to MISO setup
and 11.11 ns to every other row but MISO hold, whose sampling edge is also
the edge at which the flash changes the bit. The hold rows at the flash carry
the full 6 ns of the assumed USRMCLK delay and pass while t_usrmclk + r_sck
stays below 17.43 ns + r_mosi (or + r_cs).

CS# rises on the edge that ends the last byte and falls again five core edges
later at the earliest (the four-cycle guard count and the launch), so it stays
high for 55.56 ns whatever the half period. Both edges leave one flip-flop,
and the pad can shorten the pulse by the spread of t_out33 (1.28 ns), which
leaves 4.28 ns over the 50 ns that a status read needs after a program or
erase. The interface's own minimum of four core cycles (44 ns) would meet only
the 10 ns needed between reads.

Asynchronous pins
-----------------

These pins have no timing relation to any probe clock. The inputs are
synchronized, the outputs are held for many cycles, and only pulse widths are
budgeted.

============== ====================================================== ==========
Pin            Path                                                   Minimum
                                                                      pulse
============== ====================================================== ==========
trigger_in     two-flop synchronizer at 90 MHz, then a rising-edge    22.2 high,
               detector in the capture unit                           22.2 low
probe_reset_n  clears the oscillator-domain reset synchronizer        40 low
               asynchronously, then 16 oscillator cycles of stretch
               and three edges in each domain
trigger_out    fabric flip-flop, held for 16 core cycles              177.8 high
usb_reset_n    last flip-flop of the oscillator-domain reset          80 low
               synchronizer of the reset pin
LEDs           fabric flip-flops, static                              none
============== ====================================================== ==========

A trigger_in level is sampled every 11.1 ns, so a pulse of two core periods,
high and low, is seen once whatever its phase. Pin to trigger decision takes
two to three core cycles. The reset pin has no glitch filter, and any low pulse
that reaches the synchronizer may reset the probe. A pulse of one oscillator
period (40 ns) or longer always does, assuming the flip-flop's minimum reset
pulse width is a few nanoseconds (ECP5 and ECP5-5G Family Data Sheet, Register
and Latch Timing). The routed design takes 3.72 ns from the pad to the
synchronizer on seed 1 and 3.47 ns on seed 3 of run 34 (run).
The bridge reset stays low for the reset pulse and then two to three
oscillator periods, and for the power-on count after configuration.
usb_siwu_n and the flash pins are constant.

Core reset release
------------------

The core reset leaves its synchronizer's last flip-flop, active high, through
a clock buffer onto a primary network, which takes it to the LSR inputs of
8,836 core flip-flops (see the clock and reset plan, section Resets). The
release is synchronous to the core clock and must reach every LSR input
within one core period. nextpnr times the path from the flip-flop to the
buffer and on to each LSR input, but counts the primary network's delay as
zero, so the budget adds t_glob at its maximum.

===================================================== ========
Core reset release (ns)                               Setup
===================================================== ========
Flip-flop to the buffer and the LSR inputs (run)      3.19
Primary network (t_glob, maximum)                     2.50
Release at the LSR inputs                             5.69
Core period                                           11.11
Margin                                                +5.42
===================================================== ========

The figure is the worst LSR arrival of the net on the committed seed 1 of run
34 (``tools/worst_paths.py --end-pin LSR``), whose synchronizer sits 38 rows
from the clock buffer. Seed 3 gives 2.70 ns. The network also enters six
LUTs. Four of them combine the core reset with another reset for the
synchronizers of the trace receivers' read sides, the capture FIFO's write side
and the host port's core link, and their release reaches those LSR inputs
within 4.25 ns on seed 1 and 3.78 ns on seed 3 (6.75 and 6.28 ns with t_glob).

The other two LUTs take the reset as data, because the map readout gate holds
its ready low during a core reset, and that ready enters the map unit's readout
load. We timed these paths on the SDF that nextpnr writes for each routed seed,
with the reader and timer of ``tools/worst_paths.py``, launching from the
synchronizer's last flip-flop alone and following the reset through the buffer
and both LUTs to every data and enable input that it reaches. The same SDF
gives every clock's worst path within 0.01 ns of nextpnr's own report on both
seeds (the tool's ``--check`` option). On seed 1 the paths reach their
flip-flops within 7.19 ns, which leaves 1.42 ns of the core period once t_glob
is added. On seed 3 they take up to 8.96 ns, because the gated ready is formed
at the right edge of the die, beside the host port, and the read pointers of
the readout's word and entry buffers (``word_read`` and ``entry_read``) sit at
the left, with routes of 2.09 and 2.73 ns between. With t_glob at its maximum the release reaches
them 11.46 ns after the edge, so seed 3 misses the core period by 0.35 ns on
this path, and eight more flip-flops of the two buffers miss by less. Seed 3
meets the period only while t_glob stays below 2.15 ns. In the map unit,
``load`` needs ``source_ahead``, which is still at its reset value of zero in
the first cycle after the release, so the late ready cannot change what these
flip-flops take at the next edge. This was read from the RTL only, and no timer
or simulation has checked it.

On the hold side the network only adds delay, and the flip-flops' clocks come
from another primary network whose skew (t_skew, 0.3 ns) is well below the
3.19 ns of the path.

Clock crossings
---------------

Every crossing below is one of five kinds.

* Gray pointers and Gray counts cross through two flip-flops. Bits may arrive
  out of order by less than the shorter of the two clock periods, so a sample
  sees one of two neighbouring values.
* A toggle handshake sends a request toggle through two flip-flops and lets
  the destination sample a word held by the source. The word's routed delay
  may exceed the toggle's by less than one destination period. Where the
  source changes the word a cycle or more before the toggle, this bound is
  looser by that time.
* A two-flop level synchronizer carries a level whose width is many
  destination cycles. Its delay is bounded by one destination period, which
  keeps the latency that the specification counts.
* A reset synchronizer asserts asynchronously and releases after three edges
  of its own clock. The released reset must reach every flip-flop of its domain
  within one period less the recovery time. nextpnr times this as an ordinary
  path, because the synchronizer's last flip-flop is on the same clock.
* The stop tail of a trace port is a static sample of trace-domain registers,
  taken only after 48 quiet core cycles and kept only if the Gray edge counter
  does not move for four more. The edge counter's delay may exceed the sampled
  bits' delay by less than one core period (11.1 ns), so that an edge that can
  disturb the sample shows in the check.

A crossing through block RAM writes the word on the edge that publishes the
write pointer, and the reader addresses it two or more of its own edges later.
It needs no routed bound beyond the block RAM's own timing. Four synchronizers
sit inside a single domain and need no bound. Two are level synchronizers (the
capture FIFO's flush flag in the core and its read-side flag in the SDRAM
controller), whose input is set asynchronously by a reset. The other two are
the SDRAM controller's reset synchronizers for its pad registers (two stages)
and its sequencer (three stages), both fed by the SDRAM reset. Their release
is timed by nextpnr as an ordinary path.

nextpnr prints only the worst path of each pair of clocks. The measured column
gives that worst path, in ns, for the pair of the crossing, taken from the
committed seed 1 of run 34 by ``tools/pnr_summary.py``. Every crossing of the
pair is at most that long, so the figure bounds each row although it may
belong to another row of the same pair. Where a row crosses both ways, it
gives both pairs. Every measured figure is within its row's bound, and the
largest is host to core (8.09 ns), which row 26 bounds at 10.0 and rows 23 and
31 at 11.1. On seed 3 every pair is within the same bounds, and the largest
figures are host to core (7.93 ns) and pin to core (6.35 ns, the MISO route of
the flash writer).

.. list-table::
   :header-rows: 1
   :widths: 4 12 14 26 12 18 14

   * - No.
     - From, to
     - Kind
     - Signals
     - Unit
     - Bound
     - Measured
   * - 1
     - trace A, core
     - Gray pointer
     - FIFO write pointer, 11 bits
     - receiver A
     - skew under 10.0
     - 1.92 at most
   * - 2
     - core, trace A
     - Gray pointer
     - FIFO read pointer, 11 bits
     - receiver A
     - skew under 10.0
     - 3.86 at most
   * - 3
     - trace A, core
     - block RAM
     - FIFO words, 36 bits
     - receiver A
     - none
     -
   * - 4
     - trace A, core
     - Gray count
     - edge counter, 3 bits
     - receiver A
     - skew under 10.0
     - 1.92 at most
   * - 5
     - trace A, core
     - Gray count
     - lost-word count, 5 bits
     - receiver A
     - skew under 10.0
     - 1.92 at most
   * - 6
     - trace A, core
     - static sample, edge counter
     - I/O register and CTL (17 bits), hold register and CTL (17 bits),
       pending loss flag
     - receiver A
     - edge counter delay less sample delay under 11.1
     - 1.92 at most
   * - 7
     - trace A and core, both
     - reset synchronizer
     - FIFO write-side and read-side resets from both domain resets
     - receiver A
     - release within one period of each clock
     - 1.92 and 3.86 at most
   * - 8 to 14
     - trace B, core
     - as rows 1 to 7
     - as rows 1 to 7
     - receiver B
     - as rows 1 to 7
     - 2.69 and 3.64 at most
   * - 15
     - core, SDRAM
     - Gray pointer
     - capture FIFO write pointer, 10 bits
     - capture FIFO
     - skew under 8.0
     - 4.08 at most
   * - 16
     - SDRAM, core
     - Gray pointer
     - capture FIFO read pointer, 10 bits
     - capture FIFO
     - skew under 8.0
     - 2.00 at most
   * - 17
     - core, SDRAM
     - block RAM
     - capture records, 256 bits
     - capture FIFO
     - none
     -
   * - 18
     - core and SDRAM, both
     - reset synchronizer
     - capture FIFO write-side and read-side resets, which also reset both
       sides of rows 20 and 21
     - capture FIFO
     - release within one period of each clock
     - 4.08 and 2.00 at most
   * - 19
     - core, SDRAM
     - two-flop level
     - streaming mode
     - SDRAM controller
     - under 8.0
     - 4.08 at most
   * - 20
     - core, SDRAM
     - toggle handshake
     - host ring read pointer, 21 bits
     - SDRAM controller
     - data less request under 8.0
     - 4.08 at most
   * - 21
     - SDRAM, core
     - toggle handshake, resent after each acknowledge
     - ring write index, wrapped flag, fill and trigger index, 65 bits
     - SDRAM controller
     - data less request under 11.1
     - 2.00 at most
   * - 22
     - SDRAM, core
     - Gray count
     - refresh, write-burst and read-burst counts, 6 bits each
     - SDRAM controller
     - skew under 8.0
     - 2.00 at most
   * - 23
     - host, core
     - toggle handshake
     - request toggle with kind (3 bits), sequence bit, argument (13 bits)
       and data (32 bits), set one host cycle or more before the toggle
     - host port
     - data less toggle under 11.1
     - 8.09 at most
   * - 24
     - core, host
     - toggle handshake
     - answer toggle with executed and error bits and data (32 bits)
     - host port
     - data less toggle under 10.0
     - 3.82 at most
   * - 25
     - core, host
     - two-flop level
     - core side ready
     - host port
     - under 10.0
     - 3.82 at most
   * - 26
     - core, host
     - Gray pointer
     - map readout FIFO pointers, 11 bits each way
     - host port
     - skew under 10.0
     - 3.82 and 8.09 at most
   * - 27
     - core, host
     - block RAM
     - map readout words, 32 bits
     - host port
     - none
     -
   * - 28
     - host, SDRAM
     - toggle handshake
     - ring request toggle with first record (21 bits) and count (22 bits),
       set many cycles before the toggle
     - host port
     - data less toggle under 8.0
     - 2.16 at most
   * - 29
     - SDRAM, host
     - Gray pointer
     - ring readout FIFO pointers, 11 bits each way
     - host port
     - skew under 8.0
     - 2.44 and 2.16 at most
   * - 30
     - SDRAM, host
     - block RAM
     - ring readout words, 32 bits
     - host port
     - none
     -
   * - 31
     - host and core, host and SDRAM
     - reset synchronizer
     - the two link resets on each side, the core one also to the flash writer's read count
     - host port
     - release within one period of each clock
     - 8.09 and 2.16 at most
   * - 32
     - host, oscillator
     - two-flop level
     - reset requests, 5 bits, each held 16 host cycles (160 ns)
     - reset controller
     - under 40.0
     - 1.36 at most
   * - 33
     - PLLs, oscillator
     - two-flop level
     - core, SDRAM and bridge PLL lock
     - reset controller
     - under 40.0
     - not timed by nextpnr (asynchronous lock inputs)
   * - 34
     - pin, oscillator
     - reset synchronizer
     - probe reset pin
     - reset controller
     - release within 40.0
     - 4.59 at most
   * - 35
     - oscillator, each domain
     - reset synchronizer
     - trace A, trace B, core, SDRAM and host resets
     - reset controller
     - release within one period of each clock
     - 3.42 at most
   * - 36
     - pin, core
     - two-flop level
     - trigger input
     - top level
     - under 11.1
     - 5.11 at most
   * - 37
     - SDRAM (falling edge), core
     - two-flop level
     - entry done toggle
     - capture FIFO
     - under 11.1
     - 0.91 at most

For the trace ports the shorter period is always the trace clock's 10 ns. The
SDRAM event counts and the toggle of row 37 are never reset, so a reset of the
SDRAM domain cannot make them jump. The toggle flips at most once in eight
SDRAM cycles (64 ns), so each level lasts more than five core cycles. The reset
requests of row 32 last four oscillator periods, twice what the synchronizer
needs.

Open items
----------

The budget holds for the trace ports and for every SDRAM signal as built, on
the assumed figures. These points are still open:

* TXE# must stay high for at least two edges once it rises, and the bridge
  must release the bus within 7.9 ns of OE# rising. Both are to be confirmed
  in the bridge data sheet.
* The SDRAM read margins need a part with tAC of 5.4 ns or less at CAS latency
  3 and a board round trip between 0.4 and 1.7 ns.
* The figures t_glob, t_skew, t_pll and t_deskew are not produced by nextpnr and
  stay assumed. The trace hold margin and the SDRAM read margins depend on them
  most.
* t_w25 and the DQM figure come from the partial run described at the top,
  because the full design has neither path. The crossing delays and the figures
  marked "run" are taken from seed 1 of run 34. The bus turnaround
  figures of the bridge (12.95 ns and 5.01 ns) were not derived again from the
  routed design.
* The flash budget rests on assumed data sheet figures and an assumed USRMCLK
  delay of up to 6 ns. At 45 MHz it missed MISO setup with the routed delays
  of run 13, so the flash clock runs at 22.5 MHz, where every row is met with
  4.28 ns or more on seeds 1 and 3 of run 34 (section Configuration flash).
* The core reset's release as data into the map readout misses the core
  period by 0.35 ns on seed 3 of run 34 once the assumed t_glob of 2.5 ns is
  added, and has 1.42 ns on the committed seed 1 (section Core reset release).
  By the RTL the affected flip-flops cannot change in the first cycle after the
  release, but no timer or simulation has confirmed this.

These changes, once listed here as needed, are built:

* DQM leaves through four kept pad flip-flops in the DQM I/O cells (sdram_ctrl,
  pad stage).
* The DQ output enable rises one cycle before the WRITE command (sdram_ctrl,
  write data path).
* The bridge clock passes a third PLL whose lock holds the host domain in reset
  and whose feedback is taken behind a clock buffer on the primary network
  (host_pll and host_clock_buffer in tp_top, tp_resets).
* Every bridge data, flag and strobe pin passes an I/O register, TXE# is used
  from its register, and the transmit side sends again from the oldest word not
  taken (host_bridge).
* The testbench's SDRAM model uses tAC of 5.4 ns (tb_sdram, T_AC).
