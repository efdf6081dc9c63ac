// Request kinds carried by the host command link.
package host_kinds_pkg;

  localparam logic [2:0] KIND_LOCK        = 3'd0;   // resynchronization run locked on
  localparam logic [2:0] KIND_BAD         = 3'd1;
  localparam logic [2:0] KIND_WRITE       = 3'd2;
  localparam logic [2:0] KIND_WRITE_LOCAL = 3'd3;   // RESET register, acted on in the host domain
  localparam logic [2:0] KIND_READ        = 3'd4;
  localparam logic [2:0] KIND_COVERAGE    = 3'd5;
  localparam logic [2:0] KIND_LASTVALUE   = 3'd6;
  localparam logic [2:0] KIND_RING        = 3'd7;

endpackage
