// Tristate buffer that synthesis leaves in the netlist for the bidirectional pins
module \$_TBUF_ (
  input  logic A,
  input  logic E,
  output wire  Y
);
  assign Y = E ? A : 1'bz;
endmodule
