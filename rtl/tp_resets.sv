// Reset controller: one reset per clock domain from the pin, PLL lock and host requests.
module tp_resets (
  input  logic       osc_clk,
  input  logic       probe_reset_n,
  input  logic [4:0] soft_reset,        // host domain: trace A, trace B, core, sdram, host
  input  logic       core_pll_locked,
  input  logic       sdram_pll_locked,
  input  logic       host_pll_locked,

  input  logic       trace_a_clk,
  input  logic       trace_b_clk,
  input  logic       core_clk,
  input  logic       sdram_clk,
  input  logic       host_clk,

  output logic       trace_a_rst_n,
  output logic       trace_b_rst_n,
  output logic       core_rst_n,
  output logic       sdram_rst_n,
  output logic       host_rst_n,
  output logic       bridge_reset_n     // oscillator domain, pin and power-on reset only
);

  localparam int DOMAINS = 5;
  localparam int STRETCH = 16;          // oscillator cycles, 640 ns

  // POWER-ON
  // Flip-flops start at zero after configuration, so the counter holds every domain in reset
  // for its first cycles without any reset input of its own.
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic [3:0] power_on_count = '0;
  logic       power_on_done  = 1'b0;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge osc_clk) begin
    if (!power_on_done) begin
      power_on_count <= power_on_count + 4'd1;
      power_on_done  <= &power_on_count;
    end
  end

  // REQUEST SYNCHRONIZERS
  logic                pin_reset_n;
  logic [DOMAINS-1:0]  soft_reset_sync;
  logic [2:0]          locked_sync;

  reset_sync pin_sync (
    .clk         (osc_clk),
    .async_rst_n (probe_reset_n & power_on_done),
    .rst_n       (pin_reset_n)
  );

  sync_bit #(.WIDTH(DOMAINS + 3)) request_sync (
    .clk   (osc_clk),
    .rst_n (pin_reset_n),
    .d     ({host_pll_locked, sdram_pll_locked, core_pll_locked, soft_reset}),
    .q     ({locked_sync, soft_reset_sync})
  );

  assign bridge_reset_n = pin_reset_n;

  // STRETCH
  // A domain is held in reset while its bit of domain_hold is low, except the core's, which is
  // held active high because its synchronizer takes it without an inverter.
  localparam int CORE = 2;

  logic [DOMAINS-1:0] request;
  logic [DOMAINS-1:0] domain_hold;

  always_comb begin
    request    = soft_reset_sync;
    request[2] = request[2] | !locked_sync[0];
    request[3] = request[3] | !locked_sync[1];
    request[4] = request[4] | !locked_sync[2];
  end

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_stretch
    localparam logic HELD = domain == CORE;

    logic [4:0] count;

    always_ff @(posedge osc_clk or negedge pin_reset_n) begin
      if (!pin_reset_n) begin
        count               <= 5'(STRETCH);
        domain_hold[domain] <= HELD;
      end else if (request[domain]) begin
        count               <= 5'(STRETCH);
        domain_hold[domain] <= HELD;
      end else if (count != 0) begin
        count               <= count - 5'd1;
        domain_hold[domain] <= HELD;
      end else begin
        domain_hold[domain] <= !HELD;
      end
    end
  end

  // DOMAIN SYNCHRONIZERS
  logic core_reset_local, core_reset;

  reset_sync      trace_a_sync (.clk(trace_a_clk), .async_rst_n(domain_hold[0]), .rst_n(trace_a_rst_n));
  reset_sync      trace_b_sync (.clk(trace_b_clk), .async_rst_n(domain_hold[1]), .rst_n(trace_b_rst_n));
  reset_sync_high core_sync    (.clk(core_clk),    .async_rst(domain_hold[CORE]), .rst(core_reset_local));
  reset_sync      sdram_sync   (.clk(sdram_clk),   .async_rst_n(domain_hold[3]), .rst_n(sdram_rst_n));
  reset_sync      host_sync    (.clk(host_clk),    .async_rst_n(domain_hold[4]), .rst_n(host_rst_n));

  // CORE RESET NETWORK
  // The core reset reaches about 9,000 flip-flops and loaded general routing across the whole
  // die, so it leaves on a primary network, active high as the flip-flops' reset input takes it.
  // nextpnr counts the network's delay as zero on this path, so its release is budgeted with
  // t_glob added.
  DCCA core_reset_buffer (
    .CLKI (core_reset_local),
    .CE   (1'b1),
    .CLKO (core_reset)
  );

  assign core_rst_n = !core_reset;

endmodule
