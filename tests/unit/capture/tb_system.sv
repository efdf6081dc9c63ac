`timescale 1ns/1ps
module tb_system;
  import tp_pkg::*;

  parameter int RING_BITS = 10;
  localparam int RING = 2 ** RING_BITS;
  localparam int INIT = 300;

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
  logic            arm = 0, manual_trigger = 0, external_trigger = 0;
  logic            trigger_out, armed, triggered, stopped;
  logic [47:0]     trigger_time;
  logic [255:0]    fifo_record;
  logic            fifo_write;
  logic [9:0]      fifo_room;
  logic            fifo_room_held;
  logic            counter_clear = 0;
  logic [47:0]     count_filtered, count_written, count_lost;
  logic [31:0]     count_markers, count_high_water;

  capture capture_unit (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .access (access), .access_valid (access_valid), .watch_valid (1'b0), .capture_config (cfg),
    .arm (arm), .manual_trigger (manual_trigger), .external_trigger (external_trigger),
    .trigger_out (trigger_out), .armed (armed), .triggered (triggered), .stopped (stopped),
    .trigger_time (trigger_time),
    .fifo_record (fifo_record), .fifo_write (fifo_write), .fifo_room (fifo_room),
    .fifo_room_held (fifo_room_held), .counter_clear (counter_clear),
    .count_filtered (count_filtered), .count_written (count_written), .count_lost (count_lost),
    .count_markers (count_markers), .count_high_water (count_high_water)
  );

  // SDRAM CONTROLLER
  logic [20:0] ring_read_pointer = 0;
  logic        ring_read_pointer_write = 0;
  logic [20:0] ring_write_pointer, trigger_record_index;
  logic        ring_wrapped;
  logic [21:0] ring_fill;
  logic        ring_read_request = 0;
  logic [20:0] ring_read_first = 0;
  logic [21:0] ring_read_count = 0;
  logic [31:0] ring_read_data;
  logic        ring_read_valid, ring_read_ready;
  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;
  logic        dq_oe, dq_driven;
  logic [31:0] count_flushed, count_refreshes, count_write_bursts, count_read_bursts;

  sdram_ctrl #(.INIT_CYCLES(INIT), .RING_INDEX_BITS(RING_BITS)) controller (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
    .capture_record (fifo_record), .capture_write (fifo_write), .capture_room (fifo_room),
    .capture_room_held (fifo_room_held), .streaming (cfg.streaming), .ring_read_pointer (ring_read_pointer), .ring_read_pointer_write (ring_read_pointer_write),
    .ring_write_pointer (ring_write_pointer), .ring_wrapped (ring_wrapped), .ring_fill (ring_fill),
    .trigger_record_index (trigger_record_index),
    .ring_read_request (ring_read_request), .ring_read_first (ring_read_first), .ring_read_count (ring_read_count),
    .ring_read_data (ring_read_data), .ring_read_valid (ring_read_valid), .ring_read_ready (ring_read_ready),
    .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n), .sdram_we_n (we_n),
    .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm),
    .sdram_dq_out (dq_out), .sdram_dq_oe (dq_oe), .sdram_dq_in (dq_in),
    .counter_clear (counter_clear),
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
      if (errors < 30) $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // SCOREBOARD: every record the capture unit wrote, in order since the last SDRAM reset
  logic [255:0] expected [$];
  int           expected_base = 0;     // ring index of expected[0]
  always @(posedge core_clk) if (core_rst_n && fifo_write) expected.push_back(fifo_record);

  function automatic logic [255:0] ring_record(input int index);
    logic [255:0] r;
    for (int w = 0; w < 8; w++) begin
      logic [23:0] wa;
      wa = 24'(index * 8 + w);
      r[32*w +: 32] = memory.memory.exists(wa) ? memory.memory[wa] : 32'hDEAD_DEAD;
    end
    return r;
  endfunction

  // FIFO PEAK
  // The real fill from the FIFO's own pointers, which the high-water mark may exceed only by
  // the reads that its room figure has not seen yet.
  int fifo_peak = 0;
  always @(posedge core_clk) begin
    automatic int fill = int'(10'(controller.capture_fifo.write_pointer - controller.capture_fifo.read_pointer));
    if (fill > fifo_peak) fifo_peak = fill;
  end

  task automatic check_high_water(input string name);
    $display("%s: high water %0d, FIFO peak %0d", name, count_high_water, fifo_peak);
    check(int'(count_high_water) >= fifo_peak && int'(count_high_water) <= fifo_peak + 3,
          $sformatf("%s: high water %0d against a FIFO peak of %0d", name, count_high_water, fifo_peak));
  endtask

  // STIMULUS
  longint unsigned now = 0;
  always @(posedge core_clk) now <= now + 1;
  int rate_percent = 0;
  bit stimulus_on = 0;

  function automatic access_t random_access(input longint unsigned ts);
    access_t x;
    x.record.hart = 3'($urandom);
    x.record.store = 1'($urandom);
    x.record.size = 2'($urandom);
    x.record.address = {16'h0, $urandom};
    x.record.value = {$urandom, $urandom};
    x.record.pc = {16'h2, $urandom};
    x.record.icount = $urandom;
    x.timestamp = 48'(ts);
    return x;
  endfunction

  always @(negedge core_clk) begin
    if (stimulus_on && $urandom_range(99) < rate_percent) begin
      access <= random_access(now);
      access_valid <= 1;
    end else begin
      access_valid <= 0;
    end
  end

  // HOST READER in the SDRAM domain
  int ready_percent = 100;
  always @(negedge sdram_clk) ring_read_ready <= $urandom_range(99) < ready_percent;

  logic [31:0] read_words [$];
  always @(posedge sdram_clk) if (ring_read_valid && ring_read_ready) read_words.push_back(ring_read_data);

  task automatic host_read(input int first, input int count, output logic [255:0] records [$]);
    int timeout;
    read_words.delete();
    @(negedge sdram_clk);
    ring_read_first = 21'(first);
    ring_read_count = 22'(count);
    ring_read_request = 1;
    @(negedge sdram_clk);
    ring_read_request = 0;
    timeout = 0;
    while (read_words.size() < count * 8 && timeout < count * 200 + 5000) begin
      @(negedge sdram_clk);
      timeout++;
    end
    check(read_words.size() == count * 8, $sformatf("host read of %0d records returned %0d words", count, read_words.size()));
    repeat (20) @(negedge sdram_clk);
    check(read_words.size() == count * 8, "extra read words");
    records.delete();
    for (int r = 0; r < count && r * 8 + 7 < read_words.size(); r++) begin
      logic [255:0] x;
      for (int w = 0; w < 8; w++) x[32*w +: 32] = read_words[r * 8 + w];
      records.push_back(x);
    end
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic pulse(ref logic s);
    @(negedge core_clk);
    s = 1;
    @(negedge core_clk);
    s = 0;
  endtask

  task automatic set_pointer(input int p);
    @(negedge core_clk);
    ring_read_pointer = 21'(p);
    ring_read_pointer_write = 1;
    @(negedge core_clk);
    ring_read_pointer_write = 0;
  endtask

  task automatic wait_drained();
    int t;
    t = 0;
    // FIFO empty and every record committed
    while ((fifo_room != 512 || int'(ring_write_pointer) != (expected_base + expected.size()) % RING) && t < 200000) begin
      core_cycles(1);
      t++;
    end
    core_cycles(20);
  endtask

  // ring contents against the scoreboard, for the last n records written
  task automatic check_ring(input string name, input int n);
    int total, first, bad;
    total = expected.size();
    first = (total > n) ? total - n : 0;
    bad = 0;
    for (int k = first; k < total; k++) begin
      if (ring_record((expected_base + k) % RING) != expected[k]) begin
        if (bad < 2) $display("  %s: ring index %0d differs: %h expected %h", name, (expected_base + k) % RING, ring_record((expected_base + k) % RING), expected[k]);
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: %0d of %0d ring records differ", name, bad, total - first));
  endtask

  function automatic capture_config_t base_config();
    capture_config_t c;
    c = '0;
    c.enable = 1;
    c.filter0.hart_mask = 8'hFF;
    c.filter0.loads = 1;
    c.filter0.stores = 1;
    c.trigger_count = 1;
    return c;
  endfunction

  // RESET PIN CHECK
  always @(posedge sdram_clk) begin
    if (!sdram_rst_n) begin
      check(cs_n == 1 && dqm == 4'hF && dq_oe == 0, "SDRAM pins not safe in reset");
    end
  end

  int full_start_pointer, full_start_size;

  initial begin
    logic [255:0] got [$];
    cfg = base_config();
    access = '0;

    // RESET AND INITIALIZATION
    #100;
    @(negedge core_clk) core_rst_n = 1;
    @(negedge sdram_clk) sdram_rst_n = 1;
    core_cycles(INIT + 200);
    check(memory.mode_set, "mode register loaded after initialization");

    // TRIGGERED MODE, LIGHT LOAD, SHORT BURSTS BY AGE
    cfg = base_config();
    rate_percent = 1;
    stimulus_on = 1;
    core_cycles(3000);
    stimulus_on = 0;
    wait_drained();
    $display("light load: %0d records, write pointer %0d, write bursts %0d", expected.size(), ring_write_pointer, count_write_bursts);
    check(int'(ring_write_pointer) == expected.size(), "write pointer after light load");
    check_ring("light load", expected.size());

    // HOST READ OF WHAT WAS WRITTEN
    host_read(0, expected.size(), got);
    for (int k = 0; k < got.size(); k++) check(got[k] == expected[k], $sformatf("host read record %0d differs", k));
    $display("host read: %0d records, read bursts %0d", got.size(), count_read_bursts);

    // TRIGGERED MODE, WRAPPING, MANUAL TRIGGER AND POST COUNT
    cfg.post_trigger = 300;
    pulse(arm);
    rate_percent = 25;
    ready_percent = 60;
    stimulus_on = 1;
    core_cycles(8000);
    pulse(manual_trigger);
    core_cycles(3000);
    stimulus_on = 0;
    wait_drained();
    check(stopped, "stopped after the post-trigger count");
    check(ring_wrapped, "ring wrapped");
    begin
      int marker_at;
      marker_at = -1;
      foreach (expected[k]) if (expected[k][55:54] == RK_TRIGGER) marker_at = k;
      check(marker_at >= 0, "trigger marker in the capture output");
      check(expected.size() - 1 - marker_at == 300, $sformatf("%0d records after the marker", expected.size() - 1 - marker_at));
      check(int'(trigger_record_index) == (expected_base + marker_at) % RING,
            $sformatf("trigger record index %0d, expected %0d", trigger_record_index, (expected_base + marker_at) % RING));
      check(int'(ring_fill) == RING, $sformatf("triggered fill %0d after wrapping", ring_fill));
      check_ring("wrapped ring", RING);
      // host reads the whole ring, oldest first
      host_read(int'(ring_write_pointer), RING, got);
      for (int k = 0; k < got.size(); k++)
        check(got[k] == expected[expected.size() - RING + k], $sformatf("wrapped host read record %0d differs", k));
      $display("triggered: %0d records, marker at ring index %0d, lost %0d, high water %0d",
               expected.size(), trigger_record_index, count_lost, count_high_water);
    end

    // HOST READ RATE: a word a cycle while ready stays high
    begin
      longint start_time, words;
      real rate;
      ready_percent = 100;
      start_time = $time;
      host_read(0, 512, got);
      // host_read waits 20 cycles after the last word
      rate = real'(512 * 8) / ((real'($time - start_time) / 8.0) - 21.0);
      $display("host read rate: %0.3f words a cycle", rate);
      check(rate > 0.9, $sformatf("host read rate %0.3f words a cycle", rate));
    end

    // OVERLOAD: EXACT LOSS ACCOUNTING
    pulse(arm);
    cfg.post_trigger = 0;
    cfg.enable = 1;
    pulse(counter_clear);
    ready_percent = 100;
    rate_percent = 100;
    stimulus_on = 1;
    core_cycles(20000);
    stimulus_on = 0;
    wait_drained();
    begin
      longint marker_sum;
      int base_size;
      marker_sum = 0;
      foreach (expected[k]) if (expected[k][55:54] == RK_LOSS) marker_sum += longint'(expected[k][191:128]);
      check(count_filtered == count_written + count_lost, $sformatf("overload: filtered %0d, written %0d, lost %0d", count_filtered, count_written, count_lost));
      check(count_lost > 0, "overload produced no loss");
      $display("overload: filtered %0d written %0d lost %0d markers %0d (marker counts in whole run %0d) high water %0d",
               count_filtered, count_written, count_lost, count_markers, marker_sum, count_high_water);
      check_ring("overload", RING);
    end

    // STREAMING MODE WITH THE HOST DRAINING
    cfg = base_config();
    cfg.streaming = 1;
    core_cycles(50);
    // consume everything currently in the ring
    set_pointer(int'(ring_write_pointer));
    core_cycles(50);
    check(ring_fill == 0, $sformatf("fill %0d after consuming all", ring_fill));
    pulse(counter_clear);
    begin
      int consumed, start_size, delivered;
      consumed = int'(ring_write_pointer);
      start_size = expected.size();
      delivered = 0;
      rate_percent = 7;
      ready_percent = 80;
      stimulus_on = 1;
      for (int round = 0; round < 60; round++) begin
        int fill_now;
        core_cycles(300);
        fill_now = int'(ring_fill);
        if (fill_now > 0) begin
          int n;
          n = (fill_now > 200) ? 200 : fill_now;
          host_read(consumed, n, got);
          for (int k = 0; k < got.size(); k++)
            check(got[k] == expected[start_size + delivered + k], $sformatf("streaming read record %0d differs", delivered + k));
          delivered += n;
          consumed = (consumed + n) % RING;
          set_pointer(consumed);
        end
      end
      stimulus_on = 0;
      $display("streaming: delivered %0d records, lost %0d, fill %0d", delivered, count_lost, ring_fill);
      check(count_lost == 0, "streaming with the host draining lost records");
    end

    // STREAMING MODE, HOST STOPS: RING FULL, CAPTURE DROPS AND COUNTS
    wait_drained();
    pulse(counter_clear);
    full_start_pointer = int'(ring_write_pointer);
    set_pointer(full_start_pointer);
    full_start_size = expected.size();
    rate_percent = 30;
    stimulus_on = 1;
    core_cycles(30000);
    stimulus_on = 0;
    core_cycles(3000);
    check(int'(ring_fill) == RING, $sformatf("streaming ring full: fill %0d", ring_fill));
    check(count_lost > 0, "full streaming ring dropped nothing");
    check(count_filtered == count_written + count_lost, "streaming full: accounting");
    $display("streaming full: fill %0d written %0d lost %0d markers %0d", ring_fill, count_written, count_lost, count_markers);
    // the ring holds the oldest unconsumed records, none overwritten
    begin
      int first_index;
      first_index = full_start_pointer;
      host_read(first_index, RING, got);
      for (int k = 0; k < got.size(); k++)
        check(got[k] == expected[full_start_size + k], $sformatf("full streaming ring record %0d differs", k));
    end
    // host consumes half, the backlog drains into the ring
    set_pointer((int'(ring_write_pointer) + RING / 2 + 16) % RING);
    core_cycles(6000);
    $display("after consuming half: fill %0d room %0d", ring_fill, fifo_room);
    check(fifo_room == 512, "FIFO drained after the host consumed half");

    // SDRAM RESET IN MID-TRAFFIC
    cfg = base_config();
    cfg.streaming = 0;
    pulse(counter_clear);
    rate_percent = 60;
    stimulus_on = 1;
    core_cycles(3000);
    begin
      int fill_at_reset, flushed_before;
      @(negedge sdram_clk);
      fill_at_reset = 512 - int'(fifo_room);
      sdram_rst_n = 0;
      repeat (30) @(negedge sdram_clk);
      sdram_rst_n = 1;
      expected.delete();
      expected_base = 0;
      // a host read in the first cycle after the reset ends completes after initialization
      host_read(0, 4, got);
      $display("sdram reset: capture saw %0d records in the FIFO, flushed %0d", fill_at_reset, count_flushed);
      check(count_flushed >= 32'(fill_at_reset - 3) && count_flushed <= 32'(fill_at_reset + 6),
            $sformatf("flushed %0d against a fill of %0d", count_flushed, fill_at_reset));
      // the ring restarts at index 0 with the first record written after the flush
      core_cycles(INIT + 100);
      core_cycles(2000);
      stimulus_on = 0;
      wait_drained();
      check_ring("after SDRAM reset", RING);
      $display("after SDRAM reset: %0d records, write pointer %0d", expected.size(), ring_write_pointer);
      check(count_filtered == count_written + count_lost, "accounting across the SDRAM reset");
    end

    // CORE RESET IN MID-TRAFFIC: the ring continues after the committed records
    begin
      int pointer_before;
      rate_percent = 60;
      stimulus_on = 1;
      core_cycles(1000);
      @(negedge core_clk);
      core_rst_n = 0;
      core_cycles(20);
      // the burst cut by the flush is not committed, so the pointer is final once the
      // SDRAM side has seen the flush; records arrive from the first cycle after release
      pointer_before = int'(controller.write_index);
      expected.delete();
      expected_base = pointer_before;
      // every cycle offers a record right after the release, so that some meet the held FIFO
      rate_percent = 100;
      core_rst_n = 1;
      core_cycles(40);
      rate_percent = 20;
      core_cycles(2960);
      check(count_lost > 0, "records offered while the FIFO was held after the core reset");
      stimulus_on = 0;
      wait_drained();
      check_ring("after core reset", expected.size());
      $display("after core reset: pointer %0d -> %0d, %0d records", pointer_before, ring_write_pointer, expected.size());
    end

    // HIGH-WATER MARK AFTER A CORE RESET
    // The mark starts at zero and follows the real fill, not the empty room of the held FIFO.
    begin
      int pointer_before;
      @(negedge core_clk);
      core_rst_n = 0;
      core_cycles(20);
      pointer_before = int'(controller.write_index);
      expected.delete();
      expected_base = pointer_before;
      core_rst_n = 1;
      fifo_peak = 0;
      core_cycles(100);
      check_high_water("idle after core reset");
      check(count_high_water == 0, "high water not zero after a core reset");
      rate_percent = 5;
      stimulus_on = 1;
      core_cycles(3000);
      stimulus_on = 0;
      wait_drained();
      check_high_water("light load after core reset");
      check(fifo_peak > 0 && fifo_peak < 512, $sformatf("FIFO peak %0d after core reset", fifo_peak));
    end

    // HIGH-WATER MARK ACROSS AN SDRAM RESET
    // The flush shows the FIFO without room, which must not count as full.
    pulse(counter_clear);
    fifo_peak = 0;
    rate_percent = 5;
    stimulus_on = 1;
    core_cycles(1000);
    @(negedge sdram_clk);
    sdram_rst_n = 0;
    repeat (30) @(negedge sdram_clk);
    sdram_rst_n = 1;
    expected.delete();
    expected_base = 0;
    core_cycles(INIT + 2000);
    stimulus_on = 0;
    wait_drained();
    check_high_water("light load across SDRAM reset");
    check(fifo_peak < 512, $sformatf("FIFO peak %0d across SDRAM reset", fifo_peak));

    $display("refreshes %0d, write bursts %0d, read bursts %0d, model errors %0d", count_refreshes, count_write_bursts, count_read_bursts, memory.errors);
    errors += memory.errors;
    $display("tb_system: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("TIMEOUT");
    $display("FAIL");
    $finish;
  end

endmodule
