`timescale 1ns/1ps
module ivl_smoke;
  import tp_pkg::*;
  logic core_clk = 0, sdram_clk = 0, core_rst_n = 0, sdram_rst_n = 0;
  always #5.5556 core_clk = ~core_clk;
  always #4.0 sdram_clk = ~sdram_clk;
  access_t access;
  logic access_valid;
  capture_config_t cfg;
  logic trigger_out, armed, triggered, stopped;
  logic [47:0] trigger_time, count_filtered, count_written, count_lost;
  logic [31:0] count_markers, count_high_water;
  logic [255:0] fifo_record;
  logic fifo_write;
  logic [9:0] fifo_room;
  logic fifo_room_held;
  logic [20:0] ring_write_pointer, trigger_record_index;
  logic ring_wrapped;
  logic [21:0] ring_fill;
  logic [31:0] ring_read_data, dq_out, count_flushed, count_refreshes, count_write_bursts, count_read_bursts;
  logic ring_read_valid, cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0] ba;
  logic [12:0] a;
  logic [3:0] dqm;
  int errors = 0;

  capture capture_unit (
    .core_clk, .core_rst_n, .access, .access_valid, .watch_valid (1'b0), .capture_config (cfg),
    .arm (1'b0), .manual_trigger (1'b0), .external_trigger (1'b0),
    .trigger_out, .armed, .triggered, .stopped, .trigger_time,
    .fifo_record, .fifo_write, .fifo_room, .fifo_room_held, .counter_clear (1'b0),
    .count_filtered, .count_written, .count_lost, .count_markers, .count_high_water
  );
  sdram_ctrl #(.INIT_CYCLES(200)) controller (
    .core_clk, .core_rst_n, .sdram_clk, .sdram_rst_n,
    .capture_record (fifo_record), .capture_write (fifo_write), .capture_room (fifo_room),
    .capture_room_held (fifo_room_held), .streaming (1'b0), .ring_read_pointer (21'd0), .ring_read_pointer_write (1'b0),
    .ring_write_pointer, .ring_wrapped, .ring_fill, .trigger_record_index,
    .ring_read_request (1'b0), .ring_read_first (21'd0), .ring_read_count (22'd0),
    .ring_read_data, .ring_read_valid, .ring_read_ready (1'b1),
    .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n), .sdram_we_n (we_n),
    .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm), .sdram_dq_out (dq_out), .sdram_dq_oe (dq_oe),
    .sdram_dq_in (32'hxxxx_xxxx),
    .counter_clear (1'b0), .count_flushed, .count_refreshes, .count_write_bursts, .count_read_bursts
  );

  always @(posedge sdram_clk) if (sdram_rst_n || $time > 20) begin
    if ((^{cke, cs_n, ras_n, cas_n, we_n, dqm, dq_oe}) === 1'bx) begin
      errors++;
      if (errors < 5) $display("unknown SDRAM control at %0t: %b", $time, {cke, cs_n, ras_n, cas_n, we_n, dqm, dq_oe});
    end
  end
  always @(posedge core_clk) if (core_rst_n) begin
    if ((^{fifo_write, fifo_room, fifo_room_held, armed, triggered, stopped, trigger_out, ring_write_pointer, ring_wrapped, ring_fill,
                    count_filtered, count_written, count_lost, count_flushed, count_refreshes}) === 1'bx) begin
      errors++;
      if (errors < 5) $display("unknown core output at %0t", $time);
    end
  end

  initial begin
    access = '0;
    access_valid = 0;
    cfg = '0;
    #1;
    core_rst_n = 0; sdram_rst_n = 0;
    #100;
    @(negedge core_clk) core_rst_n = 1;
    @(negedge sdram_clk) sdram_rst_n = 1;
    #5000;
    cfg.enable = 1;
    cfg.filter0.hart_mask = 8'hFF;
    cfg.filter0.loads = 1;
    cfg.filter0.stores = 1;
    repeat (50) begin
      @(negedge core_clk);
      access.record.hart = 3'd1;
      access.record.address = 48'h1000;
      access_valid = 1;
    end
    @(negedge core_clk) access_valid = 0;
    #20000;
    $display("ivl_smoke: written %0d, ring write pointer %0d, refreshes %0d, %0d unknown samples", count_written, ring_write_pointer, count_refreshes, errors);
    if (errors == 0 && count_written == 50) $display("PASS"); else $display("FAIL");
    $finish;
  end
endmodule
