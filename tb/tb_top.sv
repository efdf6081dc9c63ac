`timescale 1ps/1ps
module tb_top;

  // CLOCKS
  logic osc_clk_25 = 0;
  logic usb_clk = 0;

  initial begin : oscillator
    longint period, edge_time;
    period = tb_pkg::plusarg_int("osc_period_ps", 40000);
    edge_time = period / 2;
    forever begin
      #(edge_time - longint'($time));
      osc_clk_25 = ~osc_clk_25;
      edge_time += osc_clk_25 ? period - period / 2 : period / 2;
    end
  end

  initial begin : bridge_clock
    longint period, edge_time;
    period = tb_pkg::plusarg_int("host_period_ps", 10000);
    edge_time = tb_pkg::plusarg_int("host_start_ps", 0) + period / 2;
    forever begin
      #(edge_time - longint'($time));
      usb_clk = ~usb_clk;
      edge_time += usb_clk ? period - period / 2 : period / 2;
    end
  end

  // PINS
  logic        probe_reset_n, trigger_in, trigger_out;
  logic [3:0]  led;
  logic        trace_a_clk, trace_a_ctl, trace_b_clk, trace_b_ctl;
  logic [15:0] trace_a_data, trace_b_data;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  logic        flash_cs_n, flash_mosi, flash_miso;

  tp_top probe (.*);

  // RESET RELEASE WATCH
  // A netlist keeps no hierarchy, so its image has no watch and a first-cycle case fails there.
`ifndef TB_NETLIST
  initial tb_pkg::reset_watch = 1;

  always @(probe.receiver_a.write_rst_n) tb_pkg::reset_level(tb_pkg::WATCH_TRACE_A, probe.receiver_a.write_rst_n);
  always @(probe.receiver_b.write_rst_n) tb_pkg::reset_level(tb_pkg::WATCH_TRACE_B, probe.receiver_b.write_rst_n);
  always @(probe.core_rst_n) tb_pkg::reset_level(tb_pkg::WATCH_CORE, probe.core_rst_n);
  always @(probe.sdram_rst_n) tb_pkg::reset_level(tb_pkg::WATCH_SDRAM, probe.sdram_rst_n);
  always @(probe.host_rst_n) tb_pkg::reset_level(tb_pkg::WATCH_HOST, probe.host_rst_n);

  // CS# rises with the core reset's asynchronous assertion and stays high through it. A
  // two-state simulator starts the CS# flop at zero, so the check waits until CS# has been high.
  always @(negedge probe.core_rst_n or negedge flash_cs_n) begin
    #(1000);
    if (flash.deselected_once && probe.core_rst_n === 1'b0 && flash_cs_n !== 1'b1)
      tb_pkg::report_error("flash select in core reset", "CS# low 1 ns after the core reset or while it lasts");
  end

  // Steps of each port's stop sequence, for the run log of the clock-return cases
  always @(posedge probe.core_clk) begin
    if (probe.receiver_a.stop_declare)
      $display("tb_top: port 0 stop declared at %0.3f ns with %0d FIFO words unread", $realtime / 1000.0,
               probe.receiver_a.write_pointer_counted - probe.receiver_a.read_pointer);
    if (probe.receiver_b.stop_declare)
      $display("tb_top: port 1 stop declared at %0.3f ns with %0d FIFO words unread", $realtime / 1000.0,
               probe.receiver_b.write_pointer_counted - probe.receiver_b.read_pointer);
    if (probe.receiver_a.stop_commit)
      $display("tb_top: port 0 stop check %s at %0.3f ns", probe.receiver_a.stop_entry.pass ? "passed" : "failed",
               $realtime / 1000.0);
    if (probe.receiver_b.stop_commit)
      $display("tb_top: port 1 stop check %s at %0.3f ns", probe.receiver_b.stop_entry.pass ? "passed" : "failed",
               $realtime / 1000.0);
    if (probe.receiver_a.stop_pop) $display("tb_top: port 0 stop boundary delivered at %0.3f ns", $realtime / 1000.0);
    if (probe.receiver_b.stop_pop) $display("tb_top: port 1 stop boundary delivered at %0.3f ns", $realtime / 1000.0);
  end
`endif

  // MODELS
  logic source_a_done, source_b_done, sdram_reset, finished;

  tb_trace_source #(.PORT(0)) source_a (
    .clk(trace_a_clk), .ctl(trace_a_ctl), .data(trace_a_data), .done(source_a_done)
  );

  tb_trace_source #(.PORT(1)) source_b (
    .clk(trace_b_clk), .ctl(trace_b_ctl), .data(trace_b_data), .done(source_b_done)
  );

  tb_sdram sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .controller_reset(sdram_reset)
  );

  tb_flash flash (
    .probe_reset_n, .sck(tb_pkg::flash_clock), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  tb_host host (
    .usb_clk, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .usb_siwu_n, .usb_reset_n, .probe_reset_n, .trigger_in,
    .sources_done(source_a_done && source_b_done), .sdram_reset, .finished
  );

  // READBACK AND END
  initial begin
    string casedir;
    if (!$value$plusargs("casedir=%s", casedir)) casedir = ".";
    tb_pkg::open_readback({casedir, "/readback.txt"});
    wait (finished);
    sdram.final_check();
    flash.final_report();
    tb_pkg::close_readback();
    // A normal finish even after errors, so coverage data is written; the
    // runner fails the case on the TB_ERROR lines
    $display("tb_top: %0d testbench errors", tb_pkg::error_count);
    $finish;
  end

endmodule
