// Four coverage and four last-value banks behind one node of the distribution tree.
module map_bank_group #(
  parameter int GROUP = 0
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  map_pkg::coverage_word_t     coverage,
  input  map_pkg::lastvalue_word_t    lastvalue,
  input  map_pkg::lastvalue_payload_t payload,
  output logic                        coverage_valid,
  output logic [3:0]                  coverage_bits,
  output logic                        entry_valid,
  output map_pkg::lastvalue_view_t    entry,
  output logic                        sweeping,
  output logic                        watch_event
);

  import map_pkg::*;

  // NODE REGISTER
  // The node registers are kept, because synthesis otherwise merges the four groups'
  // identical copies into one register that drives every bank across the die.
  // The operation flags take the reset, and the fields they qualify do not.
  coverage_word_t     node_coverage;
  lastvalue_word_t    node_lastvalue;
  lastvalue_payload_t node_payload;
  logic [3:0]         node_coverage_flags;     // first, second, swap, port_b
  logic [4:0]         node_lastvalue_flags;    // first, second, slot, flip, fetch
  /* verilator lint_off UNUSEDSIGNAL */
  coverage_word_t     node_coverage_fields;    // flag bits unused
  lastvalue_word_t    node_lastvalue_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *) always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      node_coverage_flags  <= '0;
      node_lastvalue_flags <= '0;
    end else begin
      node_coverage_flags  <= {coverage.first, coverage.second, coverage.swap, coverage.port_b};
      node_lastvalue_flags <= {lastvalue.first, lastvalue.second, lastvalue.slot, lastvalue.flip, lastvalue.fetch};
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    node_coverage_fields  <= coverage;
    node_lastvalue_fields <= lastvalue;
  end

  always_comb begin
    node_coverage  = node_coverage_fields;
    node_lastvalue = node_lastvalue_fields;
    {node_coverage.first, node_coverage.second, node_coverage.swap, node_coverage.port_b} = node_coverage_flags;
    {node_lastvalue.first, node_lastvalue.second, node_lastvalue.slot, node_lastvalue.flip,
     node_lastvalue.fetch} = node_lastvalue_flags;
  end

  (* keep *) always_ff @(posedge core_clk)
    node_payload <= payload;

  // BANKS
  logic [3:0]      read_valid, read_bit, bank_sweeping, bank_event;
  lastvalue_view_t held [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    map_coverage_bank #(.BANK(4 * GROUP + b)) coverage_bank (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .word       (node_coverage),
      .read_valid (read_valid[b]),
      .read_bit   (read_bit[b])
    );

    map_lastvalue_bank #(.BANK(4 * GROUP + b)) lastvalue_bank (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .word       (node_lastvalue),
      .payload    (node_payload),
      .held        (held[b]),
      .sweeping    (bank_sweeping[b]),
      .watch_event (bank_event[b])
    );
  end

  // RETURN REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coverage_valid <= 1'b0;
      entry_valid    <= 1'b0;
      sweeping       <= 1'b1;
      watch_event    <= 1'b0;
    end else begin
      coverage_valid <= &read_valid;
      entry_valid    <= node_lastvalue.fetch && node_lastvalue.fetch_bank[3:2] == 2'(GROUP);
      sweeping       <= |bank_sweeping;
      watch_event    <= |bank_event;
    end
  end

`ifndef SYNTHESIS
  // Every bank has the same latency, so events of one cycle belong to one record.
  logic [7:0] bank_stamp [4];
  logic [7:0] event_stamp;

  assign bank_stamp[0] = g_bank[0].lastvalue_bank.event_stamp;
  assign bank_stamp[1] = g_bank[1].lastvalue_bank.event_stamp;
  assign bank_stamp[2] = g_bank[2].lastvalue_bank.event_stamp;
  assign bank_stamp[3] = g_bank[3].lastvalue_bank.event_stamp;

  always_ff @(posedge core_clk) begin
    event_stamp <= bank_stamp[0] | bank_stamp[1] | bank_stamp[2] | bank_stamp[3];
    for (int b = 0; b < 4; b++)
      if (bank_event[b] && bank_stamp[b] != (bank_stamp[0] | bank_stamp[1] | bank_stamp[2] | bank_stamp[3]))
        $error("watch events of two records in one cycle");
  end
`endif

  // A group that is not fetched returns zeros, so the root ORs the four groups.
  always_ff @(posedge core_clk) begin
    coverage_bits <= read_bit;
    entry         <= node_lastvalue.fetch && node_lastvalue.fetch_bank[3:2] == 2'(GROUP)
                   ? held[node_lastvalue.fetch_bank[1:0]] : '0;
  end

endmodule
