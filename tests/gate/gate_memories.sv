// The block RAM shapes of the probe, for the gate-level check of the DP16KD model.
module gate_memories (
  input  logic        write_clk,
  input  logic        read_clk,

  // receiver FIFO, 1,024 x 36 on two 18-bit ports
  input  logic        fifo_write,
  input  logic [9:0]  fifo_write_address,
  input  logic [35:0] fifo_write_data,
  input  logic        fifo_read,
  input  logic [9:0]  fifo_read_address,
  output logic [35:0] fifo_read_data,

  // 512 x 36 with byte enables, as in the last-value banks
  input  logic [3:0]  wide_write,
  input  logic [8:0]  wide_write_address,
  input  logic [35:0] wide_write_data,
  input  logic        wide_read,
  input  logic [8:0]  wide_read_address,
  output logic [35:0] wide_read_data,

  // 16,384 x 1 on one clock, as in a coverage copy
  input  logic        bit_set,
  input  logic [13:0] bit_set_address,
  input  logic        bit_access,
  input  logic        bit_clear,
  input  logic [13:0] bit_address,
  output logic        bit_read_data
);

  rx_fifo_ram #(.ADDRESS_BITS(10), .WIDTH(36)) fifo (
    .write_clk     (write_clk),
    .write_enable  (fifo_write),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (read_clk),
    .read_enable   (fifo_read),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  // WIDE
  logic [35:0] wide [512];

  always_ff @(posedge write_clk) begin
    for (int i = 0; i < 4; i++)
      if (wide_write[i]) wide[wide_write_address][9*i +: 9] <= wide_write_data[9*i +: 9];
  end

  always_ff @(posedge read_clk) begin
    if (wide_read) wide_read_data <= wide[wide_read_address];
  end

  // BIT
  // The bench never lets the two ports write one address at one edge.
  (* no_rw_check *) logic bits [16384];

  always_ff @(posedge write_clk) begin
    if (bit_set) bits[bit_set_address] <= 1'b1;
  end

  always_ff @(posedge write_clk) begin
    if (bit_access) begin
      if (bit_clear) bits[bit_address] <= 1'b0;
      else           bit_read_data <= bits[bit_address];
    end
  end

endmodule
