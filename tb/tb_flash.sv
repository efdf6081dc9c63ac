`timescale 1ps/1ps
module tb_flash #(
  // Assumed part figures in ns, W25Q128JV class
  parameter real F_READ_MHZ = 50.0,             // 03h
  parameter real F_OTHER_MHZ = 133.0,
  parameter real CLOCK_HIGH_LOW = 0.45,         // share of the shortest period
  parameter real T_SLCH = 5.0,
  parameter real T_CHSL = 5.0,
  parameter real T_CHSH = 5.0,
  parameter real T_SHCH = 5.0,
  parameter real T_SHSL = 10.0,
  parameter real T_SHSL_WRITE = 50.0,           // after 02h or 20h
  parameter real T_DVCH = 2.0,
  parameter real T_CHDX = 3.0,
  parameter real T_CLQX = 1.5,
  parameter real T_CLQV = 6.0,
  parameter real T_SHQZ = 7.0,
  parameter real T_PP = 400000.0,               // typical
  parameter real T_SE = 45000000.0,             // typical
  parameter logic [23:0] JEDEC_ID = 24'h1840EF, // EFh first
  parameter logic [23:0] WRITABLE_LAST = 24'h3FFFFF
) (
  input  logic probe_reset_n,
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam real NS = 1000.0;
  localparam logic [7:0] READ_ID = 8'h9F, READ_DATA = 8'h03, WRITE_ENABLE = 8'h06;
  localparam logic [7:0] WRITE_DISABLE = 8'h04, PAGE_PROGRAM = 8'h02, SECTOR_ERASE = 8'h20;
  localparam logic [7:0] READ_STATUS = 8'h05;

  real program_time, erase_time;

  initial begin
    miso = 0;
    program_time = tb_pkg::plusarg_real("flash_tpp_ns", T_PP);
    erase_time = tb_pkg::plusarg_real("flash_tse_ns", T_SE);
  end

  // STORAGE
  // Erased pages are absent and read as all ones
  logic [2047:0] pages [int unsigned];

  function automatic logic [7:0] read_byte(logic [23:0] address);
    if (!pages.exists(address[23:8])) return 8'hFF;
    return pages[address[23:8]][8 * address[7:0] +: 8];
  endfunction

  function automatic void program_page(logic [15:0] page, logic [2047:0] data);
    // An if rather than ?:, because Verilator 5.046 returns zero from ?: on this width
    if (pages.exists(page)) pages[page] = pages[page] & data;
    else pages[page] = data;
  endfunction

  function automatic void erase_sector(logic [11:0] sector);
    for (int i = 0; i < 16; i++) pages.delete({sector, 4'(i)});
  endfunction

  // Pages given by seed, for contents that the probe must never change
  initial begin : preload
    string path, directory;
    int file;
    logic [23:0] address;
    int unsigned seed;
    if ($value$plusargs("flash_preload=%s", path)) begin
      if ($value$plusargs("casedir=%s", directory)) path = {directory, "/", path};
      file = $fopen(path, "r");
      if (file == 0) tb_pkg::report_error("flash preload", {"cannot read ", path});
      else begin
        while ($fscanf(file, "%h %h", address, seed) == 2)
          pages[address[23:8]] = tb_pkg::seeded_page(seed, 256);
        $fclose(file);
      end
    end
  end

  // STATUS
  bit busy = 0;
  bit write_enable = 0;

  function automatic logic [7:0] status();
    return {6'd0, write_enable, busy};
  endfunction

  // INTERNAL OPERATIONS
  // The array changes when the operation completes, which is when WIP and WEL clear.
  task automatic run_operation(logic [7:0] kind, logic [23:0] target, logic [2047:0] data);
    busy = 1;
    #((kind == PAGE_PROGRAM ? program_time : erase_time) * NS);
    if (kind == PAGE_PROGRAM) program_page(target[23:8], data);
    else erase_sector(target[23:12]);
    busy = 0;
    write_enable = 0;
  endtask

  function automatic bit write_allowed(string name);
    if (address > WRITABLE_LAST)
      tb_pkg::report_error("flash protected write", $sformatf("%s at %06x", name, address));
    else if (!write_enable)
      tb_pkg::report_error("flash no wel", $sformatf("%s at %06x without write enable", name, address));
    else return 1;
    return 0;
  endfunction

  // COMMAND STATE
  int          bits = 0;
  logic [7:0]  opcode = '0;
  logic [31:0] shift = '0;
  logic [23:0] address = '0;
  logic [7:0]  out_byte = '0;
  int          out_bits = 0;
  bit          ignoring = 0;
  bit          after_write = 0;
  logic [2047:0] latch;
  longint      commands = 0, cut_commands = 0, ignored_commands = 0;

  real last_rise = -1.0e12, last_fall = -1.0e12, last_select = -1.0e12, last_deselect = -1.0e12;
  real last_mosi = -1.0e12;
  int  rises_in_command = 0;

  function automatic void check_gap(string name, real since, real limit);
    real gap;
    gap = ($realtime - since) / NS;
    if (gap < limit - 0.001)
      tb_pkg::report_error({"flash ", name}, $sformatf("%0.2f ns, needs %0.2f ns", gap, limit));
  endfunction

  function automatic real shortest_period();
    return 1000.0 / ((bits >= 8 && opcode == READ_DATA) ? F_READ_MHZ : F_OTHER_MHZ);
  endfunction

  always @(cs_n) begin
    tb_pkg::flash_cs_n = cs_n;
    if (cs_n === 1'b1) tb_pkg::flash_rise_ps = longint'($time);
  end

  // SELECT
  always @(negedge cs_n) begin
    tb_pkg::flash_selects++;
    check_gap(after_write ? "tSHSL after write" : "tSHSL", last_deselect, after_write ? T_SHSL_WRITE : T_SHSL);
    check_gap("tCHSL", last_rise, T_CHSL);
    last_select = $realtime;
    bits = 0;
    rises_in_command = 0;
    opcode = '0;
    out_bits = 0;
    ignoring = 0;
    after_write = 0;
    latch = {2048{1'b1}};
    tb_pkg::flash_command_bits = 0;
    tb_pkg::flash_command_opcode = 8'h00;
    commands++;
  end

  // SCK may fall at the same instant as CS#, so it is looked at a picosecond later
  always @(negedge cs_n) begin
    #1;
    if (sck !== 1'b0) tb_pkg::report_error("flash mode", "CS# fell with SCK high, mode 0 needs SCK low");
  end

  // The probe's reset pin resets the writer, which raises CS# asynchronously. A two-state
  // simulator starts the CS# flop at zero rather than at its reset value, so the check
  // begins once CS# has been high.
  bit deselected_once = 0;
  always @(posedge cs_n) deselected_once = 1;

  always @(negedge cs_n or negedge probe_reset_n) begin
    #(1000);
    if (deselected_once && probe_reset_n === 1'b0 && cs_n !== 1'b1)
      tb_pkg::report_error("flash select in reset", "CS# low while the probe reset pin is low");
  end

  // DESELECT
  always @(posedge cs_n) begin : deselect
    int data_bits;
    last_deselect = $realtime;
    if (rises_in_command > 0) check_gap("tCHSH", last_rise, T_CHSH);
    output_off();
    data_bits = bits - 32;
    if (bits >= 8 && !ignoring) begin
      case (opcode)
        WRITE_ENABLE, WRITE_DISABLE: begin
          if (bits == 8) write_enable = opcode == WRITE_ENABLE;
          else cut_commands++;
        end
        PAGE_PROGRAM: begin
          if (data_bits <= 0 || data_bits % 8 != 0) cut_commands++;
          else if (write_allowed("page program")) begin
            after_write = 1;
            fork
              run_operation(PAGE_PROGRAM, address, latch);
            join_none
          end
        end
        SECTOR_ERASE: begin
          if (bits != 32) cut_commands++;
          else if (write_allowed("sector erase")) begin
            after_write = 1;
            fork
              run_operation(SECTOR_ERASE, address, '1);
            join_none
          end
        end
        default: ;
      endcase
    end else if (bits > 0 && bits < 8) begin
      cut_commands++;
    end
  end

  // RISING EDGE: INPUT
  always @(posedge sck) begin : rising
    if (cs_n === 1'b0) begin
      check_gap("tDVCH", last_mosi, T_DVCH);
      if (rises_in_command == 0) check_gap("tSLCH", last_select, T_SLCH);
      else begin
        check_gap("SCK period", last_rise, shortest_period());
        check_gap("SCK low", last_fall, CLOCK_HIGH_LOW * shortest_period());
      end
      rises_in_command++;
      last_rise = $realtime;
      take_bit(mosi);
      bits++;
      tb_pkg::flash_command_bits = bits;
      if (bits == 8) decode();
      else if (bits == 32) address_done();
      else if (bits > 32 && opcode == PAGE_PROGRAM && (bits - 32) % 8 == 0 && !ignoring)
        latch[8 * ((address[7:0] + (bits - 40) / 8) % 256) +: 8] = shift[7:0];
    end else begin
      check_gap("tSHCH", last_deselect, T_SHCH);
      last_rise = $realtime;
    end
  end

  function automatic void take_bit(logic value);
    shift = {shift[30:0], value};
  endfunction

  function automatic void decode();
    opcode = shift[7:0];
    tb_pkg::flash_command_opcode = opcode;
    if (busy && opcode != READ_STATUS) begin
      tb_pkg::report_error("flash busy command",
                           $sformatf("opcode %02x while a program or erase is in progress", opcode));
      ignoring = 1;
      ignored_commands++;
      return;
    end
    case (opcode)
      READ_ID, READ_STATUS, READ_DATA, WRITE_ENABLE, WRITE_DISABLE, PAGE_PROGRAM, SECTOR_ERASE: ;
      default: begin
        tb_pkg::report_error("flash opcode", $sformatf("opcode %02x is not supported", opcode));
        ignoring = 1;
      end
    endcase
  endfunction

  function automatic void address_done();
    if (opcode inside {READ_DATA, PAGE_PROGRAM, SECTOR_ERASE}) address = shift[23:0];
  endfunction

  // FALLING EDGE: OUTPUT
  int unsigned output_generation = 0;

  always @(negedge sck) begin : falling
    logic bit_out;
    if (cs_n === 1'b0) begin
      check_gap("SCK high", last_rise, CLOCK_HIGH_LOW * shortest_period());
      last_fall = $realtime;
      if (!ignoring && next_output(bit_out)) drive(bit_out);
    end else begin
      last_fall = $realtime;
    end
  end

  // The bit goes out on every falling edge after the last input bit
  function automatic bit next_output(output logic value);
    int index;
    value = 0;
    if (bits < 8) return 0;
    case (opcode)
      READ_ID: index = bits - 8;
      READ_STATUS: index = bits - 8;
      READ_DATA: index = bits - 32;
      default: return 0;
    endcase
    if (index < 0) return 0;
    if (index % 8 == 0) begin
      case (opcode)
        READ_ID: out_byte = JEDEC_ID[8 * ((index / 8) % 3) +: 8];
        READ_STATUS: out_byte = status();
        default: out_byte = read_byte(address + 24'(index / 8));
      endcase
    end
    value = out_byte[7 - index % 8];
    return 1;
  endfunction

  // The old bit is held for tCLQX, then the line carries the wrong bit until tCLQV, so a
  // sample taken inside the window reads a wrong bit.
  task automatic drive(logic value);
    int unsigned generation;
    generation = ++output_generation;
    fork
      begin
        #(T_CLQX * NS);
        if (generation == output_generation) miso = ~value;
        #((T_CLQV - T_CLQX) * NS);
        if (generation == output_generation) miso = value;
      end
    join_none
  endtask

  task automatic output_off();
    int unsigned generation;
    generation = ++output_generation;
    fork
      begin
        #(T_SHQZ * NS);
        if (generation == output_generation) miso = 0;
      end
    join_none
  endtask

  // MOSI HOLD
  always @(mosi) begin
    if (cs_n === 1'b0 && rises_in_command > 0) check_gap("tCHDX", last_rise, T_CHDX);
    last_mosi = $realtime;
  end

  function automatic void final_report();
    $display("tb_flash: %0d commands, %0d cut short, %0d refused while busy, %0d pages programmed",
             commands, cut_commands, ignored_commands, pages.num());
  endfunction

endmodule
