// Capture filter, trigger, ring record formatter and loss accounting.
module capture
  import tp_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  access_t         access,
  input  logic            access_valid,
  input  logic            watch_valid,       // access holds the watch record
  input  capture_config_t capture_config,

  input  logic            arm,
  input  logic            manual_trigger,
  input  logic            external_trigger,
  output logic            trigger_out,
  output logic            armed,
  output logic            triggered,
  output logic            stopped,
  output logic [47:0]     trigger_time,

  output logic [255:0]    fifo_record,
  output logic            fifo_write,
  input  logic [9:0]      fifo_room,
  input  logic            fifo_room_held,    // fifo_room is zero for a FIFO reset or flush

  input  logic            counter_clear,
  output logic [47:0]     count_filtered,
  output logic [47:0]     count_written,
  output logic [47:0]     count_lost,
  output logic [31:0]     count_markers,
  output logic [31:0]     count_high_water
);

  localparam int FIFO_RECORDS   = 512;
  localparam int RECOVERY_ROOM  = 129;   // a loss marker and a quarter of the FIFO

  // INPUT REGISTER
  access_t input_access;
  logic    input_valid, input_watch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid  <= 1'b0;
      input_watch  <= 1'b0;
    end else begin
      input_valid  <= access_valid;
      input_watch  <= watch_valid;
    end
  end

  // Record fields
  always_ff @(posedge core_clk)
    input_access <= access;

  // FILTER AND TRIGGER CONDITIONS
  logic filter_match, trigger_match;

  capture_match filter_unit (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .record             (input_access.record),
    .condition          (capture_config.filter0),
    .extra_range_enable (capture_config.filter_range1_enable),
    .extra_range_low    (capture_config.filter_range1_low),
    .extra_range_high   (capture_config.filter_range1_high),
    .match              (filter_match)
  );

  capture_match trigger_unit (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .record             (input_access.record),
    .condition          (capture_config.trigger),
    .extra_range_enable (1'b0),
    .extra_range_low    (48'd0),
    .extra_range_high   (48'd0),
    .match              (trigger_match)
  );

  access_t decide_access;
  logic    decide_valid, decide_watch;    // decide_valid also marks the watch record

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decide_valid  <= 1'b0;
      decide_watch  <= 1'b0;
    end else begin
      decide_valid  <= input_valid || input_watch;
      decide_watch  <= input_watch;
    end
  end

  always_ff @(posedge core_clk)
    decide_access <= input_access;

  // STREAM TIME
  // Markers take the time a record reaching this stage in the same cycle would carry,
  // so the estimate follows the merge timestamps through every reload of the counter.
  logic [47:0] stream_time;
  wire  [47:0] time_now = decide_valid ? decide_access.timestamp : stream_time;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) stream_time <= '0;
    else             stream_time <= time_now + 48'd1;
  end

  // EXTERNAL EDGE
  logic external_previous;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) external_previous <= 1'b0;
    else             external_previous <= external_trigger;
  end

  wire external_edge = external_trigger && !external_previous && capture_config.trigger_external_enable;

  // TRIGGER STATE
  logic [31:0] matches_left;           // record matches still needed, loaded at arm
  logic        last_match;             // matches_left is one
  logic        marker_pending;         // external or manual trigger waiting for a slot
  logic [1:0]  marker_source;
  logic [47:0] marker_time;
  logic        post_active;            // trigger point is in the ring, counting follows
  logic [31:0] post_left;
  logic        post_zero;

  wire evaluating    = armed && capture_config.enable && !arm;
  // The watch record fires like a record that meets the condition for the last time.
  wire item_hit      = decide_watch || trigger_match && capture_config.trigger_record_enable;
  wire record_hit    = evaluating && decide_valid && item_hit;
  wire fire_record   = record_hit && (last_match || decide_watch);
  wire fire_external = evaluating && !fire_record && external_edge;
  wire fire_manual   = evaluating && !fire_record && !external_edge && manual_trigger;
  wire fire          = fire_record || fire_external || fire_manual;

  // ADMISSION
  // The write on the output is not yet in fifo_room, so it is taken off. The room tests
  // are registered a cycle early and also take off the write being decided then, which
  // keeps the estimate low, never high. A FIFO flush drops the room to zero under a
  // write, so the difference stops at zero.
  wire [9:0] room_base = (fifo_room > {9'd0, fifo_write}) ? fifo_room - {9'd0, fifo_write} : 10'd0;
  logic      room_for_one, room_recovered;

  wire halted     = post_active && post_zero && !capture_config.streaming;
  wire capturing  = capture_config.enable && !halted;
  // A watch record bypasses the filter and is offered only when it fires the trigger.
  wire offered    = capturing && decide_valid && (filter_match && !decide_watch || fire_record);

  logic dropping;
  logic loss_pending;
  logic [47:0] lost_since_marker;

  wire still_dropping = dropping && !room_recovered;
  wire admit          = offered && !still_dropping && room_for_one;
  wire drop           = offered && !admit;
  wire slot_free      = capturing && !offered && !still_dropping && room_for_one;
  wire write_trigger  = slot_free && marker_pending;
  wire write_loss     = slot_free && !marker_pending && loss_pending;
  wire ring_write     = admit || write_trigger || write_loss;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      room_for_one   <= 1'b0;
      room_recovered <= 1'b0;
    end else begin
      room_for_one   <= ring_write ? room_base >= 10'd2 : room_base >= 10'd1;
      room_recovered <= ring_write ? room_base >= 10'(RECOVERY_ROOM + 1) : room_base >= 10'(RECOVERY_ROOM);
    end
  end

  // RECORD OUTPUT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) fifo_write <= 1'b0;
    else             fifo_write <= ring_write;
  end

  // The record is read only with fifo_write, so it loads in every cycle and picks its kind from
  // offered and marker_pending alone, which keeps the admission off its 256 flops
  always_ff @(posedge core_clk) begin
    if (offered)
      fifo_record <= pack_access_record(decide_access, fire_record && !decide_watch,
                                        decide_watch ? RK_TRIGGER : RK_ACCESS);
    else if (marker_pending)
      fifo_record <= pack_trigger_record(marker_time, marker_source);
    else
      fifo_record <= pack_loss_record(time_now, {16'd0, lost_since_marker}, {16'd0, count_lost});
  end

  // LOSS STATE
  // The count since the last marker belongs to the ring, so a counter clear leaves it alone.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropping          <= 1'b0;
      loss_pending      <= 1'b0;
      lost_since_marker <= '0;
    end else begin
      dropping <= still_dropping || drop;

      if (drop) begin
        loss_pending <= 1'b1;
        if (!(&lost_since_marker)) lost_since_marker <= lost_since_marker + 48'd1;
      end else if (write_loss) begin
        loss_pending      <= 1'b0;
        lost_since_marker <= '0;
      end
    end
  end

  // ARM, FIRE AND POST-TRIGGER COUNT
  wire [31:0] count_at_arm = (capture_config.trigger_count == 32'd0) ? 32'd1 : capture_config.trigger_count;
  wire        trigger_point = fire_record || write_trigger;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed          <= 1'b0;
      triggered      <= 1'b0;
      trigger_out    <= 1'b0;
      trigger_time   <= '0;
      matches_left   <= 32'd1;
      last_match     <= 1'b1;
      marker_pending <= 1'b0;
      post_active    <= 1'b0;
      post_left      <= '0;
      post_zero      <= 1'b0;
    end else begin
      trigger_out <= fire;

      if (arm) begin
        armed          <= 1'b1;
        triggered      <= 1'b0;
        matches_left   <= count_at_arm;
        last_match     <= count_at_arm == 32'd1;
        marker_pending <= 1'b0;
        post_active    <= 1'b0;
      end else begin
        if (record_hit && !last_match && !decide_watch) begin
          matches_left <= matches_left - 32'd1;
          last_match   <= matches_left == 32'd2;
        end

        if (fire) begin
          armed     <= 1'b0;
          triggered <= 1'b1;
        end

        if (fire_record)
          trigger_time <= decide_access.timestamp;

        if (fire_external || fire_manual) begin
          trigger_time   <= time_now;
          marker_pending <= 1'b1;
        end else if (write_trigger) begin
          marker_pending <= 1'b0;
        end

        // Ring writes after the trigger point count down to the stop
        if (trigger_point) begin
          post_active <= 1'b1;
          post_left   <= capture_config.post_trigger;
          post_zero   <= capture_config.post_trigger == 32'd0;
        end else if (post_active && ring_write && !post_zero) begin
          post_left <= post_left - 32'd1;
          post_zero <= post_left == 32'd1;
        end
      end
    end
  end

  // Marker fields
  always_ff @(posedge core_clk)
    if (fire_external || fire_manual) begin
      marker_time   <= time_now;
      marker_source <= fire_external ? 2'd1 : 2'd2;
    end

  assign stopped = halted;

  // COUNTERS
  capture_counter #(.WIDTH(48)) filtered_counter (
    .clk (core_clk), .rst_n (core_rst_n), .clear (counter_clear),
    .increment (offered), .value (count_filtered)
  );

  capture_counter #(.WIDTH(48)) written_counter (
    .clk (core_clk), .rst_n (core_rst_n), .clear (counter_clear),
    .increment (admit), .value (count_written)
  );

  capture_counter #(.WIDTH(48)) lost_counter (
    .clk (core_clk), .rst_n (core_rst_n), .clear (counter_clear),
    .increment (drop), .value (count_lost)
  );

  capture_counter #(.WIDTH(32)) marker_counter (
    .clk (core_clk), .rst_n (core_rst_n), .clear (counter_clear),
    .increment (write_loss), .value (count_markers)
  );

  // HIGH-WATER MARK
  // The FIFO shows no room while its write side is held in reset or flushed. That says
  // nothing about its fill, so the mark skips those cycles, or it would read 512 after
  // every core reset.
  logic [9:0] fill_seen;
  logic       fill_held;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_seen        <= '0;
      fill_held        <= 1'b1;
      count_high_water <= '0;
    end else begin
      fill_seen <= 10'(FIFO_RECORDS) - room_base;
      fill_held <= fifo_room_held;
      if (counter_clear)
        count_high_water <= '0;
      else if (!fill_held && {22'd0, fill_seen} > count_high_water)
        count_high_water <= {22'd0, fill_seen};
    end
  end

endmodule
