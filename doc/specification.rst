Probe specification
===================

The probe rebuilds the load/store trace of the SoC's eight harts from its two
trace ports, pairs every DATA packet with the position of its memory
instruction and merges the paired records into one timestamped stream. The
stream updates a coverage bitmap and a last-value map in block RAM and passes a
filter and trigger into a capture ring in SDRAM. The host controls and reads
everything through the bridge described in the interface document. The packet
format is in the trace format document.

Clock domains
-------------

============== =================== =============================================
Domain         Clock               Logic
============== =================== =============================================
trace A, B     port clock          I/O capture, write side of the receiver FIFO
core           90 MHz, PLL0        receiver read side, decoders, lanes, maps,
                                   capture, register bank, flash writer
sdram          125 MHz, PLL1       SDRAM controller, capture FIFO read side
host           100 MHz, PLL2 from  bridge interface, command parser, responses
               the bridge clock
============== =================== =============================================

Receiver
--------

Each port's CTL and data are captured in I/O registers on the port clock. A
hold register pairs halfwords, and each pair is written to a 1,024-word
asynchronous FIFO with Gray pointers. A FIFO word holds two halfwords with
their CTL bits, a loss flag and a spare bit. The write side also runs a
three-bit Gray edge counter, which the core synchronizes with two flops.

The write side is never reset because its clock stopped. The core declares the
port stopped when the synchronized edge counter has not changed for 48 core
cycles (533 ns). The I/O register and the hold register are static by then.
The core samples them together with the write pointer, and four cycles later
checks that the edge counter has still not moved. The hold register is full
when the edge count is odd, so the tail is one or two halfwords. When the
check passes, the reader delivers the FIFO words up to the sampled write
pointer, then the tail halfwords, then a boundary word. It then discards as
many halfwords from the front of the next FIFO words, because the write side
writes the same halfwords again when the clock returns. When the check fails,
the clock came back during the sampling, so the tail halfwords arrive through
the FIFO and the boundary word is placed after them. Either way every halfword
is delivered exactly once, and the boundary sits exactly where the clock
stopped. Detection takes at most 48 cycles plus three for the synchronizer, or
0.57 us, inside the 1 us limit. A pause shorter than 48 core cycles (533 ns) is
never a stop, and a pause between 533 and 600 ns may or may not be one, so
test stimulus avoids pauses between 400 and 1,000 ns.

A word that finds the FIFO full is dropped and counted on the write side, and
the next written word carries the loss flag. The reader puts a boundary word
with the loss cause in front of that word.

Decoder
-------

The decoder takes one receiver word a cycle and emits up to two packets a
cycle into the input FIFOs of its four lanes, which accept two writes a
cycle. Each lane FIFO has two banks of 16 packets. The writes leave a register
in the decoder, and the full flags come back through a register in the FIFO
and another in the decoder, so a bank counts as full at 13 packets, which
leaves room for the writes in flight. The decoder stalls a word only when a
lane that the word can write to (the hart of the packet in progress or of a
header in the word) has a full bank. A boundary word waits while the first
bank of any lane is full. Idle packets are dropped. Framing errors are handled
as listed in the trace format document.
A boundary word drops any partial packet (counted as truncated) and sends a
DESYNC packet with its cause to each of the four lanes.

Lane
----

A lane accepts one packet a cycle.

* A BASE loads a base register and marks it valid. A SYNC invalidates all
  four. A DATA address is the base plus the sign-extended offset, and the
  update flag writes it back.
* The tracker keeps the PC and the instruction count. A RUN with memory
  operations pushes one entry (PC, count, memory mask, length mask) into the
  position queue, a 512-entry block RAM.
* The outstanding count is the number of memory operations pushed minus the
  DATA packets received. A DATA packet that finds it at zero is an orphan and
  is dropped. A RUN that would raise it above 256 desynchronizes the lane.
  When the position queue, counting its prefetch buffer, has eight entries or
  fewer left, the lane stops accepting packets until the pairing loop frees
  entries. The wait is bounded,
  because at most 256 entries wait for DATA packets still in the input and the
  others drain through the loop.
* The pairing loop pops one position a cycle, walking the memory mask of the
  head entry and prefetching the next entry, and joins it with the head of the
  data queue. PC arithmetic runs in the stages after the loop.
* A SYNC compares the owed count with the outstanding count plus the drop
  count (owed DATA packets still to be dropped). Surplus positions become a
  skip marker in the data queue, which the pairing loop executes by popping
  and dropping that many positions, and clear the drop count. Otherwise the
  drop count is loaded (not added to) with the owed count minus the
  outstanding count, and DATA packets are dropped at dispatch while it is not
  zero, before the orphan test. The outstanding count plus the drop count then
  equals the owed count, and the PC and instruction count are loaded from the
  SYNC. A skip marker goes behind the DATA packets already dispatched, so
  those still pair.
* A DESYNC, an OVERFLOW, a window overflow or a truncation drops all
  outstanding positions through a skip marker and leaves the lane waiting for
  a SYNC, with an outstanding count and a drop count of zero. The lane comes
  out of reset in this state. Until then every other packet is
  dropped and counted.
* A DATA packet on an invalid base still pops its position, so that pairing
  stays aligned, and the record is dropped and counted.
* The window check counts outstanding positions plus owed DATA packets that
  have no position, and the sum must stay at or below 256. A RUN without
  memory operations never overflows the window. Mask bits above the RUN's
  count are ignored without a count.
* A skip costs one cycle per position, so a 256-position skip can hold the
  DATA packets behind it for 256 cycles. The receiver FIFO depth below covers
  this wait.

The position queue entry is 113 bits (PC, instruction count, both masks and a
last-entry flag), which needs four 512 x 36 block RAMs per lane instead of the
plan's three, so the device uses 146 block RAMs rather than 138.

No stall in a lane waits on a packet behind it, so the lanes cannot deadlock.
The position queue and the data queue never wait for each other, because a
DATA packet is admitted to the data queue only when its position was
dispatched earlier. The pushes into the position queue and the data queue are
each registered once more, because both queues sit by the pairing loop, away
from the dispatch logic. A DATA packet can still reach the head of the data
queue a few cycles before its position reaches the pairing loop, which then
waits for a position that is already on its way. The data queue holds 16
entries and the lane takes no packet once 11 are used, which leaves room for
the five packets that can be in flight behind the registered ready.

Merge and maps
--------------

The merge grants one lane a cycle, round robin, and stamps the record with the
48-bit core-cycle count of the grant. Timestamps are therefore unique and
increase strictly along the stream. The merge issues nothing in a cycle that
the map unit reserves for a host slot (a last-value read or a watch
operation), nothing in the bubble that it leaves for a watch record, and
nothing while the maps initialize after a core reset.

The grant is registered. Only a lane that offered a record and was not
granted competes in the next cycle, so one lane is granted at most every other
cycle (45 M records/s against a lane's 33.3 M/s), a waiting lane is granted
within 16 cycles, and the merge still issues one record a cycle. The access is
valid the cycle after the grant and carries the timestamp of the grant cycle.
A coverage bit is written 4 cycles and a last-value entry 6 cycles after its
record appears on the merged stream. The watch trigger relies on this fixed
latency.

An access becomes one operation for each 16-byte granule and each 8-byte word
that it touches, at most two of each, always in adjacent banks. Operations
travel to the banks through a registered tree and are never refused.

Coverage. Each of the 16 banks holds two 16,384 x 1 copies. Port A of the
active copy sets the granule's read or write bit. Port B of the frozen copy
serves host readout and clearing. A swap first clears the frozen copy through
port B, then flips the copies at a cut token that travels with the
operations, and reports the frozen copy ready once the token has left every
bank. A window change clears the frozen copy, swaps at the cut with the new
window taking effect there, and clears the new frozen copy, which held the old
window. A clear pass takes 16,384 cycles (182 us), so a swap takes 182 us and
a window change 364 us. COVERAGE during a swap or window change is a bad
command, and a swap waits for a coverage readout in progress. Requests that
arrive while one is in progress are held, and the latest window value wins.
After a core reset both copies are cleared in one pass, and the empty frozen
copy is reported ready. Block RAM holds zeros after configuration, so until
the first coverage operation has ever been written this pass is skipped and
the probe is ready at once after power-up. The unit also tracks whether each
copy can hold a set bit. A swap or window change skips the clear of a copy
that is known to be empty, so both take effect within a few cycles on a fresh
probe. The coverage readout streams a word every other cycle,
so a full readout takes 182 us.

Last value. Each of the 16 banks holds 512 entries of 144 bits. A store
updates its entry through a read, merge and write pipeline. An operation takes
the entry from the write stage when that stage holds the same entry, otherwise
from the previous cycle's write to the same entry, otherwise from the RAM,
because the RAM read in the issue cycle does not return the write of that
cycle. The pipeline therefore has a fixed latency and never stalls. Every
operation carries the generation current at its issue, reads an entry of
another generation as empty and writes its own generation. The sweep reads,
merges and writes through the same path and forwarding, and has finished once
its last operation has issued. The initialization after a core reset writes
without reading, and host slots wait for it. A host read takes a slot
in which the merge issues nothing, reads the same entry index in all 16 banks
through the same pipeline and forwarding, and so returns each entry exactly as
it stands after every operation ahead of the slot. An entry whose generation
differs from the current one reads as empty. A region change flips the current
generation at a cut, and a background sweep rewrites stale entries as empty in
cycles when its bank has no operation. The next region change waits until the
sweep has finished. Host slots come at most once every 16 cycles, shared by
readout and watch operations, so the merge keeps at least 84.4 M records/s,
and a continuous readout of the map takes a slot about every 64 cycles. A
region change takes effect 16 cycles after the cut plus at least 512 idle
cycles per bank for the sweep, and is counted when its sweep ends. A bank that
receives an operation in every cycle cannot sweep, so the sweep time has no
hard bound, although the merge rate leaves every bank idle in at least a
quarter of its cycles on average. STATUS bits 2 and 3 are set by the register
write itself and stay set until the swap, window change or sweep has
completed, so that a host polling STATUS right after the write never sees the
old state. Bit 3 is also set by a WATCH_RANGE write and stays set until the
last entry of every running or held WATCH_RANGE has been issued. After a core
reset the generation is zero, and every entry is written empty before the
merge issues anything, a region change is accepted or a watch operation is
issued.

Watch bits. Every last-value entry has a watch bit, which the host sets and
clears through WATCH_RANGE and which a store keeps. The map unit decodes
WATCH_RANGE and WATCH_CONTROL from the register bus itself, because the
register bank keeps its release 1.0 cells and treats both addresses as unused.
A WATCH_RANGE is carried out one entry a host slot, in entry order. Each watch
operation is a read-modify-write of its entry through the same pipeline and
forwarding as a store, so it takes effect at a definite place in the merged
stream. It writes the watch bit only and leaves the value, byte-valid field,
hart and timestamp as they were. A readout slot goes first when a readout and
a WATCH_RANGE both wait. At one entry a slot, a WATCH_RANGE over all 8,192
entries takes at least 131,072 cycles (1.46 ms). A WATCH_RANGE written while another runs is
held and starts when the running one ends. Only one write is held, and a
further write replaces it.

An entry of the other generation reads as empty, watch bit included, so a
region change clears every watch bit at its cut and the initialization after
a core reset clears them all as well. A watch operation on a stale entry
makes it current and empty, holding only the written watch bit, so the sweep
leaves it alone. No watch slot is issued while a region change is pending, at
its cut, settling or sweeping, so a WATCH_RANGE written after a region write
applies to the new region (design review R20). A region write that arrives
while a WATCH_RANGE runs pauses the range at its next entry. The entries
issued before the cut belong to the old generation and are cleared at the
cut, and the rest of the range is written in the new region once the sweep
has ended. A WATCH_RANGE written during the initialization after a core reset,
even in the first cycle after the release, is held until the initialization
has ended and then runs. A core reset in the middle of a WATCH_RANGE abandons
it.

Watch events. A store raises an event on an entry of the current generation
whose watch bit is set when at least one byte that the store writes into that
entry was not valid before or held a different value. A store of bytes that
were already valid and equal raises nothing. The test takes the old entry as
the merge stage sees it after forwarding, so back-to-back stores to one
watched entry compare with each other and not with the stale block RAM word.
Only the eight per-byte results are registered, beside the compare, and the
bank forms its one-bit event from them a cycle later, so the read-modify-write
loop keeps its release 1.0 depth, no path runs from the forward select through
the reduction, and the banks carry no wide event data. A
store across a word boundary updates two entries in adjacent banks in one
cycle, and its record raises one event when either entry raises one. Watch
operations, host reads and the sweep raise no event, and loads never touch
the last-value map. Every bank has the same latency, so the events of at most
one record arrive in a cycle. They leave the banks through a registered OR
tree and reach the map unit's watch logic exactly 9 cycles after their record
appears on the merged stream (the byte results at 6 cycles, the bank's event at
7 and two tree registers).

The map unit writes the hart, store flag, size, address, PC, instruction
count and timestamp bits [7:0] of every merged record into a 512-deep
position RAM (four 512 x 36 block RAMs), at an address given by a
free-running 9-bit cycle count. An event that arrives in cycle t reads the
entry written in cycle t - 9, so the writer's position and the store's
address come from the record itself, with the region in force when it was
merged (design review R19). A timestamp load cannot break the match, because
the address is a cycle count. A simulation assertion compares the entry's
timestamp bits with those of the record that raised the event.

Watch record. After each arm (a CONTROL write with the arm bit), the first
event that arrives while WATCH_CONTROL bit 0 is set becomes the watch record,
and later events are ignored until the next arm. Events before the first arm
are ignored, and a core reset clears the arming. An event counts for the arm
in force when it reaches the watch logic, so a store merged up to 9 cycles
before an arm can fire it. An arm drops a watch record that still waits for
its bubble, because its event belongs to the arm before. The merge then leaves one
bubble, a cycle in which it grants no record, and the watch record takes the
bubble on the path to capture only. The banks do not see it, and it is not
counted as a merged record. It carries the writer's hart, the store's size
and address, the PC and the instruction count from the position entry, with
the bubble's merge timestamp, so ring timestamps stay strictly increasing.
It never displaces a record (design review R18). From the event on, the
position RAM keeps reading the event's entry, which stays intact until the
cycle count comes round to it 503 cycles later. The merge holds back one
grant in the first cycle that the watch record waits, so the cycle after is
empty, and the record takes the first empty cycle. It appears on the merged
stream two or three cycles after its event, 11 or 12 cycles after its store,
and a record may follow it in the next cycle. A simulation assertion checks
the 503-cycle bound. The records merged between the store and its watch
record reach capture ahead of it.

Capture
-------

Capture runs while CONTROL.enable is set, with or without an armed trigger.
Ring records carry strictly increasing timestamps, loss markers included,
because a loss marker takes the timestamp of the stream cycle in which it is
written. An external or manual trigger marker is the exception, described
below. The filter passes a record when its hart is in the hart mask, its kind
(load or store) is enabled, its address lies in an enabled range (or no range
is enabled) and its value matches under the mask when value matching is on.
The trigger fires once per arm, on the TRIGGER_COUNT-th record that meets the
trigger condition, on a watch record, on a rising edge of the external input,
or on a manual trigger. The record that fires it is captured whatever the
filter says, with its trigger flag set, and it counts as a filtered record.
A record that fires the trigger and is dropped is counted as lost.
TRIGGER_TIME takes its timestamp, TRIGGER_RECORD keeps its previous value, and
POST_TRIGGER counts from the next ring record. An external or manual trigger
writes a trigger marker.
In triggered mode capture stops after POST_TRIGGER further ring records. In
streaming mode the trigger marks the ring and capture goes on.

The trigger is evaluated only while it is armed and capture is enabled, and
arming wins over a trigger in the same cycle. Within a cycle the record
condition or the watch record comes first, then the external input, then the
manual trigger. A record and a watch record cannot meet in one cycle, because
the merge passes one item a cycle. An external or manual trigger marker goes
into the first free FIFO slot, so records admitted between the trigger and
the marker come before it. POST_TRIGGER counts every ring record after the
trigger point, loss markers included, and an external or manual trigger
marker goes ahead of a pending loss marker. A loss marker carries the stream
time at the capture stage, which is the timestamp of the last record plus the
cycles since it arrived. An external or manual trigger marker carries the
time its trigger fired, equal to TRIGGER_TIME, as the interface states. While
the FIFO is full the marker waits, and records admitted in the meantime are
later than it, so it can be earlier than the record before it. Every record
after it is later. We keep the trigger's own time in the marker because it is
the one figure that places the trigger in the stream, while a loss marker's
time only orders it. The filtered count takes every record offered while
capture is enabled and not stopped, so filtered equals written plus lost
exactly.

A watch record passes around the filter, and the record condition never sees
it. When it reaches capture while the trigger is evaluated, it fires the
trigger whatever TRIGGER_COUNT says, because TRIGGER_COUNT applies to record
conditions only. It becomes a trigger marker with source 3 (interface
document, section "Readout formats"). TRIGGER_TIME is its timestamp,
TRIGGER_RECORD its ring index, and POST_TRIGGER counts from it. The marker is
offered to the capture FIFO exactly like a record that fires the record
condition, so it counts as a filtered record and is written or dropped and
counted as lost by the admission rule below. Unlike an external or manual
marker it does not wait for a free slot, and its timestamp keeps the ring's
strict order. A watch record that reaches capture while the trigger is not
evaluated (never armed, already fired on another source, capture disabled or
stopped, or an arm in the same cycle) is discarded without a ring write or a
count. The first qualifying item in merge order fires the trigger (design
review R22). A record that completes the record condition one cycle before a
watch record therefore fires it, and the watch record is discarded. A watch
record one cycle ahead fires it instead, and the record a cycle later is
captured only if the filter passes it.

The capture FIFO is 512 records of 256 bits, on eight 512 x 36 block RAMs.
Once a cycle the formatter admits a record if the FIFO has room for one.
Otherwise it drops the record, counts it and keeps dropping until there is
room for a marker and 128 records, and then writes one loss marker in the
first cycle without a record to admit. The marker holds the count since the
previous marker. Every filtered record is therefore in the ring, in the lost
count or, after a reset, in the flushed count.

The high-water mark (0x1AA) is the largest fill of the capture FIFO since the
last core reset or counter clear. The fill is taken in the core clock from the
records written, the one being written included, less the reads that have
crossed from the SDRAM clock. It can therefore lead the real fill by the
reads still crossing, which are at most two records. A core reset sets the
mark to 0. While the FIFO's write side is held in reset or flushed its room
reads zero, and those cycles are not taken as a fill, so after a core reset the
mark follows the real fill from 0 and reads the peak since the reset. An SDRAM
reset flushes the FIFO and leaves the mark as it was. A counter clear sets it
to 0, and it follows the fill again from the next cycle.

SDRAM and ring
--------------

The ring holds 2,097,152 records of 32 bytes. Record r occupies SDRAM words
8r to 8r + 7. Word address w maps to column w[8:0], bank w[10:9] and row
w[23:11], so a row holds 64 records and consecutive rows alternate banks. The
controller writes records in bursts of up to one row, reads for the host in
the same way, and refreshes every 7.8 us, postponing at most eight refreshes
behind a burst. In streaming mode it stops draining the capture FIFO while the
ring holds 2,097,152 unconsumed records, so the capture FIFO fills and the
formatter drops and counts. RING_FILL is RING_WRITE minus RING_READ modulo
2^21 and stops at 2^21 in triggered mode, so the host writes RING_READ at
least once every 2,097,151 consumed records. A write burst goes out when it
fills the rest of the current row, or once the oldest record not yet in a
burst has waited 1,000 cycles, so a record waits at most about 8 us. The wait
counts from the cycle in which the SDRAM clock domain sees the record. A record
seen in the last few cycles before a burst that takes every waiting record
counts from that burst's start. In streaming mode a burst cut short by the
ring's free space leaves the records behind it with the age of its oldest, so
they can go out early. Read data is taken four cycles
after the READ command leaves its register (CAS latency 3 plus the input
register). A read burst starts only when all its words fit in the 1,024-word
read buffer. The power-up wait of 100 us runs once after configuration, and
every later release of the SDRAM reset precharges all banks, refreshes eight
times and loads the mode register.

Configuration flash
-------------------

The device configures from a 3.3 V SPI NOR flash of 128 Mbit (16 MB) with
256-byte pages, 4 KB sectors and 3-byte addresses, a part of the W25Q128JV
class. The host updates it through the flash writer, a core-domain unit behind
the host port's core agent. The writer uses six instructions of the part: read
JEDEC ID (9Fh), read data (03h), write enable (06h), page program (02h), 4 KB
sector erase (20h) and read status register 1 (05h, bit 0 WIP, bit 1 WEL).

Layout
~~~~~~

================================== ===================== ==========================
Region                             Byte addresses        Erase and program
================================== ===================== ==========================
Update image, loaded first         0x000000 to 0x3FFFFF  allowed
Golden image                       0x400000 to 0x7FFFFF  refused, flash protected
Unused                             0x800000 to 0xFFEFFF  refused, flash protected
Boot header (jump to the golden    0xFFF000 to 0xFFFFFF  refused, flash protected
image)
================================== ===================== ==========================

The boundaries are localparams of one package (``flash_pkg``, for example
``UPDATE_LAST``), so a different arrangement changes only the package and this
table. A full LFE5U-85F bitstream is at most 2,266,153 bytes uncompressed,
which fits either 4 MB image.

Block protection
~~~~~~~~~~~~~~~~

Everything above the update image is guarded twice. The core agent refuses a
PROGRAM or ERASE there (section "Writer" below), and the flash's own block
protection ignores one that reaches it anyway. Manufacturing programs the
protection together with the two images, as non-volatile status register bits
(write enable 06h, then 01h and 31h):

================ ====== =========================================================
Register         Value  Bits
================ ====== =========================================================
Status 1         0x34   SRP 0, SEC 0, TB 1, BP2:0 101
Status 2         0x40   CMP 1, SRL 0, QE 0 (LB3:1 as shipped)
Status 3         --     WPS 0, the other bits as shipped
================ ====== =========================================================

With CMP clear, TB 1 and BP2:0 101 protect the lower quarter of the array
(0x000000 to 0x3FFFFF). CMP 1 inverts this, so the setting protects 0x400000 to
0xFFFFFF, exactly the golden image, the unused region and the boot header,
while the update image stays writable. WPS 0 selects this table rather than the
individual block locks. The table is that of the W25Q128JV data sheet ("W25Q128JV
3V 128M-bit Serial Flash Memory with Dual/Quad SPI", Winbond, section "Status
Register Memory Protection"), which could not be retrieved. The setting is
therefore assumed, as every other figure of the part is. We checked its CMP 0
rows against the table "Group Block Protection (CMP = 0)" of a part with the
same status registers (MC25VF128, Microchip, section "Device Protection"), and
CMP 1 as the complement that both vendors describe for the bit.

The status registers are not locked (SRP 0, SRL 0), for two reasons:

* A lock does not guard against the writer, which cannot send a status register
  write at all (below).
* With SRP 1 the registers follow /WP. The probe does not drive /WP, so on a
  board that ties it low the registers could never be written again there, and
  manufacturing could not lift the protection to program a new golden image.
  On a board that ties it high, SRP 1 adds nothing. SRL 1 locks them until power
  is removed, or for good in its one-time form.

To program a new golden image, manufacturing clears status registers 1 and 2,
programs the image and the boot header, and writes 0x34 and 0x40 again.

The writer never writes the status registers. It can send only its six
instructions (9Fh, 03h, 06h, 02h, 20h, 05h): the first byte of every transaction
is one of them, chosen from the host opcode, and the other bytes are an
address or the page of a FLASH_PROGRAM. The host therefore has no way to send
write status register (01h, 31h, 11h), write enable for volatile status
register (50h), global block lock or unlock (7Eh, 98h) or an individual block
lock or unlock (36h, 39h). A command word with any other opcode is answered as
a bad command and never reaches the writer. FLASH_STATUS reads status register 1
whole, so it shows the protection bits (0x34 when idle, 0x36 with WEL set) and
the host can check the setting before an update.

A PROGRAM or ERASE that reaches a protected page is not executed by the flash.
No cycle starts, so WIP stays clear and the array is unchanged. The data sheet
does not say what happens to WEL, and the testbench leaves it set (assumed). The
writer answers such a command as executed, so only the read-back shows that
nothing was written. In normal operation this never happens, because the core
agent refuses the command first.

Boot fallback
~~~~~~~~~~~~~

The device's configuration logic loads the update image first and falls back
to the golden image when the update is corrupted. We assume that a CRC error
and a missing preamble both count as corrupted, because the sections of the
dual-boot technical note that would name the conditions could not be read
(doc/flash_image.rst, section "Boot fallback"). The probe takes no part in
this, and no test simulates it. The host therefore updates in an order that
never leaves a valid header at 0x000000 while the image behind it is
incomplete:

1. erase the first sector of the update image,
2. erase and program every other sector of the image and verify it with
   FLASH_READ,
3. program the first sector last and verify it.

An update cut at any point leaves either no valid header at 0x000000, so the
device boots the golden image, or the complete new image.

Writer
~~~~~~

Flash commands run one at a time, in the order they arrive, like every other
host command.

* Every command except FLASH_STATUS first polls status register 1 until WIP is
  clear, with a separate 05h transaction each time. FLASH_STATUS reads the
  register once and never waits, so the host can watch a program or erase.
* The writer then runs the command's own transaction. The response leaves once
  CS# has risen at its end. PROGRAM and ERASE do not wait for the flash to
  finish, so the host polls FLASH_STATUS before it reads back.
* FLASH_READ is answered when its read transaction starts, and its words follow
  as they are shifted in, so only its trailer leaves after CS# has risen. The
  words share the readout FIFO of the map readouts. When that FIFO is full the
  writer stops the flash clock low between two bytes, with CS# still low.
* A read that reaches 0xFFFFFF ends its transaction there and goes on at
  address 0 in a new one, without a new poll. The wrap therefore does not
  depend on the part.
* The writer never sends 06h of its own accord. The host sends
  FLASH_WRITE_ENABLE before each PROGRAM and ERASE, and the flash ignores a
  program or erase without it.
* The core agent refuses a PROGRAM or ERASE whose address is not aligned to
  its page or sector, or whose page or sector holds any byte outside the
  update image. A refused command never reaches the writer, so CS# stays high.
  The flash's block protection is the second guard (section "Block
  protection").

A byte takes 32 core cycles (356 ns) on the wire. A poll takes two bytes and
the CS# gap, about 770 ns. A full FLASH_READ of 65,536 words shifts 262,144
bytes at 22.5 Mbit/s and takes about 93 ms. A page program transaction takes
260 bytes, about 93 us.

Page buffer
~~~~~~~~~~~

The page buffer is a 64-word LUT RAM in the writer. The parser forwards each
of the 64 payload words of a FLASH_PROGRAM to the core as a link request of its
own, and the core agent writes it to the buffer. The PROGRAM itself follows the
64th word, so the writer starts to shift only once the whole page is in the
buffer. Byte 4k + j of the page is bits [8j+7:8j] of payload word k, the order
of FLASH_READ.

After a host reset a PROGRAM can reach the agent while the writer still
shifts the page of a PROGRAM that the reset cut off from its response. The
agent therefore writes a page word only while the writer is idle, so the new
words wait and never change a page on the wire (design review R23).

SPI bus
~~~~~~~

The flash clock is a core-domain register that toggles every
``FLASH_HALF_PERIOD`` core cycles (default 2, so 22.5 MHz), and it reaches the
configuration clock pin through USRMCLK. The bus runs in SPI mode 0. MOSI and
CS# change on the core edge that lowers the flash clock, and MISO is sampled on
the next such edge, one flash-clock period after the flash launched the bit.
CS# stays high for at least 4 core cycles (44 ns) between transactions, and
the writer leaves it high for 5 (55.5 ns, the shortest gap in the flash unit
bench). The read data instruction is rated for 50 MHz in the W25Q128JV data
sheet, section "AC Electrical Characteristics" (assumed, as is every figure of
the part). The half period of 2 rather than 1 (45 MHz) comes from the interface
budget, because the routed clock and data paths cross the die (doc/timing_budget.rst,
"Configuration flash"). An update spends far longer in the flash's own program
and erase times than in the shift, so the slower clock costs under a second of
a full update. The unit bench runs at the default half period and at 1.

Resets and the flash
~~~~~~~~~~~~~~~~~~~~

============ ==================================================================
Reset        Effect on the flash writer
============ ==================================================================
core         CS# rises at once, with the reset's asynchronous assertion, and
             stays high through the reset, with the flash clock low. An erase
             or program that the flash has started runs on inside the flash.
             A page program cut in the middle of a byte is ignored by the
             flash. One cut on a byte boundary programs the bytes shifted so
             far (W25Q128JV data sheet, section "Page Program (02h)"). A
             command cut before its answer gets no response. A FLASH_READ whose
             header has left is completed with zero words and marked aborted,
             and the parser then waits for the NOP run. The counters,
             FLASH_REFUSED_ADDRESS and the sequence state clear. The first
             flash command after the release polls WIP, so it waits for the
             flash.
host         A running FLASH_READ ends early. The writer finishes the byte
             on the wire and one more, and a read still in its poll,
             instruction or address first finishes that transaction and reads
             one byte. CS# then rises and the writer goes idle, at most 256
             core cycles after the reset is asserted while WIP is clear. Words
             already shifted in are dropped at the readout FIFO's input. Every
             other command that has reached the writer runs to its end, and
             its response is lost. A PROGRAM reaches the writer only with its
             64th payload word, so one whose payload was cut never touches the
             flash.
trace, sdram No effect on the writer.
============ ==================================================================

After a core or host reset during a flash command the host cannot tell how far
the command went. It sends the NOP run, polls FLASH_STATUS until WIP is clear
and reads the page or sector back with FLASH_READ. When the read-back differs,
it erases the sector again and programs it whole, because a partly programmed
page cannot be programmed again over bits that are already zero.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. The probe reset pin resets every domain, loss of PLL lock
resets the domains of that PLL, and the RESET register resets one domain
alone. A reset of a domain resets both sides of every crossing it touches, and
no port accepts a transfer while the logic behind it is in reset.

============ ====================================================================
Domain reset Effect
============ ====================================================================
trace        The port's FIFO is flushed. The reader sends a boundary with the loss
             cause, so the port's four harts resume at their next SYNC. Maps,
             counters and the other port are untouched.
core         Decoders, lanes, merge, capture state and the register bank return to
             their reset values. Both receiver FIFOs and the capture FIFO are
             flushed, the latter uncounted because the counters clear too. Both coverage copies and the last-value
             map are cleared before the merge issues the first record, and traffic
             that arrives meanwhile is lost in the receiver FIFOs and counted. The
             clear of the last-value map clears every watch bit. WATCH_CONTROL
             and the watch arming clear, a WATCH_RANGE in progress or held is
             abandoned, and a pending watch record is dropped. The
             command parser resynchronizes. The flash writer raises CS# at once
             (section "Configuration flash").
sdram        The capture FIFO is flushed. Its records and markers, and those that
             the controller had taken from it without the SDRAM taking their last
             word, are counted in 0x1A9 (records flushed by a reset), not in
             0x1A6. The SDRAM pins rest with CS# and DQM high and DQ released, as
             they do from configuration on. On release the controller precharges
             all banks, refreshes and restarts the ring empty at index 0. A ring
             readout in progress is padded and marked aborted.
host         The bridge strobes go inactive, the parser resynchronizes, and a
             readout in progress is dropped. Registers, maps and capture are
             untouched. A FLASH_READ ends early, and any other flash command
             that has reached the writer runs on (section "Configuration
             flash").
============ ====================================================================

Sizes and margins
-----------------

Rates. Every figure below is the worst case that the encoder guarantees allow.

========================= ========================== ================== ======
Stage                     Demand                     Capacity           Margin
========================= ========================== ================== ======
Port words into the core  50 M words/s a port        90 M words/s       1.8
Decoder                   100 M packets/s a port     180 M/s            1.8
                          (one-halfword packets)
Lane                      50 M packets/s (one hart)  90 M/s             1.8
Merge and one map bank    66.7 M records/s (DATA of  90 M/s             1.35
                          three halfwords, both
                          ports)
Capture FIFO input        one record a cycle         one record a cycle  1
SDRAM                     200 MB/s capture plus      484 MB/s           1.2
                          200 MB/s reads
Bridge                    200 MB/s ring readout      400 MB/s           2
========================= ========================== ================== ======

A map operation goes to one bank, and an access that crosses a granule or word
boundary makes two operations in adjacent banks in the same cycle. A bank
therefore never sees more than one operation a cycle, even when every access
of every hart hits the same bank.

Receiver FIFO. The ports cannot be stopped, so the receiver FIFO must cover the
longest time the decoder can stall. The worst stall is a skip of 256 positions
in one lane, which holds that lane's input FIFO full for 256 cycles and stops
the decoder of its port (2.8 us). A port writes 50 M words/s, so it fills 142
words meanwhile. Merge contention adds at most seven cycles a record, and the
capacity margin of 1.35 drains it. The 1,024-word FIFO holds 20 us of one
port's traffic, seven times the worst stall, and then drains at 40 M words/s.

Position queue. At most 256 memory operations are outstanding, each entry holds
at least one, and an entry is freed when its last operation is paired, so at
most 256 entries wait for DATA packets. Entries that a skip marker will drop
are no longer outstanding, so after a desynchronization the queue can hold
more. It therefore stops the lane's input while it holds 504 entries or more,
counting its four-entry prefetch buffer. At most five pushes follow the one
that reaches the mark (three stages ahead of the queue and two cycles for the
flag), so the 512 entries never overflow, and the pairing loop drains the
skipped entries one a cycle.

SDRAM efficiency. A row burst of 64 records (512 words) takes 523 SDRAM
cycles from one arbitration decision to the next: the activate and tRCD, the
512 data cycles, the terminate, the precharge and tRP, and four cycles of
decision. A refresh takes 11 cycles every 976. Writing alone, the controller
therefore drains 64 / 4.184 us x (1 - 11 / 976) = 15.12 M records/s
(484 MB/s), which the overload run confirms (484.0 MB/s of ring writes). A
read burst takes 522 cycles. When the host and the capture FIFO both wait, the
controller alternates a write burst with a read burst, so in streaming mode
the writes get at least 64 records every 1,045 cycles, or 7.57 M records/s
(242 MB/s), however fast the host reads. A host that reads exactly 200 MB/s
takes 41% of the cycles and leaves 8.96 M records/s (287 MB/s) for writes.
Streaming capture at 200 MB/s beside reads at 200 MB/s therefore has a margin
of 1.21 on the guaranteed figure.

Loss-free capture. The requirement that no record is lost while filtered
capture stays under 200 MB/s is taken as an arrival bound. The probe loses no
filtered record when, over every window of length T, the filtered records
offered to the capture FIFO number at most

    A(T) = rho x T + sigma

with rho = 6.25 M records/s (200 MB/s of 32-byte records) and the burst
allowance sigma = 494 records in triggered mode and 421 records in streaming
mode. The bound holds from the end of the SDRAM initialization (106 us after
configuration). In streaming mode it also needs the host to read the ring
before it fills, which the host does when it reads at least the filtered rate
on average.

The allowance follows from the FIFO and the drain:

* The formatter admits a record while it sees room for one. The room reaches
  it through the read pointer synchronizer about 44 ns late, less than one
  record at the drain rate, so B = 511 records can be held. The loss
  hysteresis (room for a marker and 128 records) acts only after a drop, so it
  does not reduce B.
* The controller starts a write burst only once the rest of the current row
  (at most 64 records) waits, or the oldest record has waited 8 us. Up to
  theta = 63 records can therefore wait without service.
* Once a row waits, the write bursts start within a latency L and then drain
  at rate c. In triggered mode L = 0.4 us (a refresh, a short aged burst and
  the decision) and c = 15.12 M records/s. In streaming mode a read burst can
  have just started, so L = 4.34 us (543 cycles) and c = 7.57 M records/s.
* The merge issues at most m = 90 M records/s (one record a core cycle, after
  a host slot or a lane stall). A watch marker takes a bubble of the merge and
  counts as a filtered record, so m and the bound include it. The worst burst
  under the bound runs at m until the bound's knee at t = sigma / (m - rho),
  so the FIFO peaks at

      theta + sigma x (m - c) / (m - rho) + c x L

  and the allowance is the largest sigma that keeps this at or below B:

      sigma = (B - theta - c x L) x (m - rho) / (m - c)

========================== ============== ==============
Quantity                   triggered      streaming
========================== ============== ==============
drain c                    15.12 M/s      7.57 M/s
latency L                  0.4 us         4.34 us
c x L                      6 records      33 records
sigma                      494 records    421 records
knee sigma / (m - rho)     5.9 us         5.0 us
longest burst at 90 M/s    531 records    453 records
longest burst at 66.7 M/s  545 records    465 records
========================== ============== ==============

A burst at a lower rate r may be longer, up to sigma / (1 - rho / r)
records. At 21.2 M records/s (a third of both ports) that is 701 records in
triggered mode and 598 in streaming mode, both longer than the FIFO. Over long
windows the bound allows the average rate rho and no more, so a filtered
stream of exactly 200 MB/s is allowed with its jitter inside sigma.

Above the bound, records may be lost, and every loss is counted exactly
(Capture). The derivation is conservative because it counts theta and the
latency on top of each other. The streaming runs of the testbench show where
loss really starts (testbench document, section "Full-length runs").

Stop detection. The port is declared stopped 48 core cycles (533 ns) after the
last change of its synchronized edge counter, which lags the pins by three
cycles (33 ns). Detection therefore takes at most 0.57 us, against the 1 us
requirement.
