// Saturating event counter with a synchronous clear.
module capture_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                      value <= '0;
    else if (clear)                  value <= WIDTH'(increment);
    else if (increment && !(&value)) value <= value + 1'b1;
  end

endmodule
