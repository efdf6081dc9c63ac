`timescale 1ps/1ps
module tb_host (
  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  output logic        usb_rxf_n,
  output logic        usb_txe_n,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n,
  input  logic        usb_siwu_n,
  input  logic        usb_reset_n,
  output logic        probe_reset_n,
  output logic        trigger_in,
  input  logic        sources_done,
  output logic        sdram_reset,        // pulse when the probe's SDRAM domain is reset
  output logic        finished
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_COVERAGE = 4'd3;
  localparam logic [3:0] OP_LASTVALUE = 4'd4;
  localparam logic [3:0] OP_RING = 4'd5;
  localparam logic [3:0] OP_FLASH_READ = 4'd6;
  localparam logic [3:0] OP_FLASH_ID = 4'd7;
  localparam logic [3:0] OP_FLASH_STATUS = 4'd8;
  localparam logic [3:0] OP_FLASH_WRITE_ENABLE = 4'd9;
  localparam logic [3:0] OP_FLASH_PROGRAM = 4'd10;
  localparam logic [3:0] OP_FLASH_ERASE = 4'd11;

  localparam logic [11:0] REG_STATUS = 12'h003;
  localparam logic [11:0] REG_RESET = 12'h004;
  localparam logic [11:0] REG_RING_WRITE = 12'h040;
  localparam logic [11:0] REG_RING_READ = 12'h041;
  localparam logic [11:0] REG_RING_FILL = 12'h042;

  // A small-ring image sets the ring size it was built with
  longint ring_records = tb_pkg::plusarg_int("ring_records", 2097152);
  longint ring_write_seen = 0;                  // last RING_WRITE that a READ line returned

  localparam int RESYNC_WORDS = 72;
  localparam logic [4:0] RESET_CORE_OR_HOST = 5'b10100;
  localparam logic [4:0] RESET_SDRAM = 5'b01000;
  localparam logic [4:0] RESET_HOST = 5'b10000;

  longint tco;                    // bridge clock-to-output, assumed
  longint command_timeout;        // ps, per word of a response
  longint flash_timeout;          // ps, for the header of a flash command, which may wait for WIP
  longint stall_threshold;        // stall starts per 65,536 cycles
  int unsigned random_state;

  // BRIDGE STATE
  logic [31:0] to_probe [$];
  logic [31:0] from_probe [$];
  logic [31:0] bridge_data = 32'hB0B0_B0B0;
  logic        bridge_drive = 0;
  int          rx_stall = 0;
  int          tx_stall = 0;
  longint      words_to_probe = 0;
  longint      words_from_probe = 0;

  assign usb_data = bridge_drive ? bridge_data : 32'bz;
  assign usb_be = bridge_drive ? 4'hF : 4'bz;

  initial begin
    usb_rxf_n = 1;
    usb_txe_n = 1;
  end

  // PROBE PINS AS SEEN JUST BEFORE THE EDGE
  logic        rd_n_d, wr_n_d, oe_n_d, siwu_n_d, reset_n_d, probe_reset_n_d;
  logic [31:0] data_d;
  logic [3:0]  be_d;

  assign #1 rd_n_d = usb_rd_n;
  assign #1 wr_n_d = usb_wr_n;
  assign #1 oe_n_d = usb_oe_n;
  assign #1 siwu_n_d = usb_siwu_n;
  assign #1 reset_n_d = usb_reset_n;
  assign #1 probe_reset_n_d = probe_reset_n;
  assign #1 data_d = usb_data;
  assign #1 be_d = usb_be;

  // An undriven bus reads as zero in Verilator, so there only a non-zero
  // value shows that the probe drives it
  function automatic bit probe_drives(logic [31:0] value);
`ifdef VERILATOR
    return value != 32'd0;
`else
    return value !== 32'bz;
`endif
  endfunction

  // BRIDGE OUTPUT ENABLE
  // The bridge drives as soon as usb_oe_n falls and lets go tco after it rises
  always @(usb_oe_n) begin
    if (usb_oe_n === 1'b0) begin
      bridge_drive = 1;
    end else begin
      #(tco);
      if (usb_oe_n !== 1'b0) bridge_drive = 0;
    end
  end

  always @(usb_data or usb_be or bridge_drive or bridge_data) begin : contention_check
    #1;
    if (bridge_drive && (usb_data !== bridge_data || usb_be !== 4'hF))
      tb_pkg::report_error("bridge contention", "probe drives usb_data while usb_oe_n is low");
  end

  // BRIDGE EDGE
  logic oe_n_previous = 1, rd_n_previous = 1, wr_n_previous = 1;
  bit   probe_drove_previous = 0;
  int   reset_edges = 0;
  int   power_up_edges = 0;

  always @(posedge usb_clk) begin : bridge_edge
    bit in_reset;
    bit driving;

    // Flops start at zero in a two-state simulator, not at their reset value
    // as after configuration, so the first two edges are not checked.
    if (power_up_edges <= 2) power_up_edges++;

    // The reset pin is taken as it was before the edge, like the probe's pins, because the
    // script may lower it at an edge.
    in_reset = probe_reset_n_d !== 1'b1 || reset_n_d !== 1'b1;
    driving = !bridge_drive && probe_drives(data_d);
    reset_edges = probe_reset_n_d === 1'b1 ? 0 : reset_edges + 1;

    // CHECKS
    if (power_up_edges > 2) begin
      if (reset_edges > 2 && reset_n_d !== 1'b0)
        tb_pkg::report_error("bridge usb_reset_n", "usb_reset_n is not low while probe_reset_n is low");
      if (in_reset) begin
        if (rd_n_d !== 1'b1 || wr_n_d !== 1'b1 || oe_n_d !== 1'b1)
          tb_pkg::report_error("bridge reset strobes",
                               $sformatf("rd_n %b wr_n %b oe_n %b in reset", rd_n_d, wr_n_d, oe_n_d));
        if (driving)
          tb_pkg::report_error("bridge reset drive", "probe drives usb_data in reset");
      end else begin
        if (siwu_n_d !== 1'b1)
          tb_pkg::report_error("bridge siwu", "usb_siwu_n is not held high");
        if (rd_n_d === 1'b0 && rd_n_previous === 1'b1 && oe_n_previous !== 1'b0)
          tb_pkg::report_error("bridge oe rule", "usb_rd_n fell without usb_oe_n low for a cycle before");
        if (rd_n_d === 1'b0 && oe_n_d !== 1'b0)
          tb_pkg::report_error("bridge oe rule", "usb_rd_n low with usb_oe_n high");
        if (oe_n_d === 1'b0 && oe_n_previous === 1'b1 && (wr_n_previous !== 1'b1 || probe_drove_previous))
          tb_pkg::report_error("bridge oe rule", "usb_oe_n fell without the bus released for a cycle before");
        if (wr_n_d === 1'b0 && oe_n_d !== 1'b1)
          tb_pkg::report_error("bridge oe rule", "usb_wr_n low with usb_oe_n low");
        if (^{rd_n_d, wr_n_d, oe_n_d} === 1'bx)
          tb_pkg::report_error("bridge strobes unknown", "a bridge strobe is X or Z");
      end
    end

    // TRANSFERS
    if (usb_rxf_n === 1'b0 && rd_n_d === 1'b0 && !in_reset && to_probe.size() > 0) begin
      void'(to_probe.pop_front());
      words_to_probe++;
      if (words_to_probe == last_word_index) last_word_ps = longint'($time);
      if (words_to_probe == run_end_index) run_end_ps = longint'($time);
    end
    if (usb_txe_n === 1'b0 && wr_n_d === 1'b0 && !in_reset) begin
      if (be_d !== 4'hF)
        tb_pkg::report_error("bridge be", $sformatf("usb_be %b on a probe write", be_d));
      from_probe.push_back(data_d);
      words_from_probe++;
    end

    oe_n_previous = oe_n_d;
    rd_n_previous = rd_n_d;
    wr_n_previous = wr_n_d;
    probe_drove_previous = driving;

    // STALLS
    if (rx_stall > 0) rx_stall--;
    else if ((tb_pkg::next_random(random_state) & 16'hFFFF) < stall_threshold)
      rx_stall = 1 + int'(tb_pkg::next_random(random_state) % 8);
    if (tx_stall > 0) tx_stall--;
    else if ((tb_pkg::next_random(random_state) & 16'hFFFF) < stall_threshold)
      tx_stall = 2 + int'(tb_pkg::next_random(random_state) % 7);

    fork
      update_flags();
    join_none
  end

  task automatic update_flags();
    #(tco);
    usb_rxf_n = !(to_probe.size() > 0 && rx_stall == 0);
    bridge_data = to_probe.size() > 0 ? to_probe[0] : ~bridge_data;
    usb_txe_n = tx_stall != 0;
  endtask

  // WAIT AFTER A CUT FLASH_READ
  // The header latency of each opcode is taken from its last word to its header. After a
  // FLASH_READ cut by a host reset, the next map readout or flash command may come later than
  // that by the bound at most, counted from the last word of the NOP run.
  longint header_latency [int];
  longint last_word_index = -1, last_word_ps = 0;
  longint run_end_index = -1, run_end_ps = 0;
  longint cut_wait_bound_ps = -1;

  function automatic bit waits_for_writer(logic [3:0] opcode);
    return opcode inside {OP_COVERAGE, OP_LASTVALUE} || opcode >= OP_FLASH_READ;
  endfunction

  function automatic void check_cut_wait(string name, logic [3:0] opcode);
    longint after_run, later;
    if (!header_latency.exists(opcode)) begin
      tb_pkg::report_error("host cut wait", $sformatf("no %s before the cut to compare with", name));
    end else begin
      after_run = longint'($time) - run_end_ps;
      later = after_run - header_latency[opcode];
      $display("host: %s header %0.3f ns after the NOP run, %0.3f ns later than before the cut", name,
               real'(after_run) / 1000.0, real'(later) / 1000.0);
      if (later > cut_wait_bound_ps)
        tb_pkg::report_error("host cut wait", $sformatf("%s header %0.3f ns late after the cut read, bound %0.3f ns",
                                                        name, real'(later) / 1000.0,
                                                        real'(cut_wait_bound_ps) / 1000.0));
    end
    cut_wait_bound_ps = -1;
  endfunction

  // HOST SCRIPT HELPERS
  bit          write_sequence = 0;
  bit          allow_not_executed = 0;  // a WRITE repeated after a cut reset
  logic [31:0] header, trailer;
  int          readback_words;
  string       readback_text;

  function automatic logic [31:0] command_word(logic [3:0] opcode, bit sequence_bit, logic [23:0] argument);
    return {opcode, sequence_bit, 3'b000, argument};
  endfunction

  function automatic void send_resync();
    repeat (RESYNC_WORDS) to_probe.push_back(32'h0000_0000);
  endfunction

  task automatic wait_until_ns(longint time_ns);
    longint now_ps;
    now_ps = longint'($time);
    if (time_ns * 1000 > now_ps) #(time_ns * 1000 - now_ps);
  endtask

  task automatic receive(output logic [31:0] word, output bit ok, input longint timeout = command_timeout);
    longint deadline;
    deadline = longint'($time) + timeout;
    ok = 0;
    word = '0;
    while (from_probe.size() == 0) begin
      if (longint'($time) >= deadline) return;
      @(posedge usb_clk);
    end
    word = from_probe.pop_front();
    ok = 1;
  endtask

  function automatic void check_idle(string place);
    if (from_probe.size() != 0) begin
      tb_pkg::report_error("host unexpected words",
                           $sformatf("%0d words from the probe before %s, first %08x",
                                     from_probe.size(), place, from_probe[0]));
      from_probe.delete();
    end
  endfunction

  // Discards words until the probe has been quiet for 10 us, then starts
  // over with a resync run
  task automatic recover();
    longint seen;
    do begin
      seen = words_from_probe;
      #(10_000_000);
    end while (words_from_probe != seen);
    from_probe.delete();
    send_resync();
  endtask

  // READOUT LINES
  function automatic void readback_word(logic [31:0] word);
    readback_text = {readback_text, readback_words % 8 == 0 ? "" : " ", $sformatf("%08x", word)};
    readback_words++;
    if (readback_words % 8 == 0) begin
      tb_pkg::readback_line(readback_text);
      readback_text = "";
    end
  endfunction

  function automatic void readback_flush();
    if (readback_text.len() != 0) tb_pkg::readback_line(readback_text);
    readback_text = "";
    readback_words = 0;
  endfunction

  // ONE COMMAND AND ITS RESPONSE
  // Payload words are returned in read_data for a READ and go straight to the
  // readback file for readouts. Returns 0 after a framing error or timeout. A
  // refused command must answer with an error and no payload, and a refused flash
  // command must not select the flash.
  task automatic transact(input string name, input logic [3:0] opcode, input logic [23:0] argument,
                          input logic [31:0] payload [$], input longint expected,
                          input bit to_readback, output logic [31:0] read_data, output bit ok,
                          input bit refused = 0);
    logic [31:0] word;
    bit sequence_bit;
    longint count, selects;

    check_idle(name);
    sequence_bit = write_sequence;
    selects = tb_pkg::flash_selects;
    to_probe.push_back(command_word(opcode, sequence_bit, argument));
    foreach (payload[i]) to_probe.push_back(payload[i]);
    last_word_index = words_to_probe + to_probe.size();
    read_data = '0;
    if (refused) expected = 0;

    // HEADER
    receive(header, ok, opcode >= OP_FLASH_READ ? flash_timeout : command_timeout);
    if (!ok) begin
      if (waits_for_writer(opcode)) cut_wait_bound_ps = -1;
      tb_pkg::report_error("host timeout", {"no response header to ", name});
      recover();
      return;
    end
    if (header[31:28] != opcode || header[27] != sequence_bit || header[24] != 1'b0) begin
      tb_pkg::report_error("host framing", $sformatf("header %08x to %s", header, name));
      ok = 0;
      recover();
      return;
    end
    if (cut_wait_bound_ps >= 0 && waits_for_writer(opcode)) check_cut_wait(name, opcode);
    else if (!refused) header_latency[opcode] = longint'($time) - last_word_ps;
    if (refused && (header[26] || !header[25]))
      tb_pkg::report_error("host refusal", $sformatf("header %08x to %s: executed or no error", header, name));
    if (!refused && ((!header[26] && !(allow_not_executed && opcode == OP_WRITE)) || header[25]))
      tb_pkg::report_error("host response", $sformatf("header %08x to %s: not executed or error", header, name));
    count = longint'(header[23:0]);
    if (count != expected)
      tb_pkg::report_error("host response", $sformatf("header %08x to %s: %0d payload words, expected %0d",
                                                      header, name, count, expected));

    // PAYLOAD
    readback_words = 0;
    readback_text = "";
    for (longint i = 0; i < count; i++) begin
      receive(word, ok);
      if (!ok) begin
        tb_pkg::report_error("host timeout", $sformatf("%s payload stopped after %0d of %0d words", name, i, count));
        if (to_readback) readback_flush();
        recover();
        return;
      end
      if (i == 0) read_data = word;
      if (to_readback) readback_word(word);
    end
    if (to_readback) readback_flush();

    // TRAILER
    receive(trailer, ok);
    if (!ok) begin
      tb_pkg::report_error("host timeout", {"no response trailer to ", name});
      recover();
      return;
    end
    if (to_readback) tb_pkg::readback_line($sformatf("TRAILER %08x", trailer));
    if (trailer[31:25] != header[31:25] || (!trailer[24] && trailer[23:0] != 0) || longint'(trailer[23:0]) > count) begin
      tb_pkg::report_error("host framing", $sformatf("trailer %08x after header %08x to %s", trailer, header, name));
      ok = 0;
      recover();
    end
    if (refused && tb_pkg::flash_selects != selects)
      tb_pkg::report_error("host refusal", $sformatf("%s selected the flash %0d times", name,
                                                     tb_pkg::flash_selects - selects));
  endtask

  // SCRIPT
  string path;
  int    file;
  longint line_number = 0;

  initial begin : script
    string line;
    string keyword;
    string place;
    logic [31:0] address, value, mask, expected, read_data;
    longint first, count, time_ns;
    bit ok, refused;
    int unsigned seed;
    string source;

    // The reset pin falls just after time zero, so asynchronous resets see an edge
    probe_reset_n = 1;
    trigger_in = 0;
    sdram_reset = 0;
    finished = 0;
    tco = tb_pkg::plusarg_int("bridge_tco_ps", 2000);
    command_timeout = tb_pkg::plusarg_int("command_timeout_ns", 1_000_000) * 1000;
    flash_timeout = tb_pkg::plusarg_int("flash_timeout_ns", 1_000_000) * 1000;
    stall_threshold = tb_pkg::plusarg_int("stall_per_65536", 2048);
    random_state = int'(tb_pkg::plusarg_int("seed", 1));
    if (!$value$plusargs("casedir=%s", path)) path = ".";
    path = {path, "/host.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_pkg::report_error("host script", {"cannot read ", path});
      finished = 1;
    end

    send_resync();
    while (file != 0 && !$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      keyword = "";
      if ($sscanf(line, "%s", keyword) != 1 || keyword[0] == "#") continue;

      // A refused command is written as BAD and the command
      refused = keyword == "BAD";
      if (refused) begin
        line = line.substr(4, line.len() - 1);
        if ($sscanf(line, "%s", keyword) != 1 || (keyword.substr(0, 4) != "FLASH" && keyword != "RAW")) begin
          bad_line(line);
          continue;
        end
      end
      if (token_count(line) != expected_tokens(keyword)) begin
        bad_line(line);
        continue;
      end

      case (keyword)
        "AT": begin
          if ($sscanf(line, "AT %d", time_ns) != 1) bad_line(line);
          else wait_until_ns(time_ns);
        end

        "WRITE": begin
          if ($sscanf(line, "WRITE %h %h", address, value) != 2) bad_line(line);
          else begin
            write_sequence = !write_sequence;
            transact($sformatf("WRITE %03x", address), OP_WRITE, {12'd0, address[11:0]}, '{value}, 0, 0,
                     read_data, ok);
          end
        end

        "READ": begin
          if ($sscanf(line, "READ %h", address) != 1) bad_line(line);
          else begin
            transact($sformatf("READ %03x", address), OP_READ, {12'd0, address[11:0]}, '{}, 1, 0,
                     read_data, ok);
            if (ok && address[11:0] == REG_RING_WRITE) ring_write_seen = longint'(read_data[20:0]);
            tb_pkg::readback_line($sformatf("READ %03x %08x", address[11:0], read_data));
            if (ok) tb_pkg::readback_line($sformatf("TRAILER %08x", trailer));
          end
        end

        "COVERAGE": begin
          tb_pkg::begin_response();
          tb_pkg::readback_line("COVERAGE");
          transact("COVERAGE", OP_COVERAGE, 24'd0, '{}, 8192, 1, read_data, ok);
          tb_pkg::end_response();
        end

        "LASTVALUE": begin
          if ($sscanf(line, "LASTVALUE %d %d", first, count) != 2) bad_line(line);
          else begin
            tb_pkg::begin_response();
            tb_pkg::readback_line($sformatf("LASTVALUE %0d %0d", first, count));
            transact("LASTVALUE", OP_LASTVALUE, 24'(first), '{32'(count)}, 4 * count, 1, read_data, ok);
            tb_pkg::end_response();
          end
        end

        "RING": begin
          if ($sscanf(line, "RING %d %d", first, count) != 2) bad_line(line);
          else begin
            tb_pkg::begin_response();
            tb_pkg::readback_line($sformatf("RING %0d %0d", first, count));
            transact("RING", OP_RING, 24'(first), '{32'(count)}, 8 * count, 1, read_data, ok);
            tb_pkg::end_response();
          end
        end

        // RING_READ and ring readouts placed by the last RING_WRITE that the script read
        "RINGPTR": begin
          if ($sscanf(line, "RINGPTR %d", first) != 1) bad_line(line);
          else begin
            value = 32'((ring_write_seen + first + ring_records) % ring_records);
            write_sequence = !write_sequence;
            transact("WRITE RING_READ", OP_WRITE, {12'd0, REG_RING_READ}, '{value}, 0, 0, read_data, ok);
          end
        end

        "RINGREL": begin
          if ($sscanf(line, "RINGREL %d %d", first, count) != 2 || count < 1 || count > ring_records)
            bad_line(line);
          else begin
            first = (ring_write_seen - first + ring_records) % ring_records;
            tb_pkg::begin_response();
            tb_pkg::readback_line($sformatf("RING %0d %0d", first, count));
            transact("RING", OP_RING, 24'(first), '{32'(count)}, 8 * count, 1, read_data, ok);
            tb_pkg::end_response();
          end
        end

        "WAITSTATUS": begin
          if ($sscanf(line, "WAITSTATUS %h %h %d", mask, expected, time_ns) != 3) bad_line(line);
          else wait_status(mask, expected, time_ns);
        end

        "WAITREG": begin
          if ($sscanf(line, "WAITREG %h %h %h %d", address, mask, expected, time_ns) != 4) bad_line(line);
          else wait_register(address[11:0], mask, expected, time_ns);
        end

        "DRAIN": begin
          if ($sscanf(line, "DRAIN %d", time_ns) != 1) bad_line(line);
          else begin
            wait (sources_done);
            #(time_ns * 1000);
          end
        end

        "RESET", "RESETFIRST": begin
          if ($sscanf(line, "%s %h", keyword, value) != 2) bad_line(line);
          else if (keyword == "RESET") domain_reset(value[4:0]);
          else first_cycle_reset(value[4:0]);
        end

        "PINRESET", "PINRESETFIRST": begin
          if ($sscanf(line, "%s %d", keyword, time_ns) != 2) bad_line(line);
          else if (keyword == "PINRESET") pin_reset(time_ns);
          else first_cycle_pin_reset(time_ns);
        end

        "TRIGIN": begin
          trigger_in = 1;
          #(100_000);
          trigger_in = 0;
        end

        "RESYNC": send_resync();

        "CUT": begin
          if ($sscanf(line, "CUT %h %d %d %h %h %s", value, first, count, address, mask, place) != 6)
            bad_line(line);
          else cut_command(value[5:0], first, count, address[11:0], mask, place);
        end

        "STREAM": begin : stream_line
          longint limit;
          if ($sscanf(line, "STREAM %d %d %d", time_ns, count, limit) != 3 || count < 1 || count > 2097151)
            bad_line(line);
          else stream_drain(time_ns, count, limit);
        end

        // CONFIGURATION FLASH
        "FLASHID", "FLASHSTATUS": begin
          transact(keyword, keyword == "FLASHID" ? OP_FLASH_ID : OP_FLASH_STATUS, 24'd0, '{},
                   1, 0, read_data, ok, refused);
          tb_pkg::readback_line($sformatf("%s %08x", keyword, read_data));
          if (ok) tb_pkg::readback_line($sformatf("TRAILER %08x", trailer));
        end

        "FLASHWREN": flash_command("FLASHWREN", OP_FLASH_WRITE_ENABLE, 24'd0, '{}, 1, refused);

        "FLASHERASE": begin
          if ($sscanf(line, "FLASHERASE %h", address) != 1) bad_line(line);
          else if (cut_armed) cut_flash_command(OP_FLASH_ERASE, address[23:0], '{});
          else flash_command($sformatf("FLASHERASE %06x", address[23:0]), OP_FLASH_ERASE, address[23:0],
                             '{}, 1, refused);
        end

        "FLASHPROGRAM": begin
          if ($sscanf(line, "FLASHPROGRAM %h %h %d", address, seed, count) != 3) bad_line(line);
          else if (cut_armed) cut_flash_command(OP_FLASH_PROGRAM, address[23:0], page_words(seed, count));
          else flash_command($sformatf("FLASHPROGRAM %06x", address[23:0]), OP_FLASH_PROGRAM, address[23:0],
                             page_words(seed, count), 1, refused);
        end

        "FLASHREAD": begin
          if ($sscanf(line, "FLASHREAD %h %d", address, count) != 2) bad_line(line);
          else begin
            tb_pkg::begin_response();
            tb_pkg::readback_line($sformatf("FLASHREAD %06x %0d", address[23:0], refused ? 0 : count));
            transact("FLASHREAD", OP_FLASH_READ, address[23:0], '{32'(count)}, count, 1, read_data, ok, refused);
            tb_pkg::end_response();
          end
        end

        "RAW": begin
          if ($sscanf(line, "RAW %d %h %s", value, address, source) != 3) bad_line(line);
          else if (source == "-") flash_command($sformatf("RAW %0d %06x", value[3:0], address[23:0]), value[3:0],
                                               address[23:0], '{}, value[3:0] inside {OP_FLASH_WRITE_ENABLE, OP_FLASH_PROGRAM, OP_FLASH_ERASE}, refused);
          else begin
            void'($sscanf(source, "%h", read_data));
            flash_command($sformatf("RAW %0d %06x", value[3:0], address[23:0]), value[3:0], address[23:0],
                          '{read_data}, value[3:0] inside {OP_FLASH_WRITE_ENABLE, OP_FLASH_PROGRAM, OP_FLASH_ERASE}, refused);
          end
        end

        "FLASHWAIT": begin
          if ($sscanf(line, "FLASHWAIT %d", time_ns) != 1) bad_line(line);
          else flash_wait(time_ns);
        end

        "CUTAT": begin
          if ($sscanf(line, "CUTAT %d %d", count, time_ns) != 2) bad_line(line);
          else arm_cut(int'(count), 0, time_ns);
        end

        "CUTWORDS": begin
          if ($sscanf(line, "CUTWORDS %d %d", count, time_ns) != 2) bad_line(line);
          else arm_cut(0, int'(count), time_ns);
        end

        "FLASHREADCUT": begin : cut_read_line
          longint words, cs_ns;
          if ($sscanf(line, "FLASHREADCUT %h %d %d %h %d %d", address, count, words, value, cs_ns, time_ns) != 6)
            bad_line(line);
          else flash_read_cut(address[23:0], count, words, value[4:0], cs_ns, time_ns);
        end

        "RESETNOW": begin
          if ($sscanf(line, "RESETNOW %h", value) != 1) bad_line(line);
          else reset_now(value[4:0]);
        end

        "END": break;

        default: bad_line(line);
      endcase
    end

    if (file != 0) begin
      $fclose(file);
      check_idle("the end of the script");
      $display("host: %0d words to the probe, %0d words from the probe", words_to_probe, words_from_probe);
    end
    finished = 1;
  end

  // Reset after power-up
  initial begin
    #1;
    probe_reset_n = 0;
    #(tb_pkg::plusarg_int("reset_ns", 1000) * 1000);
    probe_reset_n = 1;
  end

  // Overall simulation limit
  initial begin
    longint limit_ns;
    limit_ns = tb_pkg::plusarg_int("timeout_ns", 10_000_000);
    #(limit_ns * 1000);
    tb_pkg::report_error("host time limit", $sformatf("simulation limit of %0d ns reached at script line %0d",
                                                   limit_ns, line_number));
    finished = 1;
  end

  function automatic int token_count(string line);
    int count;
    bit in_token;
    count = 0;
    in_token = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") in_token = 0;
      else if (!in_token) begin
        in_token = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int expected_tokens(string keyword);
    case (keyword)
      "COVERAGE", "TRIGIN", "RESYNC", "END": return 1;
      "FLASHID", "FLASHSTATUS", "FLASHWREN": return 1;
      "AT", "READ", "DRAIN", "RESET", "PINRESET", "RESETFIRST", "PINRESETFIRST", "FLASHERASE", "FLASHWAIT",
        "RESETNOW", "RINGPTR": return 2;
      "WRITE", "LASTVALUE", "RING", "FLASHREAD", "CUTAT", "CUTWORDS", "RINGREL": return 3;
      "WAITSTATUS", "STREAM", "FLASHPROGRAM", "RAW": return 4;
      "WAITREG": return 5;
      "CUT", "FLASHREADCUT": return 7;
      default: return -1;
    endcase
  endfunction

  function automatic void bad_line(string line);
    tb_pkg::report_error("host script", $sformatf("line %0d not understood: %s", line_number, line));
  endfunction

  // The bridge is reset with the probe, so both queues are emptied
  task automatic pin_reset(longint time_ns);
    probe_reset_n = 0;
    pulse_sdram_reset();
    #(time_ns * 1000);
    probe_reset_n = 1;
    to_probe.delete();
    from_probe.delete();
    send_resync();
  endtask

  // FLASH COMMANDS
  // PROGRAM, ERASE and WRITE_ENABLE carry a fresh sequence bit. A refused one leaves the
  // bit of the last executed command as it was, so the next command is not taken as a
  // repeat.
  task automatic flash_command(string head, logic [3:0] opcode, logic [23:0] argument, logic [31:0] payload [$],
                               bit sequenced, bit refused);
    logic [31:0] read_data;
    bit ok;
    if (sequenced) write_sequence = !write_sequence;
    tb_pkg::begin_response();
    tb_pkg::readback_line(head);
    transact(head, opcode, argument, payload, 0, 1, read_data, ok, refused);
    tb_pkg::end_response();
    if (sequenced && refused) write_sequence = !write_sequence;
  endtask

  typedef logic [31:0] word_queue_t [$];

  function automatic word_queue_t page_words(int unsigned seed, longint bytes);
    logic [2047:0] page;
    logic [31:0] words [$];
    page = tb_pkg::seeded_page(seed, int'(bytes));
    for (int i = 0; i < 64; i++) words.push_back(page[32 * i +: 32]);
    return words;
  endfunction

  // Polls FLASH_STATUS until WIP is clear, with a pause of 1 us between polls
  task automatic flash_wait(longint timeout_ns);
    logic [31:0] status;
    longint deadline, polls;
    bit ok;
    deadline = longint'($time) + timeout_ns * 1000;
    polls = 0;
    forever begin
      transact("FLASHWAIT", OP_FLASH_STATUS, 24'd0, '{}, 1, 0, status, ok);
      polls++;
      if (ok && !status[0]) break;
      if (longint'($time) >= deadline) begin
        tb_pkg::report_error("host flash wait", $sformatf("FLASH_STATUS %08x after %0d polls in %0d ns",
                                                         status, polls, timeout_ns));
        break;
      end
      #(1_000_000);
    end
    tb_pkg::readback_line($sformatf("FLASHWAIT %0d %08x", polls, status));
    if (ok) tb_pkg::readback_line($sformatf("TRAILER %08x", trailer));
  endtask

  // CUT A FLASH COMMAND
  // The probe reset pin falls 6 ns after the rising clock edge that completes the given
  // number of bits of the next page program or sector erase, which keeps tCHSH, or 1 ns
  // after the bridge edge that hands the probe the given number of the command's words.
  // The command is sent, its response is lost, and the resync run waits in the bridge so
  // that the probe reads it at the first edge after the pin rises.
  bit cut_armed = 0;
  bit cut_fired = 0;
  int cut_words;
  longint cut_hold_ns;

  task automatic arm_cut(int bits, int words, longint hold_ns);
    cut_armed = 1;
    cut_fired = 0;
    cut_words = words;
    cut_hold_ns = hold_ns;
    if (words == 0) fork
      begin
        forever begin
          @(posedge tb_pkg::flash_clock);
          #1;
          if (tb_pkg::flash_command_opcode inside {8'h02, 8'h20} && tb_pkg::flash_command_bits >= bits) break;
        end
        #(6000 - 1);
        probe_reset_n = 0;
        cut_fired = 1;
      end
    join_none
  endtask

  task automatic cut_flash_command(logic [3:0] opcode, logic [23:0] argument, logic [31:0] payload [$]);
    longint deadline, first;
    check_idle("a cut flash command");
    write_sequence = !write_sequence;
    to_probe.push_back(command_word(opcode, write_sequence, argument));
    foreach (payload[i]) to_probe.push_back(payload[i]);
    deadline = longint'($time) + flash_timeout;
    if (cut_words > 0) begin
      first = words_to_probe;
      while (words_to_probe - first < cut_words && longint'($time) < deadline) @(posedge usb_clk);
      #(1000);
      if (words_to_probe - first >= cut_words) begin
        probe_reset_n = 0;
        cut_fired = 1;
      end
    end
    while (!cut_fired && longint'($time) < deadline) @(posedge usb_clk);
    cut_armed = 0;
    if (!cut_fired) begin
      tb_pkg::report_error("host cut", "the flash command did not reach the bit to cut at");
      return;
    end
    pulse_sdram_reset();
    to_probe.delete();
    from_probe.delete();
    send_resync();
    fork
      begin
        #(cut_hold_ns * 1000);
        probe_reset_n = 1;
      end
    join_none
  endtask

  // FLASH_READ CUT BY A CORE OR HOST RESET
  // A RESET write waits behind the read, so the lock of the domain's PLL is taken away for
  // 1 us once the given number of words has arrived. CS# must be high cs_ns after the reset is
  // asserted. A core reset pads the response, which is recorded, and a FLASH_WRITE_ENABLE goes
  // to the bridge at the release, ahead of any NOP. The parser waits for the run, so nothing may
  // answer it or select the flash for wait_ns, and the run follows. A host reset drops the
  // response, and the next map readout or flash command is held to wait_ns (check_cut_wait).
  task automatic flash_read_cut(logic [23:0] address, longint count, longint words, logic [4:0] domains,
                                longint cs_ns, longint wait_ns);
    logic [31:0] word;
    bit ok, core;
    int domain, assertions, releases;
    longint asserted, selects;

    core = domains == 5'h04;
    domain = core ? tb_pkg::WATCH_CORE : tb_pkg::WATCH_HOST;
    if (!tb_pkg::reset_watch || !tb_pkg::lock_loss_found[domain] || !(domains inside {5'h04, 5'h10})
        || words < 1 || words >= count) begin
      tb_pkg::report_error("host cut read", $sformatf("no reset watch or PLL for RESET %02x, or %0d of %0d words",
                                                      domains, words, count));
      return;
    end
    assertions = tb_pkg::reset_assertions[domain];
    releases = tb_pkg::reset_releases[domain];
    check_idle("FLASHREADCUT");
    to_probe.push_back(command_word(OP_FLASH_READ, write_sequence, address));
    to_probe.push_back(32'(count));
    last_word_index = words_to_probe + to_probe.size();
    if (core) begin
      tb_pkg::begin_response();
      tb_pkg::readback_line($sformatf("FLASHREADCUT %06x %0d", address, count));
    end

    // HEADER AND THE WORDS AHEAD OF THE CUT
    receive(header, ok, flash_timeout);
    if (!ok || header != {OP_FLASH_READ, write_sequence, 3'b100, 24'(count)}) begin
      tb_pkg::report_error("host cut read", $sformatf("header %08x to FLASHREADCUT", header));
      cut_wait_bound_ps = -1;
      if (core) tb_pkg::end_response();
      recover();
      return;
    end
    if (cut_wait_bound_ps >= 0) check_cut_wait("FLASHREADCUT", OP_FLASH_READ);
    else header_latency[OP_FLASH_READ] = longint'($time) - last_word_ps;
    readback_words = 0;
    readback_text = "";
    for (longint i = 0; i < words; i++) begin
      receive(word, ok);
      if (!ok) begin
        tb_pkg::report_error("host timeout", $sformatf("FLASHREADCUT stopped after %0d words", i));
        if (core) begin
          readback_flush();
          tb_pkg::end_response();
        end
        recover();
        return;
      end
      if (core) readback_word(word);
    end

    // LOCK LOSS
    tb_pkg::lock_lost[domain] = 1;
    fork
      begin
        #(1_000_000);
        tb_pkg::lock_lost[domain] = 0;
      end
    join_none
    wait_watch(domain, 0, assertions + 1, "FLASHREADCUT");
    asserted = tb_pkg::reset_asserted_ps[domain];
    if (longint'($time) < asserted + cs_ns * 1000) #(asserted + cs_ns * 1000 - longint'($time));
    if (tb_pkg::flash_cs_n !== 1'b1)
      tb_pkg::report_error("host cut read", $sformatf("CS# low %0d ns after the reset", cs_ns));
    if (tb_pkg::flash_cs_n === 1'b1 && tb_pkg::flash_rise_ps >= asserted)
      $display("host: FLASHREADCUT %02x reset at %0.3f ns after %0d words, CS# rose %0.3f ns after it", domains,
               real'(asserted) / 1000.0, words, real'(tb_pkg::flash_rise_ps - asserted) / 1000.0);
    else
      $display("host: FLASHREADCUT %02x reset at %0.3f ns after %0d words, CS# %s", domains,
               real'(asserted) / 1000.0, words, tb_pkg::flash_cs_n === 1'b1 ? "high before it" : "low");

    if (!core) begin
      from_probe.delete();
      wait_watch(domain, 1, releases + 1, "FLASHREADCUT");
      run_end_index = words_to_probe + to_probe.size() + RESYNC_WORDS;
      send_resync();
      cut_wait_bound_ps = wait_ns * 1000;
      return;
    end

    // COMMAND AT THE CORE RELEASE, THEN THE PADDED REST
    wait_watch(domain, 1, releases + 1, "FLASHREADCUT");
    selects = tb_pkg::flash_selects;
    write_sequence = !write_sequence;
    to_probe.push_back(command_word(OP_FLASH_WRITE_ENABLE, write_sequence, 24'd0));
    last_word_index = words_to_probe + to_probe.size();
    for (longint i = words; i < count; i++) begin
      receive(word, ok);
      if (!ok) begin
        tb_pkg::report_error("host timeout", $sformatf("FLASHREADCUT stopped after %0d words", i));
        readback_flush();
        tb_pkg::end_response();
        recover();
        return;
      end
      readback_word(word);
    end
    readback_flush();
    receive(trailer, ok);
    if (!ok) begin
      tb_pkg::report_error("host timeout", "no response trailer to FLASHREADCUT");
      tb_pkg::end_response();
      recover();
      return;
    end
    tb_pkg::readback_line($sformatf("TRAILER %08x", trailer));
    tb_pkg::end_response();
    if (trailer[31:25] != header[31:25] || (!trailer[24] && trailer[23:0] != 0) || longint'(trailer[23:0]) > count)
      tb_pkg::report_error("host framing", $sformatf("trailer %08x after header %08x to FLASHREADCUT", trailer, header));

    #(wait_ns * 1000);
    $display("host: core released at %0.3f ns, FLASH_WRITE_ENABLE taken at %0.3f ns",
             real'(tb_pkg::reset_released_ps[domain]) / 1000.0,
             words_to_probe >= last_word_index ? real'(last_word_ps) / 1000.0 : -1.0);
    if (from_probe.size() != 0)
      tb_pkg::report_error("host first cycle", $sformatf("%0d words, first %08x, answer the command sent at the release",
                                                         from_probe.size(), from_probe[0]));
    if (tb_pkg::flash_selects != selects)
      tb_pkg::report_error("host first cycle", "the command sent at the core release selected the flash");
    from_probe.delete();
    send_resync();
  endtask

  // A RESET write whose resync run follows while the domain is still in reset, so the
  // next command waits in the bridge when the reset ends. Words that a host reset
  // would discard must not reach the probe before it starts, so for the host domain
  // the run waits until the probe holds usb_oe_n high for three edges.
  task automatic reset_now(logic [4:0] domains);
    logic [31:0] word;
    bit ok;
    int high_edges;
    send_reset_write("RESETNOW", domains);
    if ((domains & RESET_HOST) == 0) send_resync();
    repeat (2) begin
      receive(word, ok);
      if (!ok || word != {OP_WRITE, write_sequence, 1'b1, 1'b0, 25'd0})
        tb_pkg::report_error("host framing", $sformatf("response %08x to the RESETNOW write", word));
    end
    if ((domains & RESET_HOST) == 0) return;
    high_edges = 0;
    for (int edges = 0; edges < 200 && high_edges < 3; edges++) begin
      @(posedge usb_clk);
      high_edges = oe_n_d === 1'b1 ? high_edges + 1 : 0;
    end
    if (high_edges < 3) tb_pkg::report_error("host reset", "no host reset seen within 2 us of the RESETNOW answer");
    send_resync();
  endtask

  task automatic send_reset_write(string name, logic [4:0] domains);
    check_idle(name);
    write_sequence = !write_sequence;
    to_probe.push_back(command_word(OP_WRITE, write_sequence, {12'd0, REG_RESET}));
    to_probe.push_back({27'd0, domains});
    if ((domains & RESET_SDRAM) != 0) pulse_sdram_reset();
  endtask

  task automatic pulse_sdram_reset();
    sdram_reset = 1;
    #(1000);
    sdram_reset = 0;
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, longint timeout_ns);
    logic [31:0] status;
    longint deadline;
    bit ok;
    deadline = longint'($time) + timeout_ns * 1000;
    forever begin
      transact("READ STATUS", OP_READ, {12'd0, REG_STATUS}, '{}, 1, 0, status, ok);
      if (ok && (status & mask) == expected) return;
      if (longint'($time) >= deadline) begin
        tb_pkg::report_error("host status", $sformatf("STATUS %08x, waited for %08x under mask %08x",
                                                      status, expected, mask));
        return;
      end
      #(200_000);
    end
  endtask

  // Polls once a microsecond, because a wait for the ring to fill can last a large part of a second
  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                               longint timeout_ns);
    logic [31:0] value;
    longint deadline;
    bit ok;
    deadline = longint'($time) + timeout_ns * 1000;
    forever begin
      transact($sformatf("READ %03x", address), OP_READ, {12'd0, address}, '{}, 1, 0, value, ok);
      if (ok && (value & mask) == expected) return;
      if (longint'($time) >= deadline) begin
        tb_pkg::report_error("host register", $sformatf("register %03x read %08x, waited for %08x under mask %08x",
                                                        address, value, expected, mask));
        return;
      end
      #(1_000_000);
    end
  endtask

  // FIRST-CYCLE RESETS
  // The watch in tb_top gives the release of the logic behind each port. For a host or core
  // reset the resynchronization run is queued as soon as the reset is asserted, so that it
  // waits on the bridge when the reset ends. After an SDRAM reset the script goes on at the
  // release, so the next command is queued in the first bridge cycle after it.
  function automatic int watched_domain(logic [4:0] domains);
    if (domains[4]) return tb_pkg::WATCH_HOST;
    if (domains[2]) return tb_pkg::WATCH_CORE;
    if (domains[3]) return tb_pkg::WATCH_SDRAM;
    return -1;
  endfunction

  task automatic wait_watch(int domain, bit released, int count, string place);
    longint deadline;
    deadline = longint'($time) + 20_000_000;
    while ((released ? tb_pkg::reset_releases[domain] : tb_pkg::reset_assertions[domain]) < count) begin
      if (longint'($time) >= deadline) begin
        tb_pkg::report_error("host first cycle", $sformatf("%s: domain %0d was not %s within 20 us", place, domain,
                                                           released ? "released" : "reset"));
        return;
      end
      @(posedge usb_clk);
    end
  endtask

  task automatic first_cycle_reset(logic [4:0] domains);
    int domain;
    int assertions, releases;
    domain = watched_domain(domains);
    if (!tb_pkg::reset_watch || domain < 0) begin
      tb_pkg::report_error("host first cycle", $sformatf("no reset watch for RESET %02x", domains));
      return;
    end
    assertions = tb_pkg::reset_assertions[domain];
    releases = tb_pkg::reset_releases[domain];
    check_idle("RESETFIRST");
    write_sequence = !write_sequence;
    to_probe.push_back(command_word(OP_WRITE, write_sequence, {12'd0, REG_RESET}));
    to_probe.push_back({27'd0, domains});
    if ((domains & RESET_SDRAM) != 0) pulse_sdram_reset();
    wait_watch(domain, 0, assertions + 1, "RESETFIRST");
    if (domain != tb_pkg::WATCH_SDRAM) begin
      from_probe.delete();
      send_resync();
    end
    wait_watch(domain, 1, releases + 1, "RESETFIRST");
    if (domain == tb_pkg::WATCH_HOST && to_probe.size() != RESYNC_WORDS)
      tb_pkg::report_error("host first cycle", $sformatf("%0d of the %0d run words wait at the host release",
                                                         to_probe.size(), RESYNC_WORDS));
    if (domain == tb_pkg::WATCH_SDRAM) begin
      if (from_probe.size() != 2 || from_probe[0] != {OP_WRITE, write_sequence, 1'b1, 1'b0, 25'd0})
        tb_pkg::report_error("host framing", $sformatf("%0d words in response to the RESET write at the release",
                                                       from_probe.size()));
      from_probe.delete();
    end
    $display("host: RESET %02x released at %0.3f ns with %0d words waiting", domains,
             real'(tb_pkg::reset_released_ps[domain]) / 1000.0, to_probe.size());
  endtask

  task automatic first_cycle_pin_reset(longint time_ns);
    int releases;
    if (!tb_pkg::reset_watch) begin
      tb_pkg::report_error("host first cycle", "no reset watch for PINRESETFIRST");
      return;
    end
    releases = tb_pkg::reset_releases[tb_pkg::WATCH_HOST];
    pin_reset(time_ns);
    wait_watch(tb_pkg::WATCH_HOST, 1, releases + 1, "PINRESETFIRST");
    if (to_probe.size() != RESYNC_WORDS)
      tb_pkg::report_error("host first cycle", $sformatf("%0d of the %0d run words wait at the host release",
                                                         to_probe.size(), RESYNC_WORDS));
    $display("host: pin reset, host released at %0.3f ns",
             real'(tb_pkg::reset_released_ps[tb_pkg::WATCH_HOST]) / 1000.0);
  endtask

  // RESET BETWEEN A COMMAND WORD AND ITS PAYLOAD
  // A WRITE's command word and payload go out gap_ns apart. A register reset (bits 4 or 2) is
  // written first and the command word follows delay_ns after its payload was taken. The pin
  // reset (bit 5) falls delay_ns after the command word was taken, for 1 us. The watch gives
  // where the reset fell, which must be the place named. After the run the WRITE is repeated
  // with the same sequence bit, so it takes effect exactly once.
  task automatic cut_command(logic [5:0] domains, longint delay_ns, longint gap_ns, logic [11:0] address,
                             logic [31:0] data, string place);
    longint started, word_taken, payload_taken, asserted, deadline;
    longint index;
    int domain, assertions, releases;
    bit cut_sequence;
    string found;
    logic [31:0] read_data;
    bit ok;

    domain = domains[5] || domains[4] ? tb_pkg::WATCH_HOST : tb_pkg::WATCH_CORE;
    if (!tb_pkg::reset_watch || (domains != 6'h20 && domains != 6'h10 && domains != 6'h04)) begin
      tb_pkg::report_error("host cut", $sformatf("no reset watch or a domain other than host, core or pin: %02x",
                                                 domains));
      return;
    end
    assertions = tb_pkg::reset_assertions[domain];
    releases = tb_pkg::reset_releases[domain];
    check_idle("CUT");
    started = longint'($time);

    if (!domains[5]) begin
      write_sequence = !write_sequence;
      to_probe.push_back(command_word(OP_WRITE, write_sequence, {12'd0, REG_RESET}));
      to_probe.push_back({27'd0, domains[4:0]});
      while (to_probe.size() != 0) @(posedge usb_clk);
      #(delay_ns * 1000);
    end

    // COMMAND WORD, THEN PAYLOAD
    write_sequence = !write_sequence;
    cut_sequence = write_sequence;
    index = words_to_probe + 1;
    to_probe.push_back(command_word(OP_WRITE, cut_sequence, {12'd0, address}));
    word_taken = -1;
    payload_taken = -1;
    deadline = longint'($time) + gap_ns * 1000;
    while (longint'($time) < deadline) begin
      @(posedge usb_clk);
      if (word_taken < 0 && words_to_probe >= index) begin
        word_taken = longint'($time);
        if (domains[5]) begin
          fork
            begin
              #(delay_ns * 1000);
              probe_reset_n = 0;
              pulse_sdram_reset();
              #(1_000_000);
              probe_reset_n = 1;
            end
          join_none
        end
      end
    end
    to_probe.push_back(data);
    deadline = longint'($time) + 20_000_000;
    while (words_to_probe < index + 1 && longint'($time) < deadline) begin
      @(posedge usb_clk);
      if (word_taken < 0 && words_to_probe >= index) word_taken = longint'($time);
    end
    if (words_to_probe >= index + 1) payload_taken = longint'($time);

    // WHERE THE RESET FELL
    wait_watch(domain, 0, assertions + 1, "CUT");
    asserted = tb_pkg::reset_asserted_ps[domain];
    if (word_taken < 0 || payload_taken < 0) found = "untaken";
    else if (asserted < word_taken) found = "before";
    else if (asserted < payload_taken) found = "between";
    else found = "after";
    $display("host: CUT %02x reset at %0.3f ns, command word taken at %0.3f ns, payload at %0.3f ns: %s",
             domains, real'(asserted) / 1000.0, real'(word_taken) / 1000.0, real'(payload_taken) / 1000.0, found);
    if (found != place)
      tb_pkg::report_error("host cut", $sformatf("reset fell %s the command word and payload, expected %s",
                                                 found, place));

    // RESYNCHRONIZE AND REPEAT
    wait_watch(domain, 1, releases + 1, "CUT");
    #(2_000_000);
    from_probe.delete();
    to_probe.delete();
    send_resync();
    write_sequence = cut_sequence;
    allow_not_executed = 1;
    transact($sformatf("WRITE %03x", address), OP_WRITE, {12'd0, address}, '{data}, 0, 0, read_data, ok);
    allow_not_executed = 0;
  endtask

  // A reset of the core or host domain may cut the response to this WRITE,
  // so it is only required when neither is reset. The resync run follows
  // after every reset.
  task automatic domain_reset(logic [4:0] domains);
    send_reset_write("RESET", domains);
    #(5_000_000);
    if ((domains & RESET_CORE_OR_HOST) == 0) begin
      if (from_probe.size() != 2 || from_probe[0] != {OP_WRITE, write_sequence, 1'b1, 1'b0, 25'd0}
          || from_probe[1] != from_probe[0])
        tb_pkg::report_error("host framing", $sformatf("%0d words in response to the RESET write, first %08x",
                                                       from_probe.size(),
                                                       from_probe.size() > 0 ? from_probe[0] : 32'd0));
    end
    from_probe.delete();
    send_resync();
  endtask

  // STREAMING DRAIN
  // The host reads the ring from its own index up to RING_WRITE and hands every
  // readout back through RING_READ. RING_WRITE equal to the index is an empty or
  // a full ring, and RING_FILL tells the two apart.
  localparam longint STREAM_POLL_PS = 1_000_000;

  longint stream_index = 0;
  longint stream_records = 0;

  // Polls until one poll at or after until_ns finds nothing new, or until limit
  // records (0 for none) have been read by STREAM lines
  task automatic stream_drain(longint until_ns, longint chunk, longint limit);
    logic [31:0] value;
    longint waiting, count;
    bit ok;
    forever begin
      transact("READ RING_WRITE", OP_READ, {12'd0, REG_RING_WRITE}, '{}, 1, 0, value, ok);
      if (!ok) return;
      waiting = (longint'(value[20:0]) - stream_index) & (ring_records - 1);
      if (waiting == 0) begin
        transact("READ RING_FILL", OP_READ, {12'd0, REG_RING_FILL}, '{}, 1, 0, value, ok);
        if (!ok) return;
        if (longint'(value[21:0]) == ring_records) waiting = ring_records;
      end

      if (waiting == 0) begin
        if (longint'($time) >= until_ns * 1000) return;
        #(STREAM_POLL_PS);
        continue;
      end

      while (waiting > 0) begin
        count = waiting < chunk ? waiting : chunk;
        tb_pkg::begin_response();
        tb_pkg::readback_line($sformatf("STREAM %0d %0d", stream_index, count));
        transact("STREAM", OP_RING, 24'(stream_index), '{32'(count)}, 8 * count, 1, value, ok);
        tb_pkg::end_response();
        if (!ok) return;
        stream_index = (stream_index + count) % ring_records;
        stream_records += count;
        waiting -= count;

        write_sequence = !write_sequence;
        transact("WRITE RING_READ", OP_WRITE, {12'd0, REG_RING_READ}, '{32'(stream_index)}, 0, 0, value, ok);
        if (!ok || (limit > 0 && stream_records >= limit)) return;
      end
    end
  endtask

endmodule
