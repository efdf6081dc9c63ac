`timescale 1ps/1ps
module tb_async_fifo #(
  parameter int DEPTH_LOG2 = 5,
  parameter int BURST      = 8
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // After the read edge that empties the FIFO, the write side samples the read pointer at its
  // next edge (the one after if the two edges meet), then passes the second synchronizer flop,
  // the seen-pointer register and the room register, and the source samples write_ready at the
  // edge after that. Six write edges therefore cover every phase.
  localparam int ROOM_EDGES = 6;

  // RUN SETTINGS
  int write_period  = 11111;   // ps
  int read_period   = 10000;   // ps
  int ready_percent = 70;
  int start_percent = 100;     // allowed cycles that start a burst
  int pause_permil  = 0;       // idle cycles that begin a source pause
  int bursts_total  = 400;
  int seed          = 1;

  initial begin
    void'($value$plusargs("write_period=%d", write_period));
    void'($value$plusargs("read_period=%d", read_period));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bursts=%d", bursts_total));
    if ($test$plusargs("random")) begin
      start_percent = 10;
      pause_permil  = 4;
    end
    void'($urandom(seed));
  end

  // CLOCKS AND RESETS
  logic write_clk = 0, read_clk = 0;
  logic write_rst_n = 0, read_rst_n = 0;

  initial begin
    #1;
    forever #(write_period / 2) write_clk = !write_clk;
  end

  initial begin
    #(1 + 7 * seed % 3000);
    forever #(read_period / 2) read_clk = !read_clk;
  end

  initial begin
    #100000;
    @(posedge write_clk) write_rst_n <= 1'b1;
    @(posedge read_clk)  read_rst_n  <= 1'b1;
  end

  // DUT
  logic [31:0] write_data = 0, read_data;
  logic        write_valid = 0, write_ready;
  logic        read_valid, read_ready = 0;

  host_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .BURST(BURST)) dut (.*);

  int errors = 0;
  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // SOURCE
  int accepted = 0, delivered = 0;
  int bursts = 0, burst_left = 0, pause = 0;
  int empty_edges = 0, room_checks = 0, longest_room_wait = 0;
  logic room_seen = 0;

  always @(posedge write_clk) begin
    if (write_rst_n) begin
      if (write_valid && !write_ready)
        fail($sformatf("write_ready low inside burst %0d with %0d words left", bursts, burst_left));
      if (write_valid && write_ready) begin
        accepted++;
        burst_left--;
      end

      // room after a drain
      if (!write_valid && burst_left == 0 && accepted == delivered) begin
        empty_edges++;
        if (write_ready && !room_seen) begin
          room_seen = 1;
          if (empty_edges > longest_room_wait) longest_room_wait = empty_edges;
        end
        if (empty_edges == ROOM_EDGES) begin
          room_checks++;
          if (!write_ready) fail($sformatf("no room %0d write edges after the FIFO drained", ROOM_EDGES));
        end
      end else begin
        empty_edges = 0;
        room_seen   = 0;
      end

      // next word or burst
      if (burst_left > 0) begin
        write_valid <= 1'b1;
        write_data  <= 32'(accepted);
      end else if (!write_valid && write_ready && pause == 0 && bursts < bursts_total
                   && $urandom_range(0, 99) < start_percent) begin
        bursts++;
        burst_left = BURST;
        write_valid <= 1'b1;
        write_data  <= 32'(accepted);
      end else begin
        write_valid <= 1'b0;
        if (pause > 0)
          pause--;
        else if ($urandom_range(0, 999) < pause_permil)
          pause = $urandom_range(1, 3 * DEPTH);
      end
    end
  end

  // SINK
  int stall = 0;

  always @(posedge read_clk) begin
    if (read_rst_n) begin
      if (read_valid && read_ready) begin
        if (delivered >= accepted)
          fail($sformatf("word %08x read with none outstanding", read_data));
        else if (read_data != 32'(delivered))
          fail($sformatf("read %08x, expected %08x", read_data, delivered));
        delivered++;
      end

      // Long stalls let the FIFO fill to its limit.
      if (stall > 0) begin
        stall--;
        read_ready <= 1'b0;
      end else if ($urandom_range(0, 999) < 3) begin
        stall = $urandom_range(1, 4 * DEPTH);
        read_ready <= 1'b0;
      end else begin
        read_ready <= $urandom_range(0, 99) < ready_percent;
      end
    end
  end

  // OCCUPANCY
  // The RAM holds the words accepted and not yet moved to the output register.
  int held, peak = 0;

  always @(posedge write_clk) begin
    #1;
    held = accepted - delivered - int'(read_valid);
    if (held > peak) peak = held;
    if (held > DEPTH) fail($sformatf("%0d words held, more than %0d", held, DEPTH));
  end

  // END OF RUN
  initial begin
    longint limit;
    longint waited = 0;
    limit = 64'(bursts_total) * BURST * 40 + 100000;
    wait (write_rst_n && read_rst_n);
    while (!(bursts == bursts_total && burst_left == 0 && delivered == accepted) && waited < limit) begin
      @(posedge read_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("stuck after %0d bursts, %0d words in, %0d out", bursts, accepted, delivered));
    repeat (4 * ROOM_EDGES) @(posedge write_clk);
    repeat (20) @(posedge read_clk);

    if (read_valid) fail("read_valid with every word delivered");
    if (accepted != bursts_total * BURST) fail($sformatf("%0d words accepted, expected %0d", accepted, bursts_total * BURST));
    if (room_checks == 0) fail("the FIFO never drained with the source idle");

    $display("DEPTH %0d BURST %0d, periods %0d/%0d ps, ready %0d%%, start %0d%%: %0d bursts, %0d words, peak %0d held, %0d drains, room after %0d edges at most",
             DEPTH, BURST, write_period, read_period, ready_percent, start_percent, bursts, accepted, peak,
             room_checks, longest_room_wait);
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
