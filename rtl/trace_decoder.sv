// Packet decoder: splits receiver words into packets and steers them to the port's four lanes.
module trace_decoder #(
  parameter int PORT = 0
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  tp_pkg::rx_word_t      word,
  input  logic                  word_valid,
  output logic                  word_ready,

  output tp_pkg::lane_packet_t  lane_packet [4],
  output logic [3:0]            lane_valid,
  input  logic [3:0]            lane_ready,

  input  logic                  counter_clear,
  output logic [31:0]           count_framing,
  output logic [31:0]           count_truncated,
  output logic [31:0]           count_bad_header,
  output logic [31:0]           count_packets
);

  import tp_pkg::*;

  localparam int BANK_LOG2  = 4;
  localparam int BANK_DEPTH = 2**BANK_LOG2;

  // Lanes are indexed by the hart within the port, global hart 4 * PORT + lane
  if (PORT < 0 || PORT > 1) begin : g_port_check
    $error("PORT must be 0 or 1");
  end

  typedef enum logic [1:0] {
    EV_DESYNC,
    EV_RUN,        // one-halfword RUN
    EV_PACKET      // assembled packet of two or more halfwords
  } event_class_t;

  typedef struct packed {
    logic         valid;
    logic [1:0]   lane;
    event_class_t kind;
    logic [3:0]   info;          // DESYNC cause or RUN count minus one
  } lane_event_t;

  typedef struct packed {
    logic        active;         // packet in progress
    logic        skip;           // bad header, skipping to the next CTL
    logic [2:0]  have;
    logic [3:0]  need;
    logic [1:0]  hart;
    logic        last;           // next halfword completes the packet
    logic        last2;          // the one after it does
  } parse_t;

  // Header decode is done as the word enters the input register
  typedef struct packed {
    logic        bad;
    logic        idle;
    logic        opens;          // names a hart
    logic        single;         // one-halfword RUN
    logic        pair;           // two halfwords
    logic [3:0]  length;
  } header_info_t;

  typedef struct packed {
    parse_t      next;
    lane_event_t cut;            // DESYNC of a truncated packet
    lane_event_t done;           // completed packet
    logic        store;          // halfword goes into the assembly buffer
    logic [2:0]  position;
    logic        framing;
    logic        truncated;
    logic        bad_header;
  } step_t;

  // The helpers take whole headers and events and read only the fields they need
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic header_info_t header_info(input logic [15:0] header);
    header_info_t info;
    logic         bad;
    logic [3:0]   length;
    bad    = 1'b0;
    length = 4'd1;
    case (header[15:13])
      PT_IDLE:     length = 4'd1;
      PT_RUN:      length = 4'd1 + 4'(header[6]) + 4'(header[5]);
      PT_JUMP: begin
        bad    = header[10:9] == 2'd3;
        length = 4'd2 + 4'(header[10:9]);
      end
      PT_DATA: begin
        bad    = header[4:3] == 2'd0;
        length = 4'd1 + 4'(header[4:3]) + (header[7] ? (header[6] ? 4'd4 : 4'd2) : 4'd1);
      end
      PT_BASE:     length = 4'd4;
      PT_SYNC:     length = 4'd6;
      PT_OVERFLOW: length = 4'd2;
      default:     bad    = 1'b1;
    endcase
    info.bad    = bad;
    info.idle   = header[15:13] == PT_IDLE;
    info.opens  = !bad && !info.idle;
    info.single = info.opens && length == 4'd1;
    info.pair   = info.opens && length == 4'd2;
    info.length = length;
    return info;
  endfunction

  function automatic lane_event_t make_event(input logic valid, input logic [1:0] lane,
                                             input event_class_t kind, input logic [3:0] info);
    lane_event_t result;
    result.valid = valid;
    result.lane  = lane;
    result.kind  = kind;
    result.info  = info;
    return result;
  endfunction

  function automatic step_t step(input parse_t state, input logic present, input logic ctl,
                                 input logic [15:0] halfword, input header_info_t info);
    step_t result;
    result      = '0;
    result.next = state;

    if (present && ctl) begin
      // new header, cutting any packet in progress
      result.truncated = state.active;
      result.cut       = make_event(state.active, state.hart, EV_DESYNC, {2'd0, DC_TRUNCATED});
      result.next.active = 1'b0;
      result.next.skip   = info.bad;
      result.bad_header  = info.bad;
      if (!info.bad && !info.idle) begin
        if (info.length == 4'd1) begin
          result.done = make_event(1'b1, halfword[12:11], EV_RUN, halfword[10:7]);
        end else begin
          result.next.active = 1'b1;
          result.next.have   = 3'd1;
          result.next.need   = info.length;
          result.next.hart   = halfword[12:11];
          result.next.last   = info.length == 4'd2;
          result.next.last2  = info.length == 4'd3;
          result.store       = 1'b1;
          result.position    = 3'd0;
        end
      end

    end else if (present && state.active) begin
      result.store      = 1'b1;
      result.position   = state.have;
      result.next.have  = state.have + 1'b1;
      result.next.last  = state.last2;
      result.next.last2 = 4'(state.have) + 4'd3 == state.need;
      if (state.last) begin
        result.done        = make_event(1'b1, state.hart, EV_PACKET, 4'd0);
        result.next.active = 1'b0;
      end

    end else if (present && !state.skip) begin
      result.framing = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [1:0] step_size);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(step_size);
    return sum[32] ? '1 : sum[31:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT REGISTER
  // A skid register keeps word_ready a flop output.
  rx_word_t  current;
  logic      current_valid;
  logic      current_take;
  logic      current_first_done;     // slot 0 already decoded
  logic      current_first_take;     // decode slot 0 only this cycle
  rx_word_t  skid;
  logic      skid_valid;
  logic [31:0]   incoming;
  header_info_t  slot0_info;
  header_info_t  slot1_info;

  assign incoming = skid_valid ? skid.data : word.data;

  always_ff @(posedge core_clk) begin
    if (!current_valid || current_take) begin
      slot0_info <= header_info(incoming[15:0]);
      slot1_info <= header_info(incoming[31:16]);
    end
  end

  assign word_ready = !skid_valid;

  // Word registers, qualified by their valid flags
  always_ff @(posedge core_clk) begin
    if (!current_valid || current_take)
      current <= skid_valid ? skid : word;
    else if (word_valid && word_ready)
      skid <= word;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_valid      <= 1'b0;
      current_first_done <= 1'b0;
      skid_valid         <= 1'b0;
    end else begin
      if (!current_valid || current_take) begin
        current_first_done <= 1'b0;
        if (skid_valid) begin
          current_valid <= 1'b1;
          skid_valid    <= 1'b0;
        end else begin
          current_valid <= word_valid;
        end
      end else begin
        if (current_first_take) current_first_done <= 1'b1;
        if (word_valid && word_ready) skid_valid <= 1'b1;
      end
    end
  end

  // SLOT DECODE
  parse_t         parse;
  logic [7:0][15:0] buffer;
  logic [3:0]     full0;          // bank 0 of the lane FIFO
  logic [3:0]     full1;
  step_t          slot0;
  step_t          slot1;
  logic           present0;
  logic           present1;
  logic           is_boundary;

  assign is_boundary = current_valid && current.boundary;
  assign present0    = current_valid && !current.boundary && current.slot_valid[0] && !current_first_done;
  assign present1    = current_valid && !current.boundary && current.slot_valid[1];
  assign slot0       = step(parse, present0, current.ctl[0], current.data[15:0], slot0_info);
  assign slot1       = step(slot0.next, present1, current.ctl[1], current.data[31:16], slot1_info);

  // EVENT SELECTION
  // Up to two lane packets a cycle. A word that would need more is decoded one slot at a time.
  lane_event_t    both_first;
  lane_event_t    both_second;
  lane_event_t    alone_first;
  lane_event_t    alone_second;
  logic           both_fit;
  logic           both_conflict;
  logic           cut_first;
  logic           take_both;
  logic           take_alone;
  logic           take_boundary;
  logic           boundary_room;

  assign cut_first = present0 && current.ctl[0] && parse.active;

  always_comb begin
    lane_event_t list [4];
    logic [3:0]  valid;
    list[0] = slot0.cut;
    list[1] = slot0.done;
    list[2] = slot1.cut;
    list[3] = slot1.done;
    valid   = {slot1.done.valid, slot1.cut.valid, slot0.done.valid, slot0.cut.valid};

    // Straight from the registers, these equal "at most two events" and "an assembled packet
    // behind a truncation of the same hart" for every state and word
    both_fit      = !(cut_first && present1 && current.ctl[1] && slot1_info.single &&
                      slot0_info.opens);
    both_conflict = cut_first && slot0_info.pair && present1 && !current.ctl[1] &&
                    parse.hart == current.data[12:11];
    if (slot0.cut.valid && slot1.done.valid && slot1.done.kind == EV_PACKET) begin
      both_first  = slot1.done;
      both_second = slot0.cut;
    end else begin
      both_first = valid[0] ? list[0] : valid[1] ? list[1] : valid[2] ? list[2] : list[3];
      casez (valid)
        4'b??11: both_second = list[1];
        4'b?101,
        4'b?110: both_second = list[2];
        default: both_second = (valid[3] && valid[2:0] != 3'd0) ? list[3] : '0;
      endcase
    end

    alone_first  = slot0.cut.valid ? slot0.cut : slot0.done;
    alone_second = slot0.cut.valid ? slot0.done : '0;
  end

  // A lane counts as short of room when either of its banks is full. The check then depends
  // only on the harts in play and not on which events the word makes, which keeps it off the
  // critical path of the slot decode.
  logic [3:0]     lane_claim;
  logic           lane_room;

  always_comb begin
    lane_claim = '0;
    if (parse.active) lane_claim[parse.hart] = 1'b1;
    if (present0 && current.ctl[0] && slot0_info.opens) lane_claim[current.data[12:11]] = 1'b1;
    if (present1 && current.ctl[1] && slot1_info.opens) lane_claim[current.data[28:27]] = 1'b1;
  end

  assign lane_room     = (lane_claim & (full0 | full1)) == 4'd0;
  assign boundary_room = full0 == 4'd0;
  assign take_boundary = is_boundary && boundary_room;
  assign take_both     = !is_boundary && current_valid && both_fit && !both_conflict && lane_room;
  assign take_alone    = !is_boundary && (!both_fit || both_conflict) && lane_room;
  assign current_take  = take_boundary || take_both;
  assign current_first_take = take_alone;

  // PARSE STATE AND ASSEMBLY
  logic [7:0][15:0] buffer0;
  logic [7:0][15:0] buffer1;

  always_comb begin
    buffer0 = buffer;
    if (slot0.store) buffer0[slot0.position] = current.data[15:0];
    buffer1 = buffer0;
    if (slot1.store) buffer1[slot1.position] = current.data[31:16];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parse <= '0;
    end else if (take_boundary) begin
      parse <= '0;
    end else if (take_both) begin
      parse <= slot1.next;
    end else if (take_alone) begin
      parse <= slot0.next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_both)       buffer <= buffer1;
    else if (take_alone) buffer <= buffer0;
  end

  // FORMAT STAGE
  lane_event_t  stage_first;
  lane_event_t  stage_second;
  logic         stage_boundary;
  logic [1:0]   stage_cause;
  logic [7:0][15:0] stage_raw;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_first    <= '0;
      stage_second   <= '0;
      stage_boundary <= 1'b0;
      stage_cause    <= DC_STOP;
    end else begin
      stage_boundary <= take_boundary;
      stage_cause    <= current.cause_loss ? DC_LOSS : DC_STOP;
      if (take_both) begin
        stage_first  <= both_first;
        stage_second <= both_second;
      end else if (take_alone) begin
        stage_first  <= alone_first;
        stage_second <= alone_second;
      end else begin
        stage_first  <= '0;
        stage_second <= '0;
      end
    end
  end

  // At most one assembled packet completes a cycle, in slot 0 or in slot 1
  always_ff @(posedge core_clk) begin
    if (slot0.done.valid && slot0.done.kind == EV_PACKET && (take_both || take_alone)) begin
      stage_raw <= buffer0;
    end else if (slot1.done.valid && slot1.done.kind == EV_PACKET && take_both) begin
      stage_raw <= buffer1;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic lane_packet_t format_packet(input logic [7:0][15:0] raw);
    lane_packet_t packet;
    logic [15:0]  header;
    logic [15:0]  count_mask;
    logic [15:0]  memory_mask;
    logic [15:0]  length_mask;
    logic [47:0]  offset;
    logic [15:0]  value [4];
    logic [63:0]  value_bits;
    header = raw[0];
    packet = '0;
    case (header[15:13])
      // Memory-mask bits above the count are cleared, so a stray bit never makes a lane wait
      // for a DATA packet that will not come.
      PT_RUN: begin
        count_mask  = 16'hffff >> (4'd15 - header[10:7]);
        memory_mask = header[6] ? raw[1] & count_mask : 16'd0;
        length_mask = !header[5] ? 16'hffff : header[6] ? raw[2] : raw[1];
        packet.kind = LK_RUN;
        packet.body[35:0] = {header[10:7], length_mask, memory_mask};
      end
      PT_JUMP: begin
        packet.kind = LK_JUMP;
        packet.body[49:48] = header[10:9];
        packet.body[15:0]  = raw[1];
        if (header[10:9] != 2'd0) packet.body[31:16] = raw[2];
        if (header[10:9] == 2'd2) packet.body[47:32] = raw[3];
      end
      PT_DATA: begin
        case (header[4:3])
          2'd1:    offset = {{32{raw[1][15]}}, raw[1]};
          2'd2:    offset = {{16{raw[2][15]}}, raw[2], raw[1]};
          default: offset = {raw[3], raw[2], raw[1]};
        endcase
        for (int i = 0; i < 4; i++) begin
          case (header[4:3])
            2'd1:    value[i] = raw[2 + i];
            2'd2:    value[i] = raw[3 + i];
            default: value[i] = raw[4 + i];
          endcase
        end
        case (header[7:6])
          2'd0:    value_bits = {56'd0, value[0][7:0]};
          2'd1:    value_bits = {48'd0, value[0]};
          2'd2:    value_bits = {32'd0, value[1], value[0]};
          default: value_bits = {value[3], value[2], value[1], value[0]};
        endcase
        packet.kind = LK_DATA;
        packet.body = {header[10:9], header[5], header[7:6], header[8], offset, value_bits};
      end
      PT_BASE: begin
        packet.kind = LK_BASE;
        packet.body[117:116] = header[10:9];
        packet.body[47:0]    = {raw[3], raw[2], raw[1]};
      end
      PT_SYNC: begin
        packet.kind = LK_SYNC;
        packet.body[88:0] = {header[8:0], raw[5], raw[4], raw[3], raw[2], raw[1]};
      end
      default: begin
        packet.kind = LK_OVERFLOW;
        packet.body[26:0] = {header[10:0], raw[1]};
      end
    endcase
    return packet;
  endfunction

  function automatic lane_packet_t event_packet(input lane_event_t lane_event, input lane_packet_t assembled);
    lane_packet_t packet;
    packet = '0;
    case (lane_event.kind)
      EV_DESYNC: begin
        packet.kind      = LK_DESYNC;
        packet.body[1:0] = lane_event.info[1:0];
      end
      EV_RUN: begin
        packet.kind       = LK_RUN;
        packet.body[35:0] = {lane_event.info, 16'hffff, 16'd0};
      end
      default: packet = assembled;
    endcase
    return packet;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  lane_packet_t assembled;
  lane_packet_t first_packet;
  logic [4:0]   second_packet;
  lane_event_t  boundary_event;

  assign assembled      = format_packet(stage_raw);
  assign boundary_event = make_event(1'b1, 2'd0, EV_DESYNC, {2'd0, stage_cause});
  assign first_packet   = event_packet(stage_boundary ? boundary_event : stage_first, assembled);
  assign second_packet  = {stage_second.kind == EV_RUN, stage_second.info};

  // WRITE STAGE
  // The lane FIFOs are placed next to their lanes, anywhere on the die, so everything they
  // take from the decoder leaves a register here.
  lane_packet_t write_packet;
  logic [4:0]   write_short;
  logic [3:0]   write_first;
  logic [3:0]   write_second;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_first  <= '0;
      write_second <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        write_first[lane]  <= stage_boundary || (stage_first.valid && stage_first.lane == 2'(lane));
        write_second[lane] <= stage_second.valid && stage_second.lane == 2'(lane);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    write_packet <= first_packet;
    write_short  <= second_packet;
  end

  // LANE FIFOS
  // Full at BANK_DEPTH - 3 because the flags pass one more register below, so four writes a
  // bank follow the level seen by a decision (12 + 4 = 16)
  logic [3:0]   fifo_full0;
  logic [3:0]   fifo_full1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rx_lane_fifo #(.BANK_LOG2(BANK_LOG2), .FULL_LEVEL(BANK_DEPTH - 3)) fifo (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .write_first  (write_first[lane]),
      .first        (write_packet),
      .write_second (write_second[lane]),
      .second       (write_short),
      .head         (lane_packet[lane]),
      .head_valid   (lane_valid[lane]),
      .head_read    (lane_valid[lane] && lane_ready[lane]),
      .full_first   (fifo_full0[lane]),
      .full_second  (fifo_full1[lane])
    );
  end

  // Register the full flags so the level counters stay off the stall decision
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full0 <= '0;
      full1 <= '0;
    end else begin
      full0 <= fifo_full0;
      full1 <= fifo_full1;
    end
  end

  // COUNTERS
  logic [1:0] framing_step;
  logic [1:0] truncated_step;
  logic [1:0] bad_header_step;
  logic [1:0] packets_step;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      framing_step    <= '0;
      truncated_step  <= '0;
      bad_header_step <= '0;
      packets_step    <= '0;
    end else if (take_boundary) begin
      framing_step    <= '0;
      truncated_step  <= 2'(parse.active);
      bad_header_step <= '0;
      packets_step    <= '0;
    end else if (take_both) begin
      framing_step    <= 2'(slot0.framing) + 2'(slot1.framing);
      truncated_step  <= 2'(slot0.truncated) + 2'(slot1.truncated);
      bad_header_step <= 2'(slot0.bad_header) + 2'(slot1.bad_header);
      packets_step    <= 2'(slot0.done.valid) + 2'(slot1.done.valid);
    end else if (take_alone) begin
      framing_step    <= 2'(slot0.framing);
      truncated_step  <= 2'(slot0.truncated);
      bad_header_step <= 2'(slot0.bad_header);
      packets_step    <= 2'(slot0.done.valid);
    end else begin
      framing_step    <= '0;
      truncated_step  <= '0;
      bad_header_step <= '0;
      packets_step    <= '0;
    end
  end

  // Steps that land in the cycle of a clear are dropped with the rest
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_framing    <= '0;
      count_truncated  <= '0;
      count_bad_header <= '0;
      count_packets    <= '0;
    end else if (counter_clear) begin
      count_framing    <= '0;
      count_truncated  <= '0;
      count_bad_header <= '0;
      count_packets    <= '0;
    end else begin
      count_framing    <= saturating_add(count_framing, framing_step);
      count_truncated  <= saturating_add(count_truncated, truncated_step);
      count_bad_header <= saturating_add(count_bad_header, bad_header_step);
      count_packets    <= saturating_add(count_packets, packets_step);
    end
  end

endmodule
