// Capture FIFO of 512 ring records from the core clock to the SDRAM clock.
module sdram_capture_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sdram_clk,
  input  logic         sdram_rst_n,

  // CORE SIDE
  input  logic [255:0] write_record,
  input  logic         write,
  output logic [9:0]   room,
  output logic         room_held,        // room reads zero because the FIFO is held or flushed
  input  logic         counter_clear,
  output logic [31:0]  count_flushed,
  input  logic         done_toggle,      // SDRAM side, flips as each entry's last word is taken

  // SDRAM SIDE
  output logic         read_active,      // read side out of reset
  output logic [9:0]   available,
  output logic         arrival,          // a record was seen a cycle ago
  input  logic         read,             // pops the head into read_record
  output logic [255:0] read_record,

  // RESETS OF THE CROSSINGS
  output logic         core_crossing_rst_n,
  output logic         sdram_crossing_rst_n
);

  localparam int DEPTH = 512;

  // RESETS
  // Either domain's reset clears both pointer sets together, so neither side
  // ever sees a pointer jump through its Gray synchronizer.
  logic write_rst_n, read_rst_n;

  reset_sync write_reset (
    .clk (core_clk), .async_rst_n (core_rst_n & sdram_rst_n), .rst_n (write_rst_n)
  );

  reset_sync read_reset (
    .clk (sdram_clk), .async_rst_n (core_rst_n & sdram_rst_n), .rst_n (read_rst_n)
  );

  assign core_crossing_rst_n  = write_rst_n;
  assign sdram_crossing_rst_n = read_rst_n;

  // STORAGE
  logic [255:0] memory [DEPTH];
  logic [9:0]   write_pointer, read_pointer;
  logic         write_enable;

  always_ff @(posedge core_clk) begin
    if (write_enable) memory[write_pointer[8:0]] <= write_record;
  end

  always_ff @(posedge sdram_clk) begin
    if (read) read_record <= memory[read_pointer[8:0]];
  end

  // GRAY POINTERS
  logic [9:0] write_gray, read_gray, write_gray_sync, read_gray_sync;
  logic [9:0] write_seen, read_seen;     // other side's pointer in binary

  sync_bit #(.WIDTH(10)) read_pointer_sync (
    .clk (core_clk), .rst_n (write_rst_n), .d (read_gray), .q (read_gray_sync)
  );

  sync_bit #(.WIDTH(10)) write_pointer_sync (
    .clk (sdram_clk), .rst_n (read_rst_n), .d (write_gray), .q (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_seen[i]  = ^(read_gray_sync >> i);
      write_seen[i] = ^(write_gray_sync >> i);
    end
  end

  // HELD FLAGS
  // Set by reset and cleared at the first edge after release, so logic never uses
  // a reset net as data.
  logic write_held, read_held;

  always_ff @(posedge core_clk or negedge write_rst_n) begin
    if (!write_rst_n) write_held <= 1'b1;
    else              write_held <= 1'b0;
  end

  always_ff @(posedge sdram_clk or negedge read_rst_n) begin
    if (!read_rst_n) read_held <= 1'b1;
    else             read_held <= 1'b0;
  end

  // WRITE SIDE
  logic flush_seen;                      // read side reset seen in the core domain
  logic [9:0] room_next;

  assign write_enable = write && !write_held && !flush_seen;
  assign room_next    = 10'(DEPTH) - (write_pointer + {9'd0, write_enable} - read_seen);

  always_ff @(posedge core_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      room          <= '0;
      room_held     <= 1'b1;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
        write_gray    <= (write_pointer + 10'd1) ^ ((write_pointer + 10'd1) >> 1);
      end
      room      <= flush_seen ? 10'd0 : room_next;
      room_held <= flush_seen;
    end
  end

  // READ SIDE
  // The count is registered twice, so it runs one record high for a cycle after each read
  logic [9:0] write_count;

  assign read_active = !read_held;

  always_ff @(posedge sdram_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      write_count  <= '0;
      available    <= '0;
      arrival      <= 1'b0;
    end else begin
      write_count <= write_seen;
      available   <= write_count - read_pointer;
      arrival     <= write_seen != write_count;
      if (read) begin
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= (read_pointer + 10'd1) ^ ((read_pointer + 10'd1) >> 1);
      end
    end
  end

  // FLUSH ACCOUNTING
  // An entry is outstanding from its write until the SDRAM has taken its last word, so a flush
  // counts the entries still in the FIFO and those that the controller had taken for a burst
  // that the reset cut. The count is taken from the register two cycles after the flush is seen,
  // so that a done toggle from before the reset has crossed. Writes refused while the FIFO is
  // held count one by one.
  logic       done_seen, done_previous;
  logic [1:0] done_settle;               // synchronizer fill after reset
  logic [2:0] flush_history;
  logic [9:0] outstanding;

  sync_bit flush_sync (
    .clk (core_clk), .rst_n (core_rst_n), .d (write_held), .q (flush_seen)
  );

  sync_bit done_sync (
    .clk (core_clk), .rst_n (core_rst_n), .d (done_toggle), .q (done_seen)
  );

  wire        entry_done       = &done_settle && done_seen != done_previous;
  wire        flush_take       = flush_history[1] && !flush_history[2];
  wire        entry_in         = write && !flush_seen;
  wire [9:0]  outstanding_step = {{9{entry_done && !entry_in}}, entry_done != entry_in};
  wire [9:0]  outstanding_next = outstanding + outstanding_step;
  wire [9:0]  flushed_now      = flush_take ? outstanding : 10'd0;
  wire [10:0] flush_add        = {1'b0, flushed_now} + {10'd0, write && flush_seen};
  wire [32:0] flush_sum        = {1'b0, count_flushed} + {22'd0, flush_add};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_previous <= 1'b0;
      done_settle   <= '0;
      flush_history <= '0;
      outstanding   <= '0;
      count_flushed <= '0;
    end else begin
      if (!(&done_settle)) done_settle <= done_settle + 2'd1;
      done_previous <= done_seen;
      flush_history <= {flush_history[1:0], flush_seen};
      outstanding   <= flush_take ? 10'd0 : outstanding_next;

      if (counter_clear)      count_flushed <= {21'd0, flush_add};
      else if (flush_sum[32]) count_flushed <= '1;
      else                    count_flushed <= flush_sum[31:0];
    end
  end

endmodule
