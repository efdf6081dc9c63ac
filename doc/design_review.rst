Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan produced cases R12 to R15. The plan of the field upgrade (release 1.1)
was reviewed once in the same way, against the requirements and the per-unit
cell table frozen at release 1.0, and produced R16 to R22. The design of the
flash writer produced R23. Release 1.2 was not reviewed as a plan of its own;
R24 to R28 are the faults that its work found, R27 and R28 from the timing of
run 26. R29 to R32 are faults of release 1.2 that release 1.2.1 mends, and R33 is
the timing fault of 1.2.1 that release 1.2.2 mends. Each row
gives the failing case, its severity, the fix taken or the reason for none, and
the test or run that covers it. Cases
are named in the testbench by their case file.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight lanes into 32 banks need an 8:1 mux of 121 bits per last-value
       bank and two-entry buffers per lane and bank, about 34,800 flip-flops.
     - serious
     - Lanes merge into one stream of one record a cycle, broadcast through a
       registered tree to banks that never refuse an operation.
     - bank_conflict, worst_mix_full_rate; full place and route
   * - R2
     - A 256-bit record through a 144-bit FIFO takes two cycles, so two
       filtered records in consecutive cycles lose the second.
     - serious
     - 256-bit capture FIFO on eight block RAMs (288 bits wide), one record
       a cycle.
     - worst_mix_full_rate (no loss expected)
   * - R3
     - With the capture FIFO full, each freed slot took a marker and the ring
       filled with markers only.
     - serious
     - After a drop, keep dropping until there is room for a marker and 128
       records.
     - overload_loss
   * - R4
     - A stopped port reset its write pointer while the reader ran and
       replayed a lap of old words.
     - serious
     - No pointer is reset on a stop. The boundary travels with the data.
     - stop_mid_packet
   * - R5
     - Holding the receiver in reset for 16 edges lost the resume syncs.
     - serious
     - The write side is never held on a restart, so the first halfword after
       the restart is written.
     - restart_immediate_syncs
   * - R6
     - A store to the old region after a clear wrote into the new region.
     - serious
     - Generation bit flipped at a cut, stale entries read as empty, sweep
       before the next change.
     - region_change_mid_traffic
   * - R7
     - With 100 MB/s of host reads, a 200 MB/s stream filled the ring after
       0.67 s.
     - serious
     - Controller and bridge carry 200 MB/s of reads beside 200 MB/s of
       capture.
     - stream_host_draining, full_stream_drain_200 (one wrap of the
       ring, no loss), full_stream_burst_inside
   * - R8
     - A reset of one domain left the other side of a FIFO or handshake
       running.
     - moderate
     - A reset applies to both sides of every crossing it touches, flushed
       records are counted, SDRAM pins rest safe.
     - reset_trace_a, reset_trace_b, reset_core, reset_sdram, reset_host,
       reset_pin, and the first-cycle cases reset_trace_first,
       reset_core_first, reset_sdram_first, reset_host_first,
       reset_pin_first
   * - R9
     - A bridge clock on a plain PCLK pin cannot be deskewed by a PLL.
     - moderate
     - Bridge clock on W25, the dedicated input of a PLL.
     - pin plan; bridge timing budget
   * - R10
     - A 40-bit timestamp wraps after 3.4 hours.
     - moderate
     - Full 48-bit timestamp in a fourth block RAM per bank.
     - timestamp_near_40bit
   * - R11
     - A watch event could not name the writer's position.
     - moderate
     - Fixed pipeline latency on an in-order stream lets the map unit match
       the event to the record merged 9 cycles earlier, kept in a 512-deep
       position RAM addressed by cycle count.
     - watch_partial_store, watch_back_to_back_one_hart,
       watch_back_to_back_two_harts, watch_cross_word,
       watch_timestamp_load; simulation assertion on the position entry's
       timestamp bits
   * - R12
     - The last halfwords before a clock stop sat in the input registers and
       were neither decoded nor counted.
     - serious
     - The core samples the static input and hold registers after the stop
       and delivers them ahead of the boundary.
     - stop_mid_packet; receiver unit bench, stops at four fill levels
   * - R13
     - After a core reset the generation bit returned to zero while block RAM
       kept old entries, so the next region change revived them.
     - serious
     - Byte-valid field in every entry, and an initialization sweep writes
       every entry empty after a core reset before any store.
     - reset_core (maps replayed after the reset); last-value protocol
       model, initialization
   * - R14
     - A clock returning during the stop sequence lost the first syncs,
       because the write pointer was reset after new words arrived.
     - serious
     - No reset of the write side on a stop. If the clock returns while the
       tail is sampled, the tail comes through the FIFO and the boundary is
       placed after it.
     - restart_immediate_syncs, stop_mid_packet (1 us stop),
       race_stop_return (nine stop lengths across the sequence),
       race_stop_backlog (returns during delivery of a backlog); receiver
       unit bench, race sweep of stop lengths across the sampling point
   * - R15
     - A reset between a command word and its payload made the payload
       execute as a command.
     - serious
     - After a host or core reset the parser waits for 72 consecutive NOP
       words, longer than any payload.
     - reset_host, reset_core, race_cut_host_*, race_cut_core_*,
       race_cut_pin_*; host port unit bench, core reset between a command
       word and its payload, 71 and 72 NOPs
   * - R16
     - A 16-entry position store in the filter and trigger unit needs about
       32 LUT RAM cells and a wide marker source about 180 LUT4 and 140
       flip-flops, against that unit's tenth of 119 LUT4, 121 flip-flops and
       no RAM.
     - serious
     - The position store is a 512-deep block RAM in the map unit (four of
       its nine allowed), and the watch record reaches capture on its
       existing access input.
     - 1.1 cell table against the frozen one, per unit and column
       (runs/unit_utilization_1_1.md, tools/check_growth.py)
   * - R17
     - A new opcode and TRIGGER_CONTROL bit 14 grew the register bank and
       the command parser, which must keep their release 1.0 cells.
     - serious
     - Two write-only registers, WATCH_RANGE and WATCH_CONTROL, decoded by
       the map unit from the register bus. The bank ignores both addresses.
     - 1.1 cell table against the frozen one (runs/unit_utilization_1_1.md,
       tools/check_growth.py); watch_partial_store, watch_change_first
       (both registers written, trigger fired through them),
       watch_cleared_bits
   * - R18
     - With a record offered every cycle, the watch marker either waited
       behind hundreds of records with a timestamp below theirs, or took a
       slot and dropped a filtered record inside the loss-free bound.
     - serious
     - The merge leaves one bubble per arm for the watch record, which
       carries the bubble's timestamp and never displaces a record.
     - watch_burst_no_loss; full_watch_worst_mix (full length)
   * - R19
     - An event carrying only the entry index was turned into an address
       with the region in force when it arrived, so a store just ahead of a
       region change was named in the new region.
     - moderate
     - The position RAM keeps the record's own address.
     - watch_store_then_region
   * - R20
     - A WATCH_RANGE written behind a held or sweeping region change set
       its bits in the old generation, and the cut cleared them.
     - serious
     - No watch slot is issued while a region change is pending, at its
       cut or sweeping.
     - watch_range_behind_region
   * - R21
     - The release 1.0 readout zeroes every field of an entry with no valid
       byte, so a watched entry never written read back unwatched.
     - moderate
     - The watch bit is exempt from the zeroing.
     - watch_empty_readout
   * - R22
     - A watch event arrives 9 cycles after its store, so a later record
       condition could fire first, and a pair in one cycle was counted once.
     - moderate
     - The watch record sits in the merged stream, one item a cycle, and the
       first qualifying item fires. TRIGGER_COUNT applies to record
       conditions only.
     - watch_condition_first, watch_change_first
   * - R23
     - After a host reset the host can send a FLASH_PROGRAM while the writer
       still shifts the page of the PROGRAM that the reset cut off, and the
       new payload words overwrote the page buffer under the shift.
     - serious
     - The core agent writes a page word only while the flash writer is
       idle, so the new words wait for the page on the wire.
     - flash writer unit bench, host reset in the middle of a page shift
   * - R24
     - After a core or SDRAM reset the capture FIFO's room reads zero while
       its write side is held or flushed, and the high-water mark took that
       as a fill of 512.
     - moderate
     - The FIFO flags the held and flushed cycles and the mark skips them. A
       core reset sets the mark to 0.
     - reset_core, reset_core_first, watch_core_reset_clears, M16
   * - R25
     - A host reset left a running FLASH_READ to drain, so the next map
       readout or flash command waited up to 93 ms.
     - moderate
     - A host reset clears the read's byte count, so the read ends within two
       bytes, and the readout gate drops the words in flight.
     - flash_read_host_reset
   * - R26
     - With the core reset taken off the data registers, the four-state run
       (30 us, idle ports) could not see a valid bit left without reset, and
       a dropped reset on ``trigger_out`` passed it.
     - moderate
     - The run checks outputs while the core is held in reset, drives both
       ports and capture past the SDRAM start-up, and checks internal control
       signals.
     - four-state run, M17 to M19
   * - R27
     - Synthesis merged the low bits of the register bank's decode address
       into hart 7's counter pick copy, so that copy was placed beside the
       decode across the die, and the replica check did not cover the
       decode address.
     - minor
     - The decode address has a keep attribute, and the replica check holds
       it apart from every pick copy.
     - tools/check_replicas.py in ``make synth``, its merged-copy test
   * - R28
     - The readout FIFOs' room for a burst took the write flag into its
       compare, which closed a loop from the burst credit through the write
       flag, the compare and back across the die (run 26 seed 4).
     - minor
     - The room counts a write in every cycle, so a burst's credit comes one
       word late at most.
     - host_fifo_small and host_fifo unit benches
   * - R29
     - One RING_READ write, then an SDRAM reset alone: the pointer handshake
       kept its request while the reset cleared its acknowledge, so the old
       pointer arrived again against a ring restarted at 0, RING_FILL read
       the ring as full and streaming capture stopped until the host wrote
       RING_READ. A core reset alone did the mirror image.
     - serious
     - Both ring handshakes take the capture FIFO's resets, which follow
       both domain resets, so either reset clears both sides.
     - ring_read_sdram_reset, ring_read_core_reset
   * - R30
     - An SDRAM reset during a write burst: the record on DQ and the one in
       the record buffer had left the capture FIFO and were counted neither
       in the ring nor in 0x1A6 or 0x1A9.
     - moderate
     - The FIFO counts every entry as outstanding until the controller
       signals, at the edge where the SDRAM takes it, that its last word went
       out with DQM low. A flush adds what is outstanding to 0x1A9.
     - capture_flush unit bench
   * - R31
     - The record age restarted at every write burst, so the first record of
       the next row, behind a rest-of-row burst, waited up to 9.7 us.
     - moderate
     - The age follows the oldest record that no burst has taken, restarting
       with a row's first record and kept when the rest of a row leaves.
     - capture_age unit bench
   * - R32
     - The release script judged the committed seed at the bare targets, so
       a core clock of 91 MHz would have signed off against the 3% bar.
     - minor
     - ``tools/pnr_summary.py --margin`` and the release script judge the
       committed seed at the targets plus 3%.
     - tests/tools/test_release_margin.py
   * - R33
     - The placer spread each last-value bank's four block RAMs along the
       RAM rows, up to 106 columns apart, so the bank's read register sat far
       from some of them. A RAM output routed 3.93 ns into its read register
       left the map unit alone at 117.81 MHz of its 120.
     - minor
     - flow/map_sites.py fixes each bank's RAMs to one group of four
       adjacent sites before placement for the map unit alone, and on the
       full device moves a bank into a free group after placement where that
       brings its RAMs nearer its logic.
     - ``make ooc UNIT=map_unit``, map_sites check in ``make synth``,
       tests/tools/test_map_sites.py
