`timescale 1ps/1ps
module tb_smoke;

  logic osc_clk_25 = 0, usb_clk = 0, trace_a_clk = 0, trace_b_clk = 0;
  logic probe_reset_n = 1;

  always #20000 osc_clk_25 = ~osc_clk_25;
  always #5000 usb_clk = ~usb_clk;
  always #5000 trace_a_clk = ~trace_a_clk;
  always #5050 trace_b_clk = ~trace_b_clk;

  // Ports send idle halfwords, the bridge has nothing to send and takes nothing
  logic        trace_a_ctl = 1, trace_b_ctl = 1;
  logic [15:0] trace_a_data = 0, trace_b_data = 0;
  logic        usb_rxf_n = 1, usb_txe_n = 1, trigger_in = 0, flash_miso = 0;
  wire  [31:0] sdram_dq, usb_data;
  wire  [3:0]  usb_be;
  logic        trigger_out, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n, flash_cs_n, flash_mosi;
  logic [3:0]  led, sdram_dqm;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;

  tp_top probe (.*);

  // CONTROL OUTPUTS
  // The core reset asserts with the reset pin, long before the core clock runs, so the outputs
  // of core registers are checked from then on, and every other output after the settling time.
  int     failures = 0;
  bit     checking = 0, checking_core = 0;
  longint checks = 0;

  always @(posedge usb_clk or posedge osc_clk_25) begin : check_outputs
    string unknown;
    unknown = "";
    if (checking || checking_core) begin
      checks++;
      if (^trigger_out === 1'bx) unknown = {unknown, " trigger_out"};
      if (^led === 1'bx) unknown = {unknown, " led"};
      if (^flash_cs_n === 1'bx) unknown = {unknown, " flash_cs_n"};
    end
    if (checking) begin
      if (^sdram_clk === 1'bx) unknown = {unknown, " sdram_clk"};
      if (^sdram_cke === 1'bx) unknown = {unknown, " sdram_cke"};
      if (^sdram_cs_n === 1'bx) unknown = {unknown, " sdram_cs_n"};
      if (^sdram_ras_n === 1'bx) unknown = {unknown, " sdram_ras_n"};
      if (^sdram_cas_n === 1'bx) unknown = {unknown, " sdram_cas_n"};
      if (^sdram_we_n === 1'bx) unknown = {unknown, " sdram_we_n"};
      if (^sdram_dqm === 1'bx) unknown = {unknown, " sdram_dqm"};
      if (^usb_rd_n === 1'bx) unknown = {unknown, " usb_rd_n"};
      if (^usb_wr_n === 1'bx) unknown = {unknown, " usb_wr_n"};
      if (^usb_oe_n === 1'bx) unknown = {unknown, " usb_oe_n"};
      if (^usb_siwu_n === 1'bx) unknown = {unknown, " usb_siwu_n"};
      if (^usb_reset_n === 1'bx) unknown = {unknown, " usb_reset_n"};
    end
    if (unknown != "") begin
      failures++;
      if (failures <= 20) $display("SMOKE FAIL at %0t ps: X or Z on%s", $time, unknown);
    end
  end

  initial begin
    longint settle_ns, run_ns;
    if (!$value$plusargs("smoke_settle_ns=%d", settle_ns)) settle_ns = 10000;
    if (!$value$plusargs("smoke_ns=%d", run_ns)) run_ns = 30000;
    #1 probe_reset_n = 0;
    #(500_000) checking_core = 1;
    #(500_000);
    probe_reset_n = 1;
    #(settle_ns * 1000);
    checking = 1;
    #((run_ns - settle_ns) * 1000);
    if (failures == 0 && checks > 0) $display("SMOKE PASS: %0d checks of the control outputs", checks);
    else $display("SMOKE FAIL: %0d of %0d checks saw X or Z", failures, checks);
    $finish;
  end

endmodule
