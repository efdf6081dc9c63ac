`timescale 1ps/1ps
module host_selftest;

  logic usb_clk = 0;
  always #5000 usb_clk = ~usb_clk;

  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  logic probe_reset_n, trigger_in, sdram_reset, finished;

  tb_host host (
    .usb_clk, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .usb_siwu_n, .usb_reset_n, .probe_reset_n, .trigger_in, .sources_done(1'b1), .sdram_reset, .finished
  );

  probe_standin probe (
    .usb_clk, .probe_reset_n, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n,
    .usb_oe_n, .usb_siwu_n, .usb_reset_n
  );

  int sdram_resets = 0, trigger_pulses = 0;
  always @(posedge sdram_reset) sdram_resets++;
  always @(posedge trigger_in) trigger_pulses++;

  initial begin
    string casedir;
    if (!$value$plusargs("casedir=%s", casedir)) casedir = ".";
    tb_pkg::open_readback({casedir, "/readback.txt"});
    wait (finished);
    $display("host self-test: %0d SDRAM reset pulses, %0d trigger pulses, %0d errors",
             sdram_resets, trigger_pulses, tb_pkg::error_count);
    if (sdram_resets != 2 || trigger_pulses != 1)
      tb_pkg::report_error("selftest", "RESET, PINRESET or TRIGIN pins wrong");
    tb_pkg::close_readback();
    $display("SELFTEST host: finished");
    $finish;
  end

endmodule
