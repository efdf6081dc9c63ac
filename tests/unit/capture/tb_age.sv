`timescale 1ns/1ps
module tb_age;
  import tp_pkg::*;

  localparam int  INIT          = 300;
  localparam real PERIOD        = 8.0;    // SDRAM clock, ns
  localparam int  AGE_LIMIT     = 1000;
  localparam int  LATE_MARGIN   = 16;     // crossing, choice and pad stage
  localparam int  REFRESH_DELAY = 16;     // REFRESH, tRFC and a fresh choice
  localparam int  ROW           = 64;
  localparam int  RING          = 2 ** 21;

  logic core_clk = 0, sdram_clk = 0;
  always #5.5556 core_clk = ~core_clk;    // 90 MHz
  always #4.0    sdram_clk = ~sdram_clk;  // 125 MHz

  logic core_rst_n = 1, sdram_rst_n = 1;
  initial begin
    #1 core_rst_n = 0;
    sdram_rst_n = 0;
  end

  // CAPTURE
  access_t         access;
  logic            access_valid = 0;
  capture_config_t cfg;
  logic            trigger_out, armed, triggered, stopped;
  logic [47:0]     trigger_time;
  logic [255:0]    fifo_record;
  logic            fifo_write;
  logic [9:0]      fifo_room;
  logic            fifo_room_held;
  logic [47:0]     count_filtered, count_written, count_lost;
  logic [31:0]     count_markers, count_high_water;

  capture capture_unit (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .access (access), .access_valid (access_valid), .watch_valid (1'b0), .capture_config (cfg),
    .arm (1'b0), .manual_trigger (1'b0), .external_trigger (1'b0),
    .trigger_out (trigger_out), .armed (armed), .triggered (triggered), .stopped (stopped),
    .trigger_time (trigger_time),
    .fifo_record (fifo_record), .fifo_write (fifo_write), .fifo_room (fifo_room),
    .fifo_room_held (fifo_room_held), .counter_clear (1'b0),
    .count_filtered (count_filtered), .count_written (count_written), .count_lost (count_lost),
    .count_markers (count_markers), .count_high_water (count_high_water)
  );

  // SDRAM CONTROLLER AND MODEL
  logic [20:0] ring_write_pointer, trigger_record_index;
  logic        ring_wrapped;
  logic [21:0] ring_fill;
  logic [31:0] ring_read_data;
  logic        ring_read_valid;
  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;
  logic        dq_oe, dq_driven;
  logic [31:0] count_flushed, count_refreshes, count_write_bursts, count_read_bursts;

  sdram_ctrl #(.INIT_CYCLES(INIT)) controller (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
    .capture_record (fifo_record), .capture_write (fifo_write), .capture_room (fifo_room),
    .capture_room_held (fifo_room_held), .streaming (cfg.streaming),
    .ring_read_pointer (21'd0), .ring_read_pointer_write (1'b0),
    .ring_write_pointer (ring_write_pointer), .ring_wrapped (ring_wrapped), .ring_fill (ring_fill),
    .trigger_record_index (trigger_record_index),
    .ring_read_request (1'b0), .ring_read_first (21'd0), .ring_read_count (22'd0),
    .ring_read_data (ring_read_data), .ring_read_valid (ring_read_valid), .ring_read_ready (1'b1),
    .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n), .sdram_we_n (we_n),
    .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm),
    .sdram_dq_out (dq_out), .sdram_dq_oe (dq_oe), .sdram_dq_in (dq_in),
    .counter_clear (1'b0),
    .count_flushed (count_flushed), .count_refreshes (count_refreshes),
    .count_write_bursts (count_write_bursts), .count_read_bursts (count_read_bursts)
  );

  sdram_model #(.INIT_CYCLES(INIT)) memory (
    .clk (sdram_clk), .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
    .ba (ba), .a (a), .dqm (dqm), .dq_from_ctrl (dq_out), .dq_oe_ctrl (dq_oe),
    .dq_to_ctrl (dq_in), .dq_driven (dq_driven), .checks_enable (sdram_rst_n)
  );

  int errors = 0;
  task automatic check(input bit ok, input string text);
    if (!ok) begin
      errors++;
      if (errors <= 30) $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // ACCEPTED RECORDS
  // A record's time is the core edge that writes it into the capture FIFO (fifo_write high).
  realtime      accepted_at [$];
  logic [255:0] accepted [$];

  always @(posedge core_clk)
    if (core_rst_n && fifo_write) begin
      accepted_at.push_back($realtime);
      accepted.push_back(fifo_record);
    end

  // WRITE BURSTS ON THE PINS
  // Commands are taken at the SDRAM clock edge that samples them, as the model does.
  typedef struct {
    realtime active;
    realtime precharge;
    int      first;
    int      records;
    real     wait_cycles;                // oldest record, FIFO write to ACTIVE
  } burst_t;

  burst_t      bursts [$];
  realtime     active_at;
  int          burst_first, burst_records;
  realtime     refresh_at [$];
  int          actives = 0;
  int          written = 0;
  bit          burst_open = 0;
  longint      cycle = 0, write_cycle = 0;
  logic [12:0] active_row;
  logic [1:0]  active_bank;
  realtime     last_precharge = 0;

  int  late_checks = 0, early_checks = 0, refresh_allowances = 0, queued_bursts = 0;
  real longest_wait = 0, shortest_aged_wait = 1e9, least_spare = 1e9;

  function automatic int refreshes_between(input realtime from, input realtime to);
    int count = 0;
    foreach (refresh_at[k]) if (refresh_at[k] >= from && refresh_at[k] <= to) count++;
    return count;
  endfunction

  // Every burst must start within LATE_MARGIN cycles of the later of two times: the age limit
  // of its oldest record, and the precharge of the burst before, which may have held the bus.
  // A refresh close before the ACTIVE adds REFRESH_DELAY cycles each. A burst shorter than the
  // rest of its row can only have been sent by age, so it must not start before the age limit.
  task automatic finish_burst(input realtime precharge_at);
    burst_t  burst;
    realtime oldest, base, bound;
    int      row_left, refreshes;

    burst.active    = active_at;
    burst.precharge = precharge_at;
    burst.first     = burst_first;
    burst.records   = burst_records;

    row_left = ROW - burst.first % ROW;
    check(burst.first >= 0 && burst.records > 0,
          $sformatf("burst without write data (first %0d, %0d records)", burst.first, burst.records));
    check(burst.first == written % RING,
          $sformatf("burst starts at ring index %0d, expected %0d", burst.first, written % RING));
    check(burst.records <= row_left, $sformatf("burst of %0d records at ring index %0d crosses its row",
                                               burst.records, burst.first));
    if (burst.records <= 0 || written + burst.records > accepted_at.size()) begin
      check(0, $sformatf("burst of %0d records with %0d accepted and %0d written",
                         burst.records, accepted_at.size(), written));
      return;
    end
    check(accepted_at[written + burst.records - 1] < burst.active,
          $sformatf("burst at ring index %0d writes a record accepted after its ACTIVE", burst.first));

    oldest = accepted_at[written];
    burst.wait_cycles = (burst.active - oldest) / PERIOD;
    if (burst.wait_cycles > longest_wait) longest_wait = burst.wait_cycles;

    // LATE BOUND
    base = oldest + AGE_LIMIT * PERIOD;
    if (last_precharge > base) begin
      base = last_precharge;
      queued_bursts++;
    end
    refreshes = refreshes_between(base - REFRESH_DELAY * PERIOD, burst.active);
    if (refreshes > 0) refresh_allowances++;
    bound = base + (LATE_MARGIN + REFRESH_DELAY * refreshes) * PERIOD;
    late_checks++;
    if ((bound - burst.active) / PERIOD < least_spare) least_spare = (bound - burst.active) / PERIOD;
    check(burst.active <= bound,
          $sformatf("late burst at ring index %0d, %0d records: oldest record waited %0.1f cycles, %0.1f allowed",
                    burst.first, burst.records, burst.wait_cycles, (bound - oldest) / PERIOD));

    // EARLY BOUND
    if (burst.records < row_left) begin
      early_checks++;
      if (burst.wait_cycles < shortest_aged_wait) shortest_aged_wait = burst.wait_cycles;
      check(burst.active >= oldest + AGE_LIMIT * PERIOD,
            $sformatf("early burst at ring index %0d, %0d of %0d records to the row end: oldest record waited %0.1f cycles",
                      burst.first, burst.records, row_left, burst.wait_cycles));
    end

    written += burst.records;
    last_precharge = burst.precharge;
    bursts.push_back(burst);
    while (refresh_at.size() > 0 && refresh_at[0] < burst.active - 3000 * PERIOD) void'(refresh_at.pop_front());
  endtask

  always @(posedge sdram_clk) begin
    cycle++;
    if (sdram_rst_n && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: begin
          check(!burst_open, "ACTIVE while a burst is open");
          active_at     = $realtime;
          burst_first   = -1;
          burst_records = 0;
          active_row  = a;
          active_bank = ba;
          burst_open  = 1;
          actives++;
        end
        3'b100: begin
          burst_first = int'({active_row, active_bank, a[8:3]});
          write_cycle = cycle;
          check(a[2:0] == 0, "WRITE not at a record boundary");
        end
        3'b110: begin
          burst_records = int'(cycle - write_cycle) / 8;
          check((cycle - write_cycle) % 8 == 0, $sformatf("write burst of %0d words", cycle - write_cycle));
        end
        3'b010: if (burst_open) begin
          burst_open = 0;
          finish_burst($realtime);
        end
        3'b001: refresh_at.push_back($realtime);
        3'b101: check(0, "READ command, but the bench never reads");
        default: ;
      endcase
    end
  end

  // STIMULUS
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  longint unsigned core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  int serial = 0;

  task automatic send(input int count, input int spacing);
    for (int k = 0; k < count; k++) begin
      @(negedge core_clk);
      access.record.hart    = 3'(serial);
      access.record.store   = 1'(serial);
      access.record.size    = 2'd3;
      access.record.address = 48'(serial);
      access.record.value   = {next_random(), next_random()};
      access.record.pc      = 48'(next_random());
      access.record.icount  = 32'(serial);
      access.timestamp      = 48'(core_cycle);
      access_valid = 1;
      serial++;
      repeat (spacing - 1) begin
        @(negedge core_clk);
        access_valid = 0;
      end
    end
    if (spacing == 1) begin
      @(negedge core_clk);
      access_valid = 0;
    end
  endtask

  task automatic wait_written(input string name);
    int cycles = 0;
    repeat (6) @(negedge core_clk);
    while ((written < accepted.size() || burst_open) && cycles < 20000) begin
      @(posedge sdram_clk);
      cycles++;
    end
    check(written == accepted.size(), $sformatf("%s: %0d of %0d records written after %0d cycles",
                                                name, written, accepted.size(), cycles));
  endtask

  function automatic logic [255:0] ring_record(input int index);
    logic [255:0] record;
    for (int w = 0; w < 8; w++) begin
      logic [23:0] address;
      address = 24'(index * 8 + w);
      record[32 * w +: 32] = memory.memory.exists(address) ? memory.memory[address] : 32'hDEAD_DEAD;
    end
    return record;
  endfunction

  task automatic check_ring();
    int bad = 0;
    foreach (accepted[k]) if (ring_record(k) != accepted[k]) bad++;
    check(bad == 0, $sformatf("%0d of %0d ring records differ", bad, accepted.size()));
  endtask

  // ROW CASE
  // The five records sent during the aged burst complete the row and open the next one. The
  // rest of the row goes out at once, and the next row's record must still leave by its own age.
  string offset_names [3] = '{"early", "middle", "late"};
  real   next_row_shortest = 1e9, next_row_longest = 0;

  task automatic row_case(input int position, input int offset_kind);
    int     aged_records, first_burst, first_record, actives_seen, offset, refreshes;
    burst_t aged, rest, next;

    if (written % ROW != position) begin
      send((position - written % ROW + ROW) % ROW, 1);
      wait_written("ring position");
    end
    check(written % ROW == position, $sformatf("ring at %0d into its row, expected %0d", written % ROW, position));

    first_burst  = bursts.size();
    first_record = accepted.size();
    aged_records = ROW - 4 - position;
    actives_seen = actives;
    send(aged_records, 9);
    wait (actives != actives_seen);

    offset = (offset_kind == 0) ? 2 : (offset_kind == 1) ? 4 * aged_records : 8 * aged_records - 16;
    repeat (offset) @(posedge sdram_clk);
    send(5, 1);
    wait_written("row case");

    if (bursts.size() - first_burst != 3) begin
      check(0, $sformatf("row %0d %s: %0d bursts, expected the aged burst, the rest of the row and the next row's record",
                         position, offset_names[offset_kind], bursts.size() - first_burst));
      for (int k = first_burst; k < bursts.size(); k++)
        $display("  burst at ring index %0d: %0d records, oldest waited %0.1f cycles",
                 bursts[k].first, bursts[k].records, bursts[k].wait_cycles);
      return;
    end
    aged = bursts[first_burst];
    rest = bursts[first_burst + 1];
    next = bursts[first_burst + 2];

    check(aged.first % ROW == position && aged.records == aged_records,
          $sformatf("row %0d: aged burst at %0d into the row with %0d records", position, aged.first % ROW, aged.records));
    check(accepted_at[first_record + aged_records] > aged.active
          && accepted_at[first_record + aged_records + 4] < aged.precharge,
          $sformatf("row %0d %s: the five records did not arrive during the aged burst", position, offset_names[offset_kind]));
    check(rest.first % ROW == ROW - 4 && rest.records == 4,
          $sformatf("row %0d: rest-of-row burst at %0d into the row with %0d records", position, rest.first % ROW, rest.records));
    refreshes = refreshes_between(aged.precharge, rest.active);
    check(rest.active <= aged.precharge + (LATE_MARGIN + REFRESH_DELAY * refreshes) * PERIOD,
          $sformatf("row %0d: rest-of-row burst %0.1f cycles after the aged burst's precharge",
                    position, (rest.active - aged.precharge) / PERIOD));
    check(next.first % ROW == 0 && next.records == 1,
          $sformatf("row %0d: next row's burst at %0d into the row with %0d records", position, next.first % ROW, next.records));

    if (next.wait_cycles < next_row_shortest) next_row_shortest = next.wait_cycles;
    if (next.wait_cycles > next_row_longest)  next_row_longest  = next.wait_cycles;
    $display("row %0d %-6s aged burst of %0d after %0.1f cycles, rest of row %0.1f cycles after it, next row's record after %0.1f cycles",
             position, offset_names[offset_kind], aged.records, aged.wait_cycles,
             (rest.active - aged.precharge) / PERIOD, next.wait_cycles);
  endtask

  // MIXED TRAFFIC
  // Random phases of idle time, sparse, moderate and back-to-back records, records thrown into
  // a running burst, and rows filled to a few records short of their end. A dense phase waits
  // while the FIFO holds 200 records, so nothing is lost.
  task automatic mixed_traffic(input realtime length);
    realtime stop;
    int      backlog, actives_seen;

    stop = $realtime + length;
    while ($realtime < stop) begin
      backlog = accepted.size() - written;
      case (pick(0, 5))
        0: repeat (pick(10, 1100)) @(negedge core_clk);
        1: send(pick(1, 30), pick(20, 450));
        2: if (backlog < 200) send(pick(10, 150), pick(3, 16));
        3: if (backlog < 200) send(pick(2, 130), 1);
        4: begin
          actives_seen = actives;
          if (backlog == 0) send(1, 1);
          for (int c = 0; c < 1200 && actives == actives_seen; c++) @(posedge sdram_clk);
          repeat (pick(0, 300)) @(posedge sdram_clk);
          send(pick(1, 12), 1);
        end
        5: if (backlog < 200) send(ROW - accepted.size() % ROW - pick(0, 6), pick(1, 12));
        default: ;
      endcase
    end
    wait_written("mixed traffic");
  endtask

  // SEQUENCE
  initial begin
    string test;
    int    seed;
    real   mixed_us;

    $timeformat(-6, 3, " us", 0);
    if (!$value$plusargs("test=%s", test)) test = "rows";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mixed_us=%f", mixed_us)) mixed_us = 1000.0;
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;

    cfg = '0;
    cfg.enable = 1;
    cfg.filter0.hart_mask = 8'hFF;
    cfg.filter0.loads = 1;
    cfg.filter0.stores = 1;
    cfg.trigger_count = 1;
    access = '0;

    // RESET AND INITIALIZATION
    #100;
    @(negedge core_clk) core_rst_n = 1;
    @(negedge sdram_clk) sdram_rst_n = 1;
    repeat (INIT + 200) @(negedge sdram_clk);
    check(memory.mode_set, "mode register loaded after initialization");

    if (test == "rows") begin
      // LONE RECORD
      send(1, 1);
      wait_written("lone record");
      $display("lone record written after %0.1f cycles", bursts[$].wait_cycles);

      // ROW CASES
      for (int position = 18; position <= 32; position++)
        for (int offset_kind = 0; offset_kind < 3; offset_kind++)
          row_case(position, offset_kind);
      $display("next row's record: %0.1f to %0.1f cycles from its FIFO write (%0.2f to %0.2f us)",
               next_row_shortest, next_row_longest, next_row_shortest * PERIOD / 1000.0, next_row_longest * PERIOD / 1000.0);
    end else if (test == "mixed") begin
      mixed_traffic(mixed_us * 1000.0);
    end else begin
      check(0, {"unknown test ", test});
    end

    check_ring();
    check(count_lost == 0 && count_flushed == 0, $sformatf("%0d records lost, %0d flushed", count_lost, count_flushed));
    check(late_checks > 0 && early_checks > 0, "no burst checked");
    $display("%s: %0d records in %0d bursts, %0d checked for the early bound, %0d behind the burst before, %0d with a refresh allowed",
             test, accepted.size(), late_checks, early_checks, queued_bursts, refresh_allowances);
    $display("longest wait %0.1f cycles, shortest wait of a burst sent by age %0.1f cycles, %0d refreshes",
             longest_wait, shortest_aged_wait, count_refreshes);
    $display("least time to spare before the late bound %0.1f cycles", least_spare);
    errors += memory.errors;
    $display("tb_age: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("TIMEOUT");
    $display("FAIL");
    $finish;
  end

endmodule
