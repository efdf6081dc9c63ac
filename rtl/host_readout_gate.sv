// Source side of a readout FIFO: counts the words owed and discards them after the host side reset.
module host_readout_gate #(
  parameter int COUNT_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,           // source domain
  input  logic                   link_rst_n,      // both sides of the FIFO, on clk

  input  logic                   start,
  input  logic [COUNT_WIDTH-1:0] words,
  output logic                   idle,
  input  logic                   source_idle,     // no uncounted source is running

  input  logic                   source_valid,
  output logic                   source_ready,

  output logic                   fifo_valid,
  input  logic                   fifo_ready
);

  logic [COUNT_WIDTH-1:0] remaining;              // words owed, less a take not yet counted
  logic                   counted;                // take of the last cycle, counted at this edge
  logic                   owed;
  logic                   discard;
  logic                   taken;

  assign idle         = !owed;
  assign taken        = source_valid && source_ready;
  // Words are taken and dropped while only the link is in reset, so a burst that the source has
  // started is never refused.
  /* verilator lint_off SYNCASYNCNET */
  assign fifo_valid   = source_valid && !discard;
  assign source_ready = rst_n && (discard || fifo_ready);
  /* verilator lint_on SYNCASYNCNET */

  // OWED WORDS
  // A take is counted one cycle late. The take is decided at the far ends of the source's and
  // the FIFO's handshakes, so it drives one flop here and never the count's carry chain.
  assign owed = remaining != COUNT_WIDTH'(counted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      counted   <= 1'b0;
    end else if (start) begin
      remaining <= words;
      counted   <= 1'b0;
    end else begin
      if (counted) remaining <= remaining - COUNT_WIDTH'(1);
      counted <= taken && owed;
    end
  end

  // DISCARD AFTER A LINK RESET
  // The source keeps delivering a readout that the host side no longer wants, so the rest of
  // it is taken and dropped here rather than left for the next readout to find.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)
      discard <= 1'b1;
    else if (!owed && source_idle)
      discard <= 1'b0;
  end

endmodule
