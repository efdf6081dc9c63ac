`timescale 1ps/1ps

// PLL
// Outputs follow the frequency measured on CLKI over one period, with the
// feedback output aligned to CLKI. An output whose CLKOx_ENABLE is DISABLED
// stays low unless it is the feedback path. Dynamic phase stepping and the
// ENCLKOx pins are not modelled.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Assumed device limits in MHz
  localparam real F_IN_MIN = 8.0;
  localparam real F_IN_MAX = 400.0;
  localparam real F_PFD_MIN = 3.125;
  localparam real F_VCO_MIN = 400.0;
  localparam real F_VCO_MAX = 800.0;
  localparam real F_OUT_MIN = 3.125;
  localparam real F_OUT_MAX = 400.0;

  localparam int FEEDBACK = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
                            (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                            (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam bit [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                  CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  logic [3:0] out = '0;
  bit         running = 0;
  int         generation = 0;
  real        reference = 0.0;
  real        input_period = 0.0;
  real        last_input_edge = 0.0;
  real        vco_period;
  real        out_period [4];
  real        out_phase [4];

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = out;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = out[FEEDBACK];

  initial LOCK = 0;

  function automatic int divider(int i);
    case (i)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // Phase in VCO cycles
  function automatic real phase(int i);
    case (i)
      0: return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1: return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2: return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic void report(string text);
`ifdef __ICARUS__
    $display("TB_ERROR pll config: %s", text);
`else
    tb_pkg::report_error("pll config", text);
`endif
  endfunction

  // A lock loss from the testbench stops the outputs and relocks like RST
`ifndef __ICARUS__
  int  domain = -1;
  initial begin
    domain = tb_pkg::pll_domain($sformatf("%m"));
    if (domain >= 0) tb_pkg::lock_loss_found[domain] = 1;
  end
  wire lock_lost = domain >= 0 && tb_pkg::lock_lost[domain];
`else
  wire lock_lost = 1'b0;
`endif

  wire held = RST === 1'b1 || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1) || lock_lost;

  function automatic void check_range(string name, real value, real low, real high);
    if (value < low - 1.0e-6 || value > high + 1.0e-6)
      report($sformatf("%m %s %0.3f MHz outside %0.3f to %0.3f MHz", name, value, low, high));
  endfunction

  always @(posedge CLKI) last_input_edge = $realtime;

  // START, MEASURE AND LOCK
  initial begin : control
    real first_edge;
    int  lock_ns;
    if (!$value$plusargs("pll_lock_ns=%d", lock_ns)) lock_ns = 5000;
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP" && FEEDBACK == 0)
      report({"feedback path ", FEEDBK_PATH, " is not modelled"});
    forever begin
      wait (!held);
      @(posedge CLKI);
      first_edge = $realtime;
      @(posedge CLKI);
      if (held) continue;
      input_period = $realtime - first_edge;
      vco_period = input_period * CLKI_DIV / CLKFB_DIV / divider(FEEDBACK);
      for (int i = 0; i < 4; i++) begin
        out_period[i] = vco_period * divider(i);
        out_phase[i] = (phase(i) - phase(FEEDBACK)) * vco_period;
        while (out_phase[i] < 0.0) out_phase[i] += out_period[i];
        while (out_phase[i] >= out_period[i]) out_phase[i] -= out_period[i];
      end
      check_range("input", 1.0e6 / input_period, F_IN_MIN, F_IN_MAX);
      check_range("phase detector", 1.0e6 / (input_period * CLKI_DIV), F_PFD_MIN, F_IN_MAX);
      check_range("VCO", 1.0e6 / vco_period, F_VCO_MIN, F_VCO_MAX);
      if (CLKOP_ENABLE == "ENABLED") check_range("CLKOP", 1.0e6 / out_period[0], F_OUT_MIN, F_OUT_MAX);
      if (CLKOS_ENABLE == "ENABLED") check_range("CLKOS", 1.0e6 / out_period[1], F_OUT_MIN, F_OUT_MAX);
      if (CLKOS2_ENABLE == "ENABLED") check_range("CLKOS2", 1.0e6 / out_period[2], F_OUT_MIN, F_OUT_MAX);
      if (CLKOS3_ENABLE == "ENABLED") check_range("CLKOS3", 1.0e6 / out_period[3], F_OUT_MIN, F_OUT_MAX);

      reference = $realtime;
      generation++;
      running = 1;
      fork
        lock_after(generation, lock_ns);
      join_none
      wait (!running);
      LOCK = 0;
    end
  end

  task automatic lock_after(int started, int delay_ns);
    #(delay_ns * 1000.0);
    if (running && generation == started) LOCK = 1;
  endtask

  // RESET AND STANDBY
  always @(posedge held) begin
    running = 0;
    LOCK = 0;
  end

  // OUTPUTS
  // Edges are placed at absolute times from the reference edge, so rounding
  // to the time step never accumulates into drift. A disabled output gets no
  // process, because every edge costs the simulation a full evaluation.
  for (genvar i = 0; i < 4; i++) begin : gen_output
    if (ENABLED[i] || i == FEEDBACK) initial forever begin : generate_clock
      int  started;
      real rise;
      longint cycle;
      wait (running);
      started = generation;
      cycle = 0;
      while (running && generation == started) begin
        rise = reference + out_phase[i] + cycle * out_period[i];
        if (rise > $realtime) #(rise - $realtime);
        if (!(running && generation == started)) break;
        if ($realtime - last_input_edge > 4.0 * input_period) begin
          // CLKI stopped, so lock is lost and the PLL starts over
          running = 0;
          break;
        end
        out[i] = 1;
        #(rise + out_period[i] / 2.0 - $realtime);
        out[i] = 0;
        cycle++;
      end
      out[i] = 0;
      wait (!running || generation != started);
    end
  end

endmodule

// USER MASTER CLOCK
// The flash clock pin has no port on the top level, so the clock is handed
// to the flash model through the package.
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);
`ifndef __ICARUS__
  always_comb tb_pkg::flash_clock = USRMCLKTS ? 1'b0 : USRMCLKI;
`endif
endmodule

// CLOCK BUFFER
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// OUTPUT DDR REGISTER
// D0 and D1 are registered on the rising edge of SCLK and leave in the high
// and low half of the following cycle.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first = 0, second = 0;

  always @(posedge SCLK or posedge RST)
    if (RST) {first, second} <= 2'b00;
    else {first, second} <= {D0, D1};

  assign Q = SCLK ? first : second;
endmodule
