// Level synchronizer and reset synchronizer shared by every clock crossing.

// The cells share one file, so the name cannot match each module.
/* verilator lint_off DECLFILENAME */

// TWO-FLOP LEVEL SYNCHRONIZER
module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= '0;
      stable <= '0;
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule

// RESET SYNCHRONIZER
// Assertion is asynchronous and release takes STAGES edges of clk.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) chain <= '0;
    else              chain <= {chain[STAGES-2:0], 1'b1};
  end

  assign rst_n = chain[STAGES-1];

endmodule

// ACTIVE-HIGH RESET SYNCHRONIZER
// For a reset that leaves on a primary network, where an inverter between the synchronizer and
// the flip-flops' reset inputs would take it back onto general routing.
module reset_sync_high #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst) chain <= '1;
    else           chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule

/* verilator lint_on DECLFILENAME */
