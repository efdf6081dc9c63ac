// One hart lane: address rebuild, instruction-flow tracker, pairing loop and output queue.
module lane
  import tp_pkg::*;
#(
  parameter int HART = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  lane_packet_t packet,
  input  logic         packet_valid,
  output logic         packet_ready,

  output lane_record_t record,
  output logic         record_valid,
  input  logic         record_ready,

  /* verilator lint_off SYMRSVDWORD */
  output logic         synchronized,
  /* verilator lint_on SYMRSVDWORD */

  input  logic         counter_clear,
  output logic [31:0]  counters [14]
);

  typedef struct packed {
    logic        single;       // one memory operation left in the mask
    logic [15:0] length;
    logic [15:0] memory;
    logic [31:0] icount;
    logic [47:0] pc;
  } position_t;

  // A skip marker carries its position count in address[8:0].
  typedef struct packed {
    logic        skip;
    logic        drop;         // invalid base, position consumed without a record
    logic        store;
    logic [1:0]  size;
    logic [47:0] address;
    logic [63:0] value;
  } data_entry_t;

  typedef struct packed {
    logic [4:0]  reported;
    logic [8:0]  positions_dropped;
    logic        data_dropped;
    logic        orphan;
    logic        invalid_base;
    logic        sync;
    logic        mismatch;
    logic        overflow;
    logic [10:0] encoder_instructions;
    logic [15:0] encoder_data;
    logic        window;
    logic        unsynchronized_drop;
    logic        desync;
  } events_t;

  localparam int DATA_DEPTH_LOG2 = 4;
  localparam int DATA_READY_LIMIT = 11;  // leaves room for the packets in flight

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++)
      total = total + 5'(bits[i]);
    return total;
  endfunction

  // Built from nibble counts without a carry chain, because it ends the input register's path.
  function automatic logic at_most_one(input logic [15:0] bits);
    logic [3:0] none, one;
    for (int n = 0; n < 4; n++) begin
      none[n] = bits[4*n +: 4] == 4'b0000;
      one[n]  = bits[4*n +: 4] inside {4'b0001, 4'b0010, 4'b0100, 4'b1000};
    end
    return (none[0] && none[1] && (none[2] || none[3]) && (none[2] || one[2]) && (none[3] || one[3])) ||
           (none[2] && none[3] && (none[0] || none[1]) && (none[0] || one[0]) && (none[1] || one[1]));
  endfunction

  // Built from nibble counts without a carry chain, because it closes the pairing loop.
  function automatic logic at_most_two(input logic [15:0] bits);
    logic [3:0] none, one, two;
    logic       low_none, low_one, low_two, high_none, high_one, high_two;
    none = '0;
    one  = '0;
    two  = '0;
    for (int n = 0; n < 4; n++)
      case (bits[4*n +: 4])
        4'b0000:                                     none[n] = 1'b1;
        4'b0001, 4'b0010, 4'b0100, 4'b1000:          one[n]  = 1'b1;
        4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010,
        4'b1100:                                     two[n]  = 1'b1;
        default: ;
      endcase
    low_none  = none[0] && none[1];
    low_one   = (one[0] && none[1]) || (none[0] && one[1]);
    low_two   = (two[0] && none[1]) || (none[0] && two[1]) || (one[0] && one[1]);
    high_none = none[2] && none[3];
    high_one  = (one[2] && none[3]) || (none[2] && one[3]);
    high_two  = (two[2] && none[3]) || (none[2] && two[3]) || (one[2] && one[3]);
    return (low_none && (high_none || high_one || high_two)) ||
           (low_one && (high_none || high_one)) || (low_two && high_none);
  endfunction

  // INPUT REGISTER
  logic         input_valid;
  lane_packet_t input_packet;
  logic         accept;

  assign accept = packet_valid && packet_ready;

  // Loaded every cycle and qualified by input_valid, so the decoder's read and the
  // lane's ready, which meet across the die, drive no clock enable here.
  always_ff @(posedge core_clk)
    input_packet <= packet;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= accept;

  // PREDECODE
  logic [15:0] run_low, run_memory, run_length;
  logic [4:0]  run_instructions;

  // The mask compares the count with each bit index, so it takes no carry chain.
  assign run_instructions = 5'(input_packet.body[35:32]) + 5'd1;
  always_comb
    for (int i = 0; i < 16; i++)
      run_low[i] = 4'(i) <= input_packet.body[35:32];
  assign run_memory = input_packet.body[15:0] & run_low;
  assign run_length = input_packet.body[31:16] & run_low;

  logic         is_run, is_jump, is_data, is_base, is_sync, is_overflow, is_desync;
  logic [117:0] dispatch_body;
  logic [15:0]  dispatch_memory, dispatch_length;
  logic [4:0]   dispatch_operations;
  logic         dispatch_single, dispatch_has_operations;
  logic [4:0]   dispatch_instructions;
  logic [5:0]   dispatch_halfwords;        // run length in halfwords
  logic [10:0]  dispatch_sync_room;        // window room left after the SYNC

  always_ff @(posedge core_clk) begin
    dispatch_body           <= input_packet.body;
    dispatch_memory         <= run_memory;
    dispatch_length         <= run_length;
    dispatch_operations     <= ones(run_memory);
    dispatch_has_operations <= run_memory != '0;
    dispatch_single         <= at_most_one(run_memory);
    dispatch_instructions   <= run_instructions;
    dispatch_halfwords      <= 6'(run_instructions) + 6'(ones(run_length));
    dispatch_sync_room      <= 11'd256 - 11'(input_packet.body[88:80]);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      {is_run, is_jump, is_data, is_base, is_sync, is_overflow, is_desync} <= '0;
    end else begin
      is_run      <= input_valid && input_packet.kind == LK_RUN;
      is_jump     <= input_valid && input_packet.kind == LK_JUMP;
      is_data     <= input_valid && input_packet.kind == LK_DATA;
      is_base     <= input_valid && input_packet.kind == LK_BASE;
      is_sync     <= input_valid && input_packet.kind == LK_SYNC;
      is_overflow <= input_valid && input_packet.kind == LK_OVERFLOW;
      is_desync   <= input_valid && input_packet.kind == LK_DESYNC;
    end

  // PACKET FIELDS
  logic [1:0]   jump_form;
  logic [47:0]  jump_target;
  logic [63:0]  data_value;
  logic [47:0]  data_offset;
  logic         data_store, data_update;
  logic [1:0]   data_size, base_index;
  logic [47:0]  base_address;
  logic [47:0]  sync_pc;
  logic [31:0]  sync_icount;
  logic [8:0]   sync_owed;
  logic [15:0]  encoder_data;
  logic [10:0]  encoder_instructions;

  assign jump_target          = dispatch_body[47:0];
  assign jump_form            = dispatch_body[49:48];
  assign data_value           = dispatch_body[63:0];
  assign data_offset          = dispatch_body[111:64];
  assign data_store           = dispatch_body[112];
  assign data_size            = dispatch_body[114:113];
  assign data_update          = dispatch_body[115];
  assign base_index           = dispatch_body[117:116];
  assign base_address         = dispatch_body[47:0];
  assign sync_pc              = dispatch_body[47:0];
  assign sync_icount          = dispatch_body[79:48];
  assign sync_owed            = dispatch_body[88:80];
  assign encoder_data         = dispatch_body[15:0];
  assign encoder_instructions = dispatch_body[26:16];

  // TRACKER
  // The PC, the count and the base registers are written whatever the lane
  // state, because nothing reads them before the next SYNC reloads or
  // invalidates them. This keeps the synchronization state off their paths.
  logic [47:0] pc;
  logic [31:0] icount;

  always_ff @(posedge core_clk) begin
    if (is_run) begin
      pc     <= pc + 48'({dispatch_halfwords, 1'b0});
      icount <= icount + 32'(dispatch_instructions);
    end else if (is_jump)
      case (jump_form)
        2'd0:    pc <= {pc[47:16], jump_target[15:0]};
        2'd1:    pc <= {pc[47:32], jump_target[31:0]};
        default: pc <= jump_target;
      endcase
    else if (is_sync) begin
      pc     <= sync_pc;
      icount <= sync_icount;
    end
  end

  // ADDRESS REBUILD
  logic [47:0] base [4];
  logic [3:0]  base_valid;
  logic        data_base_valid;
  logic [47:0] data_address;

  assign data_base_valid = base_valid[base_index];
  assign data_address    = base[base_index] + data_offset;

  always_ff @(posedge core_clk)
    if (is_base || (is_data && data_update && data_base_valid))
      base[base_index] <= is_base ? base_address : data_address;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      base_valid <= '0;
    else if (is_sync)
      base_valid <= '0;
    else if (is_base)
      base_valid[base_index] <= 1'b1;

  // WINDOW
  // room is 256 minus the outstanding operations and the owed DATA packets
  // without a position. It goes negative after a SYNC that owes more than 256.
  logic [8:0]  outstanding, outstanding_next;
  logic [8:0]  surplus, surplus_next;       // owed DATA packets without a position
  logic [10:0] room, room_next;
  logic        tracking, tracking_next;
  logic        window_full;
  logic        position_nearly_full;

  assign window_full = room[10] || (room[9:4] == '0 && dispatch_operations > room[4:0]);

  // DISPATCH
  logic        position_push;
  position_t   position_entry;
  logic        dispatch_data_push;
  data_entry_t data_entry;
  events_t     events;
  logic        leave;
  logic        data_taken;
  logic        sync_skip;

  always_comb begin
    position_entry.single = dispatch_single;
    position_entry.length = dispatch_length;
    position_entry.memory = dispatch_memory;
    position_entry.icount = icount;
    position_entry.pc     = pc;
  end

  assign sync_skip = outstanding > sync_owed;

  // A DATA packet never leaves the lane, so the queue entry is chosen by kind alone.
  always_comb begin
    data_entry = '0;
    if (is_data) begin
      data_entry.drop    = !data_base_valid;
      data_entry.store   = data_store;
      data_entry.size    = data_size;
      data_entry.address = data_address;
      data_entry.value   = data_value;
    end else begin
      data_entry.skip    = 1'b1;
      data_entry.address = 48'(is_sync ? 9'(outstanding - sync_owed) : outstanding);
    end
  end

  always_comb begin
    leave            = tracking && (is_overflow || is_desync ||
                                    (is_run && dispatch_has_operations && window_full));
    data_taken       = tracking && is_data && (surplus != '0 || outstanding != '0);
    position_push    = tracking && is_run && dispatch_has_operations && !window_full;
    dispatch_data_push = (tracking && is_data && surplus == '0 && outstanding != '0) ||
                         (is_sync && sync_skip) || (leave && outstanding != '0);

    outstanding_next = outstanding;
    surplus_next     = surplus;
    room_next        = room;
    tracking_next    = tracking;
    if (leave) begin
      outstanding_next = '0;
      surplus_next     = '0;
      room_next        = 11'd256;
      tracking_next    = 1'b0;
    end else if (is_sync) begin
      outstanding_next = sync_skip ? sync_owed : outstanding;
      surplus_next     = sync_skip ? '0 : sync_owed - outstanding;
      room_next        = dispatch_sync_room;
      tracking_next    = 1'b1;
    end else if (position_push) begin
      outstanding_next = outstanding + 9'(dispatch_operations);
      room_next        = room - 11'(dispatch_operations);
    end else if (data_taken) begin
      if (surplus != '0)
        surplus_next = surplus - 1'b1;
      else
        outstanding_next = outstanding - 1'b1;
      room_next = room + 1'b1;
    end

    events = '0;
    events.reported            = position_push ? dispatch_operations : '0;
    events.data_dropped        = tracking && is_data && surplus != '0;
    events.orphan              = tracking && is_data && surplus == '0 && outstanding == '0;
    events.invalid_base        = tracking && is_data && surplus == '0 && outstanding != '0 &&
                                 !data_base_valid;
    events.sync                = is_sync;
    events.mismatch            = tracking && is_sync && room != dispatch_sync_room;
    events.overflow            = is_overflow;
    events.encoder_instructions = is_overflow ? encoder_instructions : '0;
    events.encoder_data        = is_overflow ? encoder_data : '0;
    events.window              = tracking && is_run && dispatch_has_operations && window_full;
    events.unsynchronized_drop = !tracking && (is_run || is_jump || is_data || is_base);
    events.desync              = leave;
    if (leave)
      events.positions_dropped = outstanding;
    else if (is_sync && sync_skip)
      events.positions_dropped = outstanding - sync_owed;
    else
      events.positions_dropped = 9'(events.invalid_base);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      outstanding <= '0;
      surplus     <= '0;
      room        <= 11'd256;
      tracking    <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      surplus     <= surplus_next;
      room        <= room_next;
      tracking    <= tracking_next;
    end

  assign synchronized = tracking;

  // POSITION QUEUE
  // The push is registered once more, because the queue's block RAMs sit in
  // fixed rows far from the dispatch logic. A DATA packet can then reach the
  // data queue ahead of its position, and the pairing loop waits for the head.
  logic      queue_push;
  position_t queue_entry;
  position_t next_position;
  logic      next_position_valid;
  logic      head_take;

  always_ff @(posedge core_clk)
    queue_entry <= position_entry;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      queue_push <= 1'b0;
    else
      queue_push <= position_push;

  lane_position_queue #(.WIDTH($bits(position_t)), .DEPTH_LOG2(9)) positions (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .push       (queue_push),
    .push_entry (queue_entry),
    .nearly_full(position_nearly_full),
    .next_valid (next_position_valid),
    .next_entry (next_position),
    .take       (head_take)
  );

  // DATA QUEUE
  // The push is registered as well, since the queue sits by the pairing loop
  // and the position queue, away from the dispatch logic. A packet accepted
  // in cycle t is counted in data_used from t+4, so packet_ready, which is
  // registered from that count, lags five accepts behind and the limit is
  // 16 minus 5.
  logic        data_push;
  data_entry_t data_push_entry;

  // The entry is taken every cycle and qualified by data_push, so the window arithmetic
  // behind dispatch_data_push reaches one flop and not an enable on every entry bit.
  always_ff @(posedge core_clk)
    data_push_entry <= data_entry;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      data_push <= 1'b0;
    else
      data_push <= dispatch_data_push;

  data_entry_t            data_memory [2**DATA_DEPTH_LOG2];
  data_entry_t            data_read;
  logic [DATA_DEPTH_LOG2-1:0] data_write_pointer, data_read_pointer;
  logic [DATA_DEPTH_LOG2:0]   data_used, data_used_next;
  logic                   data_stored;
  logic                   data_load;

  /* verilator lint_off UNUSEDSIGNAL */
  data_entry_t data_head;                  // drop is read through data_free
  /* verilator lint_on UNUSEDSIGNAL */
  logic        data_valid;
  logic        data_last;                  // the head leaves with this pop
  logic        data_free;                  // pop needs no room for a record

  logic        pop, advance, data_advance;
  logic [4:0]  reserved;                   // records in the stages and the output queue

  assign data_read      = data_memory[data_read_pointer];
  assign data_load      = data_stored && (!data_valid || data_advance);
  assign data_used_next = data_used + (DATA_DEPTH_LOG2+1)'(data_push)
                                    - (DATA_DEPTH_LOG2+1)'(data_load);

  always_ff @(posedge core_clk)
    if (data_push)
      data_memory[data_write_pointer] <= data_push_entry;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      data_write_pointer <= '0;
      data_read_pointer  <= '0;
      data_used          <= '0;
      data_stored        <= 1'b0;
      packet_ready       <= 1'b0;
    end else begin
      if (data_push)
        data_write_pointer <= data_write_pointer + 1'b1;
      if (data_load)
        data_read_pointer <= data_read_pointer + 1'b1;
      data_used    <= data_used_next;

      // Decoded from the old count, so data_push reaches it through one gate.
      data_stored  <= data_push || data_used > (DATA_DEPTH_LOG2+1)'(1) ||
                      (data_used == (DATA_DEPTH_LOG2+1)'(1) && !data_load);
      // A nearly full position queue holds the input instead of desynchronizing the lane. The
      // wait is bounded because at most 256 entries wait for DATA still in the input, and the
      // rest drain through the pairing loop.
      packet_ready <= data_used < (DATA_DEPTH_LOG2+1)'(DATA_READY_LIMIT) && !position_nearly_full;
    end

  // PAIRING LOOP
  position_t head;
  logic      head_valid;
  logic [15:0] walked;
  logic        walked_single;

  assign pop          = head_valid && data_valid && (data_free || !reserved[4]);
  assign advance      = pop && head.single;
  assign data_advance = pop && data_last;
  assign head_take    = next_position_valid && (!head_valid || advance);

  assign walked        = head.memory & (head.memory - 1'b1);
  assign walked_single = at_most_two(head.memory);

  always_ff @(posedge core_clk)
    if (head_take)
      head <= next_position;
    else if (pop) begin
      head.memory <= walked;
      head.single <= walked_single;
    end

  always_ff @(posedge core_clk)
    if (data_load) begin
      data_head <= data_read;
      data_last <= !data_read.skip || data_read.address[8:0] == 9'd1;
      data_free <= data_read.skip || data_read.drop;
    end else if (pop && data_head.skip) begin
      data_head.address[8:0] <= data_head.address[8:0] - 1'b1;
      data_last              <= data_head.address[8:0] == 9'd2;
    end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (head_take)
        head_valid <= 1'b1;
      else if (advance)
        head_valid <= 1'b0;
      if (data_load)
        data_valid <= 1'b1;
      else if (data_advance)
        data_valid <= 1'b0;
    end

  // POSITION ARITHMETIC
  logic        pair_valid;
  logic [47:0] pair_pc;
  logic [31:0] pair_icount;
  logic [15:0] pair_memory, pair_length;
  lane_record_t pair_record;

  always_ff @(posedge core_clk) begin
    pair_pc     <= head.pc;
    pair_icount <= head.icount;
    pair_memory <= head.memory;
    pair_length <= head.length;
    pair_record.pc      <= '0;
    pair_record.icount  <= '0;
    pair_record.hart    <= 3'(HART);
    pair_record.store   <= data_head.store;
    pair_record.size    <= data_head.size;
    pair_record.address <= data_head.address;
    pair_record.value   <= data_head.value;
  end

  // Instruction i of the entry lies 2 * i + 2 * (4-byte instructions below i)
  // bytes past the entry PC, and i is the number of bits below the lowest set one.
  logic         below_valid;
  logic [15:0]  below;
  logic [47:0]  below_pc;
  logic [31:0]  below_icount;
  logic [15:0]  below_length;
  lane_record_t below_record;

  always_ff @(posedge core_clk) begin
    below        <= ~pair_memory & (pair_memory - 1'b1);
    below_pc     <= pair_pc;
    below_icount <= pair_icount;
    below_length <= pair_length;
    below_record <= pair_record;
  end

  logic         offset_valid;
  logic [47:0]  offset_pc;
  logic [31:0]  offset_icount;
  logic [4:0]   offset_index;
  logic [4:0]   offset_long;
  lane_record_t offset_record;

  always_ff @(posedge core_clk) begin
    offset_pc     <= below_pc;
    offset_icount <= below_icount;
    offset_index  <= ones(below);
    offset_long   <= ones(below & below_length);
    offset_record <= below_record;
  end

  logic         final_valid;
  lane_record_t final_record;

  always_ff @(posedge core_clk) begin
    final_record        <= offset_record;
    final_record.pc     <= offset_pc + 48'({offset_index + offset_long, 1'b0});
    final_record.icount <= offset_icount + 32'(offset_index);
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      pair_valid   <= 1'b0;
      below_valid  <= 1'b0;
      offset_valid <= 1'b0;
      final_valid  <= 1'b0;
      reserved     <= '0;
    end else begin
      pair_valid   <= pop && !data_free;
      below_valid  <= pair_valid;
      offset_valid <= below_valid;
      final_valid  <= offset_valid;
      reserved     <= reserved + 5'(pop && !data_free) - 5'(record_valid && record_ready);
    end

  // OUTPUT QUEUE
  lane_queue #(.WIDTH($bits(lane_record_t)), .DEPTH_LOG2(4)) output_queue (
    .clock      (core_clk),
    .reset_n    (core_rst_n),
    .push       (final_valid),
    .push_data  (final_record),
    .head_valid (record_valid),
    .head_data  (record),
    .take       (record_valid && record_ready)
  );

  // COUNTERS
  events_t counted;

  // No reset. The steps are zero while the lane is held in reset, and the reset synchronizer
  // holds it for three clock edges, so the counters never add a stale step.
  always_ff @(posedge core_clk)
    counted <= events;

  // below_valid is pair_valid a cycle late, as the other steps are events
  lane_counter #(1)  paired_counter         (core_clk, core_rst_n, counter_clear, below_valid,                 counters[0]);
  lane_counter #(5)  reported_counter       (core_clk, core_rst_n, counter_clear, counted.reported,            counters[1]);
  lane_counter #(9)  position_counter       (core_clk, core_rst_n, counter_clear, counted.positions_dropped,   counters[2]);
  lane_counter #(1)  data_drop_counter      (core_clk, core_rst_n, counter_clear, counted.data_dropped,        counters[3]);
  lane_counter #(1)  orphan_counter         (core_clk, core_rst_n, counter_clear, counted.orphan,              counters[4]);
  lane_counter #(1)  invalid_base_counter   (core_clk, core_rst_n, counter_clear, counted.invalid_base,        counters[5]);
  lane_counter #(1)  sync_counter           (core_clk, core_rst_n, counter_clear, counted.sync,                counters[6]);
  lane_counter #(1)  mismatch_counter       (core_clk, core_rst_n, counter_clear, counted.mismatch,            counters[7]);
  lane_counter #(1)  overflow_counter       (core_clk, core_rst_n, counter_clear, counted.overflow,            counters[8]);
  lane_counter #(11) encoder_run_counter    (core_clk, core_rst_n, counter_clear, counted.encoder_instructions, counters[9]);
  lane_counter #(16) encoder_data_counter   (core_clk, core_rst_n, counter_clear, counted.encoder_data,        counters[10]);
  lane_counter #(1)  window_counter         (core_clk, core_rst_n, counter_clear, counted.window,              counters[11]);
  lane_counter #(1)  unsynchronized_counter (core_clk, core_rst_n, counter_clear, counted.unsynchronized_drop, counters[12]);
  lane_counter #(1)  desync_counter         (core_clk, core_rst_n, counter_clear, counted.desync,              counters[13]);

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (data_push && data_used == (DATA_DEPTH_LOG2+1)'(2**DATA_DEPTH_LOG2) && !data_load)
      $error("lane %0d data queue overflow", HART);
`endif

endmodule
