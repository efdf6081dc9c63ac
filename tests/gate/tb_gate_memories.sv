`timescale 1ps/1ps
module tb_gate_memories;

  int unsigned seed = 1;
  int unsigned cycles = 20000;

  logic        write_clk = 0;
  logic        read_clk = 0;
  logic        fifo_write = 0, fifo_read = 0;
  logic [9:0]  fifo_write_address = 0, fifo_read_address = 0;
  logic [35:0] fifo_write_data = 0;
  logic [3:0]  wide_write = 0;
  logic [8:0]  wide_write_address = 0, wide_read_address = 0;
  logic [35:0] wide_write_data = 0;
  logic        wide_read = 0;
  logic        bit_set = 0, bit_access = 0, bit_clear = 0;
  logic [13:0] bit_set_address = 0, bit_address = 0;

  logic [35:0] rtl_fifo, gate_fifo, rtl_wide, gate_wide;
  logic        rtl_bit, gate_bit;

  gate_memories rtl (
    .write_clk, .read_clk, .fifo_write, .fifo_write_address, .fifo_write_data, .fifo_read,
    .fifo_read_address, .fifo_read_data(rtl_fifo), .wide_write, .wide_write_address, .wide_write_data,
    .wide_read, .wide_read_address, .wide_read_data(rtl_wide), .bit_set, .bit_set_address, .bit_access,
    .bit_clear, .bit_address, .bit_read_data(rtl_bit)
  );

  gate_memories_netlist netlist (
    .write_clk, .read_clk, .fifo_write, .fifo_write_address, .fifo_write_data, .fifo_read,
    .fifo_read_address, .fifo_read_data(gate_fifo), .wide_write, .wide_write_address, .wide_write_data,
    .wide_read, .wide_read_address, .wide_read_data(gate_wide), .bit_set, .bit_set_address, .bit_access,
    .bit_clear, .bit_address, .bit_read_data(gate_bit)
  );

  always #5000 write_clk = !write_clk;
  always #6173 read_clk = !read_clk;

  // STIMULUS
  // Addresses stay in small ranges, so reads find written words. Each random number is drawn
  // once into a local, since Verilator may split a block and draw a shared call twice.
  always @(negedge write_clk) begin
    automatic int unsigned r [12];
    foreach (r[i]) r[i] = $urandom;
    fifo_write         <= r[0] % 2 == 0;
    fifo_write_address <= 10'(r[1] % 32 + (r[1] % 3 == 0 ? 512 : 0));
    fifo_write_data    <= {4'(r[2]), 32'(r[3])};
    wide_write         <= 4'(r[4]);
    wide_write_address <= 9'(r[5] % 16);
    wide_write_data    <= {4'(r[6]), 32'(r[7])};
    bit_set            <= r[8] % 3 == 0;
    bit_set_address    <= 14'(r[9] % 64);
    bit_access         <= r[10] % 2 == 0;
    // clears stay above the set range, so no two writes meet
    bit_clear          <= r[11] % 4 == 0;
    bit_address        <= r[11] % 4 == 0 ? 14'(64 + (r[11] >> 2) % 64) : 14'((r[11] >> 2) % 128);
  end

  always @(negedge read_clk) begin
    automatic int unsigned r [4];
    foreach (r[i]) r[i] = $urandom;
    fifo_read         <= r[0] % 4 != 0;
    fifo_read_address <= 10'(r[1] % 32 + (r[1] % 3 == 0 ? 512 : 0));
    wide_read         <= r[2] % 4 != 0;
    wide_read_address <= 9'(r[3] % 16);
  end

  // COMPARE
  int errors = 0;
  int fifo_nonzero = 0, wide_nonzero = 0, bit_ones = 0;

  function automatic void mismatch(input string what, input logic [35:0] expected, input logic [35:0] seen);
    errors++;
    if (errors <= 10) $display("ERROR %s at %0t ps: rtl %h, netlist %h", what, $time, expected, seen);
  endfunction

  always @(negedge write_clk) begin
    if (rtl_bit !== gate_bit) mismatch("bit", 36'(rtl_bit), 36'(gate_bit));
    if (rtl_bit) bit_ones++;
  end

  always @(negedge read_clk) begin
    if (rtl_fifo !== gate_fifo) mismatch("fifo", rtl_fifo, gate_fifo);
    if (rtl_wide !== gate_wide) mismatch("wide", rtl_wide, gate_wide);
    if (rtl_fifo != 0) fifo_nonzero++;
    if (rtl_wide != 0) wide_nonzero++;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    repeat (cycles) @(posedge write_clk);
    $display("%0d mismatches, nonzero reads: fifo %0d, wide %0d, bit %0d", errors, fifo_nonzero, wide_nonzero, bit_ones);
    // a run whose reads never return data would compare nothing
    if (fifo_nonzero == 0 || wide_nonzero == 0 || bit_ones == 0) $display("ERROR no data read back");
    else if (errors == 0) $display("PASS");
    $finish;
  end

endmodule
