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
``tb_flash``          128 Mbit SPI NOR configuration flash with timing checks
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

A line ``RELEASE <domain> <count>`` holds the port at IDLE until the reset
watch (section "Resets and races") has seen the release of that domain for the
count's time, counting the one after power-up. The next line then goes out at
the first rising edge after the releasing edge. A release that came before the
source reached the line is reported as ``trace release``, because the stimulus
would then miss that edge.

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

An output whose ``CLKOx_ENABLE`` is ``DISABLED`` stays low, unless it is the
feedback path. Every edge of a running output costs the simulation a full
evaluation, and the probe leaves eight of its twelve PLL outputs disabled.
Dynamic phase stepping, STDBY without ``STDBY_ENABLE`` and the ENCLKOx pins are
not modelled.

The host script can take the lock of the core or host PLL away for a while
(``tb_pkg::lock_lost``). The model then stops its outputs and drops LOCK as
for RST, and relocks in the usual way once the lock is given back, so the
reset controller resets that domain alone. A real PLL that loses lock may run
on at a wrong frequency instead. The model finds its domain from its instance
path in ``tp_top`` (``core_pll``, ``sdram_pll``, ``host_pll``), so a
gate-level image has none and the line that needs it fails there.

``ODDRX1F`` registers D0 and D1 on the rising edge of SCLK and sends them in
the high and low half of the next cycle. ``USRMCLK`` copies its clock input
to ``tb_pkg::flash_clock`` while USRMCLKTS is low and holds it low otherwise,
and the flash model takes its clock from there.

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
of 3 ns is an assumed figure inside the 2.5 to 5.25 ns that the SDRAM timing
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

Flash model
-----------

``tb_flash`` stands for a 3.3 V SPI NOR flash of 128 Mbit in SPI mode 0, with
the command set and timing of the W25Q128JV data sheet ("W25Q128JV 3V 128M-bit
Serial Flash Memory with Dual/Quad SPI", Winbond, sections "Instructions",
"Status Registers" and "AC Electrical Characteristics"). Every figure taken
from it is assumed, since no board and no part were measured. The memory
starts erased. Pages are kept in a sparse array of 256-byte pages, and a page
that was never programmed reads as 0xFF.

The model takes MOSI on the rising edge of SCK and launches MISO on the
falling edge. It keeps the old bit for tCLQX, drives the inverted new bit
until tCLQV and the new bit from then on, so a probe that samples inside that
window reads wrong data. The interface samples one SCK period after the
launch, 44.4 ns at 22.5 MHz, which is well after tCLQV. MISO is low tSHQZ after
CS# rises.

=========== ==================================================================
Opcode      Behaviour
=========== ==================================================================
9Fh         JEDEC ID EFh, 40h, 18h, repeated while CS# stays low
05h         status register 1 (bit 0 WIP, bit 1 WEL, bits 7:2 SRP, SEC, TB
            and BP2:0), read again for every byte, so polling sees WIP fall;
            accepted while busy, as are 35h and 15h
35h, 15h    status register 2 (CMP, LB3:1, QE, SRL) and 3 (DRV1:0, WPS)
03h         data from the 24-bit address on, wrapping at 16 MB
06h, 04h    set or clear WEL, only when CS# rises after exactly 8 bits
02h         page program of the bytes shifted, wrapping within the 256-byte
            page, a later byte replacing an earlier one; programming ANDs
            the data into the page
20h         4 KB sector erase, only when CS# rises after exactly 32 bits
52h, D8h    32 KB and 64 KB block erase, likewise
C7h, 60h    chip erase, only when CS# rises after exactly 8 bits
01h         write status register 1 after 8 data bits, registers 1 and 2
            after 16
31h, 11h    write status register 2 or 3 after exactly 8 data bits
50h         the next status write is volatile: no WEL needed, no tW
7Eh, 98h,   global and individual block lock and unlock, accepted with no
36h, 39h    effect, because the lock bits act only with WPS set
=========== ==================================================================

A page program counts only whole data bytes. When CS# rises in the middle of
a byte, or before the first data byte is complete, nothing is programmed and
WEL stays set. A program of fewer than 256 bytes leaves the other bytes of the
page as they were. A program or erase without WEL is not executed. An
executed one sets WIP for tPP or tSE, changes the array when it completes and
clears WIP and WEL together. While WIP is set every command other than 05h,
35h and 15h is ignored. Because the array changes only at completion, a read
during the operation would show the old contents, but the writer polls WIP
first.

Block protection follows the data sheet's section "Status Register Memory
Protection" for WPS = 0, in every one of the 64 settings of CMP, SEC, TB and
BP2:0. BP2:0 of 0 protects nothing and 7 the whole array. Otherwise SEC clear
protects 256 KB to 8 MB and SEC set 4 KB to 32 KB (BP2:0 of 4 to 6 all give
32 KB), from the top with TB clear or the bottom with TB set, and CMP set
protects the rest of the array instead. The W25Q128JV's table could not be
retrieved, so the model's table is assumed; its CMP 0 rows were checked against
a part with the same status registers (specification, section "Configuration
flash"). A page program, sector, block or chip erase that touches a protected
byte is not executed: WIP stays clear, the array is unchanged and WEL stays
set (assumed, the data sheet does not say). A status register write needs WEL,
or 50h just before it, and is ignored while the registers are locked (SRL set,
or SRP set with /WP low and QE clear). A non-volatile one keeps WIP set for tW
and then clears WEL, a volatile one takes effect at once. LB3:1 can only be
set. The status registers start from ``+flash_sr1``, ``+flash_sr2`` and
``+flash_sr3`` (hex, default 0, nothing protected) and /WP from
``+flash_wp_n`` (default 1). Every flash case runs with the setting that
manufacturing programs (0x34, 0x40, 0x00), written by the model generator.

================================ ============ ===================================
Figure (assumed)                 Value        Check
================================ ============ ===================================
SCK for 03h (fR)                 50 MHz max   ``flash SCK period``
SCK for other commands (FR)      133 MHz max  ``flash SCK period``
SCK high and low time            45 % of the  ``flash SCK high``,
                                 shortest     ``flash SCK low``
                                 period
CS# setup to SCK (tSLCH)         5 ns         ``flash tSLCH``
CS# hold after SCK (tCHSH)       5 ns         ``flash tCHSH``
CS# high to SCK (tSHCH)          5 ns         ``flash tSHCH``
SCK to CS# low (tCHSL)           5 ns         ``flash tCHSL``
CS# high time (tSHSL1)           10 ns        ``flash tSHSL``
CS# high after a program, erase  50 ns        ``flash tSHSL after write``
or status write (tSHSL2)
MOSI setup (tDVCH)               2 ns         ``flash tDVCH``
MOSI hold (tCHDX)                3 ns         ``flash tCHDX``
MISO hold (tCLQX)                1.5 ns
MISO valid (tCLQV)               6 ns
MISO off after CS# (tSHQZ)       7 ns
Page program (tPP), typical      0.4 ms       ``+flash_tpp_ns``
Sector erase (tSE), typical      45 ms        ``+flash_tse_ns``
32 KB block erase, typical       120 ms       ``+flash_tbe32_ns``
64 KB block erase, typical       150 ms       ``+flash_tbe64_ns``
Chip erase, typical              40 s         ``+flash_tce_ns``
Status register write (tW),      10 ms        ``+flash_tw_ns``
typical
================================ ============ ===================================

The model also reports these errors:

============================ ===================================================
Check                        Rule
============================ ===================================================
``flash mode``               SCK is low when CS# falls (mode 0)
``flash opcode``             the opcode is one of those above
``flash busy command``       no opcode but 05h, 35h and 15h while WIP is set
``flash no wel``             no program or erase without WEL
``flash wps``                WPS is never set, because the individual block
                             locks are not modelled
``flash status write``       no 01h, 31h, 11h, 50h, 7Eh, 98h, 36h or 39h
                             reaches the flash
``flash protected write``    no program or erase reaches a protected byte
``flash write above update`` no program or erase is executed above the update
                             region (0x3FFFFF)
``flash select in reset``    CS# is high from 1 ns after the probe reset pin
                             falls, and while it stays low
============================ ===================================================

The last four are checks of the probe rather than of the part, placed in the
model because it sees the pins. The part itself ignores a protected write, and
the model raises the error as well because the core agent must have refused
the command first. A two-state simulator starts the CS# flop at
zero rather than at its reset value, so ``flash select in reset`` starts once
CS# has been high. The CI cases shorten tPP and tSE with the two plusargs, to
tens of microseconds, because a typical erase would take over five minutes of
wall time. ``+flash_preload=<file>`` (in the case folder) fills pages before
the run, one line each with the page address and a seed, the page holding the
seed's xorshift words as ``FLASHPROGRAM`` sends them. At the end the model
prints its command count, the commands cut short and those refused while busy,
its status registers, the protected range and the counts of status writes and
protected writes. ``+flash_state=<file>`` (in the case folder) receives the
same with every page that is not erased.

``tests/test_top.py`` reads that file after every flash case (the CI cases
and ``full_flash_update``) and fails the case unless the status registers at
the start are the case's, unchanged at the end and protect the range of the
image check's table, no status write and no protected write reached the flash,
and every page equals the model's image, pages that no FLASH_READ covered
included. A test plants six faults in an ideal state (a status write, a
protected write, changed registers, an unprotected start, a changed golden page
and a lost page) and each must fail.

``tb_top`` adds ``flash select in core reset``: CS# must be high 1 ns after
``core_rst_n`` falls and while it stays low, once CS# has been high. It
follows the internal reset net, so it runs on the RTL image only, and it
covers the pin reset as well.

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
probability ``+stall_per_65536`` / 65,536 (2,048 by default) and lasts 1 to 8 cycles for RXF and
2 to 8 cycles for TXE, because the probe relies on the bridge holding TXE high
for at least two edges once it rises (an assumed bridge property). The stream is an xorshift generator seeded from ``+seed``, so a seed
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
``RESETFIRST <bits>``          WRITE to RESET and go on at the release of the host,
                               core or SDRAM domain, see "Resets and races"
``PINRESETFIRST <ns>``         ``PINRESET``, then wait for the host domain's release
``CUT <bits> <delay> <gap>``   a reset between a WRITE's command word and its
                               payload, with three more fields (address, data
                               and place), see "Resets and races"
``TRIGIN``                     100 ns pulse on ``trigger_in``
``RESYNC``                     send the 72-word NOP run
``STREAM <ns> <chunk> <n>``    drain the ring while capture runs, see below
``WAITREG <reg> <m> <v> <ns>`` read register reg every 1 us until it matches
                               under mask m, ``host register`` after the time
                               given
``RINGPTR <offset>``           WRITE RING_READ with the last RING_WRITE that a
                               READ line returned plus the offset, modulo the
                               ring size
``RINGREL <back> <count>``     RING readout of count records from the last
                               RING_WRITE that a READ line returned minus
                               back, recorded as ``RING <first> <count>``
``END``                        finish the run
============================== ====================================================

``STREAM`` keeps its own read index, which starts at record 0 and carries
over from one ``STREAM`` line to the next. It reads RING_WRITE, and when that
equals the index it reads RING_FILL, which equals the ring size when the ring
is full and zero when it is empty. It then reads the new records with RING
readouts of at most ``chunk`` records, wrapping at the ring size, records each
readout and writes RING_READ with the index that follows it. When nothing is new it polls again after
1 us. It stops at the first poll at or after the given time that finds
nothing new, or once ``n`` records have been read by ``STREAM`` lines (0 for
no limit). The polls and the RING_READ writes are not recorded.

The flash lines send the flash commands of the interface document. A line
that starts with ``BAD`` expects the probe to refuse the command: the header
and trailer must show executed 0 and error 1 with no payload, and a refused
command must not lower CS# at all (``host refusal``).

================================== =================================================
Line                               Action
================================== =================================================
``FLASHID``                        FLASH_ID, record the word
``FLASHSTATUS``                    FLASH_STATUS, record the word
``FLASHWREN``                      FLASH_WRITE_ENABLE
``FLASHPROGRAM <addr> <seed> <n>`` FLASH_PROGRAM of the page whose 64 words are
                                   the xorshift words of the seed, bytes from n on
                                   set to 0xFF
``FLASHERASE <addr>``              FLASH_ERASE
``FLASHREAD <addr> <count>``       FLASH_READ of count words, record them
``FLASHWAIT <ns>``                 FLASH_STATUS every 1 us until WIP is clear,
                                   ``host flash wait`` after the time given
``RAW <op> <arg> <payload or ->``  any command word with one payload word or none,
                                   used with ``BAD`` for arguments out of range
``RESETNOW <bits>``                WRITE to RESET, then the NOP run at once (core)
                                   or as soon as the probe holds ``usb_oe_n`` high
                                   for three edges (host), with no wait after it
``CUTAT <bits> <ns>``              arm a cut of the next ``FLASHPROGRAM`` or
                                   ``FLASHERASE`` in its SPI shift
``CUTWORDS <words> <ns>``          arm a cut of the next ``FLASHPROGRAM`` while its
                                   words arrive
``FLASHREADCUT <addr> <n> ...``    FLASH_READ of n words cut by a core or host
                                   reset, with four more fields, see below
================================== =================================================

PROGRAM, ERASE and WRITE_ENABLE carry a fresh sequence bit. A refused one
gives the bit back, so that the next command does not repeat the bit of the
last executed one. The header of a flash command may take
``+flash_timeout_ns`` (1 ms by default, twice tSE plus 1 ms from the
generator), because the writer first waits for WIP.

A reset ends at the pins when the probe may next read a word, and the
earliest access after it is the command that follows the NOP run. Both reset
lines therefore leave the run and the next command waiting in the bridge
before the reset ends, so the probe meets them at the first edge it reads on.
After a core reset the host domain keeps running and counts the NOPs that
arrive meanwhile, so the command can be parsed as soon as the core leaves
reset. ``RESETNOW`` checks the RESET answer, which leaves before the reset.

``CUTAT`` makes the probe reset pin fall 6 ns after the rising SCK edge that
completes the given bit of the next page program or sector erase, counted
from CS# falling, so tCHSH still holds. ``CUTWORDS`` makes it fall 1 ns after
the bridge edge that hands the probe the given word of the command, the
command word counting as the first. The command is sent, its response is
lost, and the NOP run goes into the bridge while the pin is held low for the
time given. A bit count that is a multiple of eight cuts on a byte boundary.
Only the pin reset or a lock loss can cut a flash command, because the
interface executes commands one at a time and a RESET write waits for the
command ahead of it. The pin resets every domain, and a bit inside the opcode
cannot be aimed at, because the WIP poll that comes first starts with the same
bits.

``FLASHREADCUT <addr> <n> <w> <bits> <cs> <wait>`` sends a FLASH_READ of n
words. Once w words have arrived it takes the lock of the core PLL (bits 04)
or of the host PLL (bits 10) away for 1 us, and CS# must be high ``cs`` ns
after the domain's reset is asserted (``host cut read``).

* After a core reset the response is recorded whole, padding and trailer
  included. A FLASH_WRITE_ENABLE goes to the bridge at the core release with
  no NOP ahead of it. The parser must wait for the NOP run, so for ``wait`` ns
  no word may answer it and CS# may not fall (``host first cycle``). The NOP
  run follows.
* After a host reset the response is dropped, and the NOP run goes to the
  bridge at the host release. The next map readout or flash command may then
  answer no later than ``wait`` ns after the probe took the last NOP word,
  beyond the latency that the same opcode showed before the cut, from its last
  word to its header (``host cut wait``). The cut read's own header gives the
  FLASH_READ latency, and a LASTVALUE needs one of its own earlier in the
  script.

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
* ``COVERAGE``, ``LASTVALUE <first> <count>``, ``RING <first> <count>`` or
  ``STREAM <first> <count>`` (a readout of a ``STREAM`` line), then the
  payload, eight words a line of eight hex digits each, then
  ``TRAILER <trailer>``.
* ``FLASHID <word>`` or ``FLASHSTATUS <word>``, then the trailer.
* ``FLASHWREN``, ``FLASHPROGRAM <addr>``, ``FLASHERASE <addr>`` or
  ``RAW <op> <arg>``, then the trailer.
* ``FLASHREAD <addr> <count>`` with the payload as for a readout, the count
  being zero for a refused read, then the trailer.
* ``FLASHWAIT <polls> <status>``, the number of FLASH_STATUS commands sent and
  the last status, then the trailer of the last poll.
* ``FLASHREADCUT <addr> <count>`` for a read cut by a core reset, with the
  payload and trailer as for ``FLASHREAD``.

A command cut by ``CUTAT`` and a read cut by a host reset have no entry.

STATUS reads made by ``WAITSTATUS`` are not recorded. ``TB_ERROR`` lines fall
between entries, and the last line is ``TB_END``.

Resets and races
----------------

No pin shows when the logic behind a port leaves reset, so ``tb_top`` follows
five internal nets in images of the RTL and counts their assertions and
releases. The stimulus of the first-cycle cases is timed to these nets. A
netlist keeps no hierarchy, so the gate-level image has no watch, and a case
that needs it fails there with ``trace release`` or ``host first cycle``.

============ ============================ =========================================
Domain       Net watched                  First access after the release
============ ============================ =========================================
trace A, B   write side reset of the      the halfword on the port pins at the
             port's receiver FIFO, on     first rising edge of the port clock after
             the port clock               the releasing edge
core         ``core_rst_n``, and the      the halfwords of both ports at the first
             write sides of both          edge after each write side's release, and
             receivers, which a core      the NOP run queued on the bridge when the
             reset also resets            reset is asserted, with a READ of ID
                                          right behind it
SDRAM        ``sdram_rst_n``              a ``RING 0 1`` queued at the release, so
                                          that ``usb_rxf_n`` is low from the first
                                          bridge edge after it
host         ``host_rst_n``               the NOP run queued when the reset is
                                          asserted, so that it waits on the bridge
                                          at the first edge after the release,
                                          followed by a READ of ID
pin          ``host_rst_n`` and both      the NOP run queued as the pin rises, and
             write sides                  the halfwords of both ports at the first
                                          edge after each write side's release
============ ============================ =========================================

The write side of a receiver is released three port clock edges after the
trace domain's own reset, because it synchronizes the combination of the trace
and core resets again. Halfwords in those three edges are not taken, which the
specification allows, so we time the first access to the write side.

The core domain has no pins, and every command after a core reset must follow
the 72-word run, which takes longer than the reset. The READ therefore reaches
the core as early as the protocol permits, not in its first cycle. A RING
request after an SDRAM reset crosses into the SDRAM domain a few cycles after
the release and meets the controller during its precharge and refresh
sequence. Its trailer must not be aborted, and its record is not compared,
because record 0 may not yet be written.

Each reset is run alone with no traffic, in mid-traffic and with an access in
the first cycle after it ends. The first-cycle cases put a quiet window of
10 us or more on both ports ahead of the reset, so they also serve as the
reset alone. In ``reset_trace_first`` the port holds only IDLE when it is
reset, and the model places the boundary of each trace reset exactly, so its
records and counters are compared as in a case without a reset. The other
cases are checked by the reset rules of the model document.

======= ===================== =================== ===================== =========================================
Reset   Alone, no traffic     In mid-traffic      First cycle           First access timed by
======= ===================== =================== ===================== =========================================
trace A ``reset_trace_first`` ``reset_trace_a``   ``reset_trace_first`` ``RELEASE 0 2`` in the port A file
trace B ``reset_trace_first`` ``reset_trace_b``   ``reset_trace_first`` ``RELEASE 1 2`` in the port B file
core    ``reset_core_first``  ``reset_core``      ``reset_core_first``  ``RESETFIRST 04`` and ``RELEASE`` in both
                                                                        port files
SDRAM   ``reset_sdram_first`` ``reset_sdram``     ``reset_sdram_first`` ``RESETFIRST 08``
host    ``reset_host_first``  ``reset_host``      ``reset_host_first``  ``RESETFIRST 10``
pin     ``reset_pin_first``   ``reset_pin``       ``reset_pin_first``   ``PINRESETFIRST 1000`` and ``RELEASE`` in
                                                                        both port files
======= ===================== =================== ===================== =========================================

The run log (``sim.log``) names the release and the edge of the first access.
In ``python3 tb/run.py case reset_trace_first`` at the commit that added these
cases, port A's write side was released at 151,720.0 ns and its first halfword
went out at 151,730.0 ns. In ``reset_host_first`` the host domain was released
at 151,605.0 ns with all 72 run words waiting.

Clock returning during the stop sequence. ``race_stop_return`` stops port A
nine times at a packet boundary, each stop followed by a SYNC of every hart.
The port's harts send RUN and JUMP packets only, so a stop that may or may not
be detected changes nothing but the stop, recovered-halfword and
desynchronization counts, which the checker holds to their bounds, and every
packet and error counter of the port must match exactly. Port B carries the
records. The log lines of the stop sequence in ``python3 tb/run.py case
race_stop_return`` placed the nine returns as below.

========= ==========================================================
Stop (ns) Clock returns
========= ==========================================================
450       before detection, a pause
530       after the declaration, so the tail check fails
545       during the tail check, which fails
560       during the tail check, which fails
575       during the tail check, which fails
600       in the synchronizer, so the check passes on a valid sample
700       after the boundary has been delivered
1,000     about 0.4 us after the boundary
1,500     about 0.9 us after the boundary
========= ==========================================================

Reset between a command word and its payload. A ``CUT`` line writes RESET
(core or host bit) and queues a WRITE's command word ``delay`` ns after the
RESET payload was taken, or, for the pin, lowers the pin for 1 us ``delay`` ns
after the command word was taken. The payload follows ``gap`` ns after the
command word. The watch gives where the reset was asserted, and the testbench
reports ``host cut`` unless that is the place named. After the run the WRITE
is repeated with the same sequence bit, so it takes effect exactly once, and
the checker requires the register to hold its data. The data word is a READ
command, so a payload run as a command would answer and show as ``host
unexpected words``.

========================== ====== ======== ======= ==========================
Case                       Reset  Delay    Gap     Reset asserted
========================== ====== ======== ======= ==========================
``race_cut_host_after``    host   0        10      after the payload
``race_cut_host_between``  host   0        2,000   between word and payload
``race_cut_host_before``   host   3,000    200     before the command word
``race_cut_core_after``    core   0        10      after the payload
``race_cut_core_between``  core   0        2,000   between word and payload
``race_cut_core_before``   core   3,000    200     before the command word
``race_cut_pin_between``   pin    200      1,000   between word and payload
``race_cut_pin_after``     pin    1,500    100     after the payload
========================== ====== ======== ======= ==========================

A WRITE to RESET with the core or host bit makes the parser wait for a NOP
run at once, so in the six register cases the cut command is discarded
wherever the reset falls. Only the pin reset meets a parser that has taken a
command word and waits for its payload.

In ``race_stop_return`` the FIFO is nearly empty at each stop, so every return
after the tail check meets a reader that has already delivered the boundary.
``race_stop_backlog`` therefore builds a backlog first. Hart 0 of port A is
driven by inserted packets: 256 outstanding positions, a cut RUN that
desynchronizes the hart, a SYNC and 48 DATA packets that wait behind the
256-position skip, so that the decoder stalls. Port A then stops at a packet
boundary four times. In ``python3 tb/run.py case race_stop_backlog`` each stop
was declared with 42 FIFO words unread and its boundary was delivered about
1.51 us after the last edge, so the returns after 1,000, 1,200 and 1,400 ns
met the reader while it still delivered the words ahead of the stop, and the
return after 2,300 ns came 0.8 us after the boundary. The case has no
uncertain stop, so its records and counters are compared exactly.

Release 1.2 cases
~~~~~~~~~~~~~~~~~

These cases hold the probe to the interface as release 1.2 specifies it. The
checker also bounds the capture FIFO's high-water mark in every case (model
document, section Checking), which after a core reset must follow the real
fill.

========================= ========================================= ==========================================
Case                      Stimulus                                  Checked
========================= ========================================= ==========================================
``version_register``      VERSION read in mid-traffic               equal to the register map of the interface
                                                                    document, which must name release 1.2.2
``flash_read_core_reset`` 256-word FLASH_READ, core lock lost after CS# high at once, the flash's words and
                          32 words, FLASH_WRITE_ENABLE at the       then zeros with an aborted trailer, no
                          release, NOP run, FLASH_STATUS and a      answer and no CS# fall for 10 us, WEL
                          128-word FLASH_READ                       clear, the read equal to the flash
``flash_read_host_reset`` two 4,096-word FLASH_READs, host lock     CS# high within 0.8 us, no word of the cut
                          lost after 16 and 40 words, each followed reads after the reset, each next header
                          by the NOP run and a 128-word FLASH_READ  at most 2.9 us later than before the cut,
                          or an 8-entry LASTVALUE, no trace traffic the read equal to the flash, empty entries
========================= ========================================= ==========================================

We ran the CI cases with ``TB_JOBS=3 python3 -m pytest tests/test_top.py -k
test_case`` twice. On the RTL of release 1.1 (commit ``2f7b336``) 9 of the 79
cases fail: ``version_register`` (VERSION 0x00010000, and the register map
still names 1.0.0), ``flash_read_host_reset`` (CS# still low 0.8 us after the
host reset, and no header of the next FLASH_READ within its 1.2 ms timeout)
and the seven cases with a core reset
event, whose mark reads 512 against bounds of 209 to 240, and 60 in
``watch_core_reset_clears``. ``flash_read_core_reset`` passes there. With the
release 1.2 RTL of commit ``24c2bee`` merged in, all 79 pass in 3.5 minutes.
In that run the marks after the core reset read 53, 49 and 15 in
``reset_core``, ``reset_core_first`` and ``watch_core_reset_clears``.

The run logs of the two flash cases on the release 1.2 RTL give these figures.

=============================================== ==================
Figure                                          Value
=============================================== ==================
CS# after the core reset is asserted            0 ns
FLASH_WRITE_ENABLE taken after the core release 10.6 ns
CS# after the host reset is asserted            791.1 and 795.6 ns
FLASH_READ header after the NOP run             970 ns, 80 ns
                                                more than before
LASTVALUE header after the NOP run              220 ns, 10 ns
                                                more than before
=============================================== ==================

CS# rises within 9 ns of the 0.8 us bound, so a small change of the writer can
break it. Each check was seen to fail once on a bad input: ``host cut read``
and ``host cut wait`` on the release 1.1 RTL (the second in a copy of the case
with tSE at 10 ms, which raises the header timeout, so that the header came
5.79 ms late), and ``flash
select in core reset`` and ``host first cycle`` in a scratch run that held CS#
low into the core reset and sent the NOP run ahead of the FLASH_WRITE_ENABLE.

Watch cases
-----------

The watch cases of release 1.1 drive most of their stores from scripted harts.
A hart with ``"pattern": "scripted"`` takes each memory operation from its
``accesses`` list in turn, and its instructions carry none once the list is
used up. An access gives ``kind`` (``load`` or ``store``), ``size`` (log2
bytes), ``address`` and ``value``, and may repeat with ``repeat``. The value
then grows by ``value_step`` after every ``step_every`` repeats and the address
by ``address_step``, so a run of stores to one word can keep its value, change
it every time or change it every other time. With ``gap`` 0, RUNs of 16 and
one-byte stores, a scripted hart sends a store every 30 ns, the port's limit,
and the merge grants it every second or third cycle. Dense cases start their
traffic at 110 us, because the SDRAM drains only from 106 us after power-up
and the capture FIFO would otherwise lose records.

Only the first event after an arm becomes a watch record, so a case shows one
event per arm. The cases make the watched entry valid while WATCH_CONTROL is
clear, enable the watch trigger in a quiet window and then store, so that the
only change is the one placed last. The back-to-back and slot cases run in
streaming mode and re-arm several times, because which store follows an arm
depends on the cycle of the host write. Four cases need one store a few
cycles from another request. Their streams are fixed, and the index of the
placed store was read from the record timestamps of a run of the same streams
without it. A change of the probe's timing can move it, and the case then
fails its situation check rather than passing without the situation.

The placed stores were read from runs at the RTL of commit ``947e229``:

* ``watch_store_then_region``: hart 4's last store outside the new region
  merged at cycle 10,511 and its first inside at 10,513, so the cut lies
  between them. The watched change of hart 0 merged at 10,510, its event
  arrived after the cut and the marker came at 10,520 with the old region's
  address.
* ``watch_timestamp_load``: the last record in the old time base merged at
  10,533, and the change sits at store 100 (10,531). The host event
  ``timestamp_load`` (with ``value``) writes TIMESTAMP_LOAD_HI and then
  TIMESTAMP_LOAD_LO between timestamp reads.

The two cases of the record condition against the watch record
(``watch_condition_first`` and ``watch_change_first``) compare the watch
record's bubble with the record that meets the condition, not the store. The
watch record merges 10 cycles after its store, or 11 when a record holds that
cycle, and every watch marker of the two runs sits there. Both cases run
traffic in bursts of 1.2 us every 16 us, so that nothing is lost, and each
burst is one attempt: hart 4 changes the watched entry once, hart 0 stores
the one record of the condition a few stores later, and the trigger is
re-armed between bursts. The store offsets were read from runs at the RTL of
commit ``14a37ed`` and differ from burst to burst, because the two harts'
records interleave a little differently in each burst. In
``watch_condition_first`` four of the six attempts put the record of the
condition exactly one cycle ahead of the bubble, where it fired, and two let
the watch record fire. In ``watch_change_first`` three attempts put the record
of the condition as the next item after the watch marker, but two cycles
later, because the merge also leaves the cycle after every watch record
empty. No attempt can put it one cycle after the marker, so that case fails
its situation check.

The cases ``cex_watch_*`` replay three orderings that the last-value Murphi
model found on planted faults. In ``cex_watch_set_then_store`` two harts
change two bytes of entry 1500 in bursts of about 1 us, timed so that each
burst reaches the merge while a WATCH_RANGE sets the entry's watch bit, and
the bit is cleared and the trigger re-armed between bursts. The model's check
places a watch operation anywhere between the timestamp reads around it, so
it would also accept a marker that names the store after the right one. The
situation check therefore requires an empty cycle, which the watch slot
needs, between every named store and the store to the entry ahead of it. It
also requires a marker whose store follows an empty cycle that follows an
unraised change, so that the slot sat in that cycle and the named store came
in the next. In the run at the RTL of commit ``947e229``, 8 of the 10
markers named such a store. In ``cex_watch_stale_during_sweep`` entry 8183,
the last that the sweep of bank 7 reaches, is watched and valid when the
region changes without a wait. Hart 0 changes the new region's entry 8183
every few cycles across the cut, and hart 4 writes a new entry of the new
region every few cycles, so that the entries it left empty and the ones it
filled bound the cut. In that run the cut lay between cycles 10,422 and
10,425 and the first store to the new entry after it came at 10,426, well
before the sweep could reach index 511. ``cex_watch_store_keeps_bit`` reads
the watched entry with a ``lastvalue`` host event between the first marker
and the re-arm.

After the model's check, ``tests/test_top.py`` reads the ring, the registers
and the last-value readout of every watch case again and fails it when the
situation it was written for did not arise. The timestamps read before and
after each host event place the event among the records. A CI test shows that
the checks can fail: the readbacks of the model's ideal probe for
``watch_equal_store`` and ``watch_empty_readout`` pass them, and the same
readbacks with the watch marker turned into a loss marker, or the watch bits
cleared from the last-value readout, must not.

================================ ============================================== ============================================
Case                             Stimulus                                       Situation checked in the run
================================ ============================================== ============================================
``watch_equal_store``            two harts store the bytes that a watched entry 8 or more stores of equal, valid bytes of
                                 holds as 8, 4, 2 and 1-byte stores, with loads every size after WATCH_CONTROL, a load, and
                                 of other values, then change one byte          the marker names the changing store
``watch_partial_store``          partial stores of equal bytes, then a 2-byte   5 or more equal partial stores, the marker
                                 store that changes one of its bytes            names a partial store changing one byte
``watch_cross_word``             two watched entries, equal stores across their 3 or more equal stores, the marker names a
                                 boundary, then one that changes the second     crossing store that changes the second entry
                                 entry only                                     only
``watch_back_to_back_one_hart``  one hart stores every value twice to one entry 20 equal and 5 changing stores two cycles
                                 at the port's rate, eight re-arms              after a store, 6 markers on the entry
``watch_back_to_back_two_harts`` harts 0 and 4 store slowly changing values to  20 equal and 5 changing stores one cycle
                                 one entry at the port's rate, seven re-arms    after a store of the other hart, 5 markers
``watch_slot_beside_store``      two harts change one entry nearly every cycle  2 markers name a store right after an empty
                                 while its watch bit is cleared, re-armed and   cycle that follows a store to the entry, so
                                 set five times                                 the watch slot sat between the two
``watch_empty_readout``          ranges over written and unwritten entries, one watched unwritten entries read only the
                                 ending past entry 8191 and one of count 0      watch bit, entries 0 to 2 and 50 read none
``watch_range_behind_region``    two region writes and a WATCH_RANGE at once,   second region write within 512 cycles of the
                                 then stores to the range in the last region    first, marker inside the range of the last
                                                                                region
``watch_region_clears``          a region change with 64 watched entries, then  4 or more stores to the cleared entries
                                 stores to them and a watch set elsewhere       ahead of the store that fired
``watch_core_reset_clears``      the same across a core reset                   as above, bits set before the reset
``watch_cleared_bits``           four of eight watched entries cleared, then    4 or more stores to the cleared entries
                                 stored to, then a store to a watched one       ahead of the store that fired
``watch_store_then_region``      one watched change placed just ahead of a      the store that fired lies before the cut
                                 region cut, hart 4 writing a new entry of the  and its event, 9 cycles later, after it
                                 new region every few cycles to show the cut
``watch_condition_first``        six attempts between re-arms, each with one    every attempt fires on the first item in
                                 watched change and one record of the           merge order, and one puts the condition
                                 condition placed around the watch record's     record one cycle ahead of the bubble
                                 bubble
``watch_change_first``           the same, placed around the cycle after the    every attempt as above, and one puts the
                                 bubble                                         condition record one cycle after the marker
``watch_timestamp_load``         one watched change placed just ahead of a      the store that fired is within 9 cycles of
                                 timestamp load                                 the load, the marker after it
``watch_burst_no_loss``          all harts at full rate for 16 us, harts 0 to 3 no loss, 6 or more records within 32 cycles
                                 captured, inside the arrival bound             on each side of the marker
``watch_filtered_store``         the watched store comes from the hart that the one marker for hart 0, no record of hart 0
                                 filter drops
``watch_range_full_traffic``     WATCH_RANGE over all 8,192 entries while four  every watch bit set, 100 or more stores into
                                 harts store into the region                    the region while the range ran, a marker
``watch_range_core_reset``       a core reset 60 us into a full-range           the reset came while the range ran, only
                                 WATCH_RANGE, the first access timed to its     the 16 configured bits remain
                                 release
``cex_watch_set_then_store``     harts 0 and 4 change entry 1500 nearly every   5 or more markers, an empty cycle before
                                 other cycle while its watch bit is set, then   every named store, and one marker names the
                                 cleared and re-armed, ten times                store a cycle after an empty cycle that
                                                                                follows an unraised change
``cex_watch_stale_during_sweep`` watched, valid entry 8183, a region change     the first store to the new entry came at
                                 without a wait, changes of the new entry 8183  most 256 cycles after the cut, the one
                                 across the cut, then a watch set and a change  marker names a store after the watch set
``cex_watch_store_keeps_bit``    a change of watched entry 3000, a readout, a   two markers on the two changes, the readout
                                 re-arm, equal stores and a second change       between the first marker and the re-arm
                                                                                shows the bit and the first value, an equal
                                                                                store after the re-arm
================================ ============================================== ============================================

Ring cases
----------

The ring cases read the ring while capture writes it, let it fill in
streaming mode and write RING_READ ahead of a domain reset. Five of them run in
CI, and four of those use a small ring, so that it wraps or fills within a few
milliseconds.

A case with ``ring_bits`` below 21 runs on a small-ring image
(``build/tb/obj_ring<bits>``). ``tp_top`` does not pass the controller's
``RING_INDEX_BITS`` down, and Verilator takes a defparam with one dot only, so
``tb/run.py`` compiles a copy of ``rtl/sdram_ctrl.sv`` in which only that
parameter's default differs, and stops if it does not find the default
exactly once. The generator adds ``+ring_records`` to the plusargs, and the
host's ``STREAM``, ``RINGPTR`` and ``RINGREL`` lines wrap at that size. The
image takes about 80 s to build, and its copy of the controller does not count
toward the line coverage of ``rtl/``. The rest of the design is unchanged, but a
small ring is not the probe's ring: its index bits above ``ring_bits`` stay
zero, and its SDRAM rows above the ring are never used.

The readouts and pointers of these cases are placed by the RING_WRITE that
the host has just read, with the host lines ``RINGPTR`` and ``RINGREL``.
Every record that reaches the ring comes from hart 0, so the ring order is
the model's order and the checker knows which record every ring entry holds.
The checker counts the records written from the RING_WRITE reads in script
order, each read adding what was written since the one before it, and checks
the sum against the wrap bit and against the model's count at the end.
``model.generate`` refuses a case in which half a ring or more can reach the
ring between two reads. The checker then applies the rules of the interface
document, section "Ordering where requests meet":

* Every record of a readout must be a whole record that its slot held between
  the RING_WRITE reads around the readout. A slot that no record had reached
  when the readout began may read anything, and is only counted.
* RING_FILL after a RING_READ write must be one of the values that the rule
  gives for any moment at which the pointer could take effect and the fill
  could be read, between the RING_WRITE reads around them.
* RING_READ reads back the pointer written, and the final RING_FILL follows
  from the last pointer and the final count.

``full_ring`` in a case's ``expect`` asks for a ring that fills once in
streaming mode. Each hart's ring records must then be the model's with one
gap, the gaps must lie between the same two neighbouring ring records, the one
loss marker must follow them and count exactly the records in the gaps, and the
records ahead of the gaps must number from the ring size (plus the records
that the host had read) to that plus the 512 records of the capture FIFO.
A ``wait_fill`` event stops the host after a ``stream`` event that ends at its
``until_ns``, waits with ``WAITREG`` until RING_FILL equals the ring size and
reads RING_FILL and RING_WRITE, which must show the full ring at the host's
index. The following ``stream`` event resumes. The model refuses the case
unless the ring and the capture FIFO are full 40 us before the host resumes
and no record arrives from then to 250 us after it, so that the loss stays one
run.

============================== ================================================ ====================================
Case                           Stimulus                                         Host
============================== ================================================ ====================================
``ring_read_while_capturing``  hart 0 at 5.0 M records/s for 2 ms, triggered    six RING_READ writes (offsets 0,
                               mode, trigger on the 5,000th record,             -100, 16, 3, 1,000 and -8,000) and
                               POST_TRIGGER 3,000, 2^21-record ring             four readouts, before the trigger,
                                                                                in the post-trigger count and after
                                                                                the stop
``ring_read_across_wrap``      the same for 3.2 ms on a 4,096-record ring,      22 events 150 us apart, readouts
                               trigger on the 12,000th record, POST_TRIGGER     across the ring's end, of the whole
                               3,000, so the ring wraps three times and stops   written part and of slots at and
                               with 15,000 written                              beyond RING_WRITE, pointers from
                                                                                4,000 behind to 2,000 ahead
``stream_fill_small_ring``     all harts at 12 M records/s (380 MB/s) on a      83 records streamed, a stop until
                               4,096-record ring: 83 records, a pause, 6,100    RING_FILL is 4,096, then a stream
                               records while the host waits, a pause and 344    to the end
                               more
``ring_read_sdram_reset``      all harts at 3.5 M records/s on a 4,096-record   one RING_READ write of 124 at
                               ring in streaming mode: 210 records, a pause of  RING_WRITE 210, the SDRAM reset,
                               349 us with an SDRAM reset, 1,582 records        the ring registers read after it
``ring_read_core_reset``       the same with a core reset and a SYNC every 20   one RING_READ write of 102 at
                               packets: 188 records, the pause, 1,408 records   RING_WRITE 188, the core reset,
                               captured after the harts resume                  the ring registers read after it
============================== ================================================ ====================================

At commit ``ca8c485`` the three cases passed in
``TB_CASES="ring_read_while_capturing ring_read_across_wrap
stream_fill_small_ring" python3 -m pytest tests/test_top.py -k test_case``, in
17.2, 33.2 and 14.3 s of simulation for 4, 4 and 2 ms of simulated time,
beside other simulations. In
``ring_read_while_capturing`` three readouts met write bursts (64, 256 and 64
records written while they ran) and 110 slots had not been reached. In
``ring_read_across_wrap`` one RING_READ write 5 records ahead of RING_WRITE
met a burst of 40 records, and its RING_FILL read 4,096, the outcome in which
the pointer took effect before the writer passed it. The other RING_READ
writes met no burst. In ``stream_fill_small_ring`` the ring filled at 4,179
records written, the FIFO took 512 more, 1,493 records were lost in one run
with one marker, and 12 readouts joined 5,036 records.

The two reset cases reproduce a fault of release 1.2, in which an SDRAM
reset alone delivered a pointer written before it to the restarted ring again
when the host had written RING_READ an odd number of times. RING_FILL then
read 2^21 once the writer reached the old pointer, the controller wrote no
more records and every later record was lost. Each case writes the pointer
with the ring at rest and resets the domain in a quiet window, so the model
knows the ring count at every step, and the reset event reads RING_WRITE,
RING_FILL and RING_READ once the host has set the probe up again. After the
SDRAM reset they must read 0, 0 and the pointer. At the end RING_WRITE and
RING_FILL must equal the 1,582 records that arrived after the reset, each
hart's ring records must be exactly those, and records lost (0x1A6) and
flushed must be zero. After the core reset they must read the old RING_WRITE
and RING_FILL with RING_READ 0, and the final fill must count on from the old
pointer. The situation check of ``tests/test_top.py`` requires one RING_READ
write before the reset, a pointer above zero and behind RING_WRITE, and, for
the SDRAM reset, more records after it than the pointer plus a capture FIFO,
so that a pointer delivered again would lose records. Its test spoils the
ideal probe's readback with a zero pointer, with records after the restart
exactly at that bound and with no record after the core reset, and each must
fail.

On the RTL of commit ``fa6c5be`` both cases fail, in 14 and 20 s of
simulation for 2 ms of simulated time:

* ``ring_read_sdram_reset``: RING_FILL read 3,972 (4,096 minus 124) right
  after the reset, RING_WRITE stopped at 124, RING_FILL ended at 4,096 and 946
  records were lost, the capture FIFO at 512.
* ``ring_read_core_reset``: RING_FILL read 188 after the reset where 86 was
  expected, because a pointer of zero crossed again, and ended at 1,596 for
  1,494.

With the SDRAM domain mends of commit ``7b318cb`` merged in, both pass in about
20 s of simulation each. After the SDRAM reset the ring registers read 0, 0 and
124, and RING_WRITE and RING_FILL ended at 1,582 with no record lost and a
high-water mark of 37. After the core reset they read 188, 86 and 0, and the
fill ended at 1,494.

The checks were shown to fail on wrong outcomes. ``tests/model/test_check.py``
spoils the ideal probe's readbacks of these cases: two records in each other's
slots, a flipped bit, a record one ring older than the readout could see, a
readout placed one slot away, RING_FILL one burst off the rule, a wrong
RING_READ, RING_WRITE or TRIGGER_RECORD, a loss marker one short and a record
moved across the gap. Each must fail. The same spoiled records fail the real
readbacks too, for example ``event 15: slot 3200 read ring entry 7296, while
the readout could see only entries [11392]``.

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
                                                     in total (``--minimum 90`` to enforce,
                                                     ``--jobs N`` cases at a time), outputs in
                                                     ``build/tb/coverage_basic`` and so on
``python3 tb/run.py icarus --elaborated``            four-state smoke run
``python3 tb/run.py selftest``                       self-tests of the testbench components
``python3 -m pytest tests/test_top.py``              CI cases, self-tests and smoke run
``TB_FULL=1 python3 -m pytest tests/test_top.py``    also the full-length cases and the
                                                     coverage target
==================================================== ==========================================

The image is rebuilt only when a source is newer than it. The CI cases are
listed in ``CI_CASES`` and the full-length ones in ``FULL_CASES`` at the top of
the test file. A pytest run takes only the cases that it selects, so ``-k`` picks
cases, and ``TB_CASES`` (names apart by spaces or commas) narrows them further,
for example ``TB_CASES="basic watch_cross_word" python3 -m pytest
tests/test_top.py -k test_case``.

A gate-level run takes the netlist that yosys writes after ``synth_ecp5``
(``write_verilog -noattr``) in place of ``rtl/``, with the yosys ECP5 cell
models and two models of our own in ``tb/netlist_cells.sv``: the ``$_TBUF_``
cells left for the bidirectional pins, and the DP16KD block RAM. The yosys
library declares DP16KD only as an empty black box, which Verilator reads as
zero on every output, so the run uses a copy of the library without its black
boxes. A netlist cell that has no model then stops the build. The DP16KD
model covers the settings that synthesis gives the probe (widths 1 to 36,
byte enables on the 36-bit port, NORMAL and READBEFOREWRITE) and stops the
run on any other.

The image takes about 7 minutes to build and runs about 25 times slower than
the RTL image. ``tests/test_netlist_cells.py``, part of the CI testbench
target, synthesizes the probe's three block RAM shapes and compares each
netlist with its RTL in one simulation, and shows that the library's empty
DP16KD fails that comparison.

Four-state smoke run
--------------------

``tb_smoke`` runs the probe under Icarus (``iverilog -g2012``) with the
models of the ECP5 primitives, and shows that no control signal is X or Z
after reset while real traffic passes through every unit and reaches the
SDRAM pins. Icarus does not accept the named assignment patterns
(``'{member: value}`` and ``'{default: value}``) that the RTL uses, so
``python3 tb/run.py icarus --elaborated`` and the CI test first let yosys
elaborate the RTL (``read_slang``, ``proc``) and write it as plain Verilog,
with the primitives as black boxes. ``python3 tb/run.py icarus`` reads the RTL
itself.

Stimulus
~~~~~~~~

* The probe reset pin is low for 1 us.
* Both ports replay the port streams that the model writes for the workload
  ``tests/cases/four_state.json``: all eight harts, 24 program steps each, a
  SYNC every 12 packets and 2 to 8 idle clocks after each packet, from 15 us
  to about 35 us (3,551 and 3,380 halfwords). The runner calls
  ``model.generate`` into the run's folder before the simulation, and the
  testbench reads ``port0.txt`` and ``port1.txt`` from there. Port B runs at
  10.1 ns, so the ports drift. The records are not compared with the model.
* Once the checks have started (11 us), the bridge sends 80 NOPs, then
  writes FILTER_CONTROL (0x3FF, every hart, loads and stores),
  TRIGGER_CONTROL (0x12FF, a record condition on stores of every hart),
  TRIGGER_COUNT (40), POST_TRIGGER (2^20) and CONTROL (0x5, capture enabled
  and armed in triggered mode), and sends FLASH_ID. It reads RING_WRITE and
  STATUS 3 us before the end. It holds ``usb_txe_n`` low, takes every word
  that the probe writes and drives ``usb_data`` while ``usb_oe_n`` is low.
* The SDRAM data bus floats, the flash returns zeros and the trigger input
  stays low.
* The run lasts 125 us (``+smoke_ns``), past the end of the SDRAM
  controller's 106 us start-up wait, so the capture FIFO drains into the ring
  as write bursts on the SDRAM pins.

Checks
~~~~~~

Every rising edge of the core clock, the SDRAM controller's clock, the bridge
clock and the oscillator checks the signals below. The outputs of core
registers are checked from 0.5 us on, while the reset pin is still low,
because the core reset asserts with the pin. Everything else is checked from
10 us after the pin's release (``+smoke_settle_ns``) to the end.

=========================== ============================================ ======
Group                       Signals                                      From
=========================== ============================================ ======
pins of core registers      ``trigger_out``, ``led``, ``flash_cs_n``,    0.5 us
                            ``flash_mosi``
flash clock                 ``flash_clock``, the input of USRMCLK        0.5 us
SDRAM clock and commands    ``sdram_clk``, ``sdram_cke``,                11 us
                            ``sdram_cs_n``, ``sdram_ras_n``,
                            ``sdram_cas_n``, ``sdram_we_n``
SDRAM masks and enable      ``sdram_dqm``, ``sdram_dq_oe``               11 us
bridge strobes and enable   ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``,    11 us
                            ``usb_siwu_n``, ``usb_reset_n``,
                            ``usb_data_oe``
receiver FIFO writes        ``receiver_a.fifo_write``,                   11 us
                            ``receiver_b.fifo_write``
decoder to lane             ``lane_packet_valid``, ``lane_packet_ready`` 11 us
lane to merge               ``lane_record_valid``, ``lane_record_ready`` 11 us
merged stream               ``access_valid``, ``watch_valid``            11 us
capture to FIFO             ``fifo_write``                               11 us
capture FIFO enables        ``sdram.capture_fifo.write_enable``,         11 us
                            ``sdram.capture_fifo.read``
SDRAM sequencer             ``sdram.state``                              11 us
=========================== ============================================ ======

The elaborated design is flat, and yosys keeps the hierarchy only in its net
names (``\sdram.state``), so ``tb_smoke`` reads the internal signals by those
names when the runner defines ``SMOKE_ELABORATED``, and by hierarchical path
otherwise. A renamed signal stops the compile, so the run fails rather than
checking nothing.

The run also fails unless the traffic arrived: each port sent its stream,
every lane handed at least one record to the merge, capture wrote the FIFO,
the SDRAM side read it, the pins showed a WRITE command, ``trigger_out``
pulsed, and the probe took every bridge word and answered. At commit 20a5159
the run saw 393 merged records (26 to 67 a lane), 393 FIFO writes and 309
FIFO reads, 5 write bursts, one trigger, RING_WRITE 0xC0 and STATUS
0x00FF0023 at 122 us, with 42,042 check edges.

The whole ``python3 tb/run.py icarus --elaborated`` takes 65 to 80 s on one
core, against 39 s for the earlier 30 us run with idle ports. In the CI test
(``python3 -m pytest tests/test_top.py -k four_state_smoke``, 71.6 s at commit
20a5159) the Icarus compile took about 18 s and the simulation about 50 s.

Planted faults
~~~~~~~~~~~~~~

Planted faults of the ``drop-reset`` operator are run against this check
(``make mutant-four-state``). M17 drops the reset of ``trigger_out`` and is
caught only by the check in reset. M18 drops the reset of the trigger stretch
count. M19 drops the reset of ``final_valid`` in the lane's position
arithmetic, a section where the run with idle ports saw nothing. The earlier
run passes on M19. This run fails at its first check at 11 us, where every
lane's output valid is already unknown, and from 12.7 us, when capture is
enabled and armed, ``trigger_out`` and ``led`` are unknown too
(``python3 tools/mutate.py run --only M19``, 269 s with the Verilator build).

We also removed the reset of two valid bits by hand in copies of the tree and
ran the earlier run and this one on each:

======================== ======== ============================================
Reset removed            Idle run This run
======================== ======== ============================================
lane output valid        pass     fail: ``lane_record_valid``,
                                  ``lane_record_ready`` and ``access_valid``
                                  unknown from 11 us, ``trigger_out`` and
                                  ``led`` from 12.7 us, no record merged
capture ``loss_pending`` pass     fail: ``fifo_write`` and the FIFO's write
                                  enable unknown from the CONTROL write
                                  (12.7 us), ``led`` from 19.5 us,
                                  ``sdram_ras_n`` and ``sdram_dq_oe`` from
                                  105.8 us, no FIFO write
======================== ======== ============================================

The lane output valid is ``head_valid`` of the lane's output queue
(``lane_queue``).
In the second case the SDRAM pins turn unknown only once the controller has
left its start-up wait, so a run that ends before 106 us sees the fault only
through the internal checks. A failing run reports every change of the set of
unknown signals, up to 40 lines.

Limits
~~~~~~

* Only control signals are checked. Addresses, bank bits and data on the
  SDRAM, bridge and flash pins may carry X without a failure.
* Internal signals and the pins of other domains are checked from 11 us on,
  so an unknown value that clears within 10 us of the release is not seen
  there.
* The run covers one short workload in triggered mode. It has no port stop,
  no domain reset after start-up, no streaming mode, no ring or map readout
  (so the SDRAM read path and the host readout are not exercised), no flash
  command but FLASH_ID, no trigger input pulse and no bridge stalls.
* The elaborated design turns each process into multiplexers, so an unknown
  select spreads further than in the RTL. The RTL itself is not run, because
  Icarus does not compile it.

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
* ``flash``: a scripted SPI master reads the ID and status, sets and clears
  WEL, programs across a page end, polls WIP, programs a byte twice (AND),
  cuts a program mid-byte, erases, and samples MISO 3 ns after the launching
  edge, where it must read the inverted bits. It writes the manufacturing
  setting into the status registers, aims a program, a sector erase, both block
  erases and both chip erases at the protected range and checks that nothing
  changed, erases blocks outside it, locks the registers with SRP and /WP low,
  writes them volatile, with 01h over 16 bits and without WEL, and sets WPS. It
  then breaks each command and timing rule of the model once, and each step
  must raise exactly its own check. It prints the protected range of all 64
  settings, which ``tests/test_top.py`` compares with the flash image check's
  table.
* ``host``: the host script runs against a stand-in of the probe's side of the
  bridge with a small register file and fixed flash answers, and the readback
  must match the expected lines exactly. The stand-in then plants one fault a
  run (contention, OE rule, strobes in reset, ``usb_reset_n``, SIWU, byte
  enables, bad header, bad trailer, no response, short payload, extra word, a
  bad script line, the overall time limit, a refused flash command that
  selects the flash, a flash that never leaves busy), and each must raise its
  own check.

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
* The flash model has no quad or dual modes, no individual block locks (WPS
  set), no security registers and no suspend. Its protection table and the WEL
  left set after a protected write are assumed. Its figures are those of one
  data sheet, and it checks the minimum tSHSL of the data sheet, not the four
  core cycles that the interface names.
* The ``CUTAT`` and ``RESETNOW`` lines and the flash stand-in of the host
  self-test were written together with the flash cases, so a fault that both
  share would not be seen. ``CUTAT`` itself is exercised only by the top-level
  cases.

Unit benches
------------

Every RTL unit also has a bench of its own in ``tests/unit``. Each bench was
written together with its unit, not independently of the RTL, so it knows the
unit's internals and shares the unit's reading of the specification. An
independent check of the RTL is the job of the top-level testbench and the
model. Every bench checks itself and prints ``PASS`` only when no check has
failed.

``python3 tests/unit/run.py`` builds each bench from the files in ``rtl/`` into
``build/unit/<bench>``, with Verilator or, for the four-state benches, with
Icarus. It runs every bench and ends with the line ``N passed, M failed``.
``--list`` lists the benches, ``--jobs N`` sets how many builds and
simulations run at once, and bench names select a subset. A
bench fails when its build fails, or when any of its runs exits non-zero,
prints a line starting with ``FAIL`` or ``ERROR``, lacks its ``PASS`` line or
takes longer than 60 s. Logs are kept in ``build/unit/<bench>/logs``.

======================== ================================ ==== ===============================================
Bench                    Units                            Runs Checks
======================== ================================ ==== ===============================================
``rx``                   ``trace_rx``, ``trace_decoder``  80   receiver words against the halfwords taken at
                                                               the pins, with stop and loss boundaries, lane
                                                               packets against the generator's fields, every
                                                               counter
``host``                 ``host_port``                    1    NOP-run lock, sequence bit, bad commands,
                                                               readouts, responses and counters around resets
                                                               of each domain
``host_fifo_small``      ``host_async_fifo``              16   burst credit at DEPTH_LOG2 5 and BURST 8: no
                                                               word lost, repeated or reordered, at most DEPTH
                                                               words held, write_ready high through every
                                                               burst, room within 6 write edges of a drain
``host_fifo``            ``host_async_fifo``              16   the same at the host port's own sizes
``lane``                 ``lane``                         87   records and all 14 counters against the lane
                                                               reference, held records, unknown outputs,
                                                               counter clear
``maps``                 ``map_unit``                     8    both maps against a reference model, merge
                                                               order, timestamps and host slot spacing, and
                                                               coverage accesses swept around a cut
``capture``              ``capture``                      1    filter, trigger, markers and loss hysteresis
                                                               against a model of the FIFO room
``capture_system``       ``capture``, ``sdram_ctrl``      1    ring contents against a scoreboard, exact loss
                                                               counts, SDRAM timing through its own model,
                                                               high-water mark across resets
``capture_age``          ``capture``, ``sdram_ctrl``      4    start of every write burst against the age
                                                               of its oldest record, both bounds, ring
                                                               contents, no loss
``capture_flush``        ``capture``, ``sdram_ctrl``      8    every capture FIFO entry either sampled whole
                                                               at the SDRAM pins or counted in 0x1A9, per
                                                               reset and in total, over 24 SDRAM resets a
                                                               run placed on burst words, after bursts and
                                                               with the FIFO empty
``read_buffer``          ``sdram_read_buffer``            50   stream order, stall hold, resets, rate, latency
``flash``                ``host_port``, ``flash_writer``  1    flash commands against a flash model, refusals,
                                                               core and host resets during commands
``flash_half_period_1``  ``host_port``, ``flash_writer``  1    the same at a flash half period of 1
``rx_four_state``        ``trace_rx``, ``trace_decoder``  1    no X or Z on a control output after reset,
                                                               under Icarus
``host_four_state``      ``host_port``                    1    the same
``capture_four_state``   ``capture``, ``sdram_ctrl``      1    the same
======================== ================================ ==== ===============================================

``rx`` runs 16 scenarios on seeds 1 to 5. They cover normal traffic with a
drifting trace clock and stalled lanes, packets cut short, stops at several
FIFO fill levels, a clock that returns around the tail sample and its check,
FIFO overflow, a stop while the FIFO is full, bursts of stops that fill the
stop queue, and a reset of the trace or core domain in mid-traffic.

``host`` runs one scripted sequence. It checks that a broken NOP run and a run
of 71 NOPs do not lock the parser while 72 do, that a repeated WRITE is
answered but not executed, and that malformed commands are refused and
counted. Readouts of both maps and of the ring are checked at their range
limits. A core reset is applied between a command word and its payload, while
the parser is idle, near the end of a NOP run and during register, map and
ring reads. SDRAM and host resets are applied during readouts, each followed by
an access at once.

``lane`` first checks its Python reference (``lane_ref.py``) against the
reconstruction model on the random, clean, burst and directed streams. The
reference then writes the packet streams and expected results into
``build/unit/lane/cases``. The bench replays directed, random, clean, burst,
full and saturating streams at several input and output rates, checks that
bursts never stall the input, and resets the lane in mid-traffic and replays.
The ``full`` case holds the output so that the position queue fills. The lane
must then stop taking packets with eight entries or fewer left, stay
synchronized and count no window overflow. Once the input has been refused
for 500 cycles, the packets taken must have pushed 504 to 513 entries (at most
one entry is freed while the output is held), and the output is released.
The records and counters must then match the reference to the end.

``maps`` runs its scenario at the normal lane rate and with ``+fast``. It
covers reset with lanes offering, host reads between operations, a coverage
swap, a region change and a window change in mid-traffic, readout aborts,
back-to-back updates of one word, a timestamp near a 40-bit boundary and core
resets in the middle of a sweep and a swap.

Five more ``maps`` runs (``+sweep=NAME``) start from a fresh unit and check the
coverage copies without the reference model's view of the cut. A single
access, or two in adjacent cycles, is placed at every offset from 4 cycles
before to 22 cycles after the merge sees a swap request, and the frozen copy
is read after that swap and after three more swaps without traffic. Each bit
must show in exactly one readout, and no other bit may show. The first offsets
must land in the old copy and the last in the new one, so the sweep always
crosses the cut. The window runs do the same around a window change. An access
in the old window must never show, and one in the new window must show once
exactly when the coverage counter took it. The ``times`` run measures
swap_busy and frozen_ready: a swap or window change with nothing to clear
finishes within 40 cycles, one clear pass takes 16,384 to 16,484 cycles and a
window change with both copies dirty takes two. On the RTL of this release the
cut falls between accesses merged 1 and 2 cycles after the request.

``host_fifo_small`` and ``host_fifo`` drive the readout FIFO alone, the latter
with READOUT_DEPTH_LOG2 and READOUT_BURST read from ``rtl/host_port.sv``. Each
runs eight pairs of write and read periods (equal, 3.7% apart, the core and
SDRAM clocks against the host clock, and ratios up to 3.25 both ways), with a
source that starts a burst in every allowed cycle and one that starts at
random allowed cycles and pauses. The reader stalls at random and now and then
for up to four FIFO depths. Words carry their sequence number. Room for a
burst must be offered within 6 write edges once the FIFO has drained, which is
one edge to sample the read pointer, one more when the edges meet, the second
synchronizer flop, the seen pointer, the room register and the source's own
sample.

A planted fault in the map unit, which counted the operation at the root in
the decision cycle as not dirty, passed the three older ``maps`` runs and
failed the ``swap``, ``swap_pair`` and ``window_old`` sweeps, where the bit of an access
merged 1 cycle after the request showed in readouts 1 and 3. In the readout
FIFO, room offered one word early and a credit one word short each failed
several ``host_fifo_small`` runs (33 words held, and write_ready low with one
word of a burst left). Neither was caught by ``host_fifo``, whose 60 bursts a
run rarely reach those fill levels.

``capture`` checks the filter cases, the record trigger in triggered mode,
external and manual markers in streaming mode, and overload. In overload the
ring must hold the admitted records in order, and admitted plus lost must
equal the records sent. ``capture_system`` adds the SDRAM controller and a
behavioural SDRAM with timing checks. It covers a light load, host reads and
their rate, wrapping with a trigger and post count, overload, streaming with
and without a draining host, and an SDRAM and a core reset in mid-traffic.
After a core reset with the FIFO idle the high-water mark must read 0, and
after a core reset and across an SDRAM reset at light load it must lie between
the real peak fill, taken from the FIFO's own pointers, and three records
above it.

``capture_age`` times every write burst on the SDRAM pins, from the core edge
at which ``fifo_write`` puts the burst's oldest record into the capture FIFO
to the edge at which the SDRAM samples the ACTIVE. Unlike the other benches it
was written from the specification before the record age was mended, and it
looks only at the FIFO's write and the SDRAM pins. We allow for the FIFO's
synchronizer, the burst choice and the pad stage as follows:

* Every burst must start within 16 cycles of the later of two times: 1,000
  SDRAM cycles after that write, and the precharge of the burst before, which
  may still have held the bus.
* Each AUTO REFRESH sampled from 16 cycles before the later time up to the
  ACTIVE adds 16 cycles, which covers tRFC and a fresh choice.
* A burst shorter than the rest of its row can only have been sent by age, so
  it must not start within 1,000 cycles of the write.

The bench never reads the ring, so no read burst is in the way, and it runs in
triggered mode only. The streaming exception, where records left behind by a
burst cut short at the ring's free space take the age of that burst's oldest
record, is not exercised.

The ``rows`` run opens with a lone record. It then places the ring 18 to 32
records into a row and sends records one every 100 ns until four of the row
are missing, so that they leave by age in one burst of 28 to 42. Five records
follow back to back, sent 2 cycles after that burst's ACTIVE, halfway through
its data or about 20 cycles before its end. The last four of the row must go
out in one burst within 16 cycles of the aged burst's precharge, and the first
record of the next row must then leave alone by its own age. The three
``mixed`` runs (``+seed=N``) spend 1 ms each on random phases of idle time,
sparse, moderate and back-to-back records, records sent into a running burst
and rows filled to a few records short of their end. A dense phase waits while
200 records are queued, so nothing is lost. Every run also compares the whole
ring with the records written.

The controller of release 1.2 restarted the age at every write burst and fails
every ``capture_age`` run. In 44 of the 45 cases of the ``rows`` run the next
row's record left up to 1,337 cycles after its write, because the rest-of-row
burst restarted its age. The ``mixed`` runs found 37 bursts late by 11 to 488
cycles and 39 short bursts sent 716 to 999 cycles after their oldest write,
which took records that had arrived during the burst before.

The controller of release 1.2.1 passes. Its next row's record leaves 1,009 to
1,010 cycles after its write, a burst sent by age leaves 1,008 cycles or more
after it, and no burst comes closer than 5 cycles to its late bound.

``flash`` runs one scripted sequence through the host port and the writer
against a flash model. Besides the commands, refusals and resets of the
interface document, it cuts a FLASH_READ by a host reset in its data phase,
its WIP poll and its address. CS# must rise within 72 core cycles of the reset
in the data phase, the writer must be idle within 256 in every case, and the
next FLASH_READ after the NOP run must return the right words.

The four-state benches run the unit from reset with light traffic and check
every control output on every clock edge. ``map_unit`` has no four-state
bench, because Icarus does not compile ``map_unit.sv`` and its yosys
elaboration simulates far too slowly.

A Verilator build takes 15 to 75 s and an Icarus build under a second. No run
takes more than 10 s. ``rx`` has 80 runs with about 70 s of simulation in total
and ``lane`` 87 runs with about 25 s, which ``--jobs`` spreads over the job
slots. With ``--jobs 8`` the whole set takes about 75 s, bounded by the
``host`` build.

Full-length runs
----------------

The full-length runs hold both ports at full rate with the worst packet mix
for tens of milliseconds, long enough that neither the capture FIFO nor the
write bursts can hide a rate shortfall. Five more runs stream the ring to a
host that drains it or lets it fill (see "Streaming runs" below). They are listed in ``FULL_CASES``
and run outside CI, side by side:

.. code-block:: sh

   TB_FULL=1 python3 -m pytest -s tests/test_top.py -k test_full_case

Each run is an ordinary case, so ``python3 tb/run.py case NAME`` runs it too,
but only the pytest test applies the no-loss rule below and writes
``figures.txt`` with the figures of the table in the case folder. The line
coverage target then runs the CI cases and the full-length cases on the
coverage image, eight at a time, except ``full_stream_drain_200`` and
``full_stream_fill_ring``, which would add well over an hour each there. The
CI case ``stream_host_draining`` runs the same streaming paths, and
``stream_fill_small_ring`` fills a ring, but on its own small-ring image,
whose copy of the controller is not counted in the coverage of ``rtl/``.

Every hart sends RUNs of 16 four-byte instructions, each one a load or store
of 1 or 2 bytes to the next address of its own 16 KB area, with no idle clock
after a packet. A RUN is then two halfwords and each DATA packet three
(header, 16-bit offset, value), the shortest DATA packet that the format
allows, so the ports carry the most records per halfword. Only where a hart's
address wraps to the start of its area does the encoder add a BASE or a longer
offset. In the port files of the 100 ms run each port carries 200,000 RUNs,
3.2 M DATA packets of which 99.97% are three halfwords long, 3,408 BASE and
852 periodic SYNC packets, and no IDLE between the first and the last packet.

=========================== ========= ============================== ===================
Case                        Traffic   Filter                         Expected
=========================== ========= ============================== ===================
``full_worst_mix_filtered`` 100 ms    harts 0 to 5, value bits 2:0   no loss
                                      zero (6/64 of the records)
``full_worst_mix_overload`` 20 ms     none                           exact loss count
``full_watch_worst_mix``    100 ms    as the filtered run, with 100  no loss, a watch
                                      watched entries and an armed   marker in the ring
                                      watch trigger
=========================== ========= ============================== ===================

Rates are computed from what the host reads back, never from the stimulus.
The time base is the span between the first and the last access record in
the ring, whose timestamps count core cycles at 90 MHz. In both runs it
agrees with the traffic span of the port files to within 0.04%. Every count
below is a probe counter, and MB is 10^6 bytes.

The runs below were made at commit ``0f3d58b`` as part of the release run
(run 7), with the testbench and model of that commit. Run 13b repeated both on
the release candidate (commit ``2fc8c4c``, the RTL of ``c2c2a05``) with the
same figures. The same two runs at
commit ``9e5793a``, which differs only in the register bank's read pipeline,
gave the same figures. There the filtered run took 23 minutes and the overload
run 16 minutes of wall time, each beside other simulations and place and
route.

=================================== ====================== ======================
Figure                              filtered               overload
=================================== ====================== ======================
traffic per port                    100.2 ms               20.0 ms
records merged                      6,400,000              1,280,000
records filtered                    599,694                1,280,000
records written                     599,694                301,305
records lost                        0                      978,695
loss markers                        0                      1,801
capture FIFO high-water mark        153                    512
record span in the ring             100,200.9 us           20,040.5 us
packets decoded, each port          33.97 M/s              33.97 M/s
records paired, all lanes           63.87 M/s              63.87 M/s
records merged                      63.87 M/s              63.87 M/s
records filtered                    5.985 M/s, 191.5 MB/s  63.87 M/s, 2,043.9 MB/s
records written into the ring       5.985 M/s, 191.5 MB/s  15.04 M/s, 481.1 MB/s
ring writes, markers included       191.5 MB/s             484.0 MB/s
=================================== ====================== ======================

The SDRAM model counted 4,797,552 and 2,424,848 words written, which is
exactly eight words for every record and marker in the two rings. At commit
``819be15``, before the lane's data-queue push was registered and the map slot
was chosen a cycle ahead, the overload run wrote 301,331 records and lost
978,669, because where records are lost depends on the probe's timing. The
filtered run gave the same figures then as now.

The filtered run shows the input side at full rate and capture just under
the specification's 200 MB/s. Every lane paired 8.0 M records/s, both decoders
took 34 M packets/s, and no record was lost. With no loss the checker
requires every hart's filtered records in the ring in order and bit for bit,
every port and hart counter exact, the coverage readout equal to the union of
all 6.4 M records and every last-value entry as the model has it (entries
with several writer harts are compared for mask and hart only). The test
itself fails the run on any lost record. The high-water mark of 153 records
leaves most of the 512-record FIFO unused.

``full_watch_worst_mix`` is the filtered run with another seed, 100 watched
entries in hart 4's area and the watch trigger armed. At commit ``c885658``
(the RTL of ``947e229``) it passed with 6,400,000 records merged, 601,586
filtered (the watch marker included), none lost, 192.1 MB/s into the ring and a
high-water mark of 143. The marker is ring record 7,495 and names hart 4's
store into entry 6,000. The run took 20 minutes of wall time beside other
simulations.

The overload run offers ten times the filtered rate. The ring took 15.04 M
records/s, which is the SDRAM write capacity that the specification derives
(484 MB/s), and the rest was lost and counted. The checker requires
written plus lost to equal filtered, the loss markers to add up to the lost
counter with each marker's total the running sum, and every hart's records in
the ring to be a subsequence of the model's. Input counters, coverage and last
values are checked as in the filtered run.

We checked the figures and the no-loss rule on bad input as well. A readback
with the lost counter read one low fails ``model.check`` on written plus lost
and on the lost count, the no-loss rule fails a run that lost records, and a
readback that is cut short or lacks a counter read fails the figures step.

Full flash update
~~~~~~~~~~~~~~~~~

``full_flash_update`` writes a complete update image of 2,266,153 bytes, the
largest uncompressed LFE5U-85F bitstream, through the host port. It erases
the 554 sectors in order, programs the 8,853 pages with the first sector's
pages last, waits for WIP and reads the image back in nine reads of up to
65,536 words, all compared with the model's image. The trace ports carry a
few hundred packets before the update starts and are idle after. The case
shortens tPP to 2 us and tSE to 10 us with ``+flash_tpp_ns`` and
``+flash_tse_ns``, because the typical 0.4 ms and 45 ms would add 3.5 s and
25 s of simulated time. It is listed in ``FULL_FLASH_CASES`` and runs with the
other full-length cases:

.. code-block:: sh

   TB_FULL=1 python3 -m pytest -s tests/test_top.py -k test_full_flash_case

The SPI clock bounds the run. A page takes 260 bytes of shift (92 us at
22.5 MHz) and the read back 2,266,153 bytes (0.81 s), so the update covers
about 1.75 s of simulated time. The whole case passed in the release run
(run 15, commit ``8e0a4b3``): 1.75 s of simulated time in 112 minutes of wall
time (261 us/s), with every byte read back equal to the model's image. At the
earlier flash clock of 45 MHz it covered 896 ms in the same wall time on a
busier machine (run 13). Release 1.2.1 simulated it at about half that speed: the
case passed in 207 minutes in its release run (run 31, 141.6 us/s), and in run
34 it ran at about 107 us/s and was stopped by the release script's step limit.
Two changes were then timed on the first 15 ms of the same case, two images side
by side on a machine that also ran the last steps of run 34 (commit ``b7a1ab5``):

================================================ ============ ============
Image                                            Wall time    Speed
================================================ ============ ============
``-Os``, every PLL output running                140 s        107 us/s
``-Os``, disabled PLL outputs held low           100 s        150 us/s
``-Os``, disabled PLL outputs held low (again)   127 s        118 us/s
``-O2``, disabled PLL outputs held low           86 s         174 us/s
================================================ ============ ============

The last two rows ran as one pair. The full-length images (``TB_FULL=1``)
are therefore compiled with ``-O2``, which doubles their build time (6.6
instead of 3.3 minutes on six jobs), and CI's images keep Verilator's ``-Os``.
The whole case then passed in 167 minutes on a clean clone of ``8eed489``
(160.6 minutes of simulation at 179 us/s, after the image's build), beside a
coverage run and a CI run. The release script runs it at normal priority and
every other step at nice 10, and it allows each simulation step the six hours
that ``FULL_TIMEOUT`` allows a full-length case.

Its length was first estimated on shorter images of the same form, made by
temporary copies of the case with a smaller ``bytes``. At 45 MHz, each beside
two or three other simulations (the 131,072-byte one at commit ``ee559d8``, the
others at ``2082a7e``):

=============================== ============ ============== ============ =========
Image                           Simulated    Wall time      Speed        Threads
=============================== ============ ============== ============ =========
131,072 bytes                   53 ms        505 s          138 us/s     1
32,768 bytes                    14 ms        104 s          132 us/s     1
32,768 bytes, ports stopped     15 ms        104 s          144 us/s     1
32,768 bytes                    not reached  over 1,800 s                4
=============================== ============ ============== ============ =========

At 22.5 MHz (commit ``8e0a4b3``), a 65,536-byte image covered 50 ms in 200 s
(252 us/s) alone. A four-thread image of the same case ran 259 s until it met
the time limit of the 45 MHz model at 34 ms (131 us/s), so threads still do
not help.
Holding both trace clocks stopped during the update raised the speed by 9% at
45 MHz but not the flash work done in a given wall time. Neither is used, so
the case stays above the 90 minutes that we aim at for one full-length run,
and it sets the length of the release run.

Streaming runs
~~~~~~~~~~~~~~

In the streaming runs the probe is in streaming mode and the host drains the
ring with a ``STREAM`` line from before the first record until the traffic has
ended, in readouts of at most 512 records. The checker joins the readouts
(Checking, in the model document) and applies the usual ring checks to the
joined records, so a run passes only if every readout starts where the one
before it ended. Every hart sends RUNs of 16 four-byte instructions, each a 1
or 2-byte load or store to the next address of its own area, as in the runs
above, and the filter passes every record. The rate is set by the idle clocks
after each packet (``gap``), which keeps the model small: it holds every
record, and a filter would make it hold the records of full-rate ports. The
burst cases send their traffic in periodic windows (``bursts``), and their
case files state on which side of the arrival bound of the specification
(Sizes and margins, "Loss-free capture") the filtered records lie, which the
model checks before the run.

=============================== ============================== ================
Case                            Traffic                        Expected
=============================== ============================== ================
``full_stream_drain_200``       354 ms at 6.22 M records/s     no loss, past one
                                (199 MB/s), 2,201,600 records  wrap of the ring
``full_stream_drain_overload``  40 ms at 9.41 M records/s      exact loss count,
                                (301 MB/s)                     at least one loss
``full_stream_burst_inside``    20 ms, a window of 25 us in    no loss
                                every 150 us at 21.2 M
                                records/s (525 records, 113
                                MB/s on average), 372 records
                                above the bound's rate
``full_stream_burst_outside``   20 ms, a window of 60 us in    exact loss count,
                                every 250 us (1,280 records,   at least one loss
                                162 MB/s on average), 890
                                records above the bound's rate
``full_stream_fill_ring``       178 ms at 11.9 M records/s     one run of loss,
                                (381 MB/s), 2,118,400          counted exactly,
                                records, while the host waits  while the ring is
                                for the ring to fill           full
=============================== ============================== ================

``full_stream_drain_200`` and ``full_stream_burst_inside`` fail on any lost
record, like the filtered run. The loss cases are checked as the overload run
above, with written plus lost equal to filtered, the markers adding up to the
lost count and every hart's records a subsequence of the model's.

The figures below come from our runs at commit ``96628d6``. The release
candidate gave the same figures for all four cases, the long run in run 13 and
the other three in run 13b, and so did the release run of release 1.0 (run 15). The three short
cases ran as ``TB_FULL=1`` pytest, selecting them, on a clean clone, side by
side on three cores of a machine shared with other simulations and place and
route, in 12 minutes with the build of the image. The same cases run from
the working tree before that commit gave the same figures. The long run
ran from that working tree and is described below the table. Each ``figures.txt`` also holds the burst above
6.25 M records/s in the ring timestamps (``ring burst``), which is the merged
stream's own figure when no record is lost. It is 13.3 records for the long
run and 372.4 records for the burst inside the bound, the figure that the
model finds in that stimulus.

============================== =========== ============ ============ ============
Figure                         drain 200   drain        burst        burst
                                           overload     inside       outside
============================== =========== ============ ============ ============
records filtered               2,201,600   377,600      70,400       102,400
records written                2,201,600   303,748      70,400       71,494
records lost                   0           73,852       0            30,906
loss markers                   0           445          0            81
capture FIFO high-water mark   122         512          325          512
stream readouts                46,702      4,753        1,151        1,143
record span in the ring        354.08 ms   40,139.1 us  19,969.1 us  20,282.1 us
filtered rate                  199.0 MB/s  301.0 MB/s   112.8 MB/s   161.6 MB/s
ring writes, markers included  199.0 MB/s  242.5 MB/s   112.8 MB/s   112.9 MB/s
host reads                     199.0 MB/s  242.5 MB/s   112.8 MB/s   112.9 MB/s
simulation wall time           55 min      8.3 min      5.7 min      5.7 min
============================== =========== ============ ============ ============

The drain overload run shows the streaming drain of the specification. With
the host reading back-to-back, the controller alternates write and read
bursts, and the ring took 7.567 M records/s (242.5 MB/s), the 242 MB/s that
the specification derives, while the host read the same. The rest, 73,852
records, was lost and counted exactly.

The burst inside the bound lost nothing, and the capture FIFO peaked at 325
of its 512 records with bursts of 525 records, longer than the FIFO. The
burst outside it lost 30,906 records in 81 marked runs of loss.

We also made short runs (about 1 ms and four to ten bursts each, not kept as
cases) to see where loss really starts:

============== ============= ============= ==================== ====
Mode           Burst rate    Burst         Burst above the rate FIFO
                                           of the bound         peak
============== ============= ============= ==================== ====
streaming      21.2 M/s      552 records   390                  330
streaming      21.2 M/s      674 records   474                  406
streaming      21.2 M/s      848 records   598                  506
triggered      64 M/s        512 records   462                  406
triggered      64 M/s        546 records   493                  430
triggered      64 M/s        612 records   553                  480
============== ============= ============= ==================== ====

None of them lost a record. The burst above the bound's rate is the model's
figure for the stimulus, against the allowance of 421 records in streaming
and 494 in triggered mode. In streaming mode the 848-record burst at 21.2 M
records/s left 5 records of room, so loss starts just above 850 records
there, where the bound allows bursts of 598 records. In triggered mode a
612-record burst at full port rate still fits, where the bound allows 545.
The allowance is conservative by about 40% in streaming mode, because it
assumes that a read burst has just started and that 63 records wait for a
row when the burst begins. A first version of the streaming short runs began
the first burst 80 us after configuration, before the SDRAM initialization
ends at 106 us, and the FIFO then peaked at 498 records for a 552-record
burst. The burst cases therefore start their traffic at 150 us.

``full_stream_drain_200`` joined 46,702 readouts into 2,201,600 records, 104,448
more than the ring holds, and the checker found every hart's records in
order and bit for bit, every counter exact and the maps equal to the model's.
RING_WRITE ended at 104,448 with bit 31 set, RING_READ equal to it and
RING_FILL zero. The SDRAM model had every one of its 16,777,216 ring words
written. The run shows the controller carrying 199 MB/s of capture beside
199 MB/s of host reads for 354 ms, and the capture FIFO never held more than
122 records.

Before the long run we measured the speed on the 1 ms CI case
``stream_host_draining``: 138 us of simulated time per second. The long run
then took 67 minutes of wall time on a machine that carried up to 38 runnable
processes on 15 cores: 6 minutes for the model to generate the 2.2 M records,
55 minutes of simulation (129 us/s, 777 MB) and 6 minutes for the checker. It
ran as an ordinary case with the full-length time limit, and the figures
above come from the figures step of the test run on its readback.

``full_stream_fill_ring`` fills the ring. Every hart sends as above at 11.9 M
records/s (381 MB/s), in three phases: 320 records from 150 us, which the
host streams, 2,117,671 records from 330 us to 177.58 ms, during which the
host streams nothing, and 409 records after 177.88 ms. The host stops
after the first phase, waits with ``WAITREG`` until RING_FILL reaches 2^21,
and resumes at 177.63 ms, after the second phase has ended. The case expects
``full_ring`` (section "Ring cases"). We estimated its length from
``full_stream_drain_200``: 0.18 s to fill the ring and about 0.2 s to drain
it at 330 MB/s, so about 50 minutes of simulation at 130 us/s.

We ran it once with ``TB_FULL=1 python3 -m pytest -q -s tests/test_top.py -k
"test_full_case and full_stream_fill_ring"`` beside other simulations, on a
machine with a load of 17 to 25 on 15 cores. The run started from the working
tree that became commit ``ca8c485``, before the ``RINGPTR`` and ``RINGREL``
lines and the refusals of the live ring events were added, which this case
does not use, and the checker of ``ca8c485`` passed it.

=================================== ===============================
Figure                              fill ring
=================================== ===============================
records merged and filtered         2,118,400
records written, markers excluded   2,098,392
records lost                        20,008
loss markers                        1
capture FIFO high-water mark        512
records written when the host saw   2,097,472 (320 read plus 2^21)
RING_FILL at 2^21
ring records ahead of the loss      2,097,984 (the full ring and 512
                                    in the FIFO)
stream readouts, records joined     4,103, 2,098,393
record span in the ring             177.76 ms
filtered rate                       11.92 M/s, 381.3 MB/s
host reads after the resume         2,098,073 records in 202.8 ms,
                                    331.0 MB/s
SDRAM words written                 16,777,216, every ring word
simulated time                      381 ms
simulation wall time                36.4 min (183 us/s, 777 MB)
whole test                          41.3 min, with 2 min for the
                                    model and 3 min for the checker
=================================== ===============================

The host saw the full ring at 175.86 ms (timestamp after the wait), read
RING_FILL 2^21 and RING_WRITE 320 with bit 31 set, so no unconsumed record
had been overwritten. The checker found every hart's records in the ring in
order and bit for bit with one gap each, all gaps between the same two
neighbouring ring records, the one loss marker behind them with a count of
20,008, equal to the lost counter, and the readouts joined across the full
point and a wrap of the index.

Limitations of these runs:

* Each workload has one seed and one packet mix. The streaming runs pass
  every record, and their bursts come from the traffic, not from the filter.
* ``full_stream_fill_ring`` is the only run that fills the probe's own ring,
  and its traffic ends before the host resumes. No run fills the ring while
  records keep arriving as the host drains it, so loss in several runs at a
  full ring is not seen.
* Every streaming burst runs at 21.2 M records/s. Bursts at the full record
  rate are not run in streaming mode, where the bound allows them only up to
  453 records, less than the FIFO.
* In triggered mode RING_READ and readouts are checked while capture writes
  only in the CI cases of section "Ring cases", with one hart's records at
  5 M records/s, and across a wrap only on the small ring.
