// Host port: bridge, command parser, responses and every host-side clock crossing.
module host_port (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,

  // BRIDGE
  input  logic [31:0] usb_data_in,
  output logic [31:0] usb_data_out,
  output logic        usb_data_oe,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        usb_reset_n,

  output logic [4:0]  soft_reset,

  // CORE
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        frozen_ready,
  output logic        map_read_request,
  output logic        map_read_lastvalue,
  output logic [12:0] map_read_first,
  output logic [13:0] map_read_count,
  input  logic [31:0] map_read_data,
  input  logic        map_read_valid,
  output logic        map_read_ready,

  // FLASH WRITER
  output logic        flash_request,
  output logic [3:0]  flash_opcode,
  output logic [23:0] flash_address,
  output logic [16:0] flash_words,
  input  logic        flash_idle,
  output logic        flash_link_rst_n,
  input  logic        flash_answer,
  input  logic [31:0] flash_answer_data,
  output logic        flash_refuse,
  output logic        page_write,
  output logic [5:0]  page_index,
  output logic [31:0] page_data,
  input  logic [31:0] flash_read_data,
  input  logic        flash_read_valid,
  output logic        flash_read_ready,

  // SDRAM
  output logic        ring_read_request,
  output logic [20:0] ring_read_first,
  output logic [21:0] ring_read_count,
  input  logic [31:0] ring_read_data,
  input  logic        ring_read_valid,
  output logic        ring_read_ready,

  // COUNTERS
  input  logic        counter_clear,
  output logic [31:0] count_commands,
  output logic [31:0] count_repeated,
  output logic [31:0] count_resyncs,
  output logic [31:0] count_bad_commands
);

  localparam int READOUT_DEPTH_LOG2 = 10;
  localparam int READOUT_BURST      = 512;

  // CROSSING RESETS
  // Each crossing is held in reset on both sides while either of its domains is.
  logic core_link_host_rst_n, core_link_core_rst_n;
  logic sdram_link_host_rst_n, sdram_link_sdram_rst_n;

  reset_sync core_link_host_sync   (.clk(host_clk),  .async_rst_n(host_rst_n & core_rst_n),  .rst_n(core_link_host_rst_n));
  reset_sync core_link_core_sync   (.clk(core_clk),  .async_rst_n(host_rst_n & core_rst_n),  .rst_n(core_link_core_rst_n));
  reset_sync sdram_link_host_sync  (.clk(host_clk),  .async_rst_n(host_rst_n & sdram_rst_n), .rst_n(sdram_link_host_rst_n));
  reset_sync sdram_link_sdram_sync (.clk(sdram_clk), .async_rst_n(host_rst_n & sdram_rst_n), .rst_n(sdram_link_sdram_rst_n));

  assign flash_link_rst_n = core_link_core_rst_n;

  // BRIDGE
  logic [31:0] rx_word, tx_word;
  logic        rx_valid, rx_ready, tx_valid, tx_ready, tx_active, tx_drained;

  host_bridge bridge (
    .clk          (host_clk),
    .rst_n        (host_rst_n),
    .usb_data_in  (usb_data_in),
    .usb_data_out (usb_data_out),
    .usb_data_oe  (usb_data_oe),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .usb_reset_n  (usb_reset_n),
    .rx_word      (rx_word),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .tx_word      (tx_word),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_active    (tx_active),
    .tx_drained   (tx_drained)
  );

  // PARSER AND RESPONSES
  logic        request_toggle, request_sequence;
  logic [3:0]  request_kind;
  logic [23:0] request_argument;
  logic [31:0] request_data;
  logic        answer_toggle, answer_executed, answer_error, agent_ready;
  logic [31:0] answer_data;
  logic        ring_toggle;
  logic [20:0] ring_first;
  logic [21:0] ring_count;
  logic [31:0] map_fifo_data, ring_fifo_data;
  logic        map_fifo_valid, map_fifo_ready, ring_fifo_valid, ring_fifo_ready;

  host_command commands (
    .clk              (host_clk),
    .rst_n            (host_rst_n),
    .core_link_rst_n  (core_link_host_rst_n),
    .sdram_link_rst_n (sdram_link_host_rst_n),
    .rx_word          (rx_word),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .tx_word          (tx_word),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_active        (tx_active),
    .tx_drained       (tx_drained),
    .request_toggle   (request_toggle),
    .request_kind     (request_kind),
    .request_sequence (request_sequence),
    .request_argument (request_argument),
    .request_data     (request_data),
    .answer_toggle    (answer_toggle),
    .answer_executed  (answer_executed),
    .answer_error     (answer_error),
    .answer_data      (answer_data),
    .agent_ready      (agent_ready),
    .ring_toggle      (ring_toggle),
    .ring_first       (ring_first),
    .ring_count       (ring_count),
    .map_data         (map_fifo_data),
    .map_valid        (map_fifo_valid),
    .map_ready        (map_fifo_ready),
    .ring_data        (ring_fifo_data),
    .ring_valid       (ring_fifo_valid),
    .ring_ready       (ring_fifo_ready),
    .soft_reset       (soft_reset)
  );

  // CORE SIDE
  logic        map_start, map_idle;
  logic [16:0] map_words;

  host_core_agent agent (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .link_rst_n         (core_link_core_rst_n),
    .request_toggle     (request_toggle),
    .request_kind       (request_kind),
    .request_sequence   (request_sequence),
    .request_argument   (request_argument),
    .request_data       (request_data),
    .answer_toggle      (answer_toggle),
    .answer_executed    (answer_executed),
    .answer_error       (answer_error),
    .answer_data        (answer_data),
    .link_ready         (agent_ready),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_done           (reg_done),
    .reg_read_data      (reg_read_data),
    .frozen_ready       (frozen_ready),
    .map_read_request   (map_read_request),
    .map_read_lastvalue (map_read_lastvalue),
    .map_read_first     (map_read_first),
    .map_read_count     (map_read_count),
    .map_start          (map_start),
    .map_words          (map_words),
    .map_idle           (map_idle),
    .flash_request      (flash_request),
    .flash_opcode       (flash_opcode),
    .flash_address      (flash_address),
    .flash_words        (flash_words),
    .flash_idle         (flash_idle),
    .flash_answer       (flash_answer),
    .flash_answer_data  (flash_answer_data),
    .flash_refuse       (flash_refuse),
    .page_write         (page_write),
    .page_index         (page_index),
    .page_data          (page_data),
    .counter_clear      (counter_clear),
    .count_commands     (count_commands),
    .count_repeated     (count_repeated),
    .count_resyncs      (count_resyncs),
    .count_bad_commands (count_bad_commands)
  );

  // MAP AND FLASH READOUT FIFO
  // A flash read starts only once the map readout before it is complete and the other way
  // round, so the two sources never offer words at the same time. The gate counts map words
  // only, and after a link reset it drops words until the writer has ended its read too.
  logic        map_write_valid, map_write_ready;
  logic        readout_valid, readout_ready;
  logic [31:0] readout_data;

  assign readout_valid    = map_read_valid || flash_read_valid;
  assign readout_data     = flash_read_valid ? flash_read_data : map_read_data;
  assign map_read_ready   = readout_ready && !flash_read_valid;
  assign flash_read_ready = readout_ready && flash_read_valid;

  host_readout_gate #(.COUNT_WIDTH(17)) map_gate (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .link_rst_n   (core_link_core_rst_n),
    .start        (map_start),
    .words        (map_words),
    .idle         (map_idle),
    .source_idle  (flash_idle),
    .source_valid (readout_valid),
    .source_ready (readout_ready),
    .fifo_valid   (map_write_valid),
    .fifo_ready   (map_write_ready)
  );

  host_async_fifo #(.WIDTH(32), .DEPTH_LOG2(READOUT_DEPTH_LOG2), .BURST(READOUT_BURST)) map_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_link_core_rst_n),
    .write_data  (readout_data),
    .write_valid (map_write_valid),
    .write_ready (map_write_ready),
    .read_clk    (host_clk),
    .read_rst_n  (core_link_host_rst_n),
    .read_data   (map_fifo_data),
    .read_valid  (map_fifo_valid),
    .read_ready  (map_fifo_ready)
  );

  // RING REQUEST
  logic        ring_toggle_synced, ring_seen, ring_start, ring_idle;
  logic [24:0] ring_words;

  sync_bit ring_request_sync (
    .clk   (sdram_clk),
    .rst_n (sdram_link_sdram_rst_n),
    .d     (ring_toggle),
    .q     (ring_toggle_synced)
  );

  always_ff @(posedge sdram_clk or negedge sdram_link_sdram_rst_n) begin
    if (!sdram_link_sdram_rst_n) begin
      ring_seen         <= 1'b0;
      ring_read_request <= 1'b0;
      ring_read_first   <= '0;
      ring_read_count   <= '0;
    end else begin
      ring_read_request <= 1'b0;
      if (ring_toggle_synced != ring_seen && ring_idle) begin
        ring_seen         <= ring_toggle_synced;
        ring_read_request <= 1'b1;
        ring_read_first   <= ring_first;
        ring_read_count   <= ring_count;
      end
    end
  end

  assign ring_start = ring_read_request;
  assign ring_words = {ring_read_count[21:0], 3'b000};

  // RING READOUT FIFO
  logic ring_write_valid, ring_write_ready;

  host_readout_gate #(.COUNT_WIDTH(25)) ring_gate (
    .clk          (sdram_clk),
    .rst_n        (sdram_rst_n),
    .link_rst_n   (sdram_link_sdram_rst_n),
    .start        (ring_start),
    .words        (ring_words),
    .idle         (ring_idle),
    .source_idle  (1'b1),
    .source_valid (ring_read_valid),
    .source_ready (ring_read_ready),
    .fifo_valid   (ring_write_valid),
    .fifo_ready   (ring_write_ready)
  );

  host_async_fifo #(.WIDTH(32), .DEPTH_LOG2(READOUT_DEPTH_LOG2), .BURST(READOUT_BURST)) ring_fifo (
    .write_clk   (sdram_clk),
    .write_rst_n (sdram_link_sdram_rst_n),
    .write_data  (ring_read_data),
    .write_valid (ring_write_valid),
    .write_ready (ring_write_ready),
    .read_clk    (host_clk),
    .read_rst_n  (sdram_link_host_rst_n),
    .read_data   (ring_fifo_data),
    .read_valid  (ring_fifo_valid),
    .read_ready  (ring_fifo_ready)
  );

endmodule
