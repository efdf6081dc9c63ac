`timescale 1ns/1ps
module tb_four_state;
  logic host_clk = 0, core_clk = 0, sdram_clk = 0;
  always #5 host_clk = !host_clk;
  always #5.555 core_clk = !core_clk;
  always #4 sdram_clk = !sdram_clk;

  logic host_rst_n = 0, core_rst_n = 0, sdram_rst_n = 0;
  logic [31:0] usb_data_in, usb_data_out;
  logic usb_data_oe, usb_rxf_n = 1, usb_txe_n = 0, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  logic [4:0] soft_reset;
  logic reg_request, reg_write, reg_done = 0;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data = 32'h54505031;
  logic frozen_ready = 0;
  logic map_read_request, map_read_lastvalue, map_read_valid = 0, map_read_ready;
  logic [12:0] map_read_first;
  logic [13:0] map_read_count;
  logic [31:0] map_read_data = 0;
  logic flash_request, flash_refuse, page_write, flash_read_ready;
  logic flash_idle = 1, flash_answer = 0, flash_read_valid = 0;
  logic flash_link_rst_n;
  logic [3:0] flash_opcode;
  logic [23:0] flash_address;
  logic [16:0] flash_words;
  logic [31:0] flash_answer_data = 0, page_data, flash_read_data = 0;
  logic [5:0] page_index;
  logic ring_read_request, ring_read_valid = 0, ring_read_ready;
  logic [20:0] ring_read_first;
  logic [21:0] ring_read_count;
  logic [31:0] ring_read_data = 0;
  logic counter_clear = 0;
  logic [31:0] count_commands, count_repeated, count_resyncs, count_bad_commands;

  host_port dut (.*);

  // control outputs that must never be unknown once reset is asserted
  wire [18:0] controls = {usb_rd_n, usb_wr_n, usb_oe_n, usb_data_oe, usb_siwu_n, usb_reset_n, soft_reset,
                          reg_request, map_read_request, ring_read_request, map_read_ready, ring_read_ready,
                          ^count_commands, ^count_resyncs, ^count_bad_commands};
  int unknown = 0;
  always @(posedge host_clk) if ($time > 20 && ^controls === 1'bx) begin
    unknown++;
    if (unknown < 5) $display("unknown control output at %0t: %b", $time, controls);
  end

  // bridge: 72 NOPs then READ 0x000
  int index = 0;
  assign usb_data_in = !usb_oe_n ? (index < 72 ? 32'h0 : 32'h20000000) : 32'hz;
  always @(posedge host_clk) begin
    if (!usb_rxf_n && !usb_rd_n) index <= index + 1;
    #1 usb_rxf_n <= !(host_rst_n && index < 73);
  end

  int taken = 0;
  logic [31:0] response [3];
  always @(posedge host_clk) if (!usb_txe_n && !usb_wr_n) begin
    if (taken < 3) response[taken] = usb_data_out;
    taken++;
  end

  always @(posedge core_clk) begin
    reg_done <= reg_request;
  end

  initial begin
    #100 host_rst_n = 1; core_rst_n = 1; sdram_rst_n = 1;
    #3000;
    $display("response %08x %08x %08x, %0d words, resyncs %0d commands %0d", response[0], response[1], response[2],
             taken, count_resyncs, count_commands);
    if (unknown == 0 && taken == 3 && response[0] === 32'h24000001 && response[1] === 32'h54505031 &&
        response[2] === 32'h24000000)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end
endmodule
