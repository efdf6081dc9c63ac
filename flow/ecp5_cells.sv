// Port-only stand-ins of the device primitives, read as black boxes by lint and synthesis.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter int CLKI_DIV = 1, parameter int CLKFB_DIV = 1, parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8, parameter int CLKOS2_DIV = 8, parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED", parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED", parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0, parameter int CLKOS_CPHASE = 0, parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0, parameter int CLKOP_FPHASE = 0, parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0, parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP", parameter OUTDIVIDER_MUXA = "DIVA", parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC", parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLLRST_ENA = "DISABLED", parameter INTFB_WAKE = "DISABLED",
  parameter STDBY_ENABLE = "DISABLED", parameter DPHASE_SOURCE = "DISABLED"
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
  input  logic PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

module ODDRX1F (input logic SCLK, RST, D0, D1, output logic Q);
endmodule

module USRMCLK (input logic USRMCLKI, USRMCLKTS);
endmodule

module DCCA (input logic CLKI, CE, output logic CLKO);
endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
