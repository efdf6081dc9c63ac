`timescale 1ps/1ps
module tb_smoke;

  logic osc_clk_25 = 0, usb_clk = 0;
  logic probe_reset_n = 1;
  bit   checking = 0, checking_core = 0;

  always #20000 osc_clk_25 = ~osc_clk_25;
  always #5000 usb_clk = ~usb_clk;

  logic        trace_a_clk, trace_a_ctl, trace_b_clk, trace_b_ctl;
  logic [15:0] trace_a_data, trace_b_data;
  logic        usb_rxf_n = 1, usb_txe_n = 1, trigger_in = 0, flash_miso = 0;
  wire  [31:0] sdram_dq, usb_data;
  wire  [3:0]  usb_be;
  logic        trigger_out, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n, flash_cs_n, flash_mosi;
  logic [3:0]  led, sdram_dqm;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;

  tp_top probe (.*);

  // TRACE PORTS
  // Port B runs 1% slow, so the two ports drift against each other.
  int port_a_sent, port_b_sent;

  tb_smoke_port #(.PORT(0), .HALF_PERIOD(5000), .START(0)) port_a (
    .clk(trace_a_clk), .ctl(trace_a_ctl), .data(trace_a_data), .sent(port_a_sent)
  );

  tb_smoke_port #(.PORT(1), .HALF_PERIOD(5050), .START(2500)) port_b (
    .clk(trace_b_clk), .ctl(trace_b_ctl), .data(trace_b_data), .sent(port_b_sent)
  );

  // BRIDGE
  // Words for the probe, in two batches. The first goes out once the checks have started. It
  // locks the parser on a NOP run, sets a filter that admits every load and store, arms a
  // trigger on the 40th store, enables capture in triggered mode and reads the flash ID. The
  // second reads RING_WRITE and STATUS at the end.
  localparam int WORDS = 96;
  logic [31:0] words [WORDS];
  int          word_count = 0, second_batch = 0, words_taken = 0, words_received = 0;
  longint      second_batch_ns;
  logic [31:0] bridge_data = 32'hB0B0_B0B0;
  logic        bridge_drive = 0;

  task automatic add_word(input logic [31:0] word);
    words[word_count] = word;
    word_count++;
  endtask

  initial begin
    for (int i = 0; i < 80; i++) add_word(32'h0000_0000);
    add_word(32'h1000_0020); add_word(32'h0000_03FF);     // FILTER_CONTROL
    add_word(32'h1800_0030); add_word(32'h0000_12FF);     // TRIGGER_CONTROL, stores
    add_word(32'h1000_0039); add_word(32'd40);            // TRIGGER_COUNT
    add_word(32'h1800_003A); add_word(32'h0010_0000);     // POST_TRIGGER
    add_word(32'h1000_0002); add_word(32'h0000_0005);     // CONTROL, enable and arm
    add_word(32'h7000_0000);                              // FLASH_ID
    second_batch = word_count;
    add_word(32'h2000_0040);                              // RING_WRITE
    add_word(32'h2000_0003);                              // STATUS
  end

  assign usb_data = bridge_drive ? bridge_data : 32'bz;
  assign usb_be = bridge_drive ? 4'hF : 4'bz;

  // Pins as they were just before the edge
  logic        rd_n_before, wr_n_before;
  logic [31:0] data_before;

  assign #1 rd_n_before = usb_rd_n;
  assign #1 wr_n_before = usb_wr_n;
  assign #1 data_before = usb_data;

  always @(usb_oe_n) begin
    if (usb_oe_n === 1'b0) bridge_drive = 1;
    else begin
      #2000;
      if (usb_oe_n !== 1'b0) bridge_drive = 0;
    end
  end

  always @(posedge usb_clk) begin
    if (probe_reset_n && usb_rxf_n === 1'b0 && rd_n_before === 1'b0) words_taken++;
    if (probe_reset_n && usb_txe_n === 1'b0 && wr_n_before === 1'b0) begin
      words_received++;
      $display("tb_smoke: probe sent %h at %0d ns", data_before, $time / 1000);
    end
    #2000;
    usb_rxf_n = !(checking && words_taken < (($time / 1000 < second_batch_ns) ? second_batch : word_count));
    bridge_data = words_taken < word_count ? words[words_taken] : 32'hB0B0_B0B0;
    usb_txe_n = !probe_reset_n;
  end

  // SDRAM WRITES AT THE PINS
  int sdram_writes = 0;

  always @(posedge sdram_clk)
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} === 4'b0100) sdram_writes++;

  // CONTROL SIGNALS
  // Internal signals have other names in the design that yosys writes, which keeps the
  // hierarchy only in the names of its flat nets.
  logic       capture_fifo_write_enable, capture_fifo_read, receiver_a_write, receiver_b_write;
  logic [3:0] sdram_state;

`ifdef SMOKE_ELABORATED
  assign capture_fifo_write_enable = probe.\sdram.capture_fifo.write_enable ;
  assign capture_fifo_read = probe.\sdram.capture_fifo.read ;
  assign receiver_a_write = probe.\receiver_a.fifo_write ;
  assign receiver_b_write = probe.\receiver_b.fifo_write ;
  assign sdram_state = probe.\sdram.state ;
`else
  assign capture_fifo_write_enable = probe.sdram.capture_fifo.write_enable;
  assign capture_fifo_read = probe.sdram.capture_fifo.read;
  assign receiver_a_write = probe.receiver_a.fifo_write;
  assign receiver_b_write = probe.receiver_b.fifo_write;
  assign sdram_state = probe.sdram.state;
`endif

  // CHECKS
  // The core reset asserts with the reset pin, long before the core clock runs, so the outputs
  // of core registers are checked from then on, and everything else after the settling time.
  int     failures = 0, reports = 0;
  string  unknown_before = "";
  longint checks = 0, records = 0, fifo_writes = 0, fifo_reads = 0, trigger_edges = 0;
  longint lane_records [8];
  int     lanes_idle = 8;
  logic   trigger_previous = 0;

  always @(posedge usb_clk or posedge osc_clk_25 or posedge probe.core_clk or posedge probe.sdram_clk_internal)
  begin : check_outputs
    string unknown;
    unknown = "";
    if (checking || checking_core) begin
      checks++;
      if (^trigger_out === 1'bx) unknown = {unknown, " trigger_out"};
      if (^led === 1'bx) unknown = {unknown, " led"};
      if (^flash_cs_n === 1'bx) unknown = {unknown, " flash_cs_n"};
      if (^flash_mosi === 1'bx) unknown = {unknown, " flash_mosi"};
      if (^probe.flash_clock === 1'bx) unknown = {unknown, " flash_clock"};
    end
    if (checking) begin
      if (^sdram_clk === 1'bx) unknown = {unknown, " sdram_clk"};
      if (^sdram_cke === 1'bx) unknown = {unknown, " sdram_cke"};
      if (^sdram_cs_n === 1'bx) unknown = {unknown, " sdram_cs_n"};
      if (^sdram_ras_n === 1'bx) unknown = {unknown, " sdram_ras_n"};
      if (^sdram_cas_n === 1'bx) unknown = {unknown, " sdram_cas_n"};
      if (^sdram_we_n === 1'bx) unknown = {unknown, " sdram_we_n"};
      if (^sdram_dqm === 1'bx) unknown = {unknown, " sdram_dqm"};
      if (^probe.sdram_dq_oe === 1'bx) unknown = {unknown, " sdram_dq_oe"};
      if (^usb_rd_n === 1'bx) unknown = {unknown, " usb_rd_n"};
      if (^usb_wr_n === 1'bx) unknown = {unknown, " usb_wr_n"};
      if (^usb_oe_n === 1'bx) unknown = {unknown, " usb_oe_n"};
      if (^usb_siwu_n === 1'bx) unknown = {unknown, " usb_siwu_n"};
      if (^usb_reset_n === 1'bx) unknown = {unknown, " usb_reset_n"};
      if (^probe.usb_data_oe === 1'bx) unknown = {unknown, " usb_data_oe"};
      if (^{receiver_a_write, receiver_b_write} === 1'bx) unknown = {unknown, " receiver fifo_write"};
      if (^probe.lane_packet_valid === 1'bx) unknown = {unknown, " lane_packet_valid"};
      if (^probe.lane_packet_ready === 1'bx) unknown = {unknown, " lane_packet_ready"};
      if (^probe.lane_record_valid === 1'bx) unknown = {unknown, " lane_record_valid"};
      if (^probe.lane_record_ready === 1'bx) unknown = {unknown, " lane_record_ready"};
      if (^{probe.access_valid, probe.watch_valid} === 1'bx) unknown = {unknown, " access_valid"};
      if (^probe.fifo_write === 1'bx) unknown = {unknown, " fifo_write"};
      if (^capture_fifo_write_enable === 1'bx) unknown = {unknown, " capture_fifo.write_enable"};
      if (^capture_fifo_read === 1'bx) unknown = {unknown, " capture_fifo.read"};
      if (^sdram_state === 1'bx) unknown = {unknown, " sdram.state"};
    end
    // Each change of the unknown set is reported, so a late spread to the pins shows
    if (unknown != "") begin
      failures++;
      if (unknown != unknown_before && reports < 40) begin
        reports++;
        $display("SMOKE FAIL at %0t ps: X or Z on%s", $time, unknown);
      end
    end
    unknown_before = unknown;
  end

  // Traffic seen, so that a run whose stimulus never reached the probe fails
  always @(posedge probe.core_clk) begin
    if (checking) begin
      records += probe.access_valid === 1'b1;
      for (int i = 0; i < 8; i++)
        if ((probe.lane_record_valid[i] & probe.lane_record_ready[i]) === 1'b1) begin
          if (lane_records[i] == 0) lanes_idle--;
          lane_records[i]++;
        end
      fifo_writes += capture_fifo_write_enable === 1'b1;
      trigger_edges += trigger_out === 1'b1 && trigger_previous === 1'b0;
      trigger_previous = trigger_out;
    end
  end

  always @(posedge probe.sdram_clk_internal)
    if (checking) fifo_reads += capture_fifo_read === 1'b1;

  initial begin
    longint settle_ns, run_ns;
    if (!$value$plusargs("smoke_settle_ns=%d", settle_ns)) settle_ns = 10000;
    if (!$value$plusargs("smoke_ns=%d", run_ns)) run_ns = 125000;
    second_batch_ns = run_ns - 3000;
    for (int i = 0; i < 8; i++) lane_records[i] = 0;
    #1 probe_reset_n = 0;
    #(500_000) checking_core = 1;
    #(500_000);
    probe_reset_n = 1;
    #(settle_ns * 1000);
    checking = 1;
    #((run_ns - settle_ns) * 1000);

    $display("tb_smoke: %0d and %0d halfwords sent, %0d merged records, %0d capture FIFO writes and %0d reads,",
             port_a_sent, port_b_sent, records, fifo_writes, fifo_reads);
    $display("tb_smoke: %0d %0d %0d %0d %0d %0d %0d %0d records from lanes 0 to 7", lane_records[0], lane_records[1],
             lane_records[2], lane_records[3], lane_records[4], lane_records[5], lane_records[6], lane_records[7]);
    $display("tb_smoke: %0d SDRAM writes, %0d trigger pulses, %0d bridge words taken and %0d sent",
             sdram_writes, trigger_edges, words_taken, words_received);
    if (words_taken != word_count) begin
      failures++;
      $display("SMOKE FAIL: the probe took %0d of %0d bridge words", words_taken, word_count);
    end
    if (port_a_sent == 0 || port_b_sent == 0 || records == 0 || lanes_idle != 0 || fifo_writes == 0 || fifo_reads == 0
        || sdram_writes == 0 || trigger_edges == 0 || words_received == 0) begin
      failures++;
      $display("SMOKE FAIL: the traffic did not reach every unit and the SDRAM pins");
    end
    if (failures == 0 && checks > 0) $display("SMOKE PASS: %0d checks of the control signals", checks);
    else $display("SMOKE FAIL: %0d of %0d checks saw X or Z", failures, checks);
    $finish;
  end

endmodule

// Replays port<PORT>.txt of the run folder, one halfword a rising edge, then sends IDLE.
module tb_smoke_port #(
  parameter int     PORT = 0,
  parameter longint HALF_PERIOD = 5000,
  parameter longint START = 0
) (
  output logic        clk,
  output logic        ctl,
  output logic [15:0] data,
  output int          sent
);

  reg [8*80-1:0] line;
  reg [16:0]     value;
  integer        file;

  initial begin
    clk = 0;
    {ctl, data} = 17'h10000;
    sent = 0;
    file = $fopen($sformatf("port%0d.txt", PORT), "r");
    if (file == 0) $display("SMOKE FAIL: cannot read port%0d.txt", PORT);
    #(START);
    forever begin
      #(HALF_PERIOD) clk = 1;
      #(HALF_PERIOD) clk = 0;
      {ctl, data} = 17'h10000;
      while (file != 0 && !$feof(file)) begin
        line = 0;
        if ($fgets(line, file) == 0) break;
        if ($sscanf(line, "%h", value) == 1) begin
          {ctl, data} = value;
          sent++;
          break;
        end
      end
    end
  end

endmodule
