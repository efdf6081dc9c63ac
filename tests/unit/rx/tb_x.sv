`timescale 1ps/1ps
module tb_x;
  import tp_pkg::*;
  logic trace_clk = 0, core_clk = 0, trace_rst_n = 0, core_rst_n = 0;
  logic pin_ctl;
  logic [15:0] pin_data;
  rx_word_t word;
  logic word_valid, word_ready, stopped;
  logic [31:0] c0, c1, c2, c3, d0, d1, d2, d3;
  lane_packet_t lane_packet [4];
  logic [3:0] lane_valid;
  logic [3:0] lane_ready = 4'hf;
  int errors = 0;
  int cycles = 0;

  trace_rx rx (.trace_clk, .trace_rst_n, .pin_ctl, .pin_data, .core_clk, .core_rst_n, .word, .word_valid,
               .word_ready, .stopped, .counter_clear(1'b0), .count_words(c0), .count_lost(c1),
               .count_stops(c2), .count_recovered(c3));
  trace_decoder decoder (.core_clk, .core_rst_n, .word, .word_valid, .word_ready, .lane_packet, .lane_valid,
                         .lane_ready, .counter_clear(1'b0), .count_framing(d0), .count_truncated(d1),
                         .count_bad_header(d2), .count_packets(d3));

  always #5000 trace_clk = !trace_clk;
  always #5555 core_clk = !core_clk;

  // pins carry IDLE, then one-halfword RUN packets of every hart
  initial begin
    pin_ctl = 1'b1;
    pin_data = 16'h0000;
    #200000;
    forever @(negedge trace_clk) begin
      pin_ctl = 1'b1;
      pin_data = {3'd1, 2'($urandom), 4'($urandom), 7'd0};
    end
  end

  always @(posedge core_clk) begin
    cycles++;
    if (core_rst_n && cycles > 3) begin
      if ($isunknown(word_valid) || $isunknown(word_ready) || $isunknown(stopped) || $isunknown(lane_valid) ||
          $isunknown(c0) || $isunknown(c1) || $isunknown(c2) || $isunknown(c3) ||
          $isunknown(d0) || $isunknown(d1) || $isunknown(d2) || $isunknown(d3)) begin
        $display("ERROR: unknown control output at %t: valid %b ready %b stopped %b lanes %b counts %h %h %h %h %h %h %h %h", $time, word_valid, word_ready, stopped, lane_valid, c0, c1, c2, c3, d0, d1, d2, d3);
        errors++;
      end
      if (word_valid && $isunknown(word)) begin
        $display("ERROR: unknown word while valid at %t", $time);
        errors++;
      end
      for (int lane = 0; lane < 4; lane++)
        if (lane_valid[lane] && $isunknown(lane_packet[lane])) begin
          $display("ERROR: unknown lane packet while valid at %t", $time);
          errors++;
        end
    end
  end

  initial begin
    #50000 trace_rst_n = 1; core_rst_n = 1;
    #2000000;
    if (d3 == 0) begin $display("ERROR: no packets decoded"); errors++; end
    $display("%s: %0d packets, %0d errors", errors ? "FAIL" : "PASS", d3, errors);
    $finish;
  end
endmodule
