// Lane merge and the coverage and last-value maps behind it.
module map_unit (
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  tp_pkg::lane_record_t lane_record [8],
  input  logic [7:0]           lane_valid,
  (* keep *) output logic [7:0] lane_ready,

  output tp_pkg::access_t      access,
  output logic                 access_valid,
  output logic                 watch_valid,     // access holds the watch record

  input  logic                 timestamp_load,
  input  logic [47:0]          timestamp_load_value,
  output logic [47:0]          timestamp_now,

  input  logic [26:0]          coverage_window,
  input  logic                 coverage_window_write,
  input  logic                 coverage_swap,
  input  logic [31:0]          lastvalue_region,
  input  logic                 lastvalue_region_write,

  output logic                 init_done,
  output logic                 frozen_ready,
  output logic                 swap_busy,
  output logic                 sweep_busy,

  input  logic                 map_read_request,
  input  logic                 map_read_lastvalue,
  input  logic [12:0]          map_read_first,
  input  logic [13:0]          map_read_count,
  output logic [31:0]          map_read_data,
  output logic                 map_read_valid,
  input  logic                 map_read_ready,

  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [11:0]          reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          reg_write_data,  // bits 30:27 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 arm,

  input  logic                 counter_clear,
  output logic [31:0]          count_coverage_ops,
  output logic [31:0]          count_lastvalue_updates,
  output logic [31:0]          count_swaps,
  output logic [31:0]          count_region_changes,
  output logic [47:0]          count_merged
);

  import tp_pkg::lane_record_t;
  import map_pkg::*;

  localparam int FLUSH_CYCLES  = 16;    // longer than any return path
  localparam int FETCH_DELAY   = 5;     // slot to first fetch, see the bank group
  localparam int SLOT_SPACING  = 16;    // at most one host slot in this many cycles
  localparam int ENTRY_DEPTH   = 32;
  localparam int WORD_DEPTH    = 16;
  localparam int EVENT_LATENCY = 9;     // merge register to watch event at the root

  localparam logic [11:0] WATCH_RANGE   = 12'h00B;
  localparam logic [11:0] WATCH_CONTROL = 12'h00C;

  // TIMESTAMP
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)         timestamp_now <= '0;
    else if (timestamp_load) timestamp_now <= timestamp_load_value;
    else                     timestamp_now <= timestamp_now + 48'd1;
  end

  // MERGE ARBITER
  // Grants are registered. Only a lane that offered and was not granted in
  // this cycle is sure to offer in the next, so only those lanes compete,
  // which leaves one lane at most every other cycle (45 M records/s).
  logic       slot_wanted, slot_pending, slot_decide, slot_now, coverage_cut_now, lastvalue_cut_now;
  logic       watch_pending, watch_blocked, watch_take, watch_block;
  logic [7:0] waiting, after_last, first_after, first_any, grant;
  (* keep *) logic [7:0] granted;           // the arbiter's own copy of lane_ready
  logic       seen_after, seen_any;

  assign waiting = lane_valid & ~granted;

  // Lowest waiting lane above the last grant, else the lowest waiting lane
  always_comb begin
    seen_after = 1'b0;
    seen_any   = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_after[i] = waiting[i] && after_last[i] && !seen_after;
      first_any[i]   = waiting[i] && !seen_any;
      seen_after     = seen_after || (waiting[i] && after_last[i]);
      seen_any       = seen_any || waiting[i];
    end
    grant = seen_after ? first_after : first_any;
    if (!init_done || slot_pending || watch_block)
      grant = '0;
  end

  // The grant drives two copies of equal value. The lanes' queues and the record select take
  // lane_ready; the arbiter's loop, the merge valid and the watch take read granted, so that no
  // LUT shared between a lane's queue and the arbiter's loop is placed by the lane.
  (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) lane_ready <= '0;
    else             lane_ready <= grant;
  end

  (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) granted <= '0;
    else             granted <= grant;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      after_last <= '1;
      slot_now   <= 1'b0;
    end else begin
      if (|grant)
        for (int i = 0; i < 8; i++)
          after_last[i] <= |(grant & 8'((1 << i) - 1));
      slot_now <= slot_decide;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (granted != lane_ready)
      $error("the arbiter's grant copies differ");
`endif

  // RECORD SELECT
  lane_record_t granted_record;

  always_comb begin
    granted_record = '0;
    for (int i = 0; i < 8; i++)
      granted_record |= lane_ready[i] ? lane_record[i] : '0;
  end

  // MERGE REGISTER
  tp_pkg::access_t merged;
  logic        coverage_cut, lastvalue_cut, slot;
  logic [8:0]  slot_index, slot_index_now, slot_index_held;
  logic [5:0]  slot_watch, slot_watch_now, slot_watch_held;   // watch flag, bit value and bank
  logic [26:0] window, window_below, window_next, window_next_below;
  logic [31:0] region, region_below, region_next, region_next_below;
  logic        window_job;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid  <= 1'b0;
      watch_valid   <= 1'b0;
      coverage_cut  <= 1'b0;
      lastvalue_cut <= 1'b0;
      slot          <= 1'b0;
      window        <= '0;
      window_below  <= '1;
      region        <= '0;
      region_below  <= '1;
    end else begin
      access_valid  <= |granted;
      watch_valid   <= watch_take;
      coverage_cut  <= coverage_cut_now;
      lastvalue_cut <= lastvalue_cut_now;
      slot          <= slot_now;

      // The window and region change in the cycle their cut is merged.
      if (coverage_cut_now && window_job) begin
        window       <= window_next;
        window_below <= window_next_below;
      end
      if (lastvalue_cut_now) begin
        region       <= region_next;
        region_below <= region_next_below;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    merged.record    <= granted_record;
    merged.timestamp <= timestamp_now;
    slot_index_held  <= slot_index_now;
    slot_index       <= slot_index_held;
    slot_watch_held  <= slot_watch_now;
    slot_watch       <= slot_watch_held;
  end

  // SPLIT INTO MAP OPERATIONS
  logic [47:0]        address;
  logic [3:0]         size_bytes;
  logic [7:0]         size_mask;
  logic               cross_granule, cross_word;
  logic               window_first, window_second, region_first, region_second;
  logic [15:0]        byte_mask;
  coverage_word_t     split_coverage;
  lastvalue_word_t    split_lastvalue;
  lastvalue_payload_t split_payload;

  assign address       = merged.record.address;
  assign size_bytes    = 4'd1 << merged.record.size;
  assign cross_granule = 5'(address[3:0]) + 5'(size_bytes) > 5'd16;
  assign cross_word    = 4'(address[2:0]) + size_bytes > 4'd8;

  // The second granule or word leaves for the next window or region only
  // from the last one, so the compare against base minus one stays a compare.
  assign window_first  = address[47:21] == window;
  assign window_second = &address[20:4] ? address[47:21] == window_below : window_first;
  assign region_first  = address[47:16] == region;
  assign region_second = &address[15:3] ? address[47:16] == region_below : region_first;

  always_comb
    case (merged.record.size)
      2'd0:    size_mask = 8'h01;
      2'd1:    size_mask = 8'h03;
      2'd2:    size_mask = 8'h0f;
      default: size_mask = 8'hff;
    endcase

  assign byte_mask = {8'd0, size_mask} << address[2:0];

  // Byte i of the value goes to lane i + address[2:0] of the first or second word
  logic [63:0] record_value, rotated_value;
  logic [2:0]  source_byte;

  assign record_value = merged.record.value;

  always_comb
    for (int i = 0; i < 8; i++) begin
      source_byte             = 3'(i) - address[2:0];
      rotated_value[8*i +: 8] = record_value[8*source_byte +: 8];
    end

  always_comb begin
    split_coverage             = '0;
    split_coverage.first       = access_valid && window_first;
    split_coverage.second      = access_valid && cross_granule && window_second;
    split_coverage.bank        = address[7:4];
    split_coverage.line_first  = address[20:8];
    split_coverage.line_second = address[20:8] + 13'(&address[7:4]);
    split_coverage.write       = merged.record.store;
    split_coverage.swap        = coverage_cut;

    split_lastvalue              = '0;
    split_lastvalue.first        = access_valid && merged.record.store && region_first;
    split_lastvalue.second       = access_valid && merged.record.store && cross_word && region_second;
    split_lastvalue.slot         = slot;
    split_lastvalue.watch        = slot && slot_watch[5];
    split_lastvalue.watch_value  = slot_watch[4];
    split_lastvalue.bank         = slot ? slot_watch[3:0] : address[6:3];
    split_lastvalue.index_first  = slot ? slot_index : address[15:7];
    split_lastvalue.index_second = address[15:7] + 9'(&address[6:3]);
    split_lastvalue.flip         = lastvalue_cut;

    split_payload.bank        = address[6:3];
    split_payload.mask_first  = byte_mask[7:0];
    split_payload.mask_second = byte_mask[15:8];
    split_payload.data        = rotated_value;
    split_payload.hart        = merged.record.hart;
    split_payload.timestamp   = merged.timestamp;
  end

  // ROOT OF THE TREE
  logic               port_b_issue, port_b_clear, port_b_both;
  logic [13:0]        port_b_address;
  logic               fetch_issue;
  logic [3:0]         fetch_bank;
  coverage_word_t     root_coverage;
  lastvalue_word_t    root_lastvalue;
  lastvalue_payload_t payload_delay [2];
  lastvalue_payload_t root_payload;

  // The operation flags take the reset, and the fields they qualify do not.
  logic [3:0]      root_coverage_flags;       // first, second, swap, port_b
  logic [4:0]      root_lastvalue_flags;      // first, second, slot, flip, fetch
  /* verilator lint_off UNUSEDSIGNAL */
  coverage_word_t  root_coverage_fields;      // flag bits unused
  lastvalue_word_t root_lastvalue_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      root_coverage_flags  <= '0;
      root_lastvalue_flags <= '0;
    end else begin
      root_coverage_flags  <= {split_coverage.first, split_coverage.second, split_coverage.swap, port_b_issue};
      root_lastvalue_flags <= {split_lastvalue.first, split_lastvalue.second, split_lastvalue.slot,
                               split_lastvalue.flip, fetch_issue};
    end
  end

  always_ff @(posedge core_clk) begin
    root_coverage_fields                <= split_coverage;
    root_coverage_fields.port_b_clear   <= port_b_clear;
    root_coverage_fields.port_b_both    <= port_b_both;
    root_coverage_fields.port_b_address <= port_b_address;
    root_lastvalue_fields               <= split_lastvalue;
    root_lastvalue_fields.fetch_bank    <= fetch_bank;
  end

  always_comb begin
    root_coverage  = root_coverage_fields;
    root_lastvalue = root_lastvalue_fields;
    {root_coverage.first, root_coverage.second, root_coverage.swap, root_coverage.port_b} = root_coverage_flags;
    {root_lastvalue.first, root_lastvalue.second, root_lastvalue.slot, root_lastvalue.flip,
     root_lastvalue.fetch} = root_lastvalue_flags;
  end

  always_ff @(posedge core_clk) begin
    payload_delay[0] <= split_payload;
    payload_delay[1] <= payload_delay[0];
    root_payload     <= payload_delay[1];
  end

  // BANK GROUPS
  logic [3:0]      group_coverage_valid, group_entry_valid, group_sweeping, group_event;
  logic [3:0]      group_coverage_bits [4];
  lastvalue_view_t group_entry [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    map_bank_group #(.GROUP(g)) group (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .coverage       (root_coverage),
      .lastvalue      (root_lastvalue),
      .payload        (root_payload),
      .coverage_valid (group_coverage_valid[g]),
      .coverage_bits  (group_coverage_bits[g]),
      .entry_valid    (group_entry_valid[g]),
      .entry          (group_entry[g]),
      .sweeping       (group_sweeping[g]),
      .watch_event    (group_event[g])
    );
  end

  // RETURN AT THE ROOT
  logic            bank_word_valid, entry_valid, sweeping, watch_event;
  logic [15:0]     bank_word;
  lastvalue_view_t entry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_word_valid <= 1'b0;
      entry_valid     <= 1'b0;
      sweeping        <= 1'b1;
      watch_event     <= 1'b0;
    end else begin
      bank_word_valid <= &group_coverage_valid;
      entry_valid     <= |group_entry_valid;
      sweeping        <= |group_sweeping;
      watch_event     <= |group_event;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_word <= {group_coverage_bits[3], group_coverage_bits[2], group_coverage_bits[1], group_coverage_bits[0]};
    entry     <= group_entry[0] | group_entry[1] | group_entry[2] | group_entry[3];
  end

`ifndef SYNTHESIS
  // The timestamp bits of each event travel beside the tree in simulation only.
  logic [7:0] group_stamp [4];
  logic [7:0] event_stamp;

  assign group_stamp[0] = g_group[0].group.event_stamp;
  assign group_stamp[1] = g_group[1].group.event_stamp;
  assign group_stamp[2] = g_group[2].group.event_stamp;
  assign group_stamp[3] = g_group[3].group.event_stamp;

  always_ff @(posedge core_clk) begin
    event_stamp <= group_stamp[0] | group_stamp[1] | group_stamp[2] | group_stamp[3];
    for (int g = 0; g < 4; g++)
      if (group_event[g] && group_stamp[g] != (group_stamp[0] | group_stamp[1] | group_stamp[2] | group_stamp[3]))
        $error("watch events of two records in one cycle");
  end
`endif

  // WRITER POSITION
  // Every merged cycle is written at a free-running cycle count, so an event names the
  // entry written EVENT_LATENCY cycles before it, whatever the timestamp does. The read
  // address runs one cycle ahead of the event because the RAM output is registered. From
  // the event on, the address stays on its entry, which is safe until the write count
  // comes round to it again.
  // The read address trails the write count and never meets it while the watch bound holds.
  (* no_rw_check *) position_t position_memory [512];
  position_t  position, position_write_data;
  logic [8:0] position_write, position_read, position_frozen;
  logic [8:0] position_history [EVENT_LATENCY - 1];
  logic       watch_enable, watch_armed, event_taken, position_hold;

  assign position_write_data.stamp   = merged.timestamp[7:0];
  assign position_write_data.hart    = merged.record.hart;
  assign position_write_data.size    = merged.record.size;
  assign position_write_data.address = merged.record.address;
  assign position_write_data.pc      = merged.record.pc;
  assign position_write_data.icount  = merged.record.icount;

  always_ff @(posedge core_clk)
    position_memory[position_write] <= position_write_data;

  assign event_taken   = watch_event && watch_armed && watch_enable && !watch_pending && !arm;
  assign position_hold = watch_pending || event_taken;

  always_ff @(posedge core_clk)
    position <= position_memory[position_read];

  always_ff @(posedge core_clk)
    if (!position_hold)
      position_frozen <= position_history[EVENT_LATENCY - 2];

  assign position_read = position_hold ? position_frozen : position_history[EVENT_LATENCY - 2];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) position_write <= '0;
    else             position_write <= position_write + 9'd1;
  end

  always_ff @(posedge core_clk) begin
    position_history[0] <= position_write;
    for (int i = 1; i < EVENT_LATENCY - 1; i++)
      position_history[i] <= position_history[i - 1];
  end



  // WATCH RECORD
  // The first event after an arm becomes the watch record. It leaves for capture in a
  // merge bubble with the bubble's timestamp, laid out as its ring marker, with the source
  // in the address field and the store address in the value field. An arm drops a record
  // still waiting, because its event belongs to the arm before.
  lane_record_t watch_record;

  always_comb begin
    watch_record         = '0;
    watch_record.hart    = position.hart;
    watch_record.store   = 1'b1;
    watch_record.size    = position.size;
    watch_record.address = 48'd3;
    watch_record.value   = {16'd0, position.address};
    watch_record.pc      = position.pc;
    watch_record.icount  = position.icount;
  end

  // The merge holds back one grant when the record starts to wait, so the cycle after is
  // empty and takes it. The block comes from flops alone, because the lanes' ready flags
  // through the take into the grant made the arbiter's worst path.
  assign watch_take  = watch_pending && !(|granted) && !arm;
  assign watch_block = watch_pending && !watch_blocked;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      watch_armed   <= 1'b0;
      watch_pending <= 1'b0;
      watch_blocked <= 1'b0;
    end else if (arm) begin
      watch_armed   <= 1'b1;
      watch_pending <= 1'b0;
      watch_blocked <= 1'b0;
    end else begin
      if (event_taken) watch_armed <= 1'b0;

      if (event_taken)     watch_pending <= 1'b1;
      else if (watch_take) watch_pending <= 1'b0;

      watch_blocked <= watch_pending && !watch_take;
    end
  end

  // The merge leaves the record fields zero in the bubble, so the watch record is ORed in
  // where the take of the last cycle is set. The copy loads every cycle and only the take
  // passes a flop, because clearing the copy from the take put a wide reset on its path.
  lane_record_t watch_copy;
  logic         watch_shown;

  always_ff @(posedge core_clk)
    watch_copy <= watch_record;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) watch_shown <= 1'b0;
    else             watch_shown <= watch_take;
  end

  always_comb begin
    access        = merged;
    access.record = merged.record | (watch_shown ? watch_copy : '0);
  end

`ifndef SYNTHESIS
  logic [7:0] taken_stamp;
  logic [9:0] watch_age;

  always_ff @(posedge core_clk) begin
    if (event_taken)
      taken_stamp <= event_stamp;
    watch_age <= watch_pending ? watch_age + 10'd1 : 10'd0;
  end

  always_ff @(posedge core_clk)
    if (watch_pending && position.stamp != taken_stamp)
      $error("watch event and its position entry differ in timestamp bits");

  always_ff @(posedge core_clk)
    if (watch_pending && watch_age >= 10'(512 - EVENT_LATENCY))
      $error("watch record waited past the position RAM's depth");
`endif

  // READOUT REQUEST
  logic        flushing, request_lastvalue, reading_lastvalue, coverage_read_pending;
  logic [4:0]  flush_count;
  logic [12:0] request_first;
  logic [13:0] request_count;
  logic [15:0] words_left;
  logic        readout_start;

  assign readout_start = flush_count == 5'd1;

  // A flop of its own equal to flush_count != 0, because the word buffer's push by the
  // banks starts from it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_count       <= '0;
      flushing          <= 1'b0;
      request_lastvalue <= 1'b0;
    end else if (map_read_request) begin
      flush_count       <= 5'(FLUSH_CYCLES);
      flushing          <= 1'b1;
      request_lastvalue <= map_read_lastvalue;
    end else if (flushing) begin
      flush_count <= flush_count - 5'd1;
      flushing    <= flush_count != 5'd1;
    end
  end

  // Readout extent
  always_ff @(posedge core_clk)
    if (map_read_request) begin
      request_first <= map_read_first;
      request_count <= map_read_count;
    end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (flushing != (flush_count != 0))
      $error("flushing differs from flush_count");
`endif

  // The readout logic takes its own copy a cycle later, inside the flush, so that the
  // register by the host port is not part of its paths.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) reading_lastvalue <= 1'b0;
    else             reading_lastvalue <= request_lastvalue;
  end

  // COVERAGE CONTROL
  typedef enum logic [2:0] {
    C_INIT, C_IDLE, C_CLEAR, C_CUT, C_DECIDE, C_DRAIN, C_READ
  } coverage_state_t;

  coverage_state_t coverage_state;
  logic            swap_pending, window_pending, second_clear, coverage_ready;
  logic [2:0]      drain_count;
  logic [5:0]      bank_word_credit;
  logic            swap_done;

  // A copy known to hold no set bit needs no clear pass, so a window change or swap on a fresh
  // probe takes effect at once. The active copy is dirty once an operation ahead of the cut has
  // reached it; the operation that carries the cut already goes to the new copy.
  // Both flags follow the root register rather than the split, because the split's compares
  // into the state register made the unit's worst path. The cut's last operation ahead is
  // then at the root one cycle after C_CUT, which C_DECIDE waits for.
  logic            frozen_clean, active_dirty, root_covers, old_active_dirty;

  assign root_covers      = root_coverage_flags[3] || root_coverage_flags[2];
  assign old_active_dirty = active_dirty || root_covers;

  // Block RAM holds zeros after configuration, so until the first coverage operation ever
  // written the initialization after a core reset has nothing to clear. This flag has no reset.
  /* verilator lint_off PROCASSINIT */
  logic coverage_written = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk)
    if (root_covers)
      coverage_written <= 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      active_dirty <= 1'b0;
    else if (root_coverage_flags[1])
      active_dirty <= root_covers;
    else
      active_dirty <= old_active_dirty;
  end

  assign coverage_cut_now = coverage_state == C_CUT;
  assign port_b_clear     = coverage_state != C_READ;
  assign port_b_both      = coverage_state == C_INIT;
  assign port_b_issue     = coverage_state == C_INIT || coverage_state == C_CLEAR
                         || (coverage_state == C_READ && bank_word_credit != 0 && !flushing);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coverage_state        <= C_INIT;
      coverage_ready        <= 1'b0;
      frozen_clean          <= 1'b0;
      swap_pending          <= 1'b0;
      window_pending        <= 1'b0;
      window_job            <= 1'b0;
      second_clear          <= 1'b0;
      coverage_read_pending <= 1'b0;
      port_b_address        <= '0;
      drain_count           <= '0;
      swap_done             <= 1'b0;
    end else begin
      swap_done <= 1'b0;

      if (coverage_swap)
        swap_pending <= 1'b1;
      if (coverage_window_write)
        window_pending <= 1'b1;

      if (map_read_request)
        coverage_read_pending <= 1'b0;
      else if (readout_start && !reading_lastvalue)
        coverage_read_pending <= 1'b1;

      if (port_b_issue)
        port_b_address <= port_b_address + 14'd1;

      case (coverage_state)
        C_INIT:
          if (&port_b_address || !coverage_written) begin
            coverage_state <= C_IDLE;
            coverage_ready <= 1'b1;
            frozen_clean   <= 1'b1;
            port_b_address <= '0;
          end

        C_IDLE:
          if (window_pending) begin
            coverage_state <= frozen_clean ? C_CUT : C_CLEAR;
            window_pending <= coverage_window_write;
            window_job     <= 1'b1;
            second_clear   <= 1'b0;
          end else if (swap_pending) begin
            coverage_state <= frozen_clean ? C_CUT : C_CLEAR;
            swap_pending   <= coverage_swap;
            window_job     <= 1'b0;
            second_clear   <= 1'b0;
          end else if (coverage_read_pending && !map_read_request) begin
            coverage_state        <= C_READ;
            coverage_read_pending <= 1'b0;
          end

        C_CLEAR:
          if (&port_b_address) begin
            frozen_clean <= 1'b1;
            if (second_clear) coverage_state <= C_DRAIN;
            else              coverage_state <= C_CUT;
          end

        C_CUT:
          coverage_state <= C_DECIDE;

        C_DECIDE: begin
          if (window_job && old_active_dirty) coverage_state <= C_CLEAR;
          else                                coverage_state <= C_DRAIN;
          frozen_clean   <= !old_active_dirty;
          second_clear   <= window_job;
          drain_count    <= '1;
        end

        C_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 0) begin
            coverage_state <= C_IDLE;
            swap_done      <= !window_job;
          end
        end

        C_READ:
          if (map_read_request) begin
            coverage_state <= C_IDLE;
            port_b_address <= '0;
          end else if (port_b_issue && &port_b_address) begin
            coverage_state <= C_IDLE;
          end

        default: coverage_state <= C_IDLE;
      endcase
    end
  end

  // Pending window
  always_ff @(posedge core_clk)
    if (coverage_window_write) begin
      window_next       <= coverage_window;
      window_next_below <= coverage_window - 27'd1;
    end

  assign swap_busy    = swap_pending || window_pending || coverage_state == C_CLEAR
                     || coverage_state == C_CUT || coverage_state == C_DECIDE
                     || coverage_state == C_DRAIN;
  assign frozen_ready = init_done && !swap_busy;

  // WATCH REGISTERS
  // Both are write-only and decoded here from the register bus, which the register bank
  // ignores at these addresses.
  logic        range_write, control_write;
  logic [27:0] write_data;                  // WATCH_RANGE bits 31 and 26:0

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_write   <= 1'b0;
      control_write <= 1'b0;
    end else begin
      range_write   <= reg_request && reg_write && reg_address == WATCH_RANGE;
      control_write <= reg_request && reg_write && reg_address == WATCH_CONTROL;
    end
  end

  always_ff @(posedge core_clk)
    write_data <= {reg_write_data[31], reg_write_data[26:0]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)        watch_enable <= 1'b0;
    else if (control_write) watch_enable <= write_data[0];
  end

  // WATCH RANGE
  // One entry per host slot, in entry order. A write during a range is held and replaces
  // any held before it.
  logic        range_held, range_active, range_held_value, range_value;
  logic [12:0] range_held_first, range_next;
  logic [13:0] range_held_count, range_left;
  logic        range_wanted, slot_is_watch, range_issue;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_held       <= 1'b0;
      range_active     <= 1'b0;
      range_next       <= '0;
      range_left       <= '0;
    end else begin
      if (range_write) begin
        range_held   <= 1'b1;
      end else if (!range_active && range_held) begin
        range_held   <= 1'b0;
        range_active <= 1'b1;
        range_next   <= range_held_first;
        range_left   <= range_held_count;
      end

      if (range_issue) begin
        range_next <= range_next + 13'd1;
        range_left <= range_left - 14'd1;
        if (range_left == 14'd1 || &range_next)
          range_active <= 1'b0;
      end else if (range_active && range_left == 0) begin
        range_active <= 1'b0;
      end
    end
  end

  // Held range
  always_ff @(posedge core_clk) begin
    if (range_write) begin
      range_held_first <= write_data[12:0];
      range_held_count <= write_data[26:13];
      range_held_value <= write_data[27];
    end else if (!range_active && range_held) begin
      range_value <= range_held_value;
    end
  end

  // REGION CONTROL
  typedef enum logic [1:0] {
    R_INIT, R_IDLE, R_SETTLE, R_SWEEP
  } region_state_t;

  region_state_t region_state;
  logic          region_pending, region_done;
  logic [3:0]    settle_count;

  assign lastvalue_cut_now = region_state == R_IDLE && region_pending;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      region_state      <= R_INIT;
      region_pending    <= 1'b0;
      settle_count      <= '0;
      region_done       <= 1'b0;
      init_done         <= 1'b0;
    end else begin
      region_done <= 1'b0;

      // A write during a sweep is held and replaces any held before it.
      if (lastvalue_region_write) begin
        region_pending    <= 1'b1;
      end else if (lastvalue_cut_now) begin
        region_pending <= 1'b0;
      end

      case (region_state)
        R_INIT:
          if (coverage_ready && !sweeping) begin
            region_state <= R_IDLE;
            init_done    <= 1'b1;
          end

        R_IDLE:
          if (lastvalue_cut_now) begin
            region_state <= R_SETTLE;
            settle_count <= '1;
          end

        // The banks raise their sweep flags a few cycles after the cut.
        R_SETTLE: begin
          settle_count <= settle_count - 4'd1;
          if (settle_count == 0)
            region_state <= R_SWEEP;
        end

        R_SWEEP:
          if (!sweeping) begin
            region_state <= R_IDLE;
            region_done  <= 1'b1;
          end
      endcase
    end
  end

  // Pending region
  always_ff @(posedge core_clk)
    if (lastvalue_region_write) begin
      region_next       <= lastvalue_region;
      region_next_below <= lastvalue_region - 32'd1;
    end

  assign sweep_busy = region_pending || region_state != R_IDLE || range_held || range_active || range_write;

  // LAST-VALUE FETCH
  typedef enum logic [1:0] {
    F_IDLE, F_WAIT, F_FETCH
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         fetch_active;
  logic [12:0]  fetch_next;
  logic [13:0]  fetch_left;
  logic [4:0]   fetch_size, fetch_count;
  logic [2:0]   fetch_wait;
  logic [4:0]   slot_spacing;
  logic [5:0]   entry_credit;
  logic         entry_pop;

  // Size and room are registered. Both stay valid across a slot because
  // the next slot comes at least SLOT_SPACING cycles later.
  logic       fetch_fits;

  // A slot is chosen one cycle ahead and held in slot_pending, so that the
  // arbiter, far from this logic, sees a single register. Only a flush can
  // change the state in between, and it withdraws the slot but leaves the
  // bubble in the record stream.
  // A readout takes the slot when both want one. A watch slot waits while a region change
  // is pending or sweeping, so that its bit lands in the new generation.
  logic readout_wanted;

  assign readout_wanted = fetch_state == F_IDLE && fetch_active && fetch_left != 0 && fetch_fits;
  assign range_wanted   = range_active && range_left != 0 && region_state == R_IDLE && !region_pending;
  assign slot_wanted    = (readout_wanted || range_wanted) && !flushing && slot_spacing == 0
                       && init_done && !slot_pending;
  assign slot_decide    = slot_pending && !flushing;
  assign range_issue    = slot_decide && slot_is_watch;
  assign slot_index_now = slot_is_watch ? range_next[12:4] : fetch_next[12:4];
  assign slot_watch_now = {slot_is_watch, range_value, range_next[3:0]};
  assign fetch_issue    = fetch_state == F_FETCH && !flushing;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_state  <= F_IDLE;
      fetch_active <= 1'b0;
      fetch_next   <= '0;
      fetch_left   <= '0;
      fetch_count  <= '0;
      fetch_bank   <= '0;
      fetch_size   <= '0;
      fetch_fits   <= 1'b0;
      fetch_wait   <= '0;
      slot_spacing  <= '0;
      slot_pending  <= 1'b0;
      slot_is_watch <= 1'b0;
      entry_credit  <= 6'(ENTRY_DEPTH);
    end else begin
      slot_pending <= slot_wanted;
      if (slot_wanted)
        slot_is_watch <= !readout_wanted;
      if (range_issue)
        slot_spacing <= 5'(SLOT_SPACING - 1);
      else if (slot_spacing != 0)
        slot_spacing <= slot_spacing - 5'd1;

      fetch_size <= fetch_left < 14'd16 - 14'(fetch_next[3:0]) ? 5'(fetch_left) : 5'd16 - 5'(fetch_next[3:0]);
      fetch_fits <= 6'(fetch_size) <= entry_credit;

      if (flushing) begin
        fetch_state  <= F_IDLE;
        fetch_active <= 1'b0;
        entry_credit <= 6'(ENTRY_DEPTH);
        if (readout_start && reading_lastvalue) begin
          fetch_active <= 1'b1;
          fetch_next   <= request_first;
          fetch_left   <= request_count;
          slot_spacing <= 5'd3;
        end
      end else begin
        entry_credit <= entry_credit - (slot_decide && !slot_is_watch ? 6'(fetch_size) : 6'd0) + 6'(entry_pop);

        case (fetch_state)
          F_IDLE:
            if (slot_decide && !slot_is_watch) begin
              fetch_state  <= F_WAIT;
              fetch_wait   <= 3'(FETCH_DELAY - 1);
              fetch_bank   <= fetch_next[3:0];
              fetch_count  <= fetch_size;
              fetch_next   <= fetch_next + 13'(fetch_size);
              fetch_left   <= fetch_left - 14'(fetch_size);
              slot_spacing <= 5'(SLOT_SPACING - 1);
            end

          F_WAIT: begin
            fetch_wait <= fetch_wait - 3'd1;
            if (fetch_wait == 0)
              fetch_state <= F_FETCH;
          end

          F_FETCH: begin
            fetch_bank  <= fetch_bank + 4'd1;
            fetch_count <= fetch_count - 5'd1;
            if (fetch_count == 5'd1)
              fetch_state <= F_IDLE;
          end

          default: fetch_state <= F_IDLE;
        endcase
      end
    end
  end

  // ENTRY BUFFER
  lastvalue_view_t entry_memory [ENTRY_DEPTH];
  logic [4:0]      entry_write, entry_read;
  logic [5:0]      entry_level;

  always_ff @(posedge core_clk)
    if (entry_valid && !flushing)
      entry_memory[entry_write] <= entry;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_write <= '0;
      entry_read  <= '0;
      entry_level <= '0;
    end else if (flushing) begin
      entry_write <= '0;
      entry_read  <= '0;
      entry_level <= '0;
    end else begin
      if (entry_valid)
        entry_write <= entry_write + 5'd1;
      if (entry_pop)
        entry_read <= entry_read + 5'd1;
      entry_level <= entry_level + 6'(entry_valid) - 6'(entry_pop);
    end
  end

  // COVERAGE WORD BUFFER
  logic [31:0] word_memory [WORD_DEPTH];
  logic [3:0]  word_write, word_read;
  logic [4:0]  word_level;
  logic [15:0] low_half;
  logic        half_held, word_push, word_pop;
  logic        word_returned;                // word_pop of the last cycle

  assign word_push = bank_word_valid && half_held && !flushing;

  always_ff @(posedge core_clk)
    if (word_push)
      word_memory[word_write] <= {bank_word, low_half};

  always_ff @(posedge core_clk)
    if (bank_word_valid && !half_held)
      low_half <= bank_word;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      half_held        <= 1'b0;
      word_write       <= '0;
      word_read        <= '0;
      word_level       <= '0;
      word_returned    <= 1'b0;
      bank_word_credit <= 6'(2 * WORD_DEPTH);
    end else if (flushing) begin
      half_held        <= 1'b0;
      word_write       <= '0;
      word_read        <= '0;
      word_level       <= '0;
      word_returned    <= 1'b0;
      bank_word_credit <= 6'(2 * WORD_DEPTH);
    end else begin
      if (bank_word_valid)
        half_held <= !half_held;
      if (word_push)
        word_write <= word_write + 4'd1;
      if (word_pop)
        word_read <= word_read + 4'd1;
      word_level    <= word_level + 5'(word_push) - 5'(word_pop);
      word_returned <= word_pop;
      // A popped word returns its credit a cycle late, so the host's ready, which crosses
      // the die into load, stops at a flop and not at the credit's carry chain by the banks.
      bank_word_credit <= bank_word_credit - 6'(port_b_issue && coverage_state == C_READ)
                        + (word_returned ? 6'd2 : 6'd0);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (word_push && !word_pop && word_level == 5'(WORD_DEPTH))
      $error("coverage word buffer overflow");
`endif

  // READOUT STREAM
  // Empty entries read as zero, and value bytes outside byte_valid too.
  lastvalue_view_t head;
  logic [1:0]      entry_word;
  logic [63:0]     head_value;
  logic [31:0]     source_data;
  logic            source_valid, load;
  logic            source_ahead, entry_ahead, word_ahead, words_ahead;

  assign head = entry_memory[entry_read];

  logic [63:0] head_bytes;
  logic [7:0]  head_valid;

  assign head_bytes = head.value;
  assign head_valid = head.byte_valid;

  always_comb
    for (int i = 0; i < 8; i++)
      head_value[8*i +: 8] = head_valid[i] ? head_bytes[8*i +: 8] : 8'd0;

  always_comb begin
    case (entry_word)
      2'd0:    source_data = head_value[31:0];
      2'd1:    source_data = head_value[63:32];
      2'd2:    source_data = head.timestamp[31:0];
      default: source_data = {head.byte_valid, 4'd0, head.watch, head.hart, head.timestamp[47:32]};
    endcase
    if (head.byte_valid == 0)
      source_data = entry_word == 2'd3 ? {12'd0, head.watch, 19'd0} : '0;
    if (!reading_lastvalue)
      source_data = word_memory[word_read];
  end

  assign source_valid = reading_lastvalue ? entry_level != 0 : word_level != 0;
  assign load         = source_ahead && !flushing && !map_read_request
                     && (!map_read_valid || map_read_ready);
  assign word_pop     = load && !reading_lastvalue;
  assign entry_pop    = load && reading_lastvalue && entry_word == 2'd3;

  // A word ready to load, as a flop: source_ahead equals source_valid && words_left != 0 of
  // this cycle. Its next value comes from the levels and counts before their adders, with a
  // pop only where the level is not zero. The host's ready, which crosses the die, and the
  // source select then meet in load at one LUT level from flops.
  assign entry_ahead = !flushing && (entry_valid || entry_level[5:1] != 0 || (entry_level[0] && !entry_pop));
  assign word_ahead  = !flushing && (word_push || word_level[4:1] != 0 || (word_level[0] && !word_pop));
  assign words_ahead = (flushing || map_read_request)
                     ? readout_start && (!reading_lastvalue || request_count != 0)
                     : words_left[15:1] != 0 || (words_left[0] && !load);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) source_ahead <= 1'b0;
    else             source_ahead <= (request_lastvalue ? entry_ahead : word_ahead) && words_ahead;
  end

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (source_ahead != (source_valid && words_left != 0))
      $error("source_ahead differs from the source level and the words left");
`endif

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_read_valid <= 1'b0;
      words_left     <= '0;
      entry_word     <= '0;
    end else if (flushing || map_read_request) begin
      map_read_valid <= 1'b0;
      entry_word     <= '0;
      words_left     <= readout_start ? (reading_lastvalue ? {request_count, 2'b00} : 16'd8192) : 16'd0;
    end else begin
      if (load) begin
        map_read_valid <= 1'b1;
        words_left     <= words_left - 16'd1;
        if (reading_lastvalue)
          entry_word <= entry_word + 2'd1;
      end else if (map_read_ready) begin
        map_read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (load)
      map_read_data <= source_data;

  // COUNTERS
  function automatic logic [31:0] saturate_add(input logic [31:0] count, input logic [1:0] increment);
    logic [32:0] sum;
    sum = 33'(count) + 33'(increment);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_coverage_ops      <= '0;
      count_lastvalue_updates <= '0;
      count_swaps             <= '0;
      count_region_changes    <= '0;
      count_merged            <= '0;
    end else if (counter_clear) begin
      count_coverage_ops      <= '0;
      count_lastvalue_updates <= '0;
      count_swaps             <= '0;
      count_region_changes    <= '0;
      count_merged            <= '0;
    end else begin
      count_coverage_ops      <= saturate_add(count_coverage_ops,
                                              2'(root_coverage.first) + 2'(root_coverage.second));
      count_lastvalue_updates <= saturate_add(count_lastvalue_updates,
                                              2'(root_lastvalue.first) + 2'(root_lastvalue.second));
      count_swaps             <= saturate_add(count_swaps, 2'(swap_done));
      count_region_changes    <= saturate_add(count_region_changes, 2'(region_done));
      if (access_valid && !(&count_merged))
        count_merged <= count_merged + 48'd1;
    end
  end

endmodule
