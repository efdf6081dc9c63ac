// Lane input FIFO that takes two packets a cycle into two LUT RAM banks.
module rx_lane_fifo #(
  parameter int BANK_LOG2  = 4,
  parameter int FULL_LEVEL = 2**BANK_LOG2 - 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_first,    // into bank 0
  input  tp_pkg::lane_packet_t  first,
  input  logic                  write_second,   // into bank 1, after first when both
  input  logic [4:0]            second,         // [4] one-halfword RUN, [3:0] count or DESYNC cause

  output tp_pkg::lane_packet_t  head,
  output logic                  head_valid,
  input  logic                  head_read,

  output logic                  full_first,     // bank 0 level at FULL_LEVEL or more
  output logic                  full_second
);

  import tp_pkg::*;

  localparam int BANK_DEPTH  = 2**BANK_LOG2;
  localparam int ORDER_LOG2  = BANK_LOG2 + 1;
  localparam int ORDER_DEPTH = 2**ORDER_LOG2;

  // The write enables and data come straight from registers far away on the die. Each of them
  // must reach a flop or a RAM port through at most two LUT levels, so every sum or position
  // they steer is prepared from local state and they only select among the candidates.

  // BANKS
  // Each bank has one write port, so the first packet of a cycle always goes to bank 0 and
  // the second to bank 1. The order queue remembers which bank holds each packet.
  lane_packet_t bank0 [BANK_DEPTH];
  logic [4:0]   bank1 [BANK_DEPTH];

  logic [BANK_LOG2-1:0]  bank0_write;
  logic [BANK_LOG2-1:0]  bank0_read;
  logic [BANK_LOG2-1:0]  bank1_write;
  logic [BANK_LOG2-1:0]  bank1_read;

  always_ff @(posedge clk) begin
    if (write_first)  bank0[bank0_write] <= first;
    if (write_second) bank1[bank1_write] <= second;
  end

  // ORDER QUEUE
  logic [ORDER_DEPTH-1:0] order;          // 1 = bank 1
  logic [ORDER_DEPTH-1:0] order_slot;     // one-hot write position
  logic [ORDER_DEPTH-1:0] order_slot_next;
  logic [ORDER_LOG2-1:0]  order_read;
  logic [ORDER_LOG2-1:0]  order_read_next;
  logic [ORDER_LOG2:0]    order_used;
  logic [ORDER_LOG2:0]    used_kept;

  assign order_slot_next = {order_slot[ORDER_DEPTH-2:0], order_slot[ORDER_DEPTH-1]};
  assign order_read_next = order_read + 1'b1;
  assign used_kept       = order_used - (ORDER_LOG2+1)'(head_read);
  assign head_valid      = order_used != 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order      <= '0;
      order_slot <= ORDER_DEPTH'(1);
      order_used <= '0;
    end else begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        if (write_first && order_slot[i]) begin
          order[i] <= 1'b0;
        end else if (write_second && (write_first ? order_slot_next[i] : order_slot[i])) begin
          order[i] <= 1'b1;
        end
      end

      if (write_first && write_second) begin
        order_slot <= {order_slot_next[ORDER_DEPTH-2:0], order_slot_next[ORDER_DEPTH-1]};
        order_used <= used_kept + (ORDER_LOG2+1)'(2);
      end else if (write_first || write_second) begin
        order_slot <= order_slot_next;
        order_used <= used_kept + 1'b1;
      end else begin
        order_used <= used_kept;
      end
    end
  end

  // HEAD
  // The head bank is kept in a flop so that a lane read does not wait on the order mux. When
  // the next head is being written in this cycle, its bank comes from the write enables. The
  // keep attributes hold the write enables to a single LUT in front of the flop.
  logic         head_bank;
  (* keep *) logic head_written;
  (* keep *) logic head_stored;
  logic [4:0]   short_head;
  lane_packet_t short_packet;

  assign head_written = head_read ? order_used == 1 : order_used == 0;
  assign head_stored  = head_read ? order[order_read_next] : order[order_read];
  assign short_head   = bank1[bank1_read];

  always_comb begin
    short_packet = '0;
    if (short_head[4]) begin
      short_packet.kind       = LK_RUN;
      short_packet.body[35:0] = {short_head[3:0], 16'hffff, 16'd0};
    end else begin
      short_packet.kind      = LK_DESYNC;
      short_packet.body[1:0] = short_head[1:0];
    end
  end

  assign head = head_bank ? short_packet : bank0[bank0_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_bank   <= 1'b0;
      order_read  <= '0;
      bank0_write <= '0;
      bank0_read  <= '0;
      bank1_write <= '0;
      bank1_read  <= '0;
    end else begin
      head_bank <= head_written && write_first  ? 1'b0 :
                   head_written && write_second ? 1'b1 : head_stored;
      if (write_first)  bank0_write <= bank0_write + 1'b1;
      if (write_second) bank1_write <= bank1_write + 1'b1;

      if (head_read) begin
        order_read <= order_read_next;
        if (head_bank) bank1_read <= bank1_read + 1'b1;
        else           bank0_read <= bank0_read + 1'b1;
      end
    end
  end

  // BANK LEVELS
  // A read reaches the levels a cycle late, so the lane's accept ends at a flop here and not in
  // the counters, which are placed by the decoder. The levels then over-count by at most one
  // read, which only raises the full flags early.
  logic               read_first;         // bank 0 read in the last cycle
  logic               read_second;
  logic [BANK_LOG2:0] level0;
  logic [BANK_LOG2:0] level1;
  logic [BANK_LOG2:0] level0_kept;
  logic [BANK_LOG2:0] level1_kept;

  assign level0_kept = level0 - (BANK_LOG2+1)'(read_first);
  assign level1_kept = level1 - (BANK_LOG2+1)'(read_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first  <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first  <= head_read && !head_bank;
      read_second <= head_read && head_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level0      <= '0;
      level1      <= '0;
      full_first  <= 1'b0;
      full_second <= 1'b0;
    end else begin
      level0      <= write_first  ? level0_kept + 1'b1 : level0_kept;
      level1      <= write_second ? level1_kept + 1'b1 : level1_kept;
      full_first  <= write_first  ? level0_kept >= (BANK_LOG2+1)'(FULL_LEVEL - 1)
                                  : level0_kept >= (BANK_LOG2+1)'(FULL_LEVEL);
      full_second <= write_second ? level1_kept >= (BANK_LOG2+1)'(FULL_LEVEL - 1)
                                  : level1_kept >= (BANK_LOG2+1)'(FULL_LEVEL);
    end
  end

endmodule
