// SPI mode 0 byte engine of the configuration flash writer.
module flash_spi #(
  parameter int HALF_PERIOD = 1,        // core cycles per half period of the flash clock
  parameter int GUARD       = 4         // core cycles of CS# high between transactions
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       byte_valid,
  input  logic [7:0] byte_out,
  input  logic       byte_last,         // raise CS# after this byte
  input  logic       byte_capture,      // report the byte received while this one is sent
  output logic       byte_ready,
  output logic [7:0] byte_in,
  output logic       byte_in_valid,
  output logic       idle,              // CS# high and the guard time over

  output logic       spi_cs_n,
  output logic       spi_clk,
  output logic       spi_mosi,
  input  logic       spi_miso
);

  localparam int HALF_BITS  = $clog2(HALF_PERIOD + 1);
  localparam int GUARD_BITS = $clog2(GUARD + 1);

  logic                  active;        // a byte is on the wire
  logic [HALF_BITS-1:0]  half;
  logic [GUARD_BITS-1:0] guard;
  logic [2:0]            bits;          // bits sampled so far in this byte
  logic [6:0]            shift_out;
  logic [6:0]            shift_in;
  logic                  last, capture;
  logic                  toggle, falling, byte_end, launch;

  assign toggle   = active && half == HALF_BITS'(HALF_PERIOD - 1);
  assign falling  = toggle && spi_clk;
  assign byte_end = falling && bits == 3'd7;

  // The next byte starts on the edge that ends this one, so the clock runs on without a gap.
  assign byte_ready = (!active && (!spi_cs_n || guard == '0)) || (byte_end && !last);
  assign launch     = byte_valid && byte_ready;
  assign idle       = !active && spi_cs_n && guard == '0;

  // MISO is sampled on the edge that lowers the clock, one clock period after the flash
  // launched the bit on the falling edge before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      half          <= '0;
      guard         <= GUARD_BITS'(GUARD);
      bits          <= '0;
      byte_in_valid <= 1'b0;
      spi_cs_n      <= 1'b1;
      spi_clk       <= 1'b0;
      spi_mosi      <= 1'b0;
    end else begin
      byte_in_valid <= 1'b0;
      if (guard != '0 && spi_cs_n && !active) guard <= guard - GUARD_BITS'(1);
      if (active) half <= toggle ? '0 : half + HALF_BITS'(1);

      // EDGES
      if (toggle && !spi_clk) spi_clk <= 1'b1;

      if (falling) begin
        spi_clk <= 1'b0;
        bits    <= bits + 3'd1;
        if (!byte_end)
          spi_mosi <= shift_out[6];
      end

      // BYTE END
      if (byte_end) begin
        byte_in_valid <= capture;
        active        <= 1'b0;
        if (last) begin
          spi_cs_n <= 1'b1;
          guard    <= GUARD_BITS'(GUARD);
        end
      end

      // LAUNCH
      if (launch) begin
        active    <= 1'b1;
        half      <= '0;
        bits      <= '0;
        spi_cs_n  <= 1'b0;
        spi_mosi  <= byte_out[7];
      end
    end
  end

  // Shift registers and byte options
  always_ff @(posedge clk) begin
    if (falling) begin
      shift_in <= {shift_in[5:0], spi_miso};
      if (!byte_end)
        shift_out <= {shift_out[5:0], 1'b0};
    end

    if (byte_end)
      byte_in <= {shift_in, spi_miso};

    if (launch) begin
      shift_out <= byte_out[6:0];
      last      <= byte_last;
      capture   <= byte_capture;
    end
  end

endmodule
