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
  parameter real T_BE32 = 120000000.0,          // typical
  parameter real T_BE64 = 150000000.0,          // typical
  parameter real T_CE = 40000000000.0,          // typical
  parameter real T_W = 10000000.0,              // typical, non-volatile status write
  parameter logic [23:0] JEDEC_ID = 24'h1840EF, // EFh first
  parameter logic [23:0] WRITABLE_LAST = 24'h3FFFFF,
  parameter logic [7:0] STATUS_1 = 8'h00,       // as shipped, nothing protected
  parameter logic [7:0] STATUS_2 = 8'h00,
  parameter logic [7:0] STATUS_3 = 8'h00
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
  localparam logic [7:0] BLOCK_ERASE_32 = 8'h52, BLOCK_ERASE_64 = 8'hD8, CHIP_ERASE = 8'hC7, CHIP_ERASE_ALT = 8'h60;
  localparam logic [7:0] READ_STATUS = 8'h05, READ_STATUS_2 = 8'h35, READ_STATUS_3 = 8'h15;
  localparam logic [7:0] WRITE_STATUS = 8'h01, WRITE_STATUS_2 = 8'h31, WRITE_STATUS_3 = 8'h11;
  localparam logic [7:0] VOLATILE_ENABLE = 8'h50, GLOBAL_LOCK = 8'h7E, GLOBAL_UNLOCK = 8'h98;
  localparam logic [7:0] BLOCK_LOCK = 8'h36, BLOCK_UNLOCK = 8'h39;

  real program_time, erase_time, block_32_time, block_64_time, chip_time, status_time;

  initial begin
    miso = 0;
    program_time = tb_pkg::plusarg_real("flash_tpp_ns", T_PP);
    erase_time = tb_pkg::plusarg_real("flash_tse_ns", T_SE);
    block_32_time = tb_pkg::plusarg_real("flash_tbe32_ns", T_BE32);
    block_64_time = tb_pkg::plusarg_real("flash_tbe64_ns", T_BE64);
    chip_time = tb_pkg::plusarg_real("flash_tce_ns", T_CE);
    status_time = tb_pkg::plusarg_real("flash_tw_ns", T_W);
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

  function automatic void erase_range(logic [23:0] first, logic [23:0] last);
    if (first == 0 && last == 24'hFFFFFF) pages.delete();
    else for (int page = int'(first[23:8]); page <= int'(last[23:8]); page++) pages.delete(page);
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

  // STATUS REGISTERS
  // Register 1: SRP SEC TB BP2 BP1 BP0 WEL BUSY. Register 2: SUS CMP LB3 LB2 LB1 (R) QE SRL.
  // Register 3: (R) DRV1 DRV0 (R) (R) WPS (R) (R).
  bit busy = 0;
  bit write_enable = 0;
  bit volatile_enable = 0;              // 50h armed the next status write
  logic [7:0] status_1, status_2, status_3;
  logic [7:0] status_start [3];
  bit wp_n;                             // /WP pin level
  longint status_writes = 0, protected_writes = 0;

  initial begin
    logic [7:0] value;
    status_1 = STATUS_1 & 8'hFC;
    status_2 = STATUS_2 & 8'h7B;
    status_3 = STATUS_3 & 8'h64;
    if ($value$plusargs("flash_sr1=%h", value)) status_1 = value & 8'hFC;
    if ($value$plusargs("flash_sr2=%h", value)) status_2 = value & 8'h7B;
    if ($value$plusargs("flash_sr3=%h", value)) status_3 = value & 8'h64;
    wp_n = tb_pkg::plusarg_int("flash_wp_n", 1) != 0;
    status_start = '{status_1, status_2, status_3};
    check_wps();
  end

  function automatic logic [7:0] status();
    return {status_1[7:2], write_enable, busy};
  endfunction

  function automatic void check_wps();
    if (status_3[2])
      tb_pkg::report_error("flash wps", "WPS is set, and the individual block locks are not modelled");
  endfunction

  // SRL locks the registers until power is removed, SRP with /WP low locks them while /WP
  // stays low, and /WP is a data pin once QE is set.
  function automatic bit status_locked();
    return status_2[0] || (status_1[7] && !wp_n && !status_2[1]);
  endfunction

  // The security register lock bits are one-time programmable, so a write only sets them
  function automatic void write_status(int number, logic [7:0] value);
    case (number)
      1: status_1 = value & 8'hFC;
      2: status_2 = (value & 8'h43) | (status_2 & 8'h38) | (value & 8'h38);
      default: status_3 = value & 8'h64;
    endcase
    check_wps();
  endfunction

  // PROTECTED RANGE
  // The data sheet's table for WPS = 0. BP2:0 of 0 protects nothing and 7 everything. With SEC
  // clear the others protect 256 KB to 8 MB, with SEC set 4 KB to 32 KB, from the top (TB = 0)
  // or the bottom (TB = 1). CMP = 1 protects the rest of the array instead.
  function automatic bit protected_range(logic [7:0] sr1, logic [7:0] sr2, output logic [23:0] first,
                                         output logic [23:0] last);
    int level;
    longint size;
    bit lower;
    level = int'(sr1[4:2]);
    if (level == 0) size = 0;
    else if (level == 7) size = 64'd1 << 24;
    else if (sr1[6]) size = 64'd4096 << (level > 4 ? 3 : level - 1);
    else size = 64'd262144 << (level - 1);
    lower = sr1[5];
    if (sr2[6]) begin
      size = (64'd1 << 24) - size;
      lower = !lower;
    end
    first = 0;
    last = 0;
    if (size == 0) return 0;
    first = lower ? 24'd0 : 24'((64'd1 << 24) - size);
    last = lower ? 24'(size - 1) : 24'hFFFFFF;
    return 1;
  endfunction

  function automatic bit is_protected(logic [23:0] first, logic [23:0] last);
    logic [23:0] low, high;
    if (!protected_range(status_1, status_2, low, high)) return 0;
    return first <= high && last >= low;
  endfunction

  // INTERNAL OPERATIONS
  // The array changes when the operation completes, which is when WIP and WEL clear.
  task automatic run_operation(logic [7:0] kind, logic [23:0] first, logic [23:0] last, logic [2047:0] data,
                               real duration);
    busy = 1;
    #(duration * NS);
    if (kind == PAGE_PROGRAM) program_page(first[23:8], data);
    else erase_range(first, last);
    busy = 0;
    write_enable = 0;
  endtask

  task automatic run_status_write(int number, logic [15:0] value, bit both, bit volatile);
    if (!volatile) begin
      busy = 1;
      #(status_time * NS);
    end
    write_status(number, value[7:0]);
    if (both) write_status(2, value[15:8]);
    if (!volatile) begin
      busy = 0;
      write_enable = 0;
    end
  endtask

  // A program or erase aimed at a protected byte is ignored as the data sheet gives it: no cycle
  // starts, so BUSY stays clear, and WEL is left set (assumed, the data sheet does not say).
  function automatic bit write_allowed(string name, logic [23:0] first, logic [23:0] last);
    if (!write_enable) begin
      tb_pkg::report_error("flash no wel", $sformatf("%s at %06x without write enable", name, first));
      return 0;
    end
    if (is_protected(first, last)) begin
      protected_writes++;
      tb_pkg::report_error("flash protected write",
                           $sformatf("%s of %06x-%06x into the protected range, ignored", name, first, last));
      return 0;
    end
    if (last > WRITABLE_LAST)
      tb_pkg::report_error("flash write above update", $sformatf("%s of %06x-%06x", name, first, last));
    return 1;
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
  bit          volatile_write = 0;      // this command follows 50h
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
    volatile_write = 0;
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
        VOLATILE_ENABLE: begin
          if (bits == 8) volatile_enable = 1;
          else cut_commands++;
        end
        PAGE_PROGRAM: begin
          if (data_bits <= 0 || data_bits % 8 != 0) cut_commands++;
          else if (write_allowed("page program", {address[23:8], 8'h00}, {address[23:8], 8'hFF})) begin
            after_write = 1;
            fork
              run_operation(PAGE_PROGRAM, address, address, latch, program_time);
            join_none
          end
        end
        SECTOR_ERASE, BLOCK_ERASE_32, BLOCK_ERASE_64: begin
          logic [23:0] size;
          size = opcode == SECTOR_ERASE ? 24'h001000 : opcode == BLOCK_ERASE_32 ? 24'h008000 : 24'h010000;
          if (bits != 32) cut_commands++;
          else if (write_allowed(opcode == SECTOR_ERASE ? "sector erase" : "block erase",
                                 address & ~(size - 1), address | (size - 1))) begin
            after_write = 1;
            fork
              run_operation(opcode, address & ~(size - 1), address | (size - 1), '1,
                            opcode == SECTOR_ERASE ? erase_time :
                            opcode == BLOCK_ERASE_32 ? block_32_time : block_64_time);
            join_none
          end
        end
        CHIP_ERASE, CHIP_ERASE_ALT: begin
          if (bits != 8) cut_commands++;
          else if (write_allowed("chip erase", 24'h000000, 24'hFFFFFF)) begin
            after_write = 1;
            fork
              run_operation(opcode, 24'h000000, 24'hFFFFFF, '1, chip_time);
            join_none
          end
        end
        WRITE_STATUS, WRITE_STATUS_2, WRITE_STATUS_3: begin
          int number;
          bit both;
          number = opcode == WRITE_STATUS ? 1 : opcode == WRITE_STATUS_2 ? 2 : 3;
          both = opcode == WRITE_STATUS && bits == 24;
          if (bits != 16 && !both) cut_commands++;
          else if ((volatile_write || write_enable) && !status_locked()) begin
            after_write = !volatile_write;
            fork
              run_status_write(number, both ? {shift[7:0], shift[15:8]} : {8'h00, shift[7:0]}, both,
                               volatile_write);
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
    if (busy && !(opcode inside {READ_STATUS, READ_STATUS_2, READ_STATUS_3})) begin
      tb_pkg::report_error("flash busy command",
                           $sformatf("opcode %02x while a program or erase is in progress", opcode));
      ignoring = 1;
      ignored_commands++;
      return;
    end
    if (opcode inside {WRITE_STATUS, WRITE_STATUS_2, WRITE_STATUS_3, VOLATILE_ENABLE, GLOBAL_LOCK, GLOBAL_UNLOCK,
                       BLOCK_LOCK, BLOCK_UNLOCK}) begin
      status_writes++;
      tb_pkg::report_error("flash status write", $sformatf("opcode %02x reached the flash", opcode));
    end
    if (!(opcode inside {READ_STATUS, READ_STATUS_2, READ_STATUS_3})) begin
      volatile_write = volatile_enable && opcode inside {WRITE_STATUS, WRITE_STATUS_2, WRITE_STATUS_3};
      volatile_enable = 0;
    end
    case (opcode)
      READ_ID, READ_STATUS, READ_STATUS_2, READ_STATUS_3, READ_DATA, WRITE_ENABLE, WRITE_DISABLE, PAGE_PROGRAM,
      SECTOR_ERASE, BLOCK_ERASE_32, BLOCK_ERASE_64, CHIP_ERASE, CHIP_ERASE_ALT, WRITE_STATUS, WRITE_STATUS_2,
      WRITE_STATUS_3, VOLATILE_ENABLE: ;
      // The lock bits act only with WPS set, which is not modelled, so the commands change nothing
      GLOBAL_LOCK, GLOBAL_UNLOCK, BLOCK_LOCK, BLOCK_UNLOCK: ignoring = 1;
      default: begin
        tb_pkg::report_error("flash opcode", $sformatf("opcode %02x is not supported", opcode));
        ignoring = 1;
      end
    endcase
  endfunction

  function automatic void address_done();
    if (opcode inside {READ_DATA, PAGE_PROGRAM, SECTOR_ERASE, BLOCK_ERASE_32, BLOCK_ERASE_64}) address = shift[23:0];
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
      READ_ID, READ_STATUS, READ_STATUS_2, READ_STATUS_3: index = bits - 8;
      READ_DATA: index = bits - 32;
      default: return 0;
    endcase
    if (index < 0) return 0;
    if (index % 8 == 0) begin
      case (opcode)
        READ_ID: out_byte = JEDEC_ID[8 * ((index / 8) % 3) +: 8];
        READ_STATUS: out_byte = status();
        READ_STATUS_2: out_byte = status_2;
        READ_STATUS_3: out_byte = status_3;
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

  // FINAL STATE
  function automatic string range_text(logic [7:0] sr1, logic [7:0] sr2);
    logic [23:0] first, last;
    if (!protected_range(sr1, sr2, first, last)) return "none";
    return $sformatf("%06x %06x", first, last);
  endfunction

  // +flash_state=<file> (in the case folder) receives the status registers at the start and the
  // end (register 1 without WEL and BUSY), the protected range, the two counts and every page
  // that is not erased.
  function automatic void write_state();
    string path, directory, line;
    int file;
    if (!$value$plusargs("flash_state=%s", path)) return;
    if ($value$plusargs("casedir=%s", directory)) path = {directory, "/", path};
    file = $fopen(path, "w");
    if (file == 0) begin
      tb_pkg::report_error("flash state", {"cannot write ", path});
      return;
    end
    $fdisplay(file, "status_start %02x %02x %02x", status_start[0], status_start[1], status_start[2]);
    $fdisplay(file, "status_end %02x %02x %02x", status_1, status_2, status_3);
    $fdisplay(file, "protected %s", range_text(status_1, status_2));
    $fdisplay(file, "status_writes %0d", status_writes);
    $fdisplay(file, "protected_writes %0d", protected_writes);
    foreach (pages[page]) begin
      line = $sformatf("page %06x ", page << 8);
      for (int i = 0; i < 256; i++) line = {line, $sformatf("%02x", pages[page][8 * i +: 8])};
      $fdisplay(file, "%s", line);
    end
    $fclose(file);
  endfunction

  function automatic void final_report();
    $display("tb_flash: %0d commands, %0d cut short, %0d refused while busy, %0d pages programmed",
             commands, cut_commands, ignored_commands, pages.num());
    $display("tb_flash: status registers %02x %02x %02x, protected %s, %0d status writes, %0d protected writes",
             status(), status_2, status_3, range_text(status_1, status_2), status_writes, protected_writes);
    write_state();
  endfunction

endmodule
