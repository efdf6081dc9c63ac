Probe interface
===============

The host reaches the probe through a 32-bit synchronous FIFO bridge. It sends
command words, and the probe answers each command except NOP with a framed
response. Registers live on a 32-bit register bus in the core clock. Readout
commands stream the frozen coverage copy, the last-value map and ring records.

Bridge signals
--------------

All bridge signals are LVCMOS33 and sampled or launched on the rising edge of
``usb_clk``, which the bridge drives at 100 MHz.

=============== ====== =======================================================
Pin             Dir    Function
=============== ====== =======================================================
``usb_clk``     in     bridge clock
``usb_data``    inout  32-bit data, driven by the bridge while ``usb_oe_n`` is
                       low, by the probe while it writes
``usb_be``      inout  byte enables, follow ``usb_data``
``usb_rxf_n``   in     low while the bridge holds a word for the probe
``usb_txe_n``   in     low while the bridge can take a word from the probe
``usb_rd_n``    out    read strobe
``usb_wr_n``    out    write strobe
``usb_oe_n``    out    bridge output enable
``usb_siwu_n``  out    send immediate, held high
``usb_reset_n`` out    bridge reset, low while the probe reset pin or the
                       power-on reset is active
=============== ====== =======================================================

A word moves from the bridge to the probe at a rising edge where
``usb_rxf_n`` and ``usb_rd_n`` are both low. The bridge presents the next word
after that edge. ``usb_oe_n`` must be low for at least one cycle before
``usb_rd_n`` falls, and the probe releases ``usb_data`` for one cycle before
it lowers ``usb_oe_n``. A word moves from the probe to the bridge at a rising
edge where ``usb_txe_n`` and ``usb_wr_n`` are both low. Strobes while the flag
is high transfer nothing, so the probe counts a transfer only from the flag it
sampled at that edge. The probe samples ``usb_txe_n`` in an I/O register, so
it learns whether a word moved one edge later. It therefore relies on the
bridge holding ``usb_txe_n`` high for at least two edges once it rises (an
assumed bridge property, see the timing budget, section "USB bridge"). A
refused word is driven again, followed in order by the words after it. After
``usb_txe_n`` rises the probe still strobes on the next two edges (the word
already launched and the first retry), then on every other edge while the flag
stays high.
``usb_be`` is ignored on reads and driven to 1111 on writes. In reset the
probe holds ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` high and does not
drive the bus.

The probe reads whenever it has nothing to send and its receive buffer holds
12 words or fewer. To turn from reading to writing it raises ``usb_rd_n`` and
``usb_oe_n`` together and drives the bus one cycle later. To turn back it
releases the bus, lowers ``usb_oe_n`` in the next cycle and ``usb_rd_n`` one
cycle after that.

Commands
--------

A command is one command word followed by its payload words.

======= ================== ====== =============================================
Opcode  Name               Words  Argument [23:0] and payload
======= ================== ====== =============================================
0       NOP                1      the whole word must be 0x00000000, no
                                  response
1       WRITE              2      [11:0] register address, payload: data
2       READ               1      [11:0] register address
3       COVERAGE           1      none, reads the frozen coverage copy
4       LASTVALUE          2      [12:0] first entry, payload: entry count
                                  (1 to 8,192)
5       RING               2      [20:0] first record, payload: record count
                                  (1 to 2,097,151)
6       FLASH_READ         2      byte address, a multiple of 4, payload: word
                                  count (1 to 65,536)
7       FLASH_ID           1      zero
8       FLASH_STATUS       1      zero
9       FLASH_WRITE_ENABLE 1      zero
10      FLASH_PROGRAM      65     page address, bits [7:0] zero, payload: 64
                                  words, one 256-byte page
11      FLASH_ERASE        1      sector address, bits [11:0] zero
======= ================== ====== =============================================

The command word holds the opcode in bits [31:28], the sequence bit in bit
27, zero in bits [26:24] and the argument in bits [23:0]. Other opcodes, a
NOP with any bit set, or an argument out of range give an error response with
no payload. Argument bits that the table does not give must be zero, or the
command is a bad command. A readout that would run past the end of the map or ring wraps to
its start.

A bad command is answered with a header and a trailer that carry its opcode
and sequence bit, executed 0, error 1 and no payload. A bad WRITE, LASTVALUE
or RING still consumes its payload word. COVERAGE while the frozen copy is not
ready is a bad command.

The host toggles the sequence bit for every WRITE, FLASH_WRITE_ENABLE,
FLASH_PROGRAM and FLASH_ERASE. These four share one sequence state. A command
of the four whose sequence bit equals that of the last executed one is
answered but not executed, so a request repeated after a lost response has its
effect once. READ, FLASH_READ, FLASH_ID, FLASH_STATUS and the readout commands
are always executed. After a reset of the core domain the first of the four is
always executed.

Response framing
----------------

Every response is a header, the payload and a trailer.

======= ============= ==========================================================
Bits    Header        Trailer
======= ============= ==========================================================
31:28   opcode        opcode
27      sequence bit  sequence bit
26      executed      executed
25      error         error
24      zero          aborted: a reset cut the readout and padding followed
23:0    payload words number of padded words (zero normally)
======= ============= ==========================================================

A READ answers with one payload word, a WRITE with none. A readout that a
reset of the core or SDRAM domain cuts completes its promised length with
zero words and sets the aborted bit and count in the trailer. The flash
commands answer as given in "Configuration flash commands".

Resynchronization
-----------------

A reset of the host or core domain can cut a command between its words, and
words still in the bridge would then be parsed as commands. After either
reset the parser discards every word until it has received 72 consecutive NOP
words, and it parses the word after that run as a command. No command has a
payload longer than 64 words, so a run of 72 NOPs always ends at a command
boundary. The host sends this run before it repeats a request that got no
response, and the probe counts every run that it locked on, including the
one after power-up. NOP words that arrive while the core domain is in reset
count toward the run.

A command cut by a core or host reset before its answer gets no response. A
map readout or FLASH_READ cut by a core reset is completed with zero words and
marked aborted, and the parser then waits for the run. A ring readout continues
through a core reset, and the parser waits for the run afterwards. A ring
readout cut by an SDRAM reset is completed with zero words and marked aborted
without a new run, and a RING issued while the SDRAM domain is in reset is
answered with zero words, marked aborted.

A WRITE to RESET is checked against the sequence bit like any WRITE and never
reaches the register bus. Its answer leaves the probe completely before the
reset starts. After a core or host reset bit the parser waits for the run,
after a trace or SDRAM bit it carries on.

Configuration flash commands
----------------------------

The flash commands reach the configuration flash through the flash writer,
whose behaviour, layout and reset rules are given in the specification,
section "Configuration flash". Every flash command except FLASH_STATUS waits
until the flash's WIP bit is clear before it runs.

================== ===========================================================
Command            Response payload
================== ===========================================================
FLASH_READ         the word count of words, flash bytes in address order with
                   the lowest address in bits [7:0]; the read wraps from
                   0xFFFFFF to 0
FLASH_ID           one word: [7:0] manufacturer, [15:8] memory type, [23:16]
                   capacity, in the order the flash sends them, [31:24] zero
FLASH_STATUS       one word: [7:0] status register 1 as read now (bit 0 WIP,
                   bit 1 WEL), [31:8] zero
FLASH_WRITE_ENABLE none (sends 06h)
FLASH_PROGRAM      none (sends 02h with the page)
FLASH_ERASE        none (sends 20h)
================== ===========================================================

The response leaves once CS# has risen at the end of the command's own
transaction. FLASH_PROGRAM and FLASH_ERASE do not wait for the flash to
finish, so the host polls FLASH_STATUS until WIP is clear. The header of
FLASH_READ leaves when its read transaction starts and the words follow as they
are read, so its trailer leaves after CS# has risen. The host sends
FLASH_WRITE_ENABLE before each FLASH_PROGRAM and FLASH_ERASE.

A host reset ends a running FLASH_READ early. The writer lets the byte on the
wire finish, shifts one more byte and then raises CS#, so a read in its data
phase raises CS# at most 72 core cycles (0.8 us) after the host reset is
asserted. A read that is still in its WIP poll, its instruction or its address
completes that transaction, sends the read instruction if it had not, and reads
a single byte before CS# rises. The words that the flash has already shifted
in, whether in the writer or in the readout FIFO, are dropped in the core and
never reach the bridge, and the response ends without a trailer. While WIP is
clear the writer is idle at most 256 core cycles (2.9 us) after the host reset
is asserted. A map readout or flash command sent after the NOP run is taken
then, or as soon as the run has crossed the bridge if that is later, so it
waits at most 2.9 us after the last NOP word of the run. When the flash is busy
with a program or erase, the cut read first polls until WIP is clear and the
next command waits as well.

A core reset raises CS# at once. A FLASH_READ whose header has left is
completed with zero words up to its word count, and its trailer has the
aborted bit set and the number of padded words. The host therefore sees the
words that had left the readout FIFO before the reset and then zeros. A
FLASH_READ cut before its header left gets no response. In both cases the
parser then waits for the NOP run.

A FLASH_PROGRAM or FLASH_ERASE is refused when its address is not aligned to
its page or sector, or when its page or sector holds a byte outside the update
image (0x000000 to 0x3FFFFF). A refused command never lowers CS#. It is
answered as a bad command, counted in 0x1D3 and 0x1D5, and its opcode and
address are kept in FLASH_REFUSED_ADDRESS. The refusal is decided before the
sequence bit is looked at, so a refused command never changes the sequence
state. The other bad flash commands are a FLASH_READ with an address that is
not a multiple of 4 or a word count of 0 or above 65,536, and a FLASH_ID,
FLASH_STATUS or FLASH_WRITE_ENABLE with a nonzero argument. Every bad command
consumes its payload words, including the 64 of a FLASH_PROGRAM.

The 64 payload words of a FLASH_PROGRAM are collected in the probe before the
flash sees the command. A host or core reset while they arrive discards the
command, and it never touches the flash.

Configuration flash bus
-----------------------

=============== ====== ======================================================
Pin             Dir    Function
=============== ====== ======================================================
``flash_cs_n``  out    chip select, high in core reset (AB2)
``flash_mosi``  out    data to the flash (AE2)
``flash_miso``  in     data from the flash (AD2)
=============== ====== ======================================================

The pins are LVCMOS33 in bank 8. The flash clock leaves through the USRMCLK
primitive on the configuration clock pin. The bus runs in SPI mode 0 at 22.5 MHz
as described in the specification, section "Configuration flash".

Register map
------------

Addresses are 32-bit word addresses on the register bus. Counters are read
only, count up, saturate at all ones and are cleared by CONTROL.clear. Writes
to read-only registers and reads of unused addresses return zero and have no
effect. Bits that a register's row does not name read as zero.

======= ===================== ==== =============================================
Address Name                  Acc  Content
======= ===================== ==== =============================================
0x000   ID                    RO   0x54505031
0x001   VERSION               RO   release of the image, [31:16] major,
                                   [15:8] minor, [7:0] patch (0x00010202)
0x002   CONTROL               RW   [0] capture enable, [1] streaming mode,
                                   [2] arm (write 1), [3] manual trigger
                                   (write 1), [4] clear counters (write 1)
0x003   STATUS                RO   see below
0x004   RESET                 WO   [0] trace A, [1] trace B, [2] core,
                                   [3] SDRAM, [4] host: reset that domain alone
0x008   COVERAGE_WINDOW       RW   window base address bits [47:21]; a write
                                   starts a window change
0x009   COVERAGE_SWAP         WO   write 1 to freeze the active copy
0x00A   LASTVALUE_REGION      RW   region base address bits [47:16]; a write
                                   starts a region change
0x00B   WATCH_RANGE           WO   [12:0] first entry, [26:13] entry count,
                                   [31] new watch bit (1 set, 0 clear),
                                   [30:27] ignored
0x00C   WATCH_CONTROL         WO   [0] watch trigger enable, other bits
                                   ignored, cleared by a core reset
0x010   TIMESTAMP_LO          RO   core cycle count [31:0], a read latches HI
0x011   TIMESTAMP_HI          RO   [15:0] latched count [47:32]
0x012   TIMESTAMP_LOAD_LO     WO   loads [31:0] of the count with LOAD_HI
0x013   TIMESTAMP_LOAD_HI     WO   [15:0] held for the next LOAD_LO write
0x020   FILTER_CONTROL        RW   [7:0] hart mask, [8] loads, [9] stores,
                                   [10] range 0, [11] range 1, [12] value match
0x021   FILTER_RANGE0_LO_L    RW   range 0 lowest address [31:0]
0x022   FILTER_RANGE0_LO_H    RW   [15:0] address [47:32]
0x023   FILTER_RANGE0_HI_L    RW   range 0 highest address [31:0]
0x024   FILTER_RANGE0_HI_H    RW   [15:0] address [47:32]
0x025   FILTER_RANGE1_LO_L    RW   as range 0
0x026   FILTER_RANGE1_LO_H    RW
0x027   FILTER_RANGE1_HI_L    RW
0x028   FILTER_RANGE1_HI_H    RW
0x029   FILTER_VALUE_L        RW   value to match [31:0]
0x02A   FILTER_VALUE_H        RW   [63:32]
0x02B   FILTER_MASK_L         RW   bits that take part in the match [31:0]
0x02C   FILTER_MASK_H         RW   [63:32]
0x030   TRIGGER_CONTROL       RW   [7:0] hart mask, [8] loads, [9] stores,
                                   [10] range, [11] value match, [12] record
                                   condition, [13] external input, [14]
                                   reserved, reads zero
0x031   TRIGGER_RANGE_LO_L    RW   as the filter's range 0
0x032   TRIGGER_RANGE_LO_H    RW
0x033   TRIGGER_RANGE_HI_L    RW
0x034   TRIGGER_RANGE_HI_H    RW
0x035   TRIGGER_VALUE_L       RW
0x036   TRIGGER_VALUE_H       RW
0x037   TRIGGER_MASK_L        RW
0x038   TRIGGER_MASK_H        RW
0x039   TRIGGER_COUNT         RW   matches needed to fire, 0 is taken as 1
0x03A   POST_TRIGGER          RW   ring records written after the trigger
0x03B   TRIGGER_TIME_LO       RO   timestamp of the trigger [31:0]
0x03C   TRIGGER_TIME_HI       RO   [15:0] timestamp [47:32]
0x03D   TRIGGER_RECORD        RO   ring index of the trigger record
0x040   RING_WRITE            RO   [20:0] next ring index to be written,
                                   [31] ring has wrapped
0x041   RING_READ             RW   [20:0] streaming mode: first record the host
                                   has not consumed
0x042   RING_FILL             RO   [21:0] records in the ring not yet consumed
0x050   FLASH_REFUSED_ADDRESS RO   [23:0] address of the last refused
                                   FLASH_PROGRAM or FLASH_ERASE, [27:24] its
                                   opcode, [31] a refusal happened since the
                                   counters were cleared; all zero after a
                                   clear or core reset
======= ===================== ==== =============================================

VERSION names the release that the image was built from. Release 1.2.2 reads
0x00010202, release 1.2.1 reads 0x00010201, release 1.2 reads 0x00010200 and
release 1.0 reads 0x00010000.
Release 1.1 kept the register bank of 1.0, so it also reads 0x00010000, and it
is the one release whose VERSION does not name it. The bitstream carries the same value as its JTAG
USERCODE.

RING_FILL counts the records from RING_READ up to RING_WRITE. A write to
RING_READ sets it to RING_WRITE minus the new pointer modulo 2^21, so a
pointer equal to RING_WRITE empties the ring, and every write burst that
completes adds its records. In streaming mode the controller writes no record
while RING_FILL is 2^21, so the capture FIFO fills and the formatter drops and
counts. In triggered mode RING_READ holds nothing back. The ring is
overwritten as before and RING_FILL stops at 2^21.

An SDRAM reset empties the ring. RING_WRITE (its wrapped flag included) and
RING_FILL restart from 0, whatever RING_READ holds, and a RING_READ written
before the reset never takes effect after it. A core reset sets RING_READ to 0
and leaves the ring, RING_WRITE and RING_FILL as they were until the host
writes RING_READ again.

A WATCH_RANGE write sets or clears the watch bits of the entries from its
first entry to the first plus the count minus one, in entry order. Entries
above 8,191 are ignored, so the range does not wrap, and a count of zero does
nothing. The specification (section "Merge and maps") gives the pace of a
range, how a second write is held and how a range meets a region change or a
core reset. Bit 0 of WATCH_CONTROL lets the first watch event after each arm
fire the trigger.

Both watch registers are write-only. The map unit decodes their writes from
the register bus (request, write, address and data), while the register bank
and the command parser keep their release 1.0 cells (design review R17). The
bank ignores writes to both addresses as to any unused one, so both read as
zero. A host tells a release 1.1 image from 1.0, which read the same
VERSION, by setting a watch bit and reading it back. The host keeps its own
copy of WATCH_CONTROL and reads watch bits back through the last-value
readout.

STATUS bits:

===== ==========================================================
Bit   Meaning
===== ==========================================================
0     map initialization done after a core reset
1     frozen coverage copy ready
2     coverage swap or window change in progress
3     last-value region change or WATCH_RANGE in progress
4     trigger armed
5     triggered
6     capture stopped after the post-trigger count
7     port A clock stopped, set when the stop is declared, cleared
      at the first port clock edge that the core sees after it
8     port B clock stopped, set and cleared in the same way
15:9  zero
23:16 hart synchronized, bit h for hart h
31:24 zero
===== ==========================================================

After a reset a port reads as stopped until its first clock edge, which is not
counted in clock stops (port counter 5).

Counters
--------

Counters of port p (0 for A, 1 for B) sit at 0x100 + 16 p, those of hart h
at 0x120 + 16 h. Capture counters are 48 bits wide in two registers, the
high register holding bits [47:32] latched by the read of the low one.

========== ===================================================================
Offset     Port counter
========== ===================================================================
0          FIFO words written
1          framing errors (CTL low where a header was expected)
2          truncated packets
3          bad headers
4          FIFO words lost
5          clock stops
6          halfwords recovered from the receiver at a stop
7          packets decoded: complete packets with a valid header, idles
           excluded
========== ===================================================================

========== ===================================================================
Offset     Hart counter
========== ===================================================================
0          records paired
1          memory operations reported
2          positions dropped (desynchronization, sync surplus, invalid base)
3          DATA packets dropped (owed after desync, or sync surplus)
4          orphan DATA packets
5          invalid-base DATA packets
6          SYNC packets
7          sync mismatches
8          OVERFLOW packets
9          instruction packets dropped by the encoder (sum of OVERFLOW fields)
10         DATA packets dropped by the encoder (sum of OVERFLOW fields)
11         window overflows
12         packets dropped while desynchronized
13         desynchronizations
========== ===================================================================

============= ==============================================================
Address       Capture and map counter
============= ==============================================================
0x1A0, 0x1A1  merged records
0x1A2, 0x1A3  filtered records (passed the filter)
0x1A4, 0x1A5  records written to the capture FIFO, markers excluded
0x1A6, 0x1A7  records lost at the capture FIFO input
0x1A8         loss markers written
0x1A9         records flushed from the capture FIFO by a reset
0x1AA         capture FIFO high-water mark, the largest fill in records
              since the last core reset or counter clear (specification,
              section "Capture")
0x1B0         coverage operations inside the window
0x1B1         last-value updates inside the region
0x1B2         coverage swaps completed (window changes are not counted)
0x1B3         region changes completed
0x1C0         SDRAM refreshes
0x1C1         SDRAM write bursts
0x1C2         SDRAM read bursts
0x1D0         host commands executed, flash commands counted when the writer
              takes them
0x1D1         WRITE and flash commands answered but not executed (repeated
              sequence bit)
0x1D2         resynchronization runs locked on
0x1D3         bad commands, refused flash commands included
0x1D4         flash commands executed on the flash
0x1D5         FLASH_PROGRAM and FLASH_ERASE commands refused
============= ==============================================================

Readout formats
---------------

Coverage. The frozen copy is read as 8,192 words. Word k holds the 16-bit
bank words 2k in [15:0] and 2k + 1 in [31:16]. In bank word a, bit b is the
coverage bit of granule g = 16 (a >> 1) + b, read bit when a is even and
write bit when a is odd. Granule g covers window bytes 16 g to 16 g + 15.

Last value. Each entry is four words. Entry e holds the 8-byte word at region
offset 8 e.

==== ===================================================================
Word Content
==== ===================================================================
0    value [31:0]
1    value [63:32]
2    timestamp [31:0]
3    [15:0] timestamp [47:32], [18:16] hart, [19] watch, [31:24] byte valid
==== ===================================================================

An entry whose byte-valid field is zero has never been written since the last
region change or core reset, and all its other fields read as zero except the
watch bit (design review R21). Word 3 bit 19 returns the entry's watch bit
whether or not a byte is valid, and an entry of the old generation reads with
the watch bit clear. A byte of the value is meaningful only where its
byte-valid bit is set.

Ring. Each record is eight words, the four 64-bit quads below, each low word
first.

==== ======== ==================================================================
Quad Bits     Access record
==== ======== ==================================================================
0    47:0     timestamp
0    50:48    hart
0    51       store
0    53:52    size, log2 bytes
0    55:54    kind: 0 access, 1 loss marker, 2 trigger marker
0    56       this record fired the trigger
1    47:0     address
1    63:48    PC [47:32]
2    63:0     value, zero above the size
3    31:0     PC [31:0]
3    63:32    instruction count
==== ======== ==================================================================

A loss marker has kind 1 and its timestamp, the number of records lost since
the previous marker in quad 2 and the total lost since the counters were
cleared in quad 3, with all other fields zero. A trigger marker has kind 2 and
its source in quad 1 bits [1:0]. An external or manual trigger marker (source
1 for the external input, 2 for a manual trigger) carries the timestamp of the
trigger, with all other fields zero.

A watch marker (source 3) names the store that changed a watched entry. It
carries the bubble's timestamp and the store's fields from the position RAM.

==== ======== ==================================================================
Quad Bits     Watch marker
==== ======== ==================================================================
0    47:0     timestamp of the bubble
0    50:48    writer's hart
0    51       1 (store)
0    53:52    store size, log2 bytes
0    55:54    2 (trigger marker)
0    56       zero (the flag of a record that fired the trigger)
0    63:57    zero
1    1:0      source, 3 (watch)
1    47:2     zero
1    63:48    PC [47:32]
2    47:0     store address as in the store's own record
2    63:48    zero
3    31:0     PC [31:0]
3    63:32    instruction count
==== ======== ==================================================================

The address sits in quad 2 because quad 1 bits [1:0] hold every trigger
marker's source. It is the address that the store's own record carries, in
the region in force when the store was merged (design review R19).

Ordering where requests meet
----------------------------

Every record passes the merge once, and the maps and the ring see records in
merge order. The table gives the outcome wherever two requests can meet on one
address or resource.

============================== ===============================================
Requests                       Outcome
============================== ===============================================
Stores of two harts to one     Applied in merge order. Across harts this order
8-byte word                    is free with respect to the target's own order;
                               the entry shows the last store in merge order,
                               which is also its order in the ring.
Back-to-back stores to one     Each store merges its bytes into the result of
entry                          the one before, in consecutive cycles or not.
                               No store is lost and none is applied twice.
Host read of a last-value      The entry as it stands after every record ahead
entry against updates          of the host read slot and before every record
                               behind it. A readout of many entries is not a
                               snapshot: each group of 16 entries is read at
                               its own slot.
Coverage swap against traffic  Records ahead of the cut set bits in the copy
                               that is frozen; records behind it set bits in
                               the new active copy. The frozen copy does not
                               change until the next swap.
Window change against traffic  The new window applies from the cut. Both copies
                               hold only records of the new window afterwards.
Region change against traffic  Stores behind the cut update entries of the new
                               region; entries written before it read empty.
Two region changes in a row    The second waits until the first one's sweep
                               has ended (STATUS bit 3).
Watch operation against a      Applied in merge order. A store ahead of the
store to the same entry in     watch operation is tested against the old watch
the adjacent slot              bit, so it raises no event when that bit was
                               clear. A store behind a watch set is tested
                               against the entry and raises an event when it
                               changes it. A store behind a watch clear raises
                               none.
WATCH_RANGE against a region   A WATCH_RANGE issues no entry until the region
change                         change is in force and its sweep has ended. A
                               region write during a WATCH_RANGE pauses it at
                               its next entry. Entries written before the cut
                               are cleared by the cut, and the rest of the
                               range is written in the new region.
Watch record against a record  The merge passes one item a cycle, so the two
condition                      cannot meet in one cycle. The first qualifying item in
                               merge order fires the trigger, and a watch
                               record behind it is discarded.
Watch record against a manual  In the same cycle the watch record fires the
or external trigger            trigger. Otherwise the first one fires it and
                               the later one finds the trigger not armed, so a
                               later watch record is discarded and a later
                               external or manual trigger is ignored, as in
                               release 1.0.
Last-value readout against a   Each entry is read in one slot and shows its
WATCH_RANGE                    watch bit as it stands at that slot. The order
                               of the two jobs' slots is free, except that a
                               readout slot goes first when both wait.
Ring readout against capture   Each record of a RING readout is whole. It is
                               the record that its slot held at some moment
                               between the command and its trailer, that is
                               the last one written before the command or one
                               written while the readout ran. A slot that no
                               record has reached yet reads as whatever SDRAM
                               holds. Records at or beyond RING_WRITE are
                               therefore old or undefined, and in triggered
                               mode a record being overwritten reads as either
                               version.
RING_READ write against        The pointer takes effect in the SDRAM domain a
capture                        few cycles after the WRITE. RING_FILL is then
                               the number of records written since the last
                               ring position equal to the pointer. A pointer
                               just ahead of RING_WRITE therefore gives a fill
                               near the ring size, or a small one when the
                               writer passes it before it takes effect. A
                               write burst that completes in the same cycle is
                               counted first. Every later burst adds its
                               records, and in triggered mode the fill stops
                               at the ring size. A READ of RING_FILL sent
                               after the WRITE's response and one more
                               register access shows the new pointer.
                               RING_FILL and RING_WRITE are two READs, so each
                               shows the ring at its own moment.
Capture against a full ring in The controller writes no record while the ring
streaming mode                 holds 2^21 unconsumed records, so none of them
                               is overwritten. The capture FIFO fills, and
                               then every record is dropped and counted until
                               the host's RING_READ write frees room and the
                               FIFO drains as the specification's loss rule
                               requires. The FIFO's records are written first,
                               and the loss marker follows them.
Register write against traffic A control or filter write takes effect from the
                               next record the capture unit sees.
Flash command against a        Commands run one at a time in arrival order,
register access                so they never overlap. After a host reset a
                               flash command that reached the writer runs on
                               while later register accesses execute. They
                               share nothing, and the order is free.
Flash command against a ring   The later command waits until the earlier one's
readout                        trailer has left, in either order.
Flash command against a map    FLASH_READ and the map readouts share the
readout                        readout FIFO. Each starts only after every word
                               of the one before has entered the FIFO or has
                               been dropped, and a map readout also waits
                               until the flash writer is idle. A map readout
                               cut off by a host reset runs to its end with
                               its words dropped, while a FLASH_READ cut off
                               by a host reset ends early.
Two flash commands             The later one polls WIP until the flash has
                               finished the earlier program or erase, except
                               FLASH_STATUS, which reads WIP set. After a host
                               reset a flash command waits for the writer to
                               finish the command that the reset cut off, or
                               to end a cut FLASH_READ.
Flash command against a core   CS# rises at once and no response is sent. A
reset                          FLASH_READ whose header has left is padded and
                               marked aborted. The flash finishes a program or
                               erase that it has started, and the first flash
                               command after the reset waits for it.
Flash command against a host   A FLASH_READ ends early and its words in
reset                          flight are dropped. The next map readout or
                               flash command is taken
                               at most 256 core cycles after the reset is
                               asserted while WIP is clear (section
                               "Configuration flash commands"). Any other
                               command that has reached the writer runs to
                               its end and its response is lost. A
                               FLASH_PROGRAM whose payload was not complete
                               never reaches the flash.
Flash command against a trace  No effect.
or SDRAM reset
============================== ===============================================
