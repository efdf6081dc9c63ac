// Registered match of one merged record against a filter or trigger condition.
module capture_match
  import tp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_record_t    record,           // position fields unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  match_config_t   condition,
  input  logic            extra_range_enable,   // second address range, filter only
  input  logic [47:0]     extra_range_low,
  input  logic [47:0]     extra_range_high,
  output logic            match
);

  // FIELD TESTS
  wire [7:0] harts     = condition.hart_mask;
  wire [2:0] hart      = record.hart;
  wire       hart_hit  = harts[hart];
  wire       kind_hit  = record.store ? condition.stores : condition.loads;
  wire       in_range  = record.address >= condition.range_low && record.address <= condition.range_high;
  wire       in_extra  = record.address >= extra_range_low && record.address <= extra_range_high;
  wire       value_hit = ((record.value ^ condition.value) & condition.value_mask) == 64'd0;

  // ANY ENABLED RANGE, OR NONE ENABLED
  wire range_hit = (!condition.range_enable && !extra_range_enable)
                 || (condition.range_enable && in_range)
                 || (extra_range_enable && in_extra);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) match <= 1'b0;
    else        match <= hart_hit && kind_hit && range_hit && (value_hit || !condition.value_enable);
  end

endmodule
