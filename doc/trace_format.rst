Trace port packet format
========================

The SoC sends trace on two ports. Each port carries one 16-bit halfword and
one CTL bit on every rising edge of its own 100 MHz clock. CTL is high on the
first halfword of every packet and low on all others. A port serves four harts
(port A harts 0 to 3, port B harts 4 to 7), and the header names the hart
within its port.

Every packet begins with a header halfword:

======= ======== ================================================
Bits    Field    Meaning
======= ======== ================================================
15:13   type     packet type, see below
12:11   hart     hart within the port (global hart = 4 * port + hart)
10:0    info     type-specific
======= ======== ================================================

Multi-halfword fields follow the header least significant halfword first.
Reserved bits are sent as zero and ignored by the probe.

Packet types
------------

==== ========= =========== ==============================================
Type Name      Halfwords   Content
==== ========= =========== ==============================================
0    IDLE      1           fill, no hart
1    RUN       1 to 3      up to 16 retired instructions
2    JUMP      2 to 4      discontinuity, target compressed against the PC
3    DATA      3 to 8      one load or store of a memory operation
4    BASE      4           loads one base register
5    SYNC      6           full position and owed-data count
6    OVERFLOW  2           encoder drop counts, a SYNC follows
7    reserved  -           counted as a bad header
==== ========= =========== ==============================================

The length of every packet follows from its header alone.

RUN
~~~

======= ========= ==================================================
Bits    Field     Meaning
======= ========= ==================================================
10:7    count     number of instructions minus one (1 to 16)
6       M         a memory-operation mask halfword follows
5       L         a length mask halfword follows
======= ========= ==================================================

The memory mask follows the header when M is set, then the length mask when
L is set. Bit i of each mask describes instruction i of the run, instruction 0
being the oldest. A memory-mask bit marks a load or store, which will be
followed later by exactly one DATA packet. A length-mask bit is 1 for a
4-byte and 0 for a 2-byte instruction. Without L every instruction of the run
is 4 bytes long. Mask bits above count are sent as zero and ignored.

JUMP
~~~~

======= ======= =====================================================
Bits    Field   Meaning
======= ======= =====================================================
10:9    form    0: target bits [15:0] follow, 1: [31:0], 2: [47:0]
======= ======= =====================================================

The next instruction of the hart is at the target. The target replaces the low
16, 32 or 48 bits of the current PC, the PC being the address of the
instruction after the last one reported. The encoder uses the shortest form
whose upper bits equal the current PC. Form 3 is a bad header.

DATA
~~~~

======= ======== ====================================================
Bits    Field    Meaning
======= ======== ====================================================
10:9    base     base register index
8       store    1 for a store, 0 for a load
7:6     size     log2 of the access size (1, 2, 4 or 8 bytes)
5       update   write the rebuilt address back to the base register
4:3     offlen   offset length in halfwords (1, 2 or 3), 0 is a bad header
======= ======== ====================================================

The offset follows the header (offlen halfwords, a two's-complement number of
16, 32 or 48 bits). The value follows the offset in one halfword for sizes 1
and 2 (a byte value in bits [7:0], bits [15:8] zero), two halfwords for size 4
and four for size 8. The address is the selected base register plus the
sign-extended offset, modulo 2^48. Loads carry the loaded value and stores the
stored value. The value is little-endian: bits [7:0] are the byte at the
address, bits [15:8] the byte at the address plus one, and so on.

BASE
~~~~

Bits [10:9] select the base register. Three halfwords of the 48-bit address
follow.

SYNC
~~~~

Bits [8:0] hold the owed-data count (0 to 256): the number of DATA packets
that the hart still owes to memory operations reported before this SYNC.
Three halfwords of the PC and two of the instruction count follow. The PC is
the address of the next instruction. The instruction count is the number of
instructions that the hart retired before that instruction, modulo 2^32. A
SYNC invalidates all four base registers of the hart.

OVERFLOW
~~~~~~~~

Bits [10:0] hold the number of instruction packets (RUN and JUMP) that the
encoder dropped for this hart, saturating at 2,047. The second halfword holds
the number of DATA packets dropped, saturating at 65,535. The next packet of
the hart is a SYNC.

Instruction positions
---------------------

Each hart has a PC and an instruction count. A RUN of n instructions adds the
sum of its instruction lengths to the PC and n to the count. A JUMP replaces
the PC. A SYNC loads both. Instruction i of a RUN has the PC of the run plus
the lengths of instructions 0 to i-1, and the count of the run plus i. A
record's position is this PC and count of its memory instruction.

Encoder guarantees
------------------

The encoder guarantees the following for every hart.

* A DATA packet follows the RUN that holds its memory operation, and the DATA
  packets of one hart come in program order.
* At most 256 memory operations are outstanding (reported in a RUN, DATA not
  yet sent). An operation beyond that is dropped with its DATA packet and an
  OVERFLOW is sent.
* A SYNC is sent at least every 4,096 packets of the hart, after every
  OVERFLOW and as the first packet after the encoder's reset.
* A DATA packet never uses a base register that is invalid (after a SYNC or
  reset and before the next BASE or update).
* The hart's packet rate is at most 50 M packets/s averaged over any 64
  packets. This is the SoC's figure, an external limit.

The packets of the four harts of a port interleave at packet boundaries.

What the probe counts
---------------------

The probe never trusts these guarantees. Each breach is counted and the
affected hart is brought back at its next SYNC.

=========================== ==================================================
Event                       Probe action
=========================== ==================================================
CTL low where a header is   halfword skipped, port framing count
expected
CTL high inside a packet    packet dropped, port truncation count, the hart of
                            the dropped packet is desynchronized
reserved type or form       packet skipped to the next CTL, port bad-header
                            count
DATA with no outstanding    DATA dropped, hart orphan-data count
operation
DATA on an invalid base     record dropped and its position consumed, hart
                            invalid-base count
more than 256 outstanding   hart desynchronized, hart window-overflow count,
                            the RUN's memory operations are not reported
SYNC owed count differs     oldest surplus positions or first surplus DATA
from the outstanding count  dropped, hart sync-mismatch count
plus the DATA still to be
dropped
packet other than SYNC or   packet dropped, hart unsynchronized-drop count
OVERFLOW while
desynchronized
=========================== ==================================================

A SYNC that brings a desynchronized hart back is never a sync mismatch.

A DATA packet is checked in this order: a DATA packet owed after a
desynchronization or a SYNC surplus is dropped first, then an orphan, then a
DATA packet on an invalid base. A valid base is updated even when the packet
is then dropped. A DATA packet on an invalid base consumes its position, which
is counted as dropped, so that for every hart the memory operations reported
equal the records paired plus the positions dropped plus those outstanding.
An OVERFLOW is counted in its own counters whether or not the hart is
synchronized. A desynchronization is counted only when a synchronized hart
loses synchronization.

A desynchronized hart has discarded its outstanding positions (each counted as
a dropped position) and waits for a SYNC. At the SYNC the owed DATA packets
have no positions, so the next owed-count DATA packets are dropped and counted
as dropped data. Pairing resumes with the first memory operation after the
SYNC. A synchronized hart whose outstanding count plus the DATA packets it still
drops equals the owed count simply continues. A mismatch is resolved in the same way. When more positions are
outstanding than owed, the oldest surplus positions are dropped, because the
owed DATA packets belong to the newest operations. When fewer are outstanding,
the first surplus DATA packets are dropped.
