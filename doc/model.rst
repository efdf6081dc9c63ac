Reference model
===============

The reference model is the Python package ``model``. It turns a workload
description into the two trace port streams and a host script, predicts what
the probe must report for them, and compares the testbench readback with that
prediction. It has two halves that share no state. The encoder plays the SoC
and knows the program of every hart. The reconstruction plays the probe and
sees only the halfwords on the two ports, so a fault in one half shows up as a
difference against the other. The package needs nothing beyond the Python
standard library.

.. code-block:: sh

   python3 -m model.generate tests/cases/basic.json build/run/basic
   (testbench run, writes build/run/basic/readback.txt)
   python3 -m model.check tests/cases/basic.json build/run/basic

``model.emulate`` writes the readback of an ideal probe with plausible timing.
We use it to exercise the checker and the file formats without a simulation.

Encoder
-------

Every hart runs a seeded pseudo-random program. A program step is a run of 1
to 16 instructions of 2 or 4 bytes, some of them memory operations, optionally
followed by a jump whose target needs the 16-, 32- or 48-bit form. A memory
operation has a size of 1, 2, 4 or 8 bytes, a load or store kind, a random
value and an address from the hart's pattern:

============== ================================================================
Pattern        Addresses
============== ================================================================
sequential     a cursor through the hart's area, advanced by the access size
strided        the same cursor, advanced by ``stride``
random         anywhere in the last-value region or the coverage window, with
               a few addresses outside both
mixed          one of the three above, chosen per access
bank_conflict  one word every ``stride`` bytes from ``area``, so with a stride
               of 256 every access falls in one last-value bank and one
               coverage bank (128 keeps only the last-value bank)
same_word      the ``shared_words`` list, shared with other harts
listed         the ``addresses`` list in turn, starting at the hart's number,
               each address exactly as given
============== ================================================================

With ``unaligned_fraction`` an access is moved to the last bytes of a 16-byte
granule, so it crosses both a word and a granule boundary.

The encoder of each hart turns the steps into packets exactly as the trace
format document describes them. It sends a SYNC first, after every OVERFLOW and
every ``sync_interval`` packets (at most 4,088). It holds back DATA packets
while fewer than the current ``outstanding`` target are owed, which lets a case
drive a hart to the 256-operation limit. A step that would exceed the limit is
dropped with its DATA packets, and OVERFLOW and SYNC follow. Before a DATA
packet the encoder sends a BASE when the chosen register is invalid, and now
and then to vary the offset length. The update flag, the register index and an
occasional longer offset than needed are random.

Each port interleaves the packets of its four harts at packet boundaries,
round robin among the harts that are ready. A hart is not ready for ``gap``
port clocks after a packet, and never starts a 65th packet less than 64 x 20 ns
after the first of the last 64, which is the 50 M packets/s limit at the
port's own period. When no hart is ready the port sends IDLE. A stream opens
with ``lead_in_ns`` of IDLE, during which the host script configures the probe,
and closes with ``tail_ns`` of IDLE.

Port events
~~~~~~~~~~~

A stop holds a port clock low. It is placed at the first packet boundary or
packet position that matches it after ``at_ns``: ``offset`` halfwords into the
next packet of kind ``packet``, or at a boundary when ``offset`` is 0. A stop of
1,000 ns or more is a target reset. The packet in progress is never finished,
and the encoder of every hart of the port restarts with its bases invalid and
nothing owed, so each hart's first packet afterwards is a SYNC with an owed
count of zero. With ``"resume": "immediate"`` the four SYNCs go out back to
back on the first edges after the stop. A stop of 400 ns or less is a pause
that the probe must not detect, and the encoder carries on. The model refuses
anything in between, because the probe's detection time lies there, unless
the stop is marked ``uncertain``. Such a stop must sit at a packet boundary and
resume with immediate SYNCs. The model takes it as a pause, and a detection
could then change only the port's stop and recovered-halfword counts and the
desynchronizations of its harts, which the checker holds to bounds. This holds
only where the port's harts have no memory operation outstanding at the stop,
so the case gives them none.

A quiet window makes both ports send IDLE for a time, which a core reset case
needs while the host reconfigures the probe. A fault inserts raw halfwords at
the next packet boundary after ``at_ns`` (framing errors, bad headers, crafted
packets), or cuts the next packet of a kind after ``truncate`` halfwords.

Reconstruction
--------------

The receiver delivers every halfword once. At a detected stop it delivers
everything before the stop and then a boundary, which is all that the
specification's receiver promises. The decoder and the lanes follow the trace
format document and the specification's lane section. Where those leave a
choice, the model takes the one below. These rules match the lane and decoder
units.

* Halfwords skipped after a bad header up to the next CTL are not framing
  errors.
* A boundary counts a packet in progress as truncated and sends DESYNC to all
  four lanes. A CTL inside a packet sends DESYNC to the hart of the cut packet.
* A desynchronization is counted only when a synchronized lane loses sync. The
  DESYNC that reaches a lane already waiting for a SYNC changes nothing.
* Every SYNC is counted. The owed count is compared with the outstanding count
  (positions plus owed DATA packets without a position) only when the lane was
  synchronized. A lane that was not synchronized starts with all owed DATA
  packets to drop.
* An OVERFLOW is counted with both drop fields whatever the lane state, and is
  never an unsynchronized drop. Every other packet except SYNC is dropped and
  counted while the lane waits for a SYNC.
* A DATA packet first drops against owed DATA, then is an orphan when nothing
  is outstanding, then pops its position. On an invalid base the popped
  position counts as dropped as well as invalid-base. So for every hart the
  memory operations reported equal the records paired plus the positions
  dropped plus the positions still outstanding.
* The base update of a DATA packet on a valid base is applied even when the
  packet is then dropped, which keeps the registers in step with the encoder.
* A RUN that would raise the outstanding count above 256 is not pushed, is not
  counted as reported and desynchronizes the lane.

A record holds hart, kind, size, address, value (zero above the size), PC and
instruction count. The lane also notes the SYNC after which each record's
operation was reported, so the checker knows where a hart may resume after a
loss it cannot predict.

Maps and capture
----------------

The maps are applied to records in an order given to them, because the order
between harts is the probe's merge order. An access touches one or two granules
and one or two words. Byte i of the value belongs to address + i, so byte
lanes are little-endian. A coverage swap freezes the active set at its cut, and
the readout shows the granules touched between the previous cut and this one.
A region change empties every last-value entry at its cut. An entry holds the
byte-merged value, the byte-valid mask, the hart and the timestamp of the last
store in merge order.

The capture model has the filter, the trigger (record condition, external and
manual trigger, post-trigger stop), the ring record packing of the interface
document and the formatter's admission rule with its loss hysteresis and
markers. The SDRAM drain is an average rate in the model, so loss positions
are only plausible. The checker relies on the loss accounting, never on where
the losses fall.

Watch trigger
~~~~~~~~~~~~~

Every last-value entry has a watch bit, which a WATCH_RANGE write sets or
clears over a range of entries and which the readout returns in word 3 bit 19,
also for an entry with no valid byte. A store keeps the bit, and a region
change or core reset clears every bit. A store raises an event when an entry
it writes has its watch bit set and at least one of the bytes it writes there
was not valid or held another value. It is compared with the entry as left by
the store before it in merge order, so back-to-back stores compare with each
other. A store across a word boundary raises one event.

The first event after an arm, while WATCH_CONTROL bit 0 is set, becomes the
watch record, and later events wait for the next arm. The event reaches the
map unit 9 cycles after its store left the merge. The merge gives the watch
record a bubble within 512 cycles, and the bubble's timestamp is the record's.
Capture passes it around the filter. If the trigger is armed it fires, and the
record is written as a watch marker (kind 2, source 3) with the store's hart,
size, address, PC and instruction count. It counts as filtered and as written
or lost like any record. Otherwise it is discarded without a trace. An arm
event re-arms both the trigger and the watch logic, and clears a post-trigger
stop.

The ideal probe runs the host events one after the other, each taking 150
cycles from its first timestamp read to its last, and places them among the
records by time, because the timestamps restart at a core reset and jump at a
timestamp load. It applies a WATCH_RANGE at once, and puts the watch record in
the first empty cycle at least 3 cycles after the event arrives.

Workload format
---------------

A case is a JSON object. Addresses and masks may be strings in any Python
integer notation.

==================== ==========================================================
Key                  Meaning
==================== ==========================================================
name, seed           case name and the seed of every random choice
ports                two objects with ``period_ps`` and, for port 1 only,
                     ``start_ps`` (defaults 10,000 and 2,500)
lead_in_ns, tail_ns  IDLE before and after the traffic (80,000 and 2,000)
hart_defaults        hart parameters for all harts
harts                per-hart overrides, keyed by the hart number as a string
stops                port stops, see Port events
quiet                windows of ``at_ns`` and ``duration_ns``
bursts               ``period_ns`` and ``on_ns``: from the end of the lead-in
                     the ports start packets only in the first ``on_ns`` of
                     every period
faults               ``port``, ``at_ns`` and either ``insert`` (list of 5-digit
                     hex halfwords with CTL in bit 16) or ``truncate`` (with an
                     optional ``packet`` kind)
host                 probe setup and mid-traffic events, see below
expect               conditions the case must reach, see below
ring_bits            ring index bits of the testbench image: 21, the probe's
                     ring, or 10 to 20 for a small ring (testbench document,
                     section Ring cases)
==================== ==========================================================

==================== =============== ==========================================
Hart parameter       Default         Meaning
==================== =============== ==========================================
packets              400             program steps (RUN or JUMP packets)
run_length           [1, 16]         instructions per RUN
compressed_fraction  0.3             share of 2-byte instructions
mem_fraction         0.3             share of memory instructions
jump_fraction        0.15            share of steps ending in a jump
jump_forms           [0.6, 0.3, 0.1] weights of the three jump forms
sizes                [0.25] x 4      weights of 1, 2, 4 and 8 bytes
store_fraction       0.5             share of stores
unaligned_fraction   0.1             share of boundary-crossing accesses
pattern              mixed           address pattern
stride               8               bytes per step of strided patterns
area, area_size      per hart        data area in the window, 16 KB
shared_words         []              words of the same_word pattern
addresses            []              addresses of the listed pattern
outstanding          [[0, 4]]        phases of [packets, DATA held back],
                                     repeated, 0 packets meaning forever
sync_interval        1000            packets between periodic SYNCs
rebase_fraction      0.05            share of DATA packets preceded by a BASE
update_fraction      0.3             share of DATA packets with the update flag
long_offset_fraction 0.1             share of offsets longer than needed
gap                  [0, 4]          idle port clocks after each packet
outside_fraction     0.03            random addresses outside window and region
==================== =============== ==========================================

The host object holds ``window``, ``region``, ``filter`` (``harts``,
``loads``, ``stores``, ``ranges`` as pairs of inclusive bounds, ``value`` and
``mask``), ``trigger``, ``timestamp_load``, ``drain_ns``, ``streaming``
(streaming mode without a ``stream`` event) and ``events``. An
event has ``at_ns`` and ``do``, which is ``swap``, ``region`` (with
``region``), ``reset`` (with ``domain``: ``trace_a``, ``trace_b``, ``core``,
``sdram`` or ``host``), ``manual`` (CONTROL manual trigger bit), ``trigin``
(a pulse on the trigger input), ``stream``, ``wait_fill``, ``ring_read``,
``ring_pointer``, ``ring_readout``, ``lastvalue`` or ``version`` (a READ of
VERSION).
The default window starts at 0x80000000 and the default region at 0x80010000.

A ``stream`` event puts the probe in streaming mode (CONTROL bit 1) from the
first CONTROL write, and at its time starts a ``STREAM`` line that drains the
ring until ``until_ns`` (by default the end of the traffic plus ``drain_ns``)
in readouts of at most ``chunk`` records (512), or until ``records`` records
have been read. Once a stream event has come, only stream and ``wait_fill``
events follow, the last event is a stream event, and the script reads no ring
at the end. A stream event ahead of another ends at its ``until_ns``, around
which no record may arrive, as around a ``ring_read``. A ``wait_fill`` event
waits until the ring is full and is followed by the stream event that
resumes (testbench document, section Ring cases). A ``ring_read`` event is for
a case without ``stream`` events. It reads RING_WRITE, writes RING_READ with
the model's count of ring records plus ``offset`` (modulo the ring size), and
reads RING_READ and RING_FILL back. The model refuses it unless no record
arrives from 40 us before it to 20 us after it, so that the ring is at rest
and its count is exact, and after a reset unless an SDRAM reset with
``ring_registers`` lies between them. In streaming mode without a ``stream``
event the model also refuses a case in which the fill could reach the ring
size, because the writer would then hold records back. ``ring_pointer``
(with ``offset``) and ``ring_readout`` (with ``back`` and ``count``) read
the ring while capture writes, placed by the RING_WRITE read just before
them, and need one hart's records in the ring. A ``lastvalue`` event reads
``count`` last-value entries from ``first`` between two timestamp reads. The
checker binds the readout but does not compare it, so a case that uses one
checks it on its own.

A reset event may also name the domain ``pin``, which pulses the probe reset
pin for 1 us. With ``"first_cycle": true`` the access after the reset is timed
to its release as the testbench document describes. A first-cycle trace reset
must lie in a quiet window that began at least 5 us earlier. The port then
holds only IDLE when it is reset, and the model puts a boundary at the
release marker, which counts no stop. A core or SDRAM reset with
``"ring_registers": true`` reads RING_WRITE, RING_FILL and RING_READ once the
host has set the probe up again. No record may then arrive from 40 us before
the reset to 250 us after it, which covers the clear of the maps after a core
reset. A ``cut`` event (with ``domain`` core,
host or pin, ``delay_ns``, ``gap_ns`` and ``place``) cuts a WRITE to
FILTER_VALUE_L between its command word and its payload, and the script
repeats the WRITE and reads the register back.

A ``trigger`` object makes the host script write the TRIGGER registers and
POST_TRIGGER and arm with the enabling CONTROL write. At the end the script
reads TRIGGER_TIME and TRIGGER_RECORD.

=============== ======= ======================================================
Trigger key     Default Meaning
=============== ======= ======================================================
harts           0xFF    record condition hart mask
loads, stores   1, 1    record condition kinds
ranges          none    one pair of inclusive bounds at most
value, mask     none    value matched under the mask
record          1       record condition enabled
count           1       matches needed to fire
external        0       trigger input enabled
post_trigger    0       ring records after the trigger point
streaming       0       streaming mode, capture goes on after the trigger
=============== ======= ======================================================

The model refuses a ``manual`` or ``trigin`` event without a trigger, a
trigger together with a domain reset (unless only the watch record can fire
it), and a record condition that the workload never meets ``count`` times.

The host object may also hold ``watch``, with ``enable`` and ``ranges``, a
list of ``[first, count, set]``. The script writes each range and waits for
STATUS bit 3 to clear, then writes WATCH_CONTROL, after the region write and
before the filter, trigger and CONTROL writes, and does so again after a core
reset. A trigger of ``{"watch": true, "record": false}`` arms the trigger for
the watch record alone. Note that the record condition stays enabled unless
``record`` is false. The watch events are these:

============== ================================================================
Event          Host lines
============== ================================================================
watch_range    WATCH_RANGE of ``first``, ``count`` and ``set``, then a wait for
               STATUS bit 3 unless ``wait`` is false
watch_control  WATCH_CONTROL with ``enable``
arm            CONTROL with the arm bit and the case's enable and streaming
               bits
region         as before, with no wait when ``wait`` is false
timestamp_load TIMESTAMP_LOAD_HI and then TIMESTAMP_LOAD_LO with ``value``
============== ================================================================

A WATCH_RANGE takes a host slot per entry, so a full range needs at least
1.46 ms. The wait after it allows four times the slot rate, and a case that
writes a long range at configuration needs a lead-in to match, or the checker
finds the setup ending after the first record. Every watch event is read
around by two timestamp reads. The model refuses
a ``manual`` or ``trigin`` event in a watch case, more than one core reset, a
region write that may pause a running WATCH_RANGE and a WATCH_RANGE write
that may replace a held one.

A ``flash`` event holds a list of ``steps`` that run one after the other from
its ``at_ns``. The host object may add ``flash_timing`` (``tpp_ns`` and
``tse_ns``, which replace the typical 0.4 ms and 45 ms of the flash model),
``flash_preload``, a list of pages (``address`` and ``seed``) that hold data
before the run, and ``flash_status`` (``sr1``, ``sr2``, ``sr3``), the status
registers that the flash starts with. Without it the flash starts with the
setting that manufacturing programs (0x34, 0x40, 0x00), which protects
0x400000 to 0xFFFFFF.

============= ================================================================
Step          Host lines
============= ================================================================
id, status    ``FLASHID``, ``FLASHSTATUS``
wren          ``FLASHWREN``
program       ``FLASHPROGRAM`` of ``address`` with the page of ``seed``, the
              first ``bytes`` (256) bytes of it
erase         ``FLASHERASE`` of ``address``
read          ``FLASHREAD`` of ``count`` words from ``address``
wait          ``FLASHWAIT`` with ``timeout_ns``; ``min_polls`` makes the case
              fail when the flash was busy for fewer polls
raw           ``BAD RAW`` of ``opcode``, ``argument`` and an optional
              ``payload`` word, for arguments that the interface rejects
cut           ``CUTAT`` of ``bits``, or ``CUTWORDS`` of ``words``, and
              ``hold_ns`` for the next program or erase
reset         ``RESETNOW`` of ``domain`` (``core`` or ``host``)
cut_read      ``FLASHREADCUT`` of ``count`` words from ``address``, cut by a
              lock loss of ``domain`` (``core`` or ``host``) after ``words``
              words, with the testbench's bounds ``cs_ns`` and ``wait_ns``
lastvalue     LASTVALUE of ``count`` entries from ``first``, which must read
              empty, so the case may have no records
registers     READ of 0x050, 0x1D3, 0x1D4 and 0x1D5
configure     the setup that starts every case, with a counter clear, and the
              start timestamp read again
update        the full update: every sector of ``bytes`` (2,266,153) erased in
              order, every page programmed from the second sector on and the
              first sector last, one ``wait``, then read back in reads of
              65,536 words
============= ================================================================

The generator decides from the interface's rules which program, erase and
read commands the probe must refuse and writes those with ``BAD``. Each step
with a response carries the tag ``event<n>.flash<k>``. After a ``cut``, a
``cut_read`` or a core ``reset`` the case must have a ``configure`` step,
because the probe's setup or the flash counters are gone, and the generator
refuses a case without one. The update
image is pseudo-random, page p holding the words of the seed
(case seed x 0x9E3779B1 + p x 0x85EBCA6B + 1) mod 2^32, and its last page is
padded with 0xFF.

In ``expect``, ``model_min`` names port or hart counters (summed over ports or
harts) that the model must reach, and generation fails otherwise, so a case
cannot silently stop testing what it was written for. With ``range_edges``
generation also fails unless the records hit both edges of every filter range
and the addresses next to them outside. ``lost_min``,
``markers_min``, ``timestamp_cross`` and ``full_ring`` (a ring that fills once
in streaming mode, testbench document, section Ring cases) are checked on the
readback.
``release`` (for example ``1.2.0``) is required by a ``version`` event.
``arrival_bound`` is ``inside`` or ``outside``, and generation fails unless the
filtered records, timed at the port edge that completes their DATA packet,
keep to that side of the specification's arrival bound for the probe's ring
mode (Sizes and margins, "Loss-free capture").

Files
-----

``model.generate`` writes these files into the output folder.

================= =============================================================
File              Content
================= =============================================================
port0.txt,        one line per port clock edge, 5 hex digits, bit 16 CTL and
port1.txt         bits 15:0 the halfword. ``STOP <ns>`` holds the clock low
                  that much longer before the next edge. Lines starting with #
                  are comments. The first line goes out at the first rising
                  edge, one period after the start offset. After the last line
                  the source keeps its clock running and sends IDLE (10000).
plusargs.txt      one line: ``+port0_period_ps``, ``+port1_period_ps``,
                  ``+port1_start_ps``, ``+host_period_ps=10000``,
                  ``+osc_period_ps=40000``, ``+timeout_ns`` and ``+seed``,
                  then the flash plusargs: ``+flash_tpp_ns``,
                  ``+flash_tse_ns``, ``+flash_timeout_ns``, ``+flash_sr1``
                  to ``+flash_sr3``, ``+flash_state`` in a case with flash
                  steps and ``+flash_preload`` when pages are preloaded
host.txt          the host script, one command a line, # for comments
flash_preload.txt the preloaded flash pages, address and seed a line
model_records.txt the model's records, one line each (hart, kind, size,
                  address, value, PC, count in hex), for reading only
================= =============================================================

==================================== ==========================================
Host command                         Action
==================================== ==========================================
``AT <ns>``                          wait until that simulation time
``WRITE <addr> <data>``              register write, hex, no readback line
``READ <addr>``                      register read, hex
``COVERAGE``                         read the frozen coverage copy
``LASTVALUE <first> <count>``        read last-value entries, decimal
``RING <first> <count>``             read ring records, decimal
``WAITSTATUS <mask> <value> <ns>``   poll STATUS until (STATUS & mask) equals
                                     value, an error after that many ns
``DRAIN <ns>``                       wait until both sources sent their last line,
                                     then that many ns
``RESET <bits>``                     write the RESET register, then send the
                                     72-NOP resynchronization run
``PINRESET <ns>``                    hold probe_reset_n low, then resynchronize
``RESETFIRST <bits>``                write RESET and go on at the domain's release
``PINRESETFIRST <ns>``               ``PINRESET`` and wait for the host's release
``CUT <bits> <delay> <gap> ...``     reset between a WRITE's command word and
                                     payload (address, data and place follow),
                                     then repeat the WRITE
``TRIGIN``                           pulse trigger_in
``RESYNC``                           send the resynchronization run
``STREAM <ns> <chunk> <records>``    drain the ring while capture runs
``END``                              end of script
==================================== ==========================================

The flash lines and their readback entries are described in the testbench
document, section Bridge and host.

The testbench writes ``readback.txt``. A READ gives ``READ <addr> <data>``. A
readout gives its command line (``COVERAGE``, ``LASTVALUE <first> <count>``,
``RING <first> <count>`` or ``STREAM <first> <count>``) and then its payload,
eight 8-digit hex words a line.
Every response ends with ``TRAILER <hex>``. Errors that the testbench sees
itself are ``TB_ERROR <text>`` lines, and the last line is ``TB_END``.

Checking
--------

``model.check`` regenerates everything from the case, pairs each response with
the command that asked for it and exits with 1 on any mismatch, on a
``TB_ERROR``, on a missing ``TB_END`` or on a line it cannot parse.

* Trailers must show the opcode, executed, no error and no abort. The
  sequence bit is not checked.
* With a ``stream`` event the ``STREAM`` readouts are taken out of the
  pairing and joined in order. Each must start where the one before it ended,
  modulo the ring size, the first at record 0, and the joined records are then
  the ring for every check below. The final RING_WRITE must equal their count
  modulo the ring size, with bit 31 set once the count reaches it, RING_READ
  must equal it too and RING_FILL must be zero. At a ``wait_fill`` event
  RING_FILL must equal the ring size and RING_WRITE the records streamed
  before it, with bit 31 set.
* With ``ring_pointer`` or ``ring_readout`` events, readouts, RING_READ and
  RING_FILL follow the ordering rules of the interface document, as the
  testbench document (section Ring cases) describes. A final readout of a
  ring that has wrapped is taken from RING_WRITE on, and its records are the
  model's last ones.
* Without a ``stream`` event the final RING_READ must hold the last pointer
  written (zero without a ``ring_read`` event), and RING_FILL must be the
  ring's count from that pointer, which stops at 2^21. At each ``ring_read``
  event RING_WRITE must equal the model's count, RING_READ the pointer
  written and RING_FILL the distance between them modulo 2^21. An SDRAM
  reset restarts the ring and its fill at zero and keeps RING_READ, and a core
  reset sets RING_READ to zero and leaves the fill to count on. The reads of
  ``ring_registers`` must show this. After an SDRAM reset with
  ``ring_registers``, RING_WRITE must end at the count of records that arrived
  after the reset, each hart's ring records must be exactly those records, and
  the lost and flushed counters must be zero.
* For every hart the ring's records, read up to RING_WRITE, equal the model's
  filtered records in order and bit for bit. Any interleaving of harts is
  accepted. Timestamps increase strictly along the whole ring, loss markers
  included and watch markers too, manual and external trigger markers
  excepted (see below). No bit outside the record fields is set, and without a trigger no
  record carries a trigger flag or trigger kind.
* Port and hart counters are exact, except the FIFO words written, which depend
  on where the receiver starts and have only a lower bound, and the halfwords
  recovered, which lie between one and two per stop. Merged, filtered, written,
  lost and marker counts are exact, the markers add up to the lost count and
  each marker's total is the running sum. Swaps and region changes are counted
  exactly. Without loss, an SDRAM reset or the pin reset, the capture FIFO's
  high-water mark lies between one and the records and manual or external
  markers written since the counters cleared, and is zero when none was
  written. After a core reset it must also stay at or below the filtered
  records that arrive at the ports within 40 us, plus the trigger markers. A
  record waits for its write burst at most 8 us (the age limit), a row burst
  takes 4.1 us, and the maps' clear after the reset (about 11.4 us) holds
  records back, so 40 us leaves room for a second burst and the lanes. The
  bound is 60 to 240 records in the core reset cases, against the 512 that a
  mark stuck at the FIFO size reads. Refreshes and write bursts must be nonzero once records were
  written, bad commands must be the flash commands the interface rejects, and
  there must be no repeated WRITE.
* A ``version`` event's read must equal VERSION in the register table of the
  interface document, whose row must give one 32-bit value, and that value
  must name the case's ``release`` (major, minor and patch in bits 31:16,
  15:8 and 7:0). A missing or doubled row fails the check.
* The final STATUS must show the maps initialized, the frozen copy ready,
  nothing busy, no port stopped, the expected trigger state and the model's
  synchronized harts.
* With a trigger the ring holds exactly one trigger point. A flagged record
  must meet the condition and, when the condition names one hart, be that
  hart's ``count``-th match in the model. Across harts the matches ahead of it
  in the ring are counted, when the filter passes every match. A fired record
  outside the filter is expected in its hart's list and in the filtered
  count. A trigger marker must carry the source of the first ``manual`` or
  enabled ``trigin`` event. The trigger cycle depends on the host timing, so
  TRIGGER_TIME is held to the two timestamp reads around the event. The
  marker carries exactly TRIGGER_TIME, and the record after it must be later.
  Records before it may be later too, because they can be admitted while the
  marker waits for a free FIFO slot, so the strict order of the ring is
  checked without the marker. TRIGGER_RECORD is the point's ring index, and
  for a flagged record TRIGGER_TIME is its timestamp.
* In triggered mode the ring holds exactly POST_TRIGGER records after the
  trigger point, or every remaining record when fewer follow, and STATUS bit 6
  is set when the count is reached. Each hart's records are then a prefix of
  the model's list, the filtered count has only an upper bound and the maps
  are checked as for an incomplete ring.
* In a case with watch bits, WATCH_CONTROL or an arm event, the watch bit
  of every entry must read as the watch operations leave it in script order,
  a region change or core reset clearing all of them. The model does not
  predict cycles, so each watch operation, arm and WATCH_CONTROL write is
  placed freely between the timestamp reads around it (for an operation
  without a wait, up to the reads around the next wait, and up to the reset
  for one that a core reset abandons). Each entry of a range has its own
  place, in entry order. A write is placed by
  merge position for the stores it watches and by event arrival, 9 cycles
  after the store, for the arms and enables. The checker walks the stores that
  change an entry in merge order and searches for positions, in script order
  and entry order, that give exactly the watch markers and flagged records
  read. A marker must name the first changed watched store after its arm with
  every field, be later than that store and at most 520 cycles after it, and
  lie strictly between its ring neighbours in time. The record condition
  fires in each arm in which no marker came before it, and a watch record that
  finds the trigger fired is discarded. The region writes are placed at every
  set of cuts, in script order, that gives the last-value readout and the
  update count (see below). TRIGGER_TIME and TRIGGER_RECORD name the last
  trigger point when the case configures a trigger, the status follows the
  last arm, and the post-trigger count runs from the last point. The search
  has a step limit that grows with the changing stores and the free writes,
  and a search that reaches it fails the check.
* A ``timestamp_load`` event must leave the timestamp read after it at or
  above its value, and the value must lie at least 2^20 cycles above the
  timestamp read before it. The watch search counts cycles, so a timestamp of
  the new base is taken back to the old one with the load at its earliest
  cycle, after the read before it and after the last record of the old base.
  A distance across the load is therefore its smallest possible value, which
  holds a marker to the 520-cycle bound from below only. A load together with
  a core reset is refused. A record of the condition inside the
  timestamp window of an arm, or a post-trigger stop before a later arm, fails
  the check because the search does not place them.
* When the ring lacks records, the watch setup must be made at configuration
  with no record condition and every watched entry must have one writer hart.
  Each hart's first changing store is found in its own order, bounded in time
  by its ring neighbours. The marker must name one of them, later than its
  lower bound and at most 520 cycles after its upper bound, and no other must
  lie wholly before it.
* When the ring holds every record, the maps are replayed in ring order. A
  coverage swap or region change cut may sit at any record whose timestamp
  lies between the two timestamp reads around the host's write and its wait,
  and the checker searches that range and reports the cut it found. A region
  write without a wait may be held behind an earlier one, so its range ends
  at the read after the next write that waits. With several region writes the
  readout fixes the last cut. The earlier cuts are taken in their own ranges,
  each at or before the next, and the last-value update count must match one
  of the sets. Last-value
  bytes outside the valid mask are not compared, and an empty entry must read
  as four zero words apart from its watch bit.
* When the ring lacks records (loss, a filter, an SDRAM reset), coverage must
  equal the union of all records, and a last-value entry written by one hart
  only must hold that hart's merged value, with the timestamp of its last
  store when that store is in the ring. Entries with several writers are
  checked for mask and hart only.

The flash steps are walked through a 16 MB image that starts as 0xFF with the
preloaded pages. A program ANDs its page into the image and an erase fills
its sector with 0xFF. Every read must give the image's words exactly, bytes in
address order with the lowest in bits 7:0, wrapping at 16 MB. FLASH_ID must
read 0x001840EF. A command the interface refuses must answer executed 0,
error 1 and no payload, and leaves the image as it was. The other commands
answer executed 1, error 0.

The status register is known exactly unless a program or erase may still be
running, which is the case from its response until the next command that
waits for WIP (every flash command but FLASH_STATUS). Then FLASH_STATUS may
read WIP and WEL set or both clear (done, WEL cleared), and otherwise it reads
WEL as the model has it. A wait must end with WIP clear and WEL as the model
has it. Bits 7:2 always read as the case's status register 1 gives them
(0x34 by default), because the writer never writes the status registers.

A FLASH_READ cut by a core reset must answer its full count, the flash's words
up to the cut and then zeros, with executed and aborted set in the trailer and
the number of zeros in its count. The zeros may start at any word after those
that arrived before the lock loss. A read cut by a host reset leaves no entry,
and the ``configure`` step after it clears the counters, because whether the
writer counted the cut read is not specified. A ``lastvalue`` step must read
four zero words an entry.

For a program cut by the pin reset after bit b of the command, the flash keeps
exactly the first (b - 32) / 8 data bytes when b - 32 is a positive multiple
of eight, and nothing otherwise. A sector erase cut before its 32nd bit
erases nothing, and a program cut while its words arrive programs nothing. In both cases WEL stays as it was unless the flash executed
something. A program or erase whose response came back before a core or host
reset completes in full, because the flash goes on with its own operation.

Counters follow the commands since the last clear (the setup, a core reset,
the pin reset). 0x1D4 counts every executed flash command, each poll of a
wait included, 0x1D3 every refused or rejected one, and 0x1D5 and 0x050 the
refusals, which include a misaligned PROGRAM or ERASE inside the update
region, as the interface document states. The final counter reads of every case include
0x050, 0x1D4 and 0x1D5, which must be zero in a case without flash steps.

A domain reset makes part of the outcome depend on timing, so those cases are
checked more loosely. After a trace reset the harts of that port, and after a
core reset all harts, must show the model's records with one gap that ends
where a SYNC let the hart resume, and their counters are not compared. A core
reset restarts the timestamps once and the maps are replayed from the records
after it. A pin reset is a reset of every domain, and because the ring starts
again at record 0 it holds only records after the reset, with no timestamp
restart. A first-cycle trace reset that the model places exactly is checked as
if there were none. After a ``cut`` event the register must hold the WRITE's
data. After an SDRAM reset each hart's ring records must be the last ones
of the model's list. A host reset changes nothing that is checked.

Cases
-----

Each case stays near 100 to 450 us of traffic, so that with the lead-in and
the readout (about 0.6 ms, most of it the 8,192 last-value entries) a
simulation covers under 1 ms.

=========================== ===================================================
Case                        Purpose
=========================== ===================================================
basic                       all harts, mixed patterns, 5 M records/s
bank_conflict               both ports full, every access in one last-value
                            bank, harts 0 and 4 captured
same_word_back_to_back      eight harts storing to three shared words in bursts
encoder_overflow            two harts driven past 256 outstanding operations
drifting_ports              10.000 and 9.990 ns ports and an undetected pause
stop_mid_packet             six stops inside DATA, RUN, SYNC, BASE and JUMP
                            packets and at a boundary
restart_immediate_syncs     four SYNCs right after each restart
region_change_mid_traffic   stores to the old and the new region around the cut
coverage_swap_mid_traffic   swap and readout in mid-traffic
coverage_swap_idle          two swaps after the traffic has ended, so the
                            copy written before the first swap must be
                            cleared before it is used again
overload_loss               both ports full with every record captured, about
                            four times the SDRAM drain, so markers appear
timestamp_near_40bit        timestamp loaded 16,384 cycles below 2^40
worst_mix_full_rate         both ports full with RUNs of 16 and 3-halfword DATA
protocol_errors             framing, bad headers, truncation, orphan,
                            invalid base, sync mismatch, window overflow,
                            OVERFLOW
reset_trace_a, reset_core,  one domain reset in mid-traffic, followed by a
reset_sdram, reset_host,    register read; reset_core loads the timestamp
reset_trace_b, reset_pin    near 2^40 first, so that its restart shows, and
                            pauses the traffic for the 182 us clear, as does
                            reset_pin
reset_trace_first,          each reset in a quiet window, with the first
reset_core_first,           access after it timed to the release
reset_sdram_first,
reset_host_first,
reset_pin_first
filter_ranges               both filter address ranges with 48-bit bounds,
                            records on and next to every edge, and addresses
                            that differ from a bound only above bit 31
race_stop_return            nine port A stops from 450 to 1,500 ns, so that
                            the clock returns at each step of the stop
                            sequence
race_stop_backlog           four port A stops while a 256-position skip
                            holds a backlog in the receiver FIFO, written by
                            ``tools/backlog_case.py``
race_cut_core_*,            a core, host or pin reset before, between or
race_cut_host_*,            after a WRITE's command word and payload
race_cut_pin_*
cex_double_sync             two SYNCs in a row after start-up, no false
                            mismatch
cex_owed_after_run          owed DATA arriving after a new RUN
cex_stop_without_reset      port stop without a target reset, owed DATA
                            dropped
cex_lost_data               a DATA header with CTL low, resolved at the SYNC
cex_lost_run                a RUN header with CTL low, resolved at the SYNC
cex_full_queue              two desynchronizations with 256 positions each
                            while the other port is busy
cex_back_to_back_same_word  two harts on both ports storing one word as
                            densely as the rate limit allows
trigger_record_count        trigger on the 40th store of hart 2 into a 2 KB
                            range, hart 2 filtered out, capture stops 40
                            records later
trigger_manual              manual trigger in mid-traffic, capture stops 100
                            records later
trigger_external_streaming  trigger input pulse in streaming mode, capture
                            goes on
trigger_manual_full_rate    manual trigger in streaming mode while both ports
                            run at full rate and the capture FIFO loses
                            records
stream_host_draining        streaming mode with the host draining the ring
                            in stream readouts while all harts send 6.2 M
                            records/s (199 MB/s) for 1 ms
ring_read_triggered         two RING_READ writes in triggered mode during a
                            quiet window, a fill of 5 and a pointer 64 ahead
                            of RING_WRITE, after which 762 more records are
                            written and the fill stops at 2^21
ring_read_while_capturing   RING_READ writes and ring readouts in triggered
                            mode while hart 0 writes, before the trigger,
                            during the post-trigger count and after the stop
ring_read_across_wrap       the same on a 4,096-record ring that wraps three
                            times before capture stops
stream_fill_small_ring      a 4,096-record ring that fills in streaming mode
                            while the host waits, then drains
ring_read_sdram_reset       one RING_READ write in streaming mode, then an
                            SDRAM reset and 1,582 records into the restarted
                            4,096-record ring
ring_read_core_reset        the same with a core reset, after which the fill
                            counts on from the pointer
flash_erase_busy            sector erase with WIP polled until it clears,
                            the sector read back as 0xFF and the next sector
                            untouched, a page programmed twice (AND)
flash_refused               PROGRAM and ERASE into the golden image, the
                            unused range and the boot header, misaligned
                            addresses, bad reads and arguments, then every
                            preloaded page read back, the last update sector
                            and page written, and the counters
flash_reset_program         pin reset on a byte boundary (100 bytes) and in
                            mid-byte of a page shift and after 33 words of the
                            command, core reset and host reset while the
                            flash programs, each followed by a flash command
                            waiting at the reset's end
flash_reset_erase           pin reset inside the address of two erases, core
                            reset and host reset while the flash erases
flash_beside_traffic        erase, three programs and reads while both ports
                            run at full rate
flash_read_core_reset       FLASH_READ of 256 words cut by a core reset after
                            32, FLASH_WRITE_ENABLE at the release, then status
                            and read back
flash_read_host_reset       two FLASH_READs of 4,096 words cut by a host reset,
                            each followed by a FLASH_READ or LASTVALUE held to
                            the interface's bound, with no trace traffic
version_register            VERSION read in mid-traffic
four_state                  port streams of the four-state run, 24 steps a
                            hart with a SYNC every 12 packets, from 15 us
=========================== ===================================================

``flash_protection_attack`` is not in CI. It aims a program and an erase at
the first and last sector of the golden image and at the boot header, then
reads those pages back, and writes the last page of the update image. With the
probe as it is, the core agent refuses all six and the case passes. The
survival run (run 23) runs it on a copy of the probe without the refusal.
Each of the six follows two FLASH_WRITE_ENABLEs, because such a probe executes
a command that the host counts as refused, keeps another sequence state and
takes the first FLASH_WRITE_ENABLE after it as a repeat.

``four_state`` is not a top-level case. The four-state run replays its port
streams under Icarus and ignores its host script (testbench document, section
Four-state smoke run), and the model's own tests check it like every case.

The flash reset cases start their trace traffic after the last flash step, so
the traffic checks are those of a case without resets. The full-length set
adds full_flash_update, described in the testbench document, section
Full-length runs.

The seven cases named cex come from the counterexamples of the protocol
models. Their hart 0 is driven only by inserted halfwords, while the other
harts run ordinary traffic.

At full rate the merged stream carries about 64 M records/s, or 2 GB/s of
ring records, four times what the SDRAM drains. Full-rate cases therefore
capture two harts only, and the overload case needs no further help to lose
records.
