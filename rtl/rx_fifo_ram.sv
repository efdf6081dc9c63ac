// Dual-clock block RAM of the receiver FIFO.
module rx_fifo_ram #(
  parameter int ADDRESS_BITS = 10,
  parameter int WIDTH        = 36
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  // Read data holds while read_enable is low, so the output latch is the head of the FIFO
  always_ff @(posedge read_clk) begin
    if (read_enable) read_data <= memory[read_address];
  end

endmodule
