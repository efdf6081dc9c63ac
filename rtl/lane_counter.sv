// Saturating 32-bit event counter with a multi-event increment.
module lane_counter #(
  parameter int AMOUNT_WIDTH = 1
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    clear,
  input  logic [AMOUNT_WIDTH-1:0] amount,
  output logic [31:0]             count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(amount);

  // Events of the clearing cycle are dropped with the count, as if they came just before it.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      count <= '0;
    else if (clear)
      count <= '0;
    else
      count <= sum[32] ? '1 : sum[31:0];

endmodule
