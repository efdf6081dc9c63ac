// Register bank on the core-clock register bus.
module tp_regs
  import tp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // REGISTER BUS
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [11:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic [31:0]  reg_read_data,

  // CONTROL OUTPUTS
  output capture_config_t capture_config,
  output logic         arm,
  output logic         manual_trigger,
  output logic         counter_clear,
  output logic         timestamp_load,
  output logic [47:0]  timestamp_load_value,
  output logic [26:0]  coverage_window,
  output logic         coverage_window_write,
  output logic         coverage_swap,
  output logic [31:0]  lastvalue_region,
  output logic         lastvalue_region_write,
  output logic [20:0]  ring_read_pointer,
  output logic         ring_read_pointer_write,

  // STATUS INPUTS
  input  logic [31:0]  status,
  input  logic [47:0]  timestamp_now,
  input  logic [47:0]  trigger_time,
  input  logic [20:0]  trigger_record_index,
  input  logic [20:0]  ring_write_pointer,
  input  logic         ring_wrapped,
  input  logic [21:0]  ring_fill,

  // COUNTERS
  input  logic [31:0]  port_counters [2][8],
  input  logic [31:0]  hart_counters [8][14],
  input  logic [47:0]  count_merged,
  input  logic [47:0]  count_filtered,
  input  logic [47:0]  count_written,
  input  logic [47:0]  count_lost,
  input  logic [31:0]  count_markers,
  input  logic [31:0]  count_flushed,
  input  logic [31:0]  count_high_water,
  input  logic [31:0]  map_counters [4],
  input  logic [31:0]  sdram_counters [3],
  input  logic [31:0]  host_counters [4],
  input  logic [31:0]  flash_counters [2],
  input  logic [31:0]  flash_refused_address
);

  localparam logic [31:0] ID_VALUE      = 32'h5450_5031;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0202;   // also the bitstream's USERCODE

  // WRITABLE STATE
  logic [1:0]  control;
  logic [15:0] timestamp_load_high;
  logic [15:0] high_latch;          // bits [47:32] of the last 48-bit value read low

  logic [12:0] filter_control;
  logic [13:0] trigger_control;
  logic [47:0] filter_range_low [2], filter_range_high [2];
  logic [63:0] filter_value, filter_mask;
  logic [47:0] trigger_range_low, trigger_range_high;
  logic [63:0] trigger_value, trigger_mask;
  logic [31:0] trigger_count, post_trigger;

  wire write_strobe = reg_request && reg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control                 <= '0;
      timestamp_load_high     <= '0;
      filter_control          <= 13'h03ff;
      trigger_control         <= '0;
      filter_range_low        <= '{default: '0};
      filter_range_high       <= '{default: '0};
      filter_value            <= '0;
      filter_mask             <= '0;
      trigger_range_low       <= '0;
      trigger_range_high      <= '0;
      trigger_value           <= '0;
      trigger_mask            <= '0;
      trigger_count           <= 32'd1;
      post_trigger            <= '0;
      coverage_window         <= '0;
      lastvalue_region        <= '0;
      ring_read_pointer       <= '0;
      arm                     <= 1'b0;
      manual_trigger          <= 1'b0;
      counter_clear           <= 1'b0;
      timestamp_load          <= 1'b0;
      coverage_window_write   <= 1'b0;
      coverage_swap           <= 1'b0;
      lastvalue_region_write  <= 1'b0;
      ring_read_pointer_write <= 1'b0;
    end else begin
      arm                     <= 1'b0;
      manual_trigger          <= 1'b0;
      counter_clear           <= 1'b0;
      timestamp_load          <= 1'b0;
      coverage_window_write   <= 1'b0;
      coverage_swap           <= 1'b0;
      lastvalue_region_write  <= 1'b0;
      ring_read_pointer_write <= 1'b0;

      if (write_strobe) begin
        unique case (reg_address)
          12'h002: begin
            control        <= reg_write_data[1:0];
            arm            <= reg_write_data[2];
            manual_trigger <= reg_write_data[3];
            counter_clear  <= reg_write_data[4];
          end
          12'h008: begin
            coverage_window       <= reg_write_data[26:0];
            coverage_window_write <= 1'b1;
          end
          12'h009: coverage_swap <= reg_write_data[0];
          12'h00A: begin
            lastvalue_region       <= reg_write_data;
            lastvalue_region_write <= 1'b1;
          end
          12'h012: timestamp_load <= 1'b1;
          12'h013: timestamp_load_high <= reg_write_data[15:0];
          12'h020: filter_control <= reg_write_data[12:0];
          12'h021: filter_range_low[0][31:0]   <= reg_write_data;
          12'h022: filter_range_low[0][47:32]  <= reg_write_data[15:0];
          12'h023: filter_range_high[0][31:0]  <= reg_write_data;
          12'h024: filter_range_high[0][47:32] <= reg_write_data[15:0];
          12'h025: filter_range_low[1][31:0]   <= reg_write_data;
          12'h026: filter_range_low[1][47:32]  <= reg_write_data[15:0];
          12'h027: filter_range_high[1][31:0]  <= reg_write_data;
          12'h028: filter_range_high[1][47:32] <= reg_write_data[15:0];
          12'h029: filter_value[31:0]  <= reg_write_data;
          12'h02A: filter_value[63:32] <= reg_write_data;
          12'h02B: filter_mask[31:0]   <= reg_write_data;
          12'h02C: filter_mask[63:32]  <= reg_write_data;
          12'h030: trigger_control <= reg_write_data[13:0];
          12'h031: trigger_range_low[31:0]   <= reg_write_data;
          12'h032: trigger_range_low[47:32]  <= reg_write_data[15:0];
          12'h033: trigger_range_high[31:0]  <= reg_write_data;
          12'h034: trigger_range_high[47:32] <= reg_write_data[15:0];
          12'h035: trigger_value[31:0]  <= reg_write_data;
          12'h036: trigger_value[63:32] <= reg_write_data;
          12'h037: trigger_mask[31:0]   <= reg_write_data;
          12'h038: trigger_mask[63:32]  <= reg_write_data;
          12'h039: trigger_count <= reg_write_data;
          12'h03A: post_trigger  <= reg_write_data;
          12'h041: begin
            ring_read_pointer       <= reg_write_data[20:0];
            ring_read_pointer_write <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // Timestamp load value
  always_ff @(posedge clk)
    if (write_strobe && reg_address == 12'h012)
      timestamp_load_value <= {timestamp_load_high, reg_write_data};

  // CAPTURE CONFIGURATION
  always_comb begin
    capture_config = '0;
    capture_config.enable                  = control[0];
    capture_config.streaming               = control[1];
    capture_config.filter0.hart_mask       = filter_control[7:0];
    capture_config.filter0.loads           = filter_control[8];
    capture_config.filter0.stores          = filter_control[9];
    capture_config.filter0.range_enable    = filter_control[10];
    capture_config.filter0.range_low       = filter_range_low[0];
    capture_config.filter0.range_high      = filter_range_high[0];
    capture_config.filter0.value_enable    = filter_control[12];
    capture_config.filter0.value           = filter_value;
    capture_config.filter0.value_mask      = filter_mask;
    capture_config.filter_range1_enable    = filter_control[11];
    capture_config.filter_range1_low       = filter_range_low[1];
    capture_config.filter_range1_high      = filter_range_high[1];
    capture_config.trigger.hart_mask       = trigger_control[7:0];
    capture_config.trigger.loads           = trigger_control[8];
    capture_config.trigger.stores          = trigger_control[9];
    capture_config.trigger.range_enable    = trigger_control[10];
    capture_config.trigger.range_low       = trigger_range_low;
    capture_config.trigger.range_high      = trigger_range_high;
    capture_config.trigger.value_enable    = trigger_control[11];
    capture_config.trigger.value           = trigger_value;
    capture_config.trigger.value_mask      = trigger_mask;
    capture_config.trigger_record_enable   = trigger_control[12];
    capture_config.trigger_external_enable = trigger_control[13];
    capture_config.trigger_count           = trigger_count;
    capture_config.post_trigger            = post_trigger;
  end

  // READ DECODE
  // Counters sit in every unit across the die, so each port's and each hart's counters are
  // first picked into a register next to them by the low address bits, and the final choice is
  // made from those registers a cycle later. The address is held from the request until done,
  // and the decode reads a copy registered here, a cycle after the request, so that the host
  // agent's address lines are not part of the decode path.
  // A 48-bit value latches its upper bits when its low half is read.
  logic [11:0] read_address;
  logic        address_stage, address_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) address_stage <= 1'b0;
    else        address_stage <= reg_request;

  // Kept apart from the pick registers' copies, because synthesis merged its low bits into the
  // copy of one hart, which then pulled that copy to the decode across the die.
  (* keep *) always_ff @(posedge clk) begin
    read_address  <= reg_address;
    address_write <= reg_write;
  end

  logic [31:0] port_pick [2];
  logic [31:0] hart_pick [8];

  for (genvar port = 0; port < 2; port++) begin : g_port_pick
    register_pick #(.COUNT(8)) group (
      .clk      (clk),
      .address  (reg_address[3:0]),
      .counters (port_counters[port]),
      .pick     (port_pick[port])
    );
  end

  for (genvar hart = 0; hart < 8; hart++) begin : g_hart_pick
    register_pick #(.COUNT(14)) group (
      .clk      (clk),
      .address  (reg_address[3:0]),
      .counters (hart_counters[hart]),
      .pick     (hart_pick[hart])
    );
  end

  logic [31:0] read_value;
  logic [15:0] read_high;
  logic        read_has_high;
  logic        read_picked;             // the value comes from a counter pick register

  always_comb begin
    read_value    = '0;
    read_high     = '0;
    read_has_high = 1'b0;
    read_picked   = 1'b0;
    unique casez (read_address)
      12'h000: read_value = ID_VALUE;
      12'h001: read_value = VERSION_VALUE;
      12'h002: read_value = {30'd0, control};
      12'h003: read_value = status;
      12'h008: read_value = {5'd0, coverage_window};
      12'h00A: read_value = lastvalue_region;
      12'h010: begin read_value = timestamp_now[31:0]; read_high = timestamp_now[47:32]; read_has_high = 1'b1; end
      12'h011: read_value = {16'd0, high_latch};
      12'h020: read_value = {19'd0, filter_control};
      12'h021: read_value = filter_range_low[0][31:0];
      12'h022: read_value = {16'd0, filter_range_low[0][47:32]};
      12'h023: read_value = filter_range_high[0][31:0];
      12'h024: read_value = {16'd0, filter_range_high[0][47:32]};
      12'h025: read_value = filter_range_low[1][31:0];
      12'h026: read_value = {16'd0, filter_range_low[1][47:32]};
      12'h027: read_value = filter_range_high[1][31:0];
      12'h028: read_value = {16'd0, filter_range_high[1][47:32]};
      12'h029: read_value = filter_value[31:0];
      12'h02A: read_value = filter_value[63:32];
      12'h02B: read_value = filter_mask[31:0];
      12'h02C: read_value = filter_mask[63:32];
      12'h030: read_value = {18'd0, trigger_control};
      12'h031: read_value = trigger_range_low[31:0];
      12'h032: read_value = {16'd0, trigger_range_low[47:32]};
      12'h033: read_value = trigger_range_high[31:0];
      12'h034: read_value = {16'd0, trigger_range_high[47:32]};
      12'h035: read_value = trigger_value[31:0];
      12'h036: read_value = trigger_value[63:32];
      12'h037: read_value = trigger_mask[31:0];
      12'h038: read_value = trigger_mask[63:32];
      12'h039: read_value = trigger_count;
      12'h03A: read_value = post_trigger;
      12'h03B: begin read_value = trigger_time[31:0]; read_high = trigger_time[47:32]; read_has_high = 1'b1; end
      12'h03C: read_value = {16'd0, high_latch};
      12'h03D: read_value = {11'd0, trigger_record_index};
      12'h040: read_value = {ring_wrapped, 10'd0, ring_write_pointer};
      12'h041: read_value = {11'd0, ring_read_pointer};
      12'h042: read_value = {10'd0, ring_fill};
      12'h050: read_value = flash_refused_address;
      12'h10?, 12'h11?, 12'h12?, 12'h13?, 12'h14?, 12'h15?, 12'h16?, 12'h17?, 12'h18?, 12'h19?:
        read_picked = 1'b1;
      12'h1A0: begin read_value = count_merged[31:0];   read_high = count_merged[47:32];   read_has_high = 1'b1; end
      12'h1A2: begin read_value = count_filtered[31:0]; read_high = count_filtered[47:32]; read_has_high = 1'b1; end
      12'h1A4: begin read_value = count_written[31:0];  read_high = count_written[47:32];  read_has_high = 1'b1; end
      12'h1A6: begin read_value = count_lost[31:0];     read_high = count_lost[47:32];     read_has_high = 1'b1; end
      12'h1A1, 12'h1A3, 12'h1A5, 12'h1A7: read_value = {16'd0, high_latch};
      12'h1A8: read_value = count_markers;
      12'h1A9: read_value = count_flushed;
      12'h1AA: read_value = count_high_water;
      12'h1B0, 12'h1B1, 12'h1B2, 12'h1B3: read_value = map_counters[read_address[1:0]];
      12'h1C0, 12'h1C1, 12'h1C2: read_value = sdram_counters[read_address[1:0]];
      12'h1D0, 12'h1D1, 12'h1D2, 12'h1D3: read_value = host_counters[read_address[1:0]];
      12'h1D4, 12'h1D5: read_value = flash_counters[read_address[0]];
      default: read_value = '0;
    endcase
  end

  // READ PIPELINE
  // Request, address, pick, choose, done: the pick registers hold the addressed counters two
  // cycles after the request, and the choice between them and the local value is registered a
  // cycle later.
  logic        pick_stage, read_stage;
  logic        pick_write, pick_picked, pick_has_high;
  logic [31:0] pick_value;
  logic [15:0] pick_high;
  logic [4:0]  pick_group;              // which pick register: ports 0-1, harts 2-9
  logic [31:0] read_stage_value;
  logic [15:0] read_stage_high;
  logic        read_stage_has_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_stage          <= 1'b0;
      pick_has_high       <= 1'b0;
      read_stage          <= 1'b0;
      read_stage_has_high <= 1'b0;
      reg_done            <= 1'b0;
      high_latch          <= '0;
    end else begin
      pick_stage    <= address_stage;
      pick_has_high <= address_stage && !address_write && read_has_high;

      read_stage          <= pick_stage;
      read_stage_has_high <= pick_has_high;

      reg_done <= read_stage;
      if (read_stage_has_high)
        high_latch <= read_stage_high;
    end
  end

  // Read data stages
  always_ff @(posedge clk) begin
    pick_write  <= address_write;
    pick_picked <= read_picked;
    pick_value  <= read_value;
    pick_high   <= read_high;
    pick_group  <= read_address[8:4] - 5'h10;

    read_stage_high <= pick_high;
    if (pick_write)
      read_stage_value <= '0;
    else if (!pick_picked)
      read_stage_value <= pick_value;
    else if (pick_group < 5'd2)
      read_stage_value <= port_pick[pick_group[0]];
    else
      read_stage_value <= hart_pick[3'(pick_group - 5'd2)];

    reg_read_data <= read_stage_value;
  end

endmodule
