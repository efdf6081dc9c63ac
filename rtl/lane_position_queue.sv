// Position queue of a lane, block RAM behind a four-entry prefetch buffer.
module lane_position_queue #(
  parameter int WIDTH      = 113,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             nearly_full,       // eight entries or fewer left

  output logic             next_valid,
  output logic [WIDTH-1:0] next_entry,
  input  logic             take
);

  // BLOCK RAM
  logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
  logic [WIDTH-1:0]      read_data, read_output;
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   used;
  logic                  stored;
  logic                  issue;

  // Reads are issued on registered counts only, so the pairing loop's take
  // never reaches the RAM address. Four slots cover the read latency.
  logic [2:0]            claimed;            // buffered plus in flight
  logic                  in_flight, loading;

  logic [DEPTH_LOG2:0]   used_next;

  assign issue     = stored && !claimed[2];
  assign used_next = used + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(issue);

  always_ff @(posedge clock) begin
    if (push)
      memory[write_pointer] <= push_entry;
    if (issue)
      read_data <= memory[read_pointer];

    // Registered once more, because the RAM's 4 ns clock-to-output leaves no room for the
    // route from the RAM rows to the pairing loop.
    read_output <= read_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      stored        <= 1'b0;
      nearly_full   <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (issue)
        read_pointer <= read_pointer + 1'b1;
      used   <= used_next;

      // Decoded from the old count, so push reaches it through one gate.
      stored <= push || used > (DEPTH_LOG2+1)'(1) || (used == (DEPTH_LOG2+1)'(1) && !issue);

      // The prefetch entries count against the 512. Five pushes can follow the one that reaches
      // the mark, from the three stages ahead of the queue and the two cycles the flag takes to
      // packet_ready, so eight left is enough.
      nearly_full <= used + (DEPTH_LOG2+1)'(claimed) >= (DEPTH_LOG2+1)'(2**DEPTH_LOG2 - 8);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (push && used == (DEPTH_LOG2+1)'(2**DEPTH_LOG2))
      $error("position queue overflow");
`endif

  // PREFETCH BUFFER
  logic [WIDTH-1:0] buffer [4];
  logic [1:0]       buffer_write, buffer_read;
  logic [2:0]       buffered, buffered_next;

  assign buffered_next = buffered + 3'(loading) - 3'(take);

  always_ff @(posedge clock) begin
    if (loading)
      buffer[buffer_write] <= read_output;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_flight    <= 1'b0;
      loading      <= 1'b0;
      claimed      <= '0;
      buffered     <= '0;
      buffer_write <= '0;
      buffer_read  <= '0;
      next_valid   <= 1'b0;
    end else begin
      in_flight <= issue;
      loading   <= in_flight;
      claimed   <= claimed + 3'(issue) - 3'(take);
      if (loading)
        buffer_write <= buffer_write + 1'b1;
      if (take)
        buffer_read <= buffer_read + 1'b1;
      buffered   <= buffered_next;
      next_valid <= buffered_next != '0;
    end
  end

  assign next_entry = buffer[buffer_read];

endmodule
