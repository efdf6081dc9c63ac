// Asynchronous FIFO with Gray pointers, a look-ahead read port and a burst credit on the write port.
module host_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 10,
  parameter int BURST      = 512
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_ready
);

  localparam int DEPTH         = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;
  localparam int CREDIT_WIDTH  = $clog2(BURST + 1);

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  pointer_t write_pointer, write_gray, write_gray_synced, write_pointer_seen;
  pointer_t read_pointer, read_gray, read_gray_synced, read_pointer_seen;

  // WRITE SIDE
  // The credit lets a source start a burst of BURST words in any cycle in which write_ready is
  // high while write_valid is low, and keeps write_ready high until that burst is in.
  logic                    room_for_burst;
  logic [CREDIT_WIDTH-1:0] credit;
  logic                    credit_left;           // credit != 0
  logic                    write_fire;
  pointer_t                fill;
  logic                    room_next;

  assign write_ready = write_valid ? credit_left : room_for_burst;
  assign write_fire  = write_valid && write_ready;

  sync_bit #(.WIDTH(POINTER_WIDTH)) read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // The room counts a write in this cycle whether or not it comes, so it gives a burst's
  // credit one word late at most. Taking write_fire into the compare closed a loop from the
  // credit through the write flag and the compare back to the credit, across the die.
  assign fill      = write_pointer - read_pointer_seen;
  assign room_next = fill < pointer_t'(DEPTH - BURST);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer      <= '0;
      write_gray         <= '0;
      read_pointer_seen  <= '0;
      room_for_burst     <= 1'b0;
      credit             <= '0;
      credit_left        <= 1'b0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_synced);

      if (write_fire) begin
        write_pointer <= write_pointer + pointer_t'(1);
        write_gray    <= to_gray(write_pointer + pointer_t'(1));
      end

      room_for_burst <= room_next;

      if (room_next) begin
        credit      <= CREDIT_WIDTH'(BURST);
        credit_left <= 1'b1;
      end else if (write_fire) begin
        credit      <= credit - CREDIT_WIDTH'(1);
        credit_left <= credit != CREDIT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_fire) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  // READ SIDE
  // An output register after the RAM keeps the slow RAM output off the consumer's paths.
  logic             head_valid, head_load;
  logic [WIDTH-1:0] head_data;
  pointer_t         read_pointer_next;

  sync_bit #(.WIDTH(POINTER_WIDTH)) write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign head_valid        = read_pointer != write_pointer_seen;
  assign head_load         = head_valid && (!read_valid || read_ready);
  assign read_pointer_next = head_load ? read_pointer + pointer_t'(1) : read_pointer;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      write_pointer_seen <= '0;
      read_valid         <= 1'b0;
      read_data          <= '0;
    end else begin
      read_pointer       <= read_pointer_next;
      read_gray          <= to_gray(read_pointer_next);
      write_pointer_seen <= from_gray(write_gray_synced);

      if (head_load) begin
        read_valid <= 1'b1;
        read_data  <= head_data;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // The RAM is read at the next pointer every cycle, so the word at the head is on head_data
  // one edge after the pointer moves or the pointer of the writer is seen.
  always_ff @(posedge read_clk) begin
    head_data <= memory[read_pointer_next[DEPTH_LOG2-1:0]];
  end

endmodule
