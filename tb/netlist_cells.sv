// Tristate buffer that synthesis leaves in the netlist for the bidirectional pins
module \$_TBUF_ (
  input  logic A,
  input  logic E,
  output wire  Y
);
  assign Y = E ? A : 1'bz;
endmodule

// BLOCK RAM
// The yosys cell library declares DP16KD as an empty black box, whose outputs a two-state
// simulator reads as zero, so the netlist build drops that declaration and uses this model.
// It covers the settings that the ECP5 memory mapping emits: data widths 1 to 36, no output
// register, asynchronous output reset and the write modes NORMAL and READBEFOREWRITE. Other
// settings stop the run.
//
// The array is 1,024 words of 18 bits, each two bytes of 9 bits as on the 18-bit port. The 1 to
// 4 bit modes see only the 16,384 data bits, so they skip bit 8 of each byte. The 36-bit mode is
// the pseudo dual port: A writes DIA to the even word and DIB to the odd one with byte enables on
// ADA3 to ADA0, and B reads the pair to DOA and DOB. A read of a word that the other port writes
// at the same edge returns the old word.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter WID = 0,
  parameter INIT_DATA = "STATIC",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  // Chip select code from the "0bXYZ" string, one character a byte
  localparam logic [2:0] SELECT_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam logic [2:0] SELECT_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  // SETTINGS CHECK
  function automatic bit width_supported(input int width);
    return width inside {1, 2, 4, 9, 18, 36};
  endfunction

  initial begin
    if (!width_supported(DATA_WIDTH_A) || !width_supported(DATA_WIDTH_B) ||
        (WIDE && DATA_WIDTH_A != DATA_WIDTH_B))
      $fatal(1, "DP16KD %m: data widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output register not modelled");
    if (RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: synchronous output reset not modelled");
    if (!(WRITEMODE_A inside {"NORMAL", "READBEFOREWRITE"}) || !(WRITEMODE_B inside {"NORMAL", "READBEFOREWRITE"}))
      $fatal(1, "DP16KD %m: write mode not modelled");
    if (!(CLKAMUX inside {"CLKA", "INV"}) || !(CLKBMUX inside {"CLKB", "INV"}))
      $fatal(1, "DP16KD %m: clock selection not modelled");
  end

  // ARRAY
  logic [17:0] memory [1024];

  initial begin
    for (int word = 0; word < 1024; word++) memory[word] = INITVAL[word / 16][(word % 16) * 20 +: 18];
  end

  // Position of data bit n of the 1 to 4 bit modes within its word
  function automatic int data_position(input int n);
    return n % 16 < 8 ? n % 16 : n % 16 + 1;
  endfunction

  function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
    logic [17:0] word;
    logic [17:0] result;
    int          first;
    word   = memory[address[13:4]];
    result = '0;
    if (width == 18) begin
      result = word;
    end else if (width == 9) begin
      result = 18'(address[3] ? word[17:9] : word[8:0]);
    end else begin
      first = int'(address) & ~(width - 1);
      for (int i = 0; i < width; i++) result[i] = word[data_position(first + i)];
    end
    return result;
  endfunction

  // New contents of the addressed word after a write of data with byte enables
  function automatic logic [17:0] written_word(input int width, input logic [13:0] address,
                                               input logic [17:0] data, input logic [1:0] enables);
    logic [17:0] word;
    int          first;
    word = memory[address[13:4]];
    if (width == 18) begin
      if (enables[0]) word[8:0]  = data[8:0];
      if (enables[1]) word[17:9] = data[17:9];
    end else if (width == 9) begin
      if (address[3]) word[17:9] = data[8:0];
      else            word[8:0]  = data[8:0];
    end else begin
      first = int'(address) & ~(width - 1);
      for (int i = 0; i < width; i++) word[data_position(first + i)] = data[i];
    end
    return word;
  endfunction

  // PINS
  logic [17:0] data_a, data_b;
  logic [13:0] address_a, address_b;
  logic [17:0] out_a, out_b;
  logic        clock_a, clock_b;
  logic        enable_a, enable_b;

  assign data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign enable_a  = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  assign enable_b  = CEB && {CSB2, CSB1, CSB0} == SELECT_B;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // PORTS
  // Each port reads the array before the edge's writes land, so a read and a write of one word
  // on different ports at one edge return the old word.
  if (WIDE) begin : pseudo_dual_port
    always @(posedge clock_a) begin
      if (enable_a && WEA) begin
        memory[{address_a[13:5], 1'b0}] <= written_word(18, {address_a[13:5], 5'd0}, data_a, address_a[1:0]);
        memory[{address_a[13:5], 1'b1}] <= written_word(18, {address_a[13:5], 5'd16}, data_b, address_a[3:2]);
      end
    end

    always @(posedge clock_b or posedge RSTB) begin
      if (RSTB) begin
        out_a <= '0;
        out_b <= '0;
      end else if (enable_b) begin
        out_a <= memory[{address_b[13:5], 1'b0}];
        out_b <= memory[{address_b[13:5], 1'b1}];
      end
    end

  end else begin : true_dual_port
    always @(posedge clock_a) begin
      if (enable_a && WEA)
        memory[address_a[13:4]] <= written_word(DATA_WIDTH_A, address_a, data_a, DATA_WIDTH_A == 18 ? address_a[1:0] : 2'b11);
    end

    always @(posedge clock_b) begin
      if (enable_b && WEB)
        memory[address_b[13:4]] <= written_word(DATA_WIDTH_B, address_b, data_b, DATA_WIDTH_B == 18 ? address_b[1:0] : 2'b11);
    end

    // NORMAL holds the output through a write
    always @(posedge clock_a or posedge RSTA) begin
      if (RSTA) out_a <= '0;
      else if (enable_a && (!WEA || WRITEMODE_A == "READBEFOREWRITE")) out_a <= read_word(DATA_WIDTH_A, address_a);
    end

    always @(posedge clock_b or posedge RSTB) begin
      if (RSTB) out_b <= '0;
      else if (enable_b && (!WEB || WRITEMODE_B == "READBEFOREWRITE")) out_b <= read_word(DATA_WIDTH_B, address_b);
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
