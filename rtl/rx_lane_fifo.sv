// Lane input FIFO that takes two packets a cycle into two LUT RAM banks.
module rx_lane_fifo #(
  parameter int BANK_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write_first,    // into bank 0
  input  tp_pkg::lane_packet_t  first,
  input  logic                  write_second,   // into bank 1, after first when both
  input  logic [4:0]            second,         // [4] one-halfword RUN, [3:0] count or DESYNC cause

  output tp_pkg::lane_packet_t  head,
  output logic                  head_valid,
  output logic                  head_bank,
  input  logic                  head_read
);

  import tp_pkg::*;

  localparam int BANK_DEPTH  = 2**BANK_LOG2;
  localparam int ORDER_LOG2  = BANK_LOG2 + 1;
  localparam int ORDER_DEPTH = 2**ORDER_LOG2;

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
  logic [ORDER_LOG2-1:0]  order_write;
  logic [ORDER_LOG2-1:0]  order_read;
  logic [ORDER_LOG2:0]    order_used;
  logic [ORDER_LOG2-1:0]  order_next;

  logic [ORDER_DEPTH-1:0] order_written;
  logic [ORDER_LOG2-1:0]  order_read_next;

  assign order_next      = order_write + 1'b1;
  assign order_read_next = order_read + 1'b1;
  assign head_valid      = order_used != 0;

  function automatic logic written_bank(input logic [ORDER_LOG2-1:0] position, input logic stored);
    if (write_first && position == order_write)                    return 1'b0;
    if (write_second && position == (write_first ? order_next : order_write)) return 1'b1;
    return stored;
  endfunction

  always_comb begin
    order_written = order;
    if (write_first) begin
      order_written[order_write] = 1'b0;
      if (write_second) order_written[order_next] = 1'b1;
    end else if (write_second) begin
      order_written[order_write] = 1'b1;
    end
  end
  logic [4:0]   short_head;
  lane_packet_t short_packet;

  assign short_head = bank1[bank1_read];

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
      order       <= '0;
      head_bank   <= 1'b0;
      order_write <= '0;
      order_read  <= '0;
      order_used  <= '0;
      bank0_write <= '0;
      bank0_read  <= '0;
      bank1_write <= '0;
      bank1_read  <= '0;
    end else begin
      // The head bank is kept in a flop so that a lane read does not wait on the order mux
      order     <= order_written;
      head_bank <= head_read ? written_bank(order_read_next, order[order_read_next])
                             : written_bank(order_read, order[order_read]);
      order_write <= order_write + ORDER_LOG2'(write_first) + ORDER_LOG2'(write_second);
      order_used  <= order_used + (ORDER_LOG2+1)'(write_first) + (ORDER_LOG2+1)'(write_second)
                                - (ORDER_LOG2+1)'(head_read);
      if (write_first)  bank0_write <= bank0_write + 1'b1;
      if (write_second) bank1_write <= bank1_write + 1'b1;

      if (head_read) begin
        order_read <= order_read + 1'b1;
        if (head_bank) bank1_read <= bank1_read + 1'b1;
        else           bank0_read <= bank0_read + 1'b1;
      end
    end
  end

endmodule
