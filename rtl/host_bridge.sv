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
  localparam int TX_DEPTH_LOG2 = 2;
  localparam int TX_DEPTH = 1 << TX_DEPTH_LOG2;

  // The read strobe is decided three edges before its words reach the receive buffer.
  localparam int RX_IN_FLIGHT = 3;

  assign usb_siwu_n = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) usb_reset_n <= 1'b0;
    else        usb_reset_n <= 1'b1;
  end

  // I/O REGISTERS
  // Every pad flip-flop has the same reset and no clock enable, because the two I/O cells of a
  // pair share both. The fabric keeps its own copies of the strobes.
  (* syn_useioff *) logic [31:0] data_sampled;
  (* syn_useioff *) logic        rxf_sampled_n;
  (* syn_useioff *) logic        txe_sampled_n;
  (* syn_useioff *) logic [31:0] data_pad;
  (* syn_useioff *) logic        read_pad_n;
  (* syn_useioff *) logic        write_pad_n;
  (* syn_useioff *) logic        enable_pad_n;

  logic        read_next, enable_next, strobe_next;
  logic [31:0] data_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_sampled  <= '0;
      rxf_sampled_n <= 1'b1;
      txe_sampled_n <= 1'b1;
      data_pad      <= '0;
      read_pad_n    <= 1'b1;
      write_pad_n   <= 1'b1;
      enable_pad_n  <= 1'b1;
    end else begin
      data_sampled  <= usb_data_in;
      rxf_sampled_n <= usb_rxf_n;
      txe_sampled_n <= usb_txe_n;
      data_pad      <= data_next;
      read_pad_n    <= !read_next;
      write_pad_n   <= !strobe_next;
      enable_pad_n  <= !enable_next;
    end
  end

  assign usb_data_out = data_pad;
  assign usb_rd_n     = read_pad_n;
  assign usb_wr_n     = write_pad_n;
  assign usb_oe_n     = enable_pad_n;

  // RECEIVE BUFFER
  logic                     reading;            // read strobe on the pins
  logic                     read_strobe_was_low;
  logic                     word_arrived;
  logic [31:0]              rx_memory [RX_DEPTH];
  logic [RX_DEPTH_LOG2-1:0] rx_head, rx_tail;
  logic [RX_DEPTH_LOG2:0]   rx_count;
  logic                     rx_pop;

  assign word_arrived = !rxf_sampled_n && read_strobe_was_low;
  assign rx_word      = rx_memory[rx_head];
  assign rx_valid     = rx_count != '0;
  assign rx_pop       = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    if (word_arrived) rx_memory[rx_tail] <= data_sampled;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading             <= 1'b0;
      read_strobe_was_low <= 1'b0;
      rx_head             <= '0;
      rx_tail             <= '0;
      rx_count            <= '0;
    end else begin
      reading             <= read_next;
      read_strobe_was_low <= reading;
      if (word_arrived) rx_tail <= rx_tail + 1'b1;
      if (rx_pop)       rx_head <= rx_head + 1'b1;
      rx_count <= rx_count + (RX_DEPTH_LOG2+1)'(word_arrived) - (RX_DEPTH_LOG2+1)'(rx_pop);
    end
  end

  // TRANSMIT BUFFER
  // A word stays until the flag sampled at its edge shows that the bridge took it.
  logic [31:0]              tx_memory [TX_DEPTH];
  logic [TX_DEPTH_LOG2:0]   tx_tail, tx_acknowledged, tx_count;
  logic                     tx_push;

  assign tx_count = tx_tail - tx_acknowledged;
  assign tx_ready = tx_count != (TX_DEPTH_LOG2+1)'(TX_DEPTH);
  assign tx_push  = tx_valid && tx_ready;

  always_ff @(posedge clk) begin
    if (tx_push) tx_memory[tx_tail[TX_DEPTH_LOG2-1:0]] <= tx_word;
  end

  // WRITE STROBES
  // The flag of an edge arrives one edge too late to choose the word for the next edge, so the
  // word after a strobe goes out on the guess that the strobe succeeds. A flag that has just
  // risen stays high for one more edge, so the guessed word is refused too and sending restarts
  // from the oldest word not taken. While the flag stays high, strobes go out every other edge
  // because the flag may fall at any edge.
  logic                   strobe_now;           // write strobe on the pins
  logic                   strobe_edge;          // write strobe at the last edge
  logic                   txe_previous_n;
  logic [TX_DEPTH_LOG2:0] send_now, send_next, acknowledged_next;
  logic                   taken, flag_rose, strobe_allowed, word_waiting;

  assign taken             = strobe_edge && !txe_sampled_n;
  assign flag_rose         = txe_sampled_n && !txe_previous_n;
  assign acknowledged_next = tx_acknowledged + (TX_DEPTH_LOG2+1)'(taken);

  always_comb begin
    send_next      = acknowledged_next;
    strobe_allowed = 1'b1;
    if (strobe_now) begin
      if (!txe_sampled_n) send_next = send_now + 1'b1;
      else if (!flag_rose) strobe_allowed = 1'b0;
    end
  end

  assign word_waiting = send_next != tx_tail;
  assign data_next    = tx_memory[send_next[TX_DEPTH_LOG2-1:0]];
  assign tx_drained   = tx_count == '0 && !strobe_now;

  // BUS DIRECTION
  typedef enum logic [2:0] {M_IDLE, M_ENABLE, M_READ, M_TURN, M_WRITE} mode_t;
  mode_t mode, mode_next;

  logic want_write, write_done, rx_room, drive_next;

  assign want_write = tx_active || tx_count != '0 || strobe_now;
  assign write_done = !tx_active && acknowledged_next == tx_tail && !strobe_now;
  assign rx_room    = rx_count <= (RX_DEPTH_LOG2+1)'(RX_DEPTH - RX_IN_FLIGHT - 1);

  always_comb begin
    mode_next   = mode;
    read_next   = 1'b0;
    enable_next = 1'b0;
    strobe_next = 1'b0;
    drive_next  = usb_data_oe;
    unique case (mode)
      M_IDLE: begin
        if (want_write) begin
          drive_next = 1'b1;
          mode_next  = M_WRITE;
        end else begin
          enable_next = 1'b1;
          mode_next   = M_ENABLE;
        end
      end

      M_ENABLE, M_READ: begin
        if (want_write) begin
          mode_next = M_TURN;
        end else begin
          enable_next = 1'b1;
          read_next   = rx_room;
          mode_next   = M_READ;
        end
      end

      M_TURN: begin
        drive_next = 1'b1;
        mode_next  = M_WRITE;
      end

      // The bus enable rose at least one edge before the first strobe, so its single fabric
      // flip-flop has a spare cycle to reach every data and byte-enable pad.
      M_WRITE: begin
        strobe_next = strobe_allowed && word_waiting;
        if (write_done) begin
          drive_next = 1'b0;
          mode_next  = M_IDLE;
        end
      end

      default: mode_next = M_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode            <= M_IDLE;
      usb_data_oe     <= 1'b0;
      strobe_now      <= 1'b0;
      strobe_edge     <= 1'b0;
      txe_previous_n  <= 1'b1;
      send_now        <= '0;
      tx_acknowledged <= '0;
      tx_tail         <= '0;
    end else begin
      mode            <= mode_next;
      usb_data_oe     <= drive_next;
      strobe_now      <= strobe_next;
      strobe_edge     <= strobe_now;
      txe_previous_n  <= txe_sampled_n;
      send_now        <= send_next;
      tx_acknowledged <= acknowledged_next;
      if (tx_push) tx_tail <= tx_tail + 1'b1;
    end
  end

endmodule
