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

  // SDRAM SIDE
  output logic         read_active,      // read side out of reset
  output logic [9:0]   available,
  input  logic         read,             // pops the head into read_record
  output logic [255:0] read_record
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
    end else begin
      write_count <= write_seen;
      available   <= write_count - read_pointer;
      if (read) begin
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= (read_pointer + 10'd1) ^ ((read_pointer + 10'd1) >> 1);
      end
    end
  end

  // FLUSH ACCOUNTING
  // The pointers clear asynchronously, so the fill is rebuilt from a write count kept
  // outside the FIFO reset and a read pointer sampled four cycles before the reset was
  // seen. Records written while the FIFO is held count as flushed one by one.
  logic       flush_previous;
  logic [9:0] written;
  logic [9:0] read_history [4];

  sync_bit flush_sync (
    .clk (core_clk), .rst_n (core_rst_n), .d (write_held), .q (flush_seen)
  );

  wire        flush_start = flush_seen && !flush_previous;
  wire [9:0]  flushed_now = flush_start ? written - read_history[3] : 10'd0;
  wire [10:0] flush_add   = {1'b0, flushed_now} + {10'd0, write && flush_seen};
  wire [32:0] flush_sum   = {1'b0, count_flushed} + {22'd0, flush_add};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_previous <= 1'b0;
      written        <= '0;
      for (int i = 0; i < 4; i++) read_history[i] <= '0;
      count_flushed  <= '0;
    end else begin
      flush_previous <= flush_seen;
      read_history[0] <= read_seen;
      for (int i = 1; i < 4; i++) read_history[i] <= read_history[i - 1];

      if (flush_seen)  written <= '0;
      else if (write)  written <= written + 10'd1;

      if (counter_clear)      count_flushed <= {21'd0, flush_add};
      else if (flush_sum[32]) count_flushed <= '1;
      else                    count_flushed <= flush_sum[31:0];
    end
  end

endmodule
