// Short first-word-fall-through queue in distributed RAM with a registered head.
module lane_queue #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take
);

  logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   used;
  logic                  load;

  assign load = used != '0 && (!head_valid || take);

  always_ff @(posedge clock) begin
    if (push)
      memory[write_pointer] <= push_data;
    if (load)
      head_data <= memory[read_pointer];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (load)
        read_pointer <= read_pointer + 1'b1;
      used <= used + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(load);
      if (load)
        head_valid <= 1'b1;
      else if (take)
        head_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (push && used == (DEPTH_LOG2+1)'(2**DEPTH_LOG2) && !load)
      $error("lane_queue overflow");
`endif

endmodule
