// Counter in the core domain of events that happen in the SDRAM domain.
module sdram_event_counter (
  input  logic        source_clk,
  input  logic        event_pulse,
  input  logic        target_clk,
  input  logic        target_rst_n,
  input  logic        clear,
  output logic [31:0] count
);

  // SOURCE GRAY COUNT
  // Never reset, so an SDRAM reset cannot make the count jump through the synchronizer.
  /* verilator lint_off PROCASSINIT */
  logic [5:0] source_count = '0;
  logic [5:0] source_gray  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge source_clk) begin
    if (event_pulse) begin
      source_count <= source_count + 6'd1;
      source_gray  <= (source_count + 6'd1) ^ ((source_count + 6'd1) >> 1);
    end
  end

  // TARGET
  logic [5:0] gray_seen, count_seen, baseline;
  logic [2:0] settle;                    // synchronizer fill after reset

  sync_bit #(.WIDTH(6)) gray_sync (
    .clk (target_clk), .rst_n (target_rst_n), .d (source_gray), .q (gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) count_seen[i] = ^(gray_seen >> i);
  end

  wire [5:0]  delta = (&settle) ? count_seen - baseline : 6'd0;
  wire [32:0] sum   = {1'b0, count} + {27'd0, delta};

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      settle   <= '0;
      baseline <= '0;
      count    <= '0;
    end else begin
      if (!(&settle)) settle <= settle + 3'd1;
      baseline <= count_seen;

      if (clear)        count <= {26'd0, delta};
      else if (sum[32]) count <= '1;
      else              count <= sum[31:0];
    end
  end

endmodule
