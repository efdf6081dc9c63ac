// Toggle handshake that carries a word from one clock domain to another.
module sdram_handshake #(
  parameter int WIDTH      = 8,
  parameter bit CONTINUOUS = 1'b0      // resend the live word after every acknowledge
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             source_load,  // latches source_data for sending, latest wins

  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] target_data,
  output logic             target_valid  // one cycle with each new target_data
);

  logic             request, acknowledge;

  // SOURCE
  logic             acknowledge_seen;
  logic             pending;
  logic [WIDTH-1:0] pending_data, hold;
  logic [2:0]       source_settle;       // synchronizer fill after reset

  sync_bit acknowledge_sync (
    .clk (source_clk), .rst_n (source_rst_n), .d (acknowledge), .q (acknowledge_seen)
  );

  wire source_ready = &source_settle && (acknowledge_seen == request);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request       <= 1'b0;
      pending       <= 1'b0;
      pending_data  <= '0;
      hold          <= '0;
      source_settle <= '0;
    end else begin
      if (!(&source_settle)) source_settle <= source_settle + 3'd1;

      if (source_load) begin
        pending_data <= source_data;
        pending      <= 1'b1;
      end

      // The hold register changes only while the target is not sampling it
      if (source_ready && (pending || CONTINUOUS)) begin
        hold    <= CONTINUOUS ? source_data : pending_data;
        request <= !request;
        if (!source_load) pending <= 1'b0;
      end
    end
  end

  // TARGET
  logic       request_seen;
  logic [2:0] target_settle;

  sync_bit request_sync (
    .clk (target_clk), .rst_n (target_rst_n), .d (request), .q (request_seen)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge   <= 1'b0;
      target_data   <= '0;
      target_valid  <= 1'b0;
      target_settle <= '0;
    end else begin
      if (!(&target_settle)) target_settle <= target_settle + 3'd1;

      target_valid <= 1'b0;
      if (&target_settle && request_seen != acknowledge) begin
        target_data  <= hold;
        target_valid <= 1'b1;
        acknowledge  <= request_seen;
      end
    end
  end

endmodule
