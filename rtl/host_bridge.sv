// Synchronous FIFO bridge interface: bus direction, read strobes and write strobes.
module host_bridge #(
  parameter int RX_DEPTH_LOG2 = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // BRIDGE PINS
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

  // COMMAND WORDS
  output logic [31:0] rx_word,
  output logic        rx_valid,
  input  logic        rx_ready,

  // RESPONSE WORDS
  input  logic [31:0] tx_word,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_active,          // a response is under way, keep the bus
  output logic        tx_drained          // every response word has reached the bridge
);

  localparam int RX_DEPTH = 1 << RX_DEPTH_LOG2;

  // The read strobe is decided three edges before its words reach the receive buffer.
  localparam int RX_IN_FLIGHT = 3;

  assign usb_siwu_n = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) usb_reset_n <= 1'b0;
    else        usb_reset_n <= 1'b1;
  end

  // INPUT REGISTERS
  logic [31:0] data_sampled;
  logic        rxf_sampled_n;
  logic        read_strobe_was_low;
  logic        word_arrived;

  always_ff @(posedge clk) data_sampled <= usb_data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxf_sampled_n       <= 1'b1;
      read_strobe_was_low <= 1'b0;
    end else begin
      rxf_sampled_n       <= usb_rxf_n;
      read_strobe_was_low <= !usb_rd_n;
    end
  end

  assign word_arrived = !rxf_sampled_n && read_strobe_was_low;

  // RECEIVE BUFFER
  logic [31:0]            rx_memory [RX_DEPTH];
  logic [RX_DEPTH_LOG2-1:0] rx_head, rx_tail;
  logic [RX_DEPTH_LOG2:0]   rx_count;
  logic                     rx_pop;

  assign rx_word  = rx_memory[rx_head];
  assign rx_valid = rx_count != '0;
  assign rx_pop   = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    if (word_arrived) rx_memory[rx_tail] <= data_sampled;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_head  <= '0;
      rx_tail  <= '0;
      rx_count <= '0;
    end else begin
      if (word_arrived) rx_tail <= rx_tail + 1'b1;
      if (rx_pop)       rx_head <= rx_head + 1'b1;
      rx_count <= rx_count + (RX_DEPTH_LOG2+1)'(word_arrived) - (RX_DEPTH_LOG2+1)'(rx_pop);
    end
  end

  // TRANSMIT QUEUE
  // Two words sit between the response logic and the output register, so the queue takes a
  // word every cycle while the output register moves on the bridge flag alone.
  logic [31:0] tx_queue [2];
  logic        tx_head;
  logic [1:0]  tx_count;
  logic        tx_push, tx_pop;
  logic        output_advance;
  logic        word_taken;

  typedef enum logic [2:0] {M_IDLE, M_ENABLE, M_READ, M_TURN, M_WRITE} mode_t;
  mode_t mode;

  logic want_write;

  assign tx_ready   = tx_count != 2'd2;
  assign tx_push    = tx_valid && tx_ready;
  assign want_write = tx_active || tx_count != '0 || !usb_wr_n;
  assign tx_drained = tx_count == '0 && usb_wr_n;

  // The bridge flag is used here without a register because the word on the bus must change at
  // the very edge that takes it, and the flag of that edge is known only as the edge occurs.
  assign word_taken     = !usb_wr_n && !usb_txe_n;
  assign output_advance = mode == M_WRITE && (usb_wr_n || word_taken);
  assign tx_pop         = output_advance && tx_count != '0;

  always_ff @(posedge clk) begin
    if (tx_push) tx_queue[tx_head ^ (tx_count == 2'd1)] <= tx_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_head  <= 1'b0;
      tx_count <= '0;
    end else begin
      if (tx_pop) tx_head <= !tx_head;
      tx_count <= tx_count + 2'(tx_push) - 2'(tx_pop);
    end
  end

  // BUS DIRECTION AND STROBES
  logic rx_room;

  assign rx_room = rx_count <= (RX_DEPTH_LOG2+1)'(RX_DEPTH - RX_IN_FLIGHT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= M_IDLE;
      usb_oe_n     <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_data_oe  <= 1'b0;
      usb_data_out <= '0;
    end else begin
      unique case (mode)
        M_IDLE: begin
          if (want_write) begin
            usb_data_oe <= 1'b1;
            mode        <= M_WRITE;
          end else begin
            usb_oe_n <= 1'b0;
            mode     <= M_ENABLE;
          end
        end

        M_ENABLE: begin
          if (want_write) begin
            usb_oe_n <= 1'b1;
            mode     <= M_TURN;
          end else begin
            usb_rd_n <= !rx_room;
            mode     <= M_READ;
          end
        end

        M_READ: begin
          if (want_write) begin
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            mode     <= M_TURN;
          end else begin
            usb_rd_n <= !rx_room;
          end
        end

        M_TURN: begin
          usb_data_oe <= 1'b1;
          mode        <= M_WRITE;
        end

        M_WRITE: begin
          if (output_advance) begin
            usb_wr_n     <= tx_count == '0;
            usb_data_out <= tx_queue[tx_head];
          end
          if (output_advance && tx_count == '0 && !tx_active) begin
            usb_data_oe <= 1'b0;
            mode        <= M_IDLE;
          end
        end

        default: mode <= M_IDLE;
      endcase
    end
  end

endmodule
