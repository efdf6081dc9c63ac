`timescale 1ns/1ps
module tb_read_buffer #(
  parameter int ADDRESS_BITS = 10
);

  localparam int ROOM          = 2 ** ADDRESS_BITS;
  localparam int BURST         = 8;
  localparam int LATENCY_LIMIT = 3;       // edges from the write edge to read_valid, as measured
  localparam int WINDOW        = 4096;    // cycles of the full-rate window
  localparam int SETTLE        = 8;       // cycles after the first word before the window opens
  localparam int CYCLE_LIMIT   = 4000000;

  // RUN SETTINGS
  int    seed          = 1;
  int    words         = 100000;
  int    resets        = 3;
  int    ready_percent = 100;
  logic  ready_random  = 0;
  logic  stalls        = 0;
  logic  expect_full   = 0;
  string writes        = "burst";

  initial begin
    string ready_text;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("writes=%s", writes));
    if ($value$plusargs("ready=%s", ready_text)) begin
      if (ready_text == "random") ready_random = 1;
      else                        ready_percent = ready_text.atoi();
    end
    stalls      = $test$plusargs("stalls");
    expect_full = $test$plusargs("expect_full");
    void'($urandom(seed));
  end

  // CLOCK
  // The bench drives on the falling edge and checks on the rising edge, so no process reads a
  // value that another one changes at the same time.
  logic clk = 0;
  always #5 clk = !clk;

  // DUT
  logic        rst_n = 0;
  logic [31:0] write_data = 0;
  logic        write = 0;
  logic [31:0] read_data;
  logic        read_valid;
  logic        read_ready = 0;

  sdram_read_buffer #(.ADDRESS_BITS(ADDRESS_BITS)) dut (.*);

  int errors = 0;
  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, message);
  endtask

  // Phase and end checks print even after the first 20 failures.
  task automatic fail_always(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // SCOREBOARD
  typedef struct {
    logic [31:0] data;
    longint      edge_number;
  } entry_t;

  entry_t      expected [$];
  longint      cycle = 0;
  longint      written = 0, delivered = 0, flushed = 0, sequence_out = 0;
  int          peak = 0, full_cycles = 0, reset_count = 0, hold_checks = 0;
  logic        hold_pending = 0;
  logic [31:0] hold_data;
  logic        timing = 0;
  longint      timing_edge;
  int          latency_samples = 0, latency_min = 1 << 30, latency_max = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (read_valid) fail("read_valid high during reset");
      flushed      += expected.size();
      expected.delete();
      hold_pending = 0;
      timing       = 0;
    end else begin
      // valid/ready hold
      if (hold_pending) begin
        hold_checks++;
        if (!read_valid)
          fail($sformatf("read_valid fell while stalled, word %0d", sequence_out));
        else if (read_data != hold_data)
          fail($sformatf("read_data changed while stalled, word %0d: %08x to %08x",
                         sequence_out, hold_data, read_data));
      end
      hold_pending = read_valid && !read_ready;
      hold_data    = read_data;

      // latency from a write into an empty buffer
      if (timing && read_valid) begin
        int latency;
        latency = int'(cycle - 1 - timing_edge);
        timing  = 0;
        latency_samples++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("word %0d valid %0d edges after its write, limit %0d",
                         sequence_out, latency, LATENCY_LIMIT));
      end

      // The oldest word has nothing ahead of it, so it must be valid within the bound of an
      // empty buffer whatever follows it.
      if (!read_valid && expected.size() > 0 && cycle - 1 - expected[0].edge_number >= LATENCY_LIMIT)
        fail($sformatf("word %0d at the head not valid %0d edges after its write",
                       sequence_out, cycle - 1 - expected[0].edge_number));

      // words out
      if (read_valid && expected.size() == 0) begin
        fail($sformatf("read_valid high with no word outstanding (read_data %08x)", read_data));
      end else if (read_valid && read_ready) begin
        entry_t word;
        word = expected.pop_front();
        if (read_data != word.data)
          fail($sformatf("word %0d read %08x, expected %08x", sequence_out, read_data, word.data));
        sequence_out++;
        delivered++;
      end

      // words in
      if (write) begin
        if (expected.size() >= ROOM) fail("bench wrote beyond the room");
        if (expected.size() == 0 && !timing) begin
          timing      = 1;
          timing_edge = cycle;
        end
        expected.push_back('{write_data, cycle});
        written++;
      end
      if (expected.size() > peak) peak = expected.size();
      if (expected.size() == ROOM) full_cycles++;
    end
    if (cycle > CYCLE_LIMIT) begin
      fail_always($sformatf("no end after %0d cycles", CYCLE_LIMIT));
      report();
    end
  end

  // READY PATTERN
  int  stall_left = 0, segment_left = 0;
  bit  force_ready = 0, stalls_on = 0;

  function automatic void drive_ready();
    if (ready_random && segment_left == 0) begin
      ready_percent = $urandom_range(10, 90);
      segment_left  = $urandom_range(200, 2000);
    end
    if (segment_left > 0) segment_left--;

    if (force_ready) begin
      read_ready = 1;
    end else if (stall_left > 0) begin
      stall_left--;
      read_ready = 0;
    end else if (stalls_on && $urandom_range(0, 1499) == 0) begin
      stall_left = $urandom_range(1, 3 * ROOM);
      read_ready = 0;
    end else begin
      read_ready = $urandom_range(0, 99) < ready_percent;
    end
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    drive_ready();
  endtask

  task automatic put(logic enable);
    write      = enable;
    write_data = enable ? $urandom() : 32'h0;
  endtask

  function automatic int outstanding();
    return expected.size();
  endfunction

  // WRITE PATTERNS
  string pattern;
  int    burst_left = 0, pattern_left = 0;
  logic  written_last = 0;

  task automatic drive_write();
    if (writes == "mixed" && pattern_left == 0 && burst_left == 0) begin
      case ($urandom_range(0, 2))
        0: pattern = "burst";
        1: pattern = "single";
        default: pattern = "fill";
      endcase
      pattern_left = $urandom_range(500, 5000);
    end else if (writes != "mixed") begin
      pattern = writes;
    end
    if (pattern_left > 0) pattern_left--;

    // A burst starts only with room for all of it, as the controller reserves room per burst.
    if (burst_left > 0) begin
      burst_left--;
      put(1);
    end else if (pattern == "burst" && outstanding() + BURST <= ROOM && $urandom_range(0, 99) < 60) begin
      burst_left = BURST - 1;
      put(1);
    end else if (pattern == "single" && !written_last && outstanding() < ROOM && $urandom_range(0, 99) < 40) begin
      put(1);
    end else if (pattern == "fill" && outstanding() < ROOM) begin
      put(1);
    end else begin
      put(0);
    end
    written_last = write;
  endtask

  // RESET
  task automatic apply_reset(int length);
    put(0);
    burst_left   = 0;
    written_last = 0;
    rst_n        = 0;
    repeat (length) next_cycle();
    rst_n = 1;
  endtask

  // Idle cycles after a reset must show nothing valid, which the scoreboard checks.
  task automatic idle(int length);
    put(0);
    repeat (length) next_cycle();
  endtask

  task automatic drain(int limit);
    int waited = 0;
    put(0);
    stalls_on = 0;
    stall_left = 0;
    while (outstanding() > 0 && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (outstanding() > 0)
      fail_always($sformatf("%0d words still held %0d cycles into the drain", outstanding(), limit));
  endtask

  // SEQUENCE
  longint traffic_delivered;
  longint reset_at [$];

  initial begin
    #1;
    if (!(writes inside {"burst", "single", "fill", "mixed"})) begin
      fail_always($sformatf("unknown write pattern %s", writes));
      $finish;
    end
    put(0);
    read_ready = 0;

    // nothing valid out of reset
    repeat (4) next_cycle();
    rst_n = 1;
    idle(20 + $urandom_range(0, 20));

    // latency probes
    force_ready = 1;
    for (int i = 0; i < 16; i++) begin
      next_cycle();
      put(1);
      next_cycle();
      put(0);
      repeat (12 + $urandom_range(0, 8)) next_cycle();
      if (outstanding() != 0) fail_always("latency probe word not taken within 14 cycles");
    end

    // full rate with read_ready high
    begin
      longint start, opened;
      int     first;
      logic   closed;
      start  = delivered;
      opened = 0;
      first  = -1;
      closed = 0;
      for (int i = 0; i < 4 * SETTLE + WINDOW && !closed; i++) begin
        next_cycle();
        put(outstanding() < ROOM);
        if (first < 0 && delivered > start) first = i;
        if (first >= 0 && i == first + SETTLE) opened = delivered;
        if (first >= 0 && i == first + SETTLE + WINDOW) begin
          closed = 1;
          $display("full-rate window: %0d words in %0d cycles", delivered - opened, WINDOW);
          if (delivered - opened != WINDOW)
            fail_always($sformatf("%0d words in %0d cycles with a write every cycle and read_ready high",
                                  delivered - opened, WINDOW));
        end
      end
      if (!closed) fail_always("no word out within the first cycles of the full-rate run");
    end
    drain(100);
    force_ready = 0;

    // mixed traffic with resets
    stalls_on         = stalls;
    traffic_delivered = delivered;
    for (int i = 1; i <= resets; i++)
      reset_at.push_back(written + longint'(words) * i / (resets + 1) + $urandom_range(0, 200));
    begin
      longint traffic_end;
      traffic_end = written + words;
      while (written < traffic_end) begin
        next_cycle();
        if (reset_at.size() > 0 && written >= reset_at[0] && outstanding() > 0 && burst_left == 0) begin
          void'(reset_at.pop_front());
          reset_count++;
          apply_reset($urandom_range(1, 4));
          idle($urandom_range(4, 40));
        end
        drive_write();
      end
      while (burst_left > 0) begin
        next_cycle();
        drive_write();
      end
    end
    drain(50 * ROOM);

    // nothing after the drain
    force_ready = 0;
    stalls_on   = 0;
    idle(100);
    report();
  end

  task automatic report();
    $display("seed %0d, writes %s, ready %s, stalls %0d", seed, writes,
             ready_random ? "random 10..90%" : $sformatf("%0d%%", ready_percent), stalls);
    $display("written %0d, delivered %0d, flushed %0d by %0d resets, peak %0d of %0d, %0d cycles at the room limit",
             written, delivered, flushed, reset_count, peak, ROOM, full_cycles);
    $display("%0d stalled cycles checked for the hold rule", hold_checks);
    $display("latency %0d to %0d edges over %0d writes into an empty buffer, limit %0d",
             latency_min, latency_max, latency_samples, LATENCY_LIMIT);
    if (latency_samples < 16) fail_always($sformatf("only %0d latency samples", latency_samples));
    if (reset_count != resets) fail_always($sformatf("%0d of %0d resets applied", reset_count, resets));
    if (delivered - traffic_delivered < words / 2)
      fail_always($sformatf("only %0d words delivered in the traffic phase", delivered - traffic_delivered));
    if ((ready_random || stalls || ready_percent < 100) && hold_checks == 0) fail_always("no stalled cycle seen");
    if (expect_full && full_cycles == 0) fail_always("the room limit was never reached");
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d checks failed", errors);
    $finish;
  endtask

endmodule
