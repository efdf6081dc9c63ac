// One coverage bank: active and frozen 16,384 x 1 copies.
module map_coverage_bank #(
  parameter int BANK = 0
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  map_pkg::coverage_word_t word,
  output logic                    read_valid,
  output logic                    read_bit
);

  import map_pkg::*;

  // LEAF REGISTER
  // Kept in every bank, so that synthesis does not merge the sixteen copies of the port B
  // controls into one.
  logic        hit_first, hit_second;
  logic        op_valid, swap, port_b, port_b_clear, port_b_both;
  logic [13:0] op_address, port_b_address;

  assign hit_first  = word.first && word.bank == 4'(BANK);
  assign hit_second = word.second && word.bank == 4'(BANK - 1);

  (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_valid     <= 1'b0;
      swap         <= 1'b0;
      port_b       <= 1'b0;
    end else begin
      op_valid     <= hit_first || hit_second;
      swap         <= word.swap;
      port_b       <= word.port_b;
    end
  end

  // Operation fields
  (* keep *) always_ff @(posedge core_clk) begin
    op_address     <= {hit_first ? word.line_first : word.line_second, word.write};
    port_b_clear   <= word.port_b_clear;
    port_b_both    <= word.port_b_both;
    port_b_address <= word.port_b_address;
  end

  // COPY SELECT
  // A swap in the leaf register applies to the operation beside it.
  logic active, active_now;

  assign active_now = active ^ swap;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) active <= 1'b0;
    else             active <= active_now;
  end

  // COPIES
  // The two ports of one copy never meet on an address: port A writes only
  // the active copy and port B serves only the frozen one, so collisions are
  // declared free to keep the inference on block RAM.
  logic [1:0] copy_bit;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    (* no_rw_check *) logic memory [16384];
    logic write_a, access_b;

    assign write_a  = op_valid && active_now == 1'(c);
    assign access_b = port_b && (port_b_both || active_now != 1'(c));

    always_ff @(posedge core_clk)
      if (write_a) memory[op_address] <= 1'b1;

    always_ff @(posedge core_clk)
      if (access_b) begin
        if (port_b_clear) memory[port_b_address] <= 1'b0;
        else              copy_bit[c] <= memory[port_b_address];
      end
  end

  // READ RETURN
  logic read_pending, frozen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= port_b && !port_b_clear;
      read_valid   <= read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    frozen   <= !active_now;
    read_bit <= copy_bit[frozen];
  end

endmodule
