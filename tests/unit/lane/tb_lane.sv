module tb_lane;
  import tp_pkg::*;

  parameter int HART = 5;
  localparam int MAX_PACKETS = 70000;
  localparam int MAX_RECORDS = 70000;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5 clk = ~clk;

  lane_packet_t packet;
  logic         packet_valid = 1'b0, packet_ready;
  lane_record_t record;
  logic         record_valid, record_ready = 1'b0;
  logic         synchronized, counter_clear = 1'b0;
  logic [31:0]  counters [14];

  lane #(.HART(HART)) dut (
    .core_clk(clk), .core_rst_n(rst_n),
    .packet, .packet_valid, .packet_ready,
    .record, .record_valid, .record_ready,
    .synchronized, .counter_clear, .counters
  );

  logic [120:0] packets [MAX_PACKETS];
  logic [197:0] expected [MAX_RECORDS];
  logic [31:0]  expected_counters [14];
  int packet_count, record_count, expected_tracking;
  int valid_percent, ready_percent, no_stall, hold, stall_low, stall_high, reset_at;
  int sent, received, errors, stalls, cycles, last_activity;
  string prefix;
  logic holding = 1'b0;

  // DRIVER
  always @(posedge clk) if (rst_n) begin
    int next;
    next = sent;
    if (packet_valid && packet_ready) begin
      next = sent + 1;
      sent <= next;
    end
    if (packet_valid && !packet_ready)
      stalls <= stalls + 1;
    if (!packet_valid || packet_ready) begin
      if (next < packet_count && $urandom_range(99) < valid_percent) begin
        packet_valid <= 1'b1;
        packet       <= packets[next];
      end else begin
        packet_valid <= 1'b0;
        packet       <= 'x;
      end
    end
  end

  // MONITOR
  lane_record_t held;
  logic         was_stalled = 1'b0;
  always @(posedge clk) if (rst_n) begin
    cycles <= cycles + 1;
    if ((^{packet_ready, record_valid, synchronized}) === 1'bx ||
        (record_valid === 1'b1 && (^record) === 1'bx)) begin
      $display("ERROR: unknown control output or record %b %b %b %h", packet_ready, record_valid, synchronized, record);
      errors++;
    end
    if (was_stalled && (!record_valid || record !== held)) begin
      $display("ERROR: record changed or withdrawn while stalled");
      errors++;
    end
    was_stalled <= record_valid && !record_ready;
    held        <= record;
    if (record_valid && record_ready) begin
      last_activity <= cycles;
      if (received >= record_count) begin
        $display("ERROR: extra record %h", record);
        errors++;
      end else if (record !== expected[received]) begin
        $display("ERROR: record %0d got %h expected %h", received, record, expected[received]);
        errors++;
      end
      received <= received + 1;
    end
    if (packet_valid && packet_ready)
      last_activity <= cycles;
    if (holding)
      record_ready <= 1'b0;
    else
      record_ready <= $urandom_range(99) < ready_percent;
  end

  // HELD OUTPUT
  // With the output held the position queue fills, and the lane must stop taking packets with
  // eight entries or fewer left rather than count a window overflow. The output is released
  // once the input has been refused for STALL_CYCLES.
  localparam int STALL_CYCLES = 500;
  always @(posedge clk) if (rst_n && holding) begin
    if (sent == packet_count) begin
      $display("ERROR: all %0d packets taken with the output held", sent);
      errors++;
      holding <= 1'b0;
    end else if (cycles - last_activity > STALL_CYCLES) begin
      $display("input refused after %0d packets with the output held", sent);
      if (sent < stall_low || sent > stall_high) begin
        $display("ERROR: input refused after %0d packets, expected %0d to %0d", sent, stall_low, stall_high);
        errors++;
      end
      if (counters[11] !== 32'd0) begin
        $display("ERROR: %0d window overflows counted while the input was held", counters[11]);
        errors++;
      end
      if (synchronized !== 1'b1) begin
        $display("ERROR: lane not synchronized while the input was held");
        errors++;
      end
      holding <= 1'b0;
    end
  end

  initial begin
    int fd, code;
    if (!$value$plusargs("prefix=%s", prefix)) $fatal(1, "no +prefix");
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("no_stall=%d", no_stall)) no_stall = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    fd = $fopen({prefix, "_sizes.txt"}, "r");
    if (fd == 0) $fatal(1, "no sizes file");
    code = $fscanf(fd, "%d %d %d %d %d %d", packet_count, record_count, expected_tracking, hold,
                   stall_low, stall_high);
    if (code != 6) $fatal(1, "bad sizes file");
    $fclose(fd);
    $readmemh({prefix, "_packets.hex"}, packets, 0, packet_count - 1);
    if (record_count > 0)
      $readmemh({prefix, "_records.hex"}, expected, 0, record_count - 1);
    $readmemh({prefix, "_counters.hex"}, expected_counters);
    sent = 0; received = 0; errors = 0; stalls = 0; cycles = 0; last_activity = 0;

    repeat (5) @(posedge clk);
    holding = hold != 0;
    rst_n <= 1'b1;

    // reset in mid-traffic, then replay from the start
    if (reset_at != 0) begin
      while (cycles < reset_at) @(posedge clk);
      rst_n        = 1'b0;
      packet_valid = 1'b0;
      record_ready = 1'b0;
      was_stalled  = 1'b0;
      repeat (3) @(posedge clk);
      if (packet_ready !== 1'b0 || record_valid !== 1'b0) begin
        $display("ERROR: ready or valid during reset");
        errors++;
      end
      $display("reset at cycle %0d after %0d packets and %0d records", cycles, sent, received);
      sent = 0;
      received = 0;
      holding = hold != 0;
      last_activity = cycles;
      @(negedge clk) rst_n = 1'b1;
    end

    while (!(sent == packet_count && cycles - last_activity > 300)) begin
      @(posedge clk);
      if (cycles > 40 * packet_count + 100000) begin
        $display("ERROR: timeout, sent %0d of %0d", sent, packet_count);
        errors++;
        break;
      end
    end

    if (received != record_count) begin
      $display("ERROR: %0d records, expected %0d", received, record_count);
      errors++;
    end
    for (int i = 0; i < 14; i++)
      if (counters[i] !== expected_counters[i]) begin
        $display("ERROR: counter %0d is %0d, expected %0d", i, counters[i], expected_counters[i]);
        errors++;
      end
    if (synchronized !== 1'(expected_tracking)) begin
      $display("ERROR: synchronized %b, expected %0d", synchronized, expected_tracking);
      errors++;
    end
    if (no_stall != 0 && stalls != 0) begin
      $display("ERROR: %0d input stall cycles at full rate", stalls);
      errors++;
    end

    // counter clear
    @(posedge clk) counter_clear <= 1'b1;
    @(posedge clk) counter_clear <= 1'b0;
    repeat (3) @(posedge clk);
    for (int i = 0; i < 14; i++)
      if (counters[i] !== 32'd0) begin
        $display("ERROR: counter %0d not cleared", i);
        errors++;
      end

    $display("%s: packets %0d records %0d cycles %0d stalls %0d errors %0d",
             errors == 0 ? "PASS" : "FAIL", sent, received, cycles, stalls, errors);
    if (errors != 0) $fatal(1, "lane testbench failed");
    $finish;
  end
endmodule
