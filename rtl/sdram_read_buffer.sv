// Block RAM buffer of ring read data in front of the host port.
module sdram_read_buffer #(
  parameter int ADDRESS_BITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] write_data,
  input  logic        write,
  output logic [31:0] read_data,
  output logic        read_valid,
  input  logic        read_ready
);

  logic [31:0]           memory [2**ADDRESS_BITS];
  logic [ADDRESS_BITS:0] write_pointer, read_pointer;
  logic [31:0]           memory_data;
  logic                  memory_data_valid;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic                  stored;             // a word in the RAM not yet fetched
  logic [31:0]           stage_data;
  logic                  stage_valid;
  logic                  stage_ready;

  always_ff @(posedge clk) begin
    if (write) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
  end

  // PREFETCH
  // The RAM output register is one stage and the output register a second, so a word
  // is read whenever the RAM stage will be empty after this edge.
  wire take        = stage_valid && stage_ready;
  wire output_free = !stage_valid || take;
  wire fetch       = stored && (!memory_data_valid || output_free);

  // The stored flag compares the pointers instead of keeping a level count, so fetch, which
  // meets the RAM's enable, ends at one LUT before a flop and not at the head of a carry chain.
  assign read_pointer_next = read_pointer + 1'b1;
  wire last_stored = write_pointer == read_pointer_next;

  always_ff @(posedge clk) begin
    if (fetch) memory_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      memory_data_valid <= 1'b0;
      stored            <= 1'b0;
      stage_valid       <= 1'b0;
      stage_data        <= '0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer  <= read_pointer_next;
      stored <= write || (fetch ? !last_stored : stored);

      if (output_free) begin
        stage_valid <= memory_data_valid;
        stage_data  <= memory_data;
      end
      memory_data_valid <= fetch || (memory_data_valid && !output_free);
    end
  end

  // OUTPUT QUEUE
  // read_ready comes from the host side, at the far end of the die from the RAM. Two slots
  // take the output stage in turn and the read side steps between them, so read_ready meets
  // only the slot flags and the read slot, never the enables of the data flops, which load
  // from the stage side alone.
  logic [31:0] slot_data [2];
  logic [1:0]  slot_full;
  logic        write_slot, read_slot;

  assign stage_ready = !slot_full[write_slot];
  assign read_valid  = slot_full[read_slot];
  assign read_data   = slot_data[read_slot];

  wire pop = read_valid && read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data[0] <= '0;
      slot_data[1] <= '0;
      slot_full    <= '0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
    end else begin
      if (take && !write_slot) slot_data[0] <= stage_data;
      if (take &&  write_slot) slot_data[1] <= stage_data;
      for (int i = 0; i < 2; i++)
        slot_full[i] <= (take && write_slot == 1'(i)) || (slot_full[i] && !(pop && read_slot == 1'(i)));
      if (take) write_slot <= !write_slot;
      if (pop)  read_slot  <= !read_slot;
    end
  end

endmodule
