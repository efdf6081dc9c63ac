// Top level of the trace probe: pads, clocks, resets and the unit netlist.
module tp_top (
  input  logic        osc_clk_25,
  input  logic        probe_reset_n,
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [3:0]  led,

  // TRACE PORTS
  input  logic        trace_a_clk,
  input  logic        trace_a_ctl,
  input  logic [15:0] trace_a_data,
  input  logic        trace_b_clk,
  input  logic        trace_b_ctl,
  input  logic [15:0] trace_b_data,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // USB FIFO BRIDGE
  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        usb_reset_n,

  // CONFIGURATION FLASH
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  import tp_pkg::*;

  // CLOCKS
  // The oscillator enters on the dedicated input of one PLL and reaches the other through the
  // primary clock network. No single VCO gives both 90 and 125 MHz.
  logic core_clk;
  logic core_pll_locked;
  logic sdram_clk_internal;
  logic sdram_clk_shifted;
  logic sdram_pll_locked;
  logic host_clk;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
  EHXPLLL #(
    .CLKI_DIV         (5),
    .CLKFB_DIV        (18),
    .CLKOP_DIV        (7),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) core_pll (
    .CLKI         (osc_clk_25),
    .CLKFB        (core_clk),
    .CLKOP        (core_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // CLKOS trails CLKOP by half a period and clocks the SDRAM clock pin.
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .CLKOP_DIV        (5),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_DIV        (5),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (4),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) sdram_pll (
    .CLKI         (osc_clk_25),
    .CLKFB        (sdram_clk_internal),
    .CLKOP        (sdram_clk_internal),
    .CLKOS        (sdram_clk_shifted),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sdram_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // The bridge clock passes a third PLL whose feedback is taken behind the clock buffer, from the
  // primary network, so that the PLL cancels the network's insertion delay; without it the bridge
  // inputs miss hold. The buffer is placed by hand because the buffer that nextpnr inserts for a
  // clock net leaves the feedback input ahead of it, on general routing.
  logic host_pll_locked;
  logic host_pll_clock;

  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .CLKOP_DIV        (6),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) host_pll (
    .CLKI         (usb_clk),
    .CLKFB        (host_clk),
    .CLKOP        (host_pll_clock),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (host_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  DCCA host_clock_buffer (
    .CLKI (host_pll_clock),
    .CE   (1'b1),
    .CLKO (host_clk)
  );

  // The SDRAM clock leaves through an output DDR cell so that it sees the same pad delay as the
  // commands it clocks.
`ifdef SYNTHESIS
  ODDRX1F sdram_clk_oddr (
    .SCLK (sdram_clk_shifted),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );
`else
  assign sdram_clk = sdram_clk_shifted;
`endif

  // RESETS
  logic       trace_a_rst_n, trace_b_rst_n, core_rst_n, sdram_rst_n, host_rst_n;
  logic [4:0] soft_reset;

  tp_resets resets (
    .osc_clk          (osc_clk_25),
    .probe_reset_n    (probe_reset_n),
    .soft_reset       (soft_reset),
    .core_pll_locked  (core_pll_locked),
    .sdram_pll_locked (sdram_pll_locked),
    .host_pll_locked  (host_pll_locked),
    .trace_a_clk      (trace_a_clk),
    .trace_b_clk      (trace_b_clk),
    .core_clk         (core_clk),
    .sdram_clk        (sdram_clk_internal),
    .host_clk         (host_clk),
    .trace_a_rst_n    (trace_a_rst_n),
    .trace_b_rst_n    (trace_b_rst_n),
    .core_rst_n       (core_rst_n),
    .sdram_rst_n      (sdram_rst_n),
    .host_rst_n       (host_rst_n),
    .bridge_reset_n   (usb_reset_n)
  );

  logic counter_clear;

  // TRACE RECEIVERS AND DECODERS
  rx_word_t     rx_word [2];
  logic [1:0]   rx_valid, rx_ready, port_stopped;
  lane_packet_t lane_packet [8];
  logic [7:0]   lane_packet_valid, lane_packet_ready;
  logic [31:0]  port_counters [2][8];

  trace_rx receiver_a (
    .trace_clk       (trace_a_clk),
    .trace_rst_n     (trace_a_rst_n),
    .pin_ctl         (trace_a_ctl),
    .pin_data        (trace_a_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .word            (rx_word[0]),
    .word_valid      (rx_valid[0]),
    .word_ready      (rx_ready[0]),
    .stopped         (port_stopped[0]),
    .counter_clear   (counter_clear),
    .count_words     (port_counters[0][0]),
    .count_lost      (port_counters[0][4]),
    .count_stops     (port_counters[0][5]),
    .count_recovered (port_counters[0][6])
  );

  trace_rx receiver_b (
    .trace_clk       (trace_b_clk),
    .trace_rst_n     (trace_b_rst_n),
    .pin_ctl         (trace_b_ctl),
    .pin_data        (trace_b_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .word            (rx_word[1]),
    .word_valid      (rx_valid[1]),
    .word_ready      (rx_ready[1]),
    .stopped         (port_stopped[1]),
    .counter_clear   (counter_clear),
    .count_words     (port_counters[1][0]),
    .count_lost      (port_counters[1][4]),
    .count_stops     (port_counters[1][5]),
    .count_recovered (port_counters[1][6])
  );

  for (genvar port = 0; port < 2; port++) begin : g_decoder
    trace_decoder #(.PORT(port)) decoder (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .word             (rx_word[port]),
      .word_valid       (rx_valid[port]),
      .word_ready       (rx_ready[port]),
      .lane_packet      (lane_packet[4*port +: 4]),
      .lane_valid       (lane_packet_valid[4*port +: 4]),
      .lane_ready       (lane_packet_ready[4*port +: 4]),
      .counter_clear    (counter_clear),
      .count_framing    (port_counters[port][1]),
      .count_truncated  (port_counters[port][2]),
      .count_bad_header (port_counters[port][3]),
      .count_packets    (port_counters[port][7])
    );
  end

  // LANES
  lane_record_t lane_record [8];
  logic [7:0]   lane_record_valid, lane_record_ready, lane_synchronized;
  logic [31:0]  hart_counters [8][14];

  for (genvar hart = 0; hart < 8; hart++) begin : g_lane
    lane #(.HART(hart)) lane (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .packet        (lane_packet[hart]),
      .packet_valid  (lane_packet_valid[hart]),
      .packet_ready  (lane_packet_ready[hart]),
      .record        (lane_record[hart]),
      .record_valid  (lane_record_valid[hart]),
      .record_ready  (lane_record_ready[hart]),
      .synchronized  (lane_synchronized[hart]),
      .counter_clear (counter_clear),
      .counters      (hart_counters[hart])
    );
  end

  // MERGE AND MAPS
  access_t     access;
  logic        access_valid, watch_valid;
  logic        arm;
  logic        reg_request, reg_write, reg_done;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data;
  logic        timestamp_load;
  logic [47:0] timestamp_load_value, timestamp_now;
  logic [26:0] coverage_window;
  logic        coverage_window_write, coverage_swap;
  logic [31:0] lastvalue_region;
  logic        lastvalue_region_write;
  logic        init_done, frozen_ready, swap_busy, sweep_busy;
  logic        map_read_request, map_read_lastvalue, map_read_valid, map_read_ready;
  logic [12:0] map_read_first;
  logic [13:0] map_read_count;
  logic [31:0] map_read_data;
  logic [31:0] map_counters [4];
  logic [47:0] count_merged;

  map_unit maps (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .lane_record             (lane_record),
    .lane_valid              (lane_record_valid),
    .lane_ready              (lane_record_ready),
    .access                  (access),
    .access_valid            (access_valid),
    .watch_valid             (watch_valid),
    .timestamp_load          (timestamp_load),
    .timestamp_load_value    (timestamp_load_value),
    .timestamp_now           (timestamp_now),
    .coverage_window         (coverage_window),
    .coverage_window_write   (coverage_window_write),
    .coverage_swap           (coverage_swap),
    .lastvalue_region        (lastvalue_region),
    .lastvalue_region_write  (lastvalue_region_write),
    .init_done               (init_done),
    .frozen_ready            (frozen_ready),
    .swap_busy               (swap_busy),
    .sweep_busy              (sweep_busy),
    .map_read_request        (map_read_request),
    .map_read_lastvalue      (map_read_lastvalue),
    .map_read_first          (map_read_first),
    .map_read_count          (map_read_count),
    .map_read_data           (map_read_data),
    .map_read_valid          (map_read_valid),
    .map_read_ready          (map_read_ready),
    .reg_request             (reg_request),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .arm                     (arm),
    .counter_clear           (counter_clear),
    .count_coverage_ops      (map_counters[0]),
    .count_lastvalue_updates (map_counters[1]),
    .count_swaps             (map_counters[2]),
    .count_region_changes    (map_counters[3]),
    .count_merged            (count_merged)
  );

  // CAPTURE
  capture_config_t capture_config;
  logic            manual_trigger, external_trigger;
  logic            trigger_pulse, armed, triggered, capture_stopped;
  logic [47:0]     trigger_time;
  logic [255:0]    fifo_record;
  logic            fifo_write;
  logic [9:0]      fifo_room;
  logic            fifo_room_held;
  logic [47:0]     count_filtered, count_written, count_lost;
  logic [31:0]     count_markers, count_high_water;

  sync_bit trigger_in_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (trigger_in),
    .q     (external_trigger)
  );

  capture capture (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .access           (access),
    .access_valid     (access_valid),
    .watch_valid      (watch_valid),
    .capture_config   (capture_config),
    .arm              (arm),
    .manual_trigger   (manual_trigger),
    .external_trigger (external_trigger),
    .trigger_out      (trigger_pulse),
    .armed            (armed),
    .triggered        (triggered),
    .stopped          (capture_stopped),
    .trigger_time     (trigger_time),
    .fifo_record      (fifo_record),
    .fifo_write       (fifo_write),
    .fifo_room        (fifo_room),
    .fifo_room_held   (fifo_room_held),
    .counter_clear    (counter_clear),
    .count_filtered   (count_filtered),
    .count_written    (count_written),
    .count_lost       (count_lost),
    .count_markers    (count_markers),
    .count_high_water (count_high_water)
  );

  // SDRAM CONTROLLER
  logic [20:0] ring_read_pointer, ring_write_pointer, trigger_record_index;
  logic        ring_read_pointer_write, ring_wrapped;
  logic [21:0] ring_fill;
  logic        ring_read_request, ring_read_valid, ring_read_ready;
  logic [20:0] ring_read_first;
  logic [21:0] ring_read_count;
  logic [31:0] ring_read_data;
  logic [31:0] sdram_dq_out, sdram_dq_in;
  logic        sdram_dq_oe;
  logic [31:0] count_flushed;
  logic [31:0] sdram_counters [3];

  sdram_ctrl sdram (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .sdram_clk               (sdram_clk_internal),
    .sdram_rst_n             (sdram_rst_n),
    .capture_record          (fifo_record),
    .capture_write           (fifo_write),
    .capture_room            (fifo_room),
    .capture_room_held       (fifo_room_held),
    .streaming               (capture_config.streaming),
    .ring_read_pointer       (ring_read_pointer),
    .ring_read_pointer_write (ring_read_pointer_write),
    .ring_write_pointer      (ring_write_pointer),
    .ring_wrapped            (ring_wrapped),
    .ring_fill               (ring_fill),
    .trigger_record_index    (trigger_record_index),
    .ring_read_request       (ring_read_request),
    .ring_read_first         (ring_read_first),
    .ring_read_count         (ring_read_count),
    .ring_read_data          (ring_read_data),
    .ring_read_valid         (ring_read_valid),
    .ring_read_ready         (ring_read_ready),
    .sdram_cke               (sdram_cke),
    .sdram_cs_n              (sdram_cs_n),
    .sdram_ras_n             (sdram_ras_n),
    .sdram_cas_n             (sdram_cas_n),
    .sdram_we_n              (sdram_we_n),
    .sdram_ba                (sdram_ba),
    .sdram_a                 (sdram_a),
    .sdram_dqm               (sdram_dqm),
    .sdram_dq_out            (sdram_dq_out),
    .sdram_dq_oe             (sdram_dq_oe),
    .sdram_dq_in             (sdram_dq_in),
    .counter_clear           (counter_clear),
    .count_flushed           (count_flushed),
    .count_refreshes         (sdram_counters[0]),
    .count_write_bursts      (sdram_counters[1]),
    .count_read_bursts       (sdram_counters[2])
  );

  assign sdram_dq    = sdram_dq_oe ? sdram_dq_out : 'z;
  assign sdram_dq_in = sdram_dq;

  // HOST PORT
  logic [31:0] usb_data_out, usb_data_in;
  logic        usb_data_oe;
  logic [31:0] host_counters [4];
  logic        flash_request, flash_idle, flash_answer, flash_refuse, page_write, flash_link_rst_n;
  logic        flash_read_valid, flash_read_ready;
  logic [3:0]  flash_opcode;
  logic [23:0] flash_address;
  logic [16:0] flash_words;
  logic [31:0] flash_answer_data, page_data, flash_read_data;
  logic [5:0]  page_index;

  host_port host (
    .host_clk           (host_clk),
    .host_rst_n         (host_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .sdram_clk          (sdram_clk_internal),
    .sdram_rst_n        (sdram_rst_n),
    .usb_data_in        (usb_data_in),
    .usb_data_out       (usb_data_out),
    .usb_data_oe        (usb_data_oe),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .usb_siwu_n         (usb_siwu_n),
    .usb_reset_n        (),
    .soft_reset         (soft_reset),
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
    .map_read_data      (map_read_data),
    .map_read_valid     (map_read_valid),
    .map_read_ready     (map_read_ready),
    .flash_request      (flash_request),
    .flash_opcode       (flash_opcode),
    .flash_address      (flash_address),
    .flash_words        (flash_words),
    .flash_idle         (flash_idle),
    .flash_link_rst_n   (flash_link_rst_n),
    .flash_answer       (flash_answer),
    .flash_answer_data  (flash_answer_data),
    .flash_refuse       (flash_refuse),
    .page_write         (page_write),
    .page_index         (page_index),
    .page_data          (page_data),
    .flash_read_data    (flash_read_data),
    .flash_read_valid   (flash_read_valid),
    .flash_read_ready   (flash_read_ready),
    .ring_read_request  (ring_read_request),
    .ring_read_first    (ring_read_first),
    .ring_read_count    (ring_read_count),
    .ring_read_data     (ring_read_data),
    .ring_read_valid    (ring_read_valid),
    .ring_read_ready    (ring_read_ready),
    .counter_clear      (counter_clear),
    .count_commands     (host_counters[0]),
    .count_repeated     (host_counters[1]),
    .count_resyncs      (host_counters[2]),
    .count_bad_commands (host_counters[3])
  );

  // The bridge is reset from the pin alone. A bridge held in reset by a host-domain reset could
  // stop the clock that releases that reset.
  assign usb_data    = usb_data_oe ? usb_data_out : 'z;
  assign usb_be      = usb_data_oe ? 4'b1111 : 'z;
  assign usb_data_in = usb_data;

  // CONFIGURATION FLASH
  // The flash clock pin is the configuration clock, which user logic reaches only through USRMCLK.
  logic [31:0] flash_counters [2];
  logic [31:0] flash_refused_address;
  logic        flash_clock;

  flash_writer flash (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_rst_n        (flash_link_rst_n),
    .request           (flash_request),
    .opcode            (flash_opcode),
    .address           (flash_address),
    .words             (flash_words),
    .idle              (flash_idle),
    .answer            (flash_answer),
    .answer_data       (flash_answer_data),
    .refuse            (flash_refuse),
    .page_write        (page_write),
    .page_index        (page_index),
    .page_data         (page_data),
    .read_data         (flash_read_data),
    .read_valid        (flash_read_valid),
    .read_ready        (flash_read_ready),
    .counter_clear     (counter_clear),
    .refused_address   (flash_refused_address),
    .count_executed    (flash_counters[0]),
    .count_refused     (flash_counters[1]),
    .spi_cs_n          (flash_cs_n),
    .spi_clk           (flash_clock),
    .spi_mosi          (flash_mosi),
    .spi_miso          (flash_miso)
  );

  USRMCLK flash_clock_pin (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

  // REGISTER BANK
  logic [31:0] status;

  always_comb begin
    status        = '0;
    status[0]     = init_done;
    status[1]     = frozen_ready;
    status[2]     = swap_busy;
    status[3]     = sweep_busy;
    status[4]     = armed;
    status[5]     = triggered;
    status[6]     = capture_stopped;
    status[7]     = port_stopped[0];
    status[8]     = port_stopped[1];
    status[23:16] = lane_synchronized;
  end

  tp_regs registers (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .reg_request             (reg_request),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_done                (reg_done),
    .reg_read_data           (reg_read_data),
    .capture_config          (capture_config),
    .arm                     (arm),
    .manual_trigger          (manual_trigger),
    .counter_clear           (counter_clear),
    .timestamp_load          (timestamp_load),
    .timestamp_load_value    (timestamp_load_value),
    .coverage_window         (coverage_window),
    .coverage_window_write   (coverage_window_write),
    .coverage_swap           (coverage_swap),
    .lastvalue_region        (lastvalue_region),
    .lastvalue_region_write  (lastvalue_region_write),
    .ring_read_pointer       (ring_read_pointer),
    .ring_read_pointer_write (ring_read_pointer_write),
    .status                  (status),
    .timestamp_now           (timestamp_now),
    .trigger_time            (trigger_time),
    .trigger_record_index    (trigger_record_index),
    .ring_write_pointer      (ring_write_pointer),
    .ring_wrapped            (ring_wrapped),
    .ring_fill               (ring_fill),
    .port_counters           (port_counters),
    .hart_counters           (hart_counters),
    .count_merged            (count_merged),
    .count_filtered          (count_filtered),
    .count_written           (count_written),
    .count_lost              (count_lost),
    .count_markers           (count_markers),
    .count_flushed           (count_flushed),
    .count_high_water        (count_high_water),
    .map_counters            (map_counters),
    .sdram_counters          (sdram_counters),
    .host_counters           (host_counters),
    .flash_counters          (flash_counters),
    .flash_refused_address   (flash_refused_address)
  );

  // TRIGGER OUTPUT AND STATUS LEDS
  // The trigger output is stretched to 16 core cycles so that a 100 MHz target can see it.
  logic [3:0] trigger_stretch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_stretch <= '0;
      trigger_out     <= 1'b0;
      led             <= '0;
    end else begin
      if (trigger_pulse)
        trigger_stretch <= 4'hf;
      else if (trigger_stretch != 0)
        trigger_stretch <= trigger_stretch - 4'd1;
      trigger_out <= trigger_pulse || trigger_stretch != 0;
      led         <= {triggered, capture_config.enable && !capture_stopped, !port_stopped[1], !port_stopped[0]};
    end
  end

endmodule
