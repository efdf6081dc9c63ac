`timescale 1ps/1ps
module tb_host_port;

  // CLOCKS
  logic host_clk = 0, core_clk = 0, sdram_clk = 0;
  always #5000 host_clk = !host_clk;
  always #5555 core_clk = !core_clk;
  always #4000 sdram_clk = !sdram_clk;

  int errors = 0;
  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // RESETS (model of the top-level reset controller)
  logic host_request = 0, core_request = 0, sdram_request = 0;
  logic checks_on = 0;
  initial begin #60000; host_request = 1; core_request = 1; sdram_request = 1; #1000 checks_on = 1; end
  logic [4:0] soft_reset;
  logic soft_host = 0, soft_core = 0, soft_sdram = 0;
  logic host_rst_n, core_rst_n, sdram_rst_n;

  reset_sync host_sync  (.clk(host_clk),  .async_rst_n(!(host_request || soft_host)),   .rst_n(host_rst_n));
  reset_sync core_sync  (.clk(core_clk),  .async_rst_n(!(core_request || soft_core)),   .rst_n(core_rst_n));
  reset_sync sdram_sync (.clk(sdram_clk), .async_rst_n(!(sdram_request || soft_sdram)), .rst_n(sdram_rst_n));

  // soft reset: seen about 100 ns later, held 640 ns
  for (genvar d = 2; d < 5; d++) begin : g_soft
    always @(posedge soft_reset[d]) begin
      #100000;
      if (d == 2) soft_core = 1; else if (d == 3) soft_sdram = 1; else soft_host = 1;
      #640000;
      if (d == 2) soft_core = 0; else if (d == 3) soft_sdram = 0; else soft_host = 0;
    end
  end

  // soft reset pulse width
  int soft_high_cycles = 0;
  int soft_pulses = 0;
  logic [4:0] soft_last_value;
  realtime soft_rise_time;
  always @(posedge host_clk) begin
    if (soft_reset != 0) begin
      if (soft_high_cycles == 0) begin
        soft_rise_time = $realtime;
        soft_last_value = soft_reset;
      end
      soft_high_cycles++;
    end else if (soft_high_cycles != 0) begin
      if (soft_high_cycles != 16) fail($sformatf("soft_reset held %0d cycles", soft_high_cycles));
      soft_pulses++;
      soft_high_cycles = 0;
    end
  end

  // DUT
  logic [31:0] usb_data_in, usb_data_out;
  logic usb_data_oe, usb_rxf_n = 1, usb_txe_n = 1, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  logic reg_request, reg_write, reg_done = 0;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data = 0;
  logic frozen_ready = 0;
  logic map_read_request, map_read_lastvalue, map_read_valid = 0, map_read_ready;
  logic [12:0] map_read_first;
  logic [13:0] map_read_count;
  logic [31:0] map_read_data = 0;
  logic flash_request, flash_refuse, page_write, flash_read_ready;
  logic flash_idle = 1, flash_answer = 0, flash_read_valid = 0;
  logic flash_link_rst_n;
  logic [3:0] flash_opcode;
  logic [23:0] flash_address;
  logic [16:0] flash_words;
  logic [31:0] flash_answer_data = 0, page_data, flash_read_data = 0;
  logic [5:0] page_index;
  logic ring_read_request, ring_read_valid = 0, ring_read_ready;
  logic [20:0] ring_read_first;
  logic [21:0] ring_read_count;
  logic [31:0] ring_read_data = 0;
  logic counter_clear = 0;
  logic [31:0] count_commands, count_repeated, count_resyncs, count_bad_commands;

  host_port dut (.*);

  // BRIDGE MODEL
  int unsigned to_probe [$];
  int unsigned from_probe [$];
  realtime from_probe_time [$];
  int rxf_stall_percent = 20, txe_stall_percent = 20;
  logic [31:0] bridge_word;
  logic previous_oe_n = 1, previous_data_oe = 0;
  int words_taken = 0;
  bit txe_held = 0;

  always @(posedge host_clk) begin
    // values of the cycle that ends at this edge
    automatic logic sampled_rd_n = usb_rd_n, sampled_wr_n = usb_wr_n, sampled_oe_n = usb_oe_n;
    automatic logic sampled_data_oe = usb_data_oe, sampled_rxf_n = usb_rxf_n, sampled_txe_n = usb_txe_n;
    automatic logic [31:0] sampled_out = usb_data_out;

    if (checks_on) begin
    if (!usb_siwu_n) fail("siwu low");
    if (!host_rst_n && (!sampled_rd_n || !sampled_wr_n || !sampled_oe_n || sampled_data_oe))
      fail("strobes active in reset");
    if (!host_rst_n && usb_reset_n) fail("usb_reset_n high in reset");
    if (!sampled_rd_n && (sampled_oe_n || previous_oe_n)) fail("rd_n low without oe_n low a cycle before");
    if (!sampled_oe_n && (sampled_data_oe || previous_data_oe)) fail("oe_n low while probe drove the bus");
    if (!sampled_wr_n && !sampled_data_oe) fail("wr_n low with bus released");
    end

    if (!sampled_rxf_n && !sampled_rd_n) begin
      if (to_probe.size() == 0) fail("read with no word");
      else void'(to_probe.pop_front());
    end
    if (!sampled_txe_n && !sampled_wr_n) begin
      from_probe.push_back(sampled_out);
      from_probe_time.push_back($realtime);
      words_taken++;
    end
    previous_oe_n = sampled_oe_n;
    previous_data_oe = sampled_data_oe;

    #1000;
    if (!usb_reset_n) begin
      to_probe.delete();
    end
    usb_rxf_n = !(to_probe.size() != 0 && $urandom_range(99) >= rxf_stall_percent);
    bridge_word = to_probe.size() != 0 ? to_probe[0] : 32'hBAD0BAD0;
    // TXE# stays high for at least two edges once it rises
    if (usb_txe_n && !txe_held) begin txe_held = 1; end
    else begin txe_held = 0; usb_txe_n = !($urandom_range(99) >= txe_stall_percent); end
  end

  always_comb begin
    if (!usb_oe_n && usb_data_oe) usb_data_in = 32'hDEADBEEF;
    else if (!usb_oe_n)           usb_data_in = bridge_word;
    else if (usb_data_oe)         usb_data_in = usb_data_out;
    else                          usb_data_in = 32'h0BAD0BAD;
  end

  // REGISTER BUS MODEL
  logic [31:0] registers [4096];
  int reg_stall = 0;                 // extra cycles before reg_done
  int reg_requests = 0;
  int core_generation = 0;
  always @(negedge core_rst_n) core_generation++;
  initial for (int i = 0; i < 4096; i++) registers[i] = 32'h5200_0000 + i;

  always @(posedge core_clk) begin
    if (reg_request) begin
      automatic logic write = reg_write;
      automatic logic [11:0] address = reg_address;
      automatic logic [31:0] data = reg_write_data;
      reg_requests++;
      if (!core_rst_n) fail("reg_request in core reset");
      if (address == 12'h004) fail("RESET register reached the register bus");
      fork begin
        automatic int generation = core_generation;
        repeat ($urandom_range(1, 5) + reg_stall) @(posedge core_clk);
        if (core_rst_n && generation == core_generation) begin
          if (write) registers[address] = data;
          #1000 reg_done = 1; reg_read_data = write ? 0 : registers[address];
          @(posedge core_clk); #1000 reg_done = 0;
        end
      end join_none
    end
  end

  // MAP MODEL
  function automatic logic [31:0] map_word(logic lastvalue, int first, int k);
    if (!lastvalue) return 32'hC500_0000 + k;
    return 32'h1A00_0000 + ((first + k / 4) % 8192) * 4 + k % 4;
  endfunction

  int map_owed = 0, map_sent = 0, map_valid_percent = 90;
  logic map_lastvalue_q;
  int map_first_q;
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_owed = 0;
      map_read_valid <= 0;
    end else begin
      if (map_read_valid && map_read_ready) begin
        map_owed--;
        map_sent++;
      end
      if (map_read_request) begin
        if (map_owed != 0) fail("map request during a readout");
        map_lastvalue_q = map_read_lastvalue;
        map_first_q = map_read_first;
        map_owed = map_read_lastvalue ? 4 * map_read_count : map_read_count;
        if (!map_read_lastvalue && (map_read_count != 8192 || map_read_first != 0)) fail("coverage request fields");
        map_sent = 0;
      end
      if (map_read_valid && !map_read_ready) begin
      end else if (map_owed != 0) begin
        map_read_valid <= $urandom_range(99) < map_valid_percent;
        map_read_data <= map_word(map_lastvalue_q, map_first_q, map_sent);
      end else begin
        map_read_valid <= 0;
      end
    end
  end

  // SDRAM MODEL
  // Bursts of up to 512 words start only after a cycle with valid low and ready high, come
  // after a fixed latency and are delivered back to back; ready must stay high throughout.
  function automatic logic [31:0] ring_word(int first, int k);
    return 32'h8000_0000 + (((first + k / 8) % 2097152) * 8 + k % 8);
  endfunction

  int ring_owed = 0, ring_sent = 0, ring_first_q = 0, ring_burst_left = 0, ring_latency = 0;
  int ring_gap_percent = 10;
  logic ring_full_bursts = 0;
  logic ring_checking = 0;
  always @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      ring_owed = 0;
      ring_burst_left = 0;
      ring_latency = 0;
      ring_read_valid <= 0;
    end else begin
      if (ring_read_valid) begin
        if (!ring_read_ready) fail("ring_read_ready low inside a burst");
        ring_owed--;
        ring_sent++;
        ring_burst_left--;
      end
      if (ring_read_request) begin
        if (ring_owed != 0) fail("ring request during a readout");
        ring_owed = 8 * ring_read_count;
        ring_first_q = ring_read_first;
        ring_sent = 0;
        ring_burst_left = 0;
      end
      ring_read_valid <= 0;
      if (ring_burst_left > 0 && ring_latency == 0) begin
        ring_read_valid <= 1;
        ring_read_data <= ring_word(ring_first_q, ring_sent);
      end else if (ring_burst_left > 0) begin
        ring_latency--;
      end else if (ring_owed > 0 && !ring_read_valid && ring_read_ready && $urandom_range(99) >= ring_gap_percent) begin
        ring_burst_left = ring_owed < 512 ? ring_owed : 512;
        if (!ring_full_bursts) ring_burst_left = $urandom_range(1, 3) == 1 ? $urandom_range(1, ring_burst_left) : ring_burst_left;
        ring_latency = 4;
      end
    end
  end

  // HOST SOFTWARE
  logic sequence_bit = 0;
  int expected_commands = 0, expected_repeated = 0, expected_resyncs = 0, expected_bad = 0;

  task automatic send(int unsigned word);
    to_probe.push_back(word);
  endtask

  task automatic send_nops(int count);
    repeat (count) send(0);
  endtask

  task automatic resync();
    send_nops(72);
    expected_resyncs++;
  endtask

  task automatic wait_words(int count, int timeout_cycles);
    int waited = 0;
    while (from_probe.size() < count && waited < timeout_cycles) begin
      @(posedge host_clk);
      waited++;
    end
  endtask

  realtime last_word_time;
  function automatic int unsigned take();
    last_word_time = from_probe_time.pop_front();
    return from_probe.pop_front();
  endfunction

  // Checks one response; kind 0 none, 1 word, 2 coverage, 3 last value, 4 ring.
  task automatic expect_response(string name, int opcode, logic seq, logic executed, logic error,
                                 int count, int kind, int first, int unsigned word, logic may_abort,
                                 output int padded_out);
    int unsigned header, trailer, payload;
    int padded = 0, zeros_from = -1;
    wait_words(1, 20000);
    if (from_probe.size() < 1) begin
      fail({name, ": no response"});
      padded_out = -1;
      return;
    end
    header = take();
    if (header != {opcode[3:0], seq, executed, error, 1'b0, count[23:0]})
      fail($sformatf("%s: header %08x, expected %08x", name, header,
                     {opcode[3:0], seq, executed, error, 1'b0, count[23:0]}));
    for (int k = 0; k < count; k++) begin
      int unsigned expected;
      wait_words(1, 50000);
      if (from_probe.size() < 1) begin
        fail($sformatf("%s: payload word %0d missing", name, k));
        padded_out = -1;
        return;
      end
      payload = take();
      unique case (kind)
        1: expected = word;
        2: expected = map_word(0, 0, k);
        3: expected = map_word(1, first, k);
        4: expected = ring_word(first, k);
        default: expected = 0;
      endcase
      if (may_abort && payload == 0 && zeros_from < 0) zeros_from = k;
      if (zeros_from >= 0) begin
        if (payload != 0) fail($sformatf("%s: word %0d nonzero after padding", name, k));
        padded++;
      end else if (payload != expected) begin
        fail($sformatf("%s: word %0d is %08x, expected %08x", name, k, payload, expected));
      end
    end
    wait_words(1, 20000);
    if (from_probe.size() < 1) begin
      fail({name, ": no trailer"});
      padded_out = -1;
      return;
    end
    trailer = take();
    if (trailer != {opcode[3:0], seq, executed, error, padded != 0, 24'(padded)})
      fail($sformatf("%s: trailer %08x, expected %08x", name, trailer,
                     {opcode[3:0], seq, executed, error, padded != 0, 24'(padded)}));
    padded_out = padded;
  endtask

  task automatic expect_silence(string name, int cycles);
    wait_words(1, cycles);
    if (from_probe.size() != 0) fail($sformatf("%s: unexpected word %08x", name, from_probe[0]));
    from_probe.delete();
    from_probe_time.delete();
  endtask

  function automatic int unsigned command_word(int opcode, logic seq, int argument);
    return {opcode[3:0], seq, 3'b000, argument[23:0]};
  endfunction

  task automatic do_read(int address);
    int padded;
    send(command_word(2, 0, address));
    expected_commands++;
    expect_response($sformatf("READ %03x", address), 2, 0, 1, 0, 1, 1, 0, registers[address], 0, padded);
  endtask

  task automatic do_write(int address, int unsigned data, logic executed);
    int padded;
    send(command_word(1, sequence_bit, address));
    send(data);
    if (executed) expected_commands++; else expected_repeated++;
    expect_response($sformatf("WRITE %03x", address), 1, sequence_bit, executed, 0, 0, 0, 0, 0, 0, padded);
  endtask

  task automatic do_bad(int unsigned command, int payload, logic has_payload, int opcode, logic seq);
    int padded;
    send(command);
    if (has_payload) send(payload);
    expected_bad++;
    expect_response($sformatf("bad %08x", command), opcode, seq, 0, 1, 0, 0, 0, 0, 0, padded);
  endtask

  task automatic do_lastvalue(int first, int count);
    int padded;
    send(command_word(4, 0, first));
    send(count);
    expected_commands++;
    expect_response($sformatf("LASTVALUE %0d+%0d", first, count), 4, 0, 1, 0, 4 * count, 3, first, 0, 0, padded);
  endtask

  task automatic do_ring(int first, int count);
    int padded;
    send(command_word(5, 1, first));
    send(count);
    expected_commands++;
    expect_response($sformatf("RING %0d+%0d", first, count), 5, 1, 1, 0, 8 * count, 4, first, 0, 0, padded);
  endtask

  task automatic do_coverage();
    int padded;
    send(command_word(3, 0, 0));
    expected_commands++;
    expect_response("COVERAGE", 3, 0, 1, 0, 8192, 2, 0, 0, 0, padded);
  endtask

  // the answer must have reached the bridge before soft_reset rises
  task automatic check_answer_first(string name);
    realtime answered = last_word_time;
    int pulses = soft_pulses;
    wait (soft_pulses != pulses || soft_high_cycles != 0);
    if (soft_rise_time <= answered) fail({name, ": soft_reset rose before the answer left"});
  endtask

  task automatic check_counters(string when);
    repeat (20) @(posedge core_clk);
    if (count_commands != expected_commands || count_repeated != expected_repeated ||
        count_resyncs != expected_resyncs || count_bad_commands != expected_bad)
      fail($sformatf("%s: counters %0d %0d %0d %0d, expected %0d %0d %0d %0d", when,
                     count_commands, count_repeated, count_resyncs, count_bad_commands,
                     expected_commands, expected_repeated, expected_resyncs, expected_bad));
  endtask

  task automatic clear_counters();
    @(posedge core_clk); #1000 counter_clear = 1;
    @(posedge core_clk); #1000 counter_clear = 0;
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
  endtask

  task automatic pulse_core_reset();
    core_request = 1;
    #300000;
    core_request = 0;
  endtask

  // THROUGHPUT
  task automatic measure_ring(int count, output real words_per_cycle);
    realtime start_time, end_time;
    int padded;
    int saved_rxf = rxf_stall_percent, saved_txe = txe_stall_percent, saved_gap = ring_gap_percent;
    txe_stall_percent = 0;
    ring_gap_percent = 0;
    ring_full_bursts = 1;
    send(command_word(5, 1, 7));
    send(count);
    expected_commands++;
    wait_words(1, 20000);
    start_time = from_probe_time[0];
    wait_words(8 * count + 2, 200000);
    end_time = from_probe_time[8 * count + 1];
    words_per_cycle = real'(8 * count + 1) / ((end_time - start_time) / 10000.0);
    expect_response("RING throughput", 5, 1, 1, 0, 8 * count, 4, 7, 0, 0, padded);
    txe_stall_percent = saved_txe;
    ring_gap_percent = saved_gap;
    ring_full_bursts = 0;
    rxf_stall_percent = saved_rxf;
  endtask

`ifdef DEBUG
  initial begin
    #31000000;
    repeat (60) begin
      #100000;
      $display("%0t to_probe=%0d mode=%0d oe=%b rd=%b rxf=%b rxcount=%0d pstate=%0d nop=%0d cut=%b hostrst=%b corelink=%b agent=%0d ready=%b",
        $time, to_probe.size(), dut.bridge.mode, usb_oe_n, usb_rd_n, usb_rxf_n,
        dut.bridge.rx_count, dut.commands.state, dut.commands.nop_run, dut.commands.core_cut,
        host_rst_n, dut.core_link_host_rst_n, dut.agent.state, dut.commands.agent_ready_synced);
      $display("   gen=%0d wr=%b txe=%b txcount=%0d oe_data=%b out=%08x from=%0d link_sent=%b req=%b ans=%b/%b",
        dut.commands.generator, usb_wr_n, usb_txe_n, dut.bridge.tx_count, usb_data_oe, usb_data_out, from_probe.size(),
        dut.commands.link_sent, dut.commands.request_toggle, dut.commands.answer_synced, dut.commands.answer_seen);
    end
  end
`endif

  // SCENARIO
  initial begin
    int padded;
    real rate;
    int delivered;

    #200000;
    host_request = 0; core_request = 0; sdram_request = 0;
    repeat (10) @(posedge host_clk);

    // 1. power-up: a broken run is not a lock
    $display("%0t section 1", $time);
    send_nops(50); send(32'h1234_5678); send_nops(30);
    send(command_word(2, 0, 0));
    expect_silence("broken run", 3000);
    send_nops(71);
    send(command_word(2, 0, 0));
    expect_silence("run of 71", 3000);
    resync();
    send(command_word(2, 0, 0));
    expected_commands++;
    expect_response("READ ID", 2, 0, 1, 0, 1, 1, 0, registers[0], 0, padded);

    // 2. WRITE seq rule
    $display("%0t section 2", $time);
    sequence_bit = 1;
    do_write(12'h020, 32'h1111_1111, 1);
    if (registers[12'h020] != 32'h1111_1111) fail("WRITE not executed");
    do_write(12'h020, 32'h2222_2222, 0);
    if (registers[12'h020] != 32'h1111_1111) fail("repeated WRITE executed");
    sequence_bit = 0;
    do_write(12'h020, 32'h3333_3333, 1);
    if (registers[12'h020] != 32'h3333_3333) fail("toggled WRITE not executed");
    do_read(12'h020);

    // 3. errors
    $display("%0t section 3", $time);
    do_bad(32'hC000_0000, 0, 0, 12, 0);
    do_bad(32'hF800_0001, 0, 0, 15, 1);
    do_bad(32'h0000_0001, 0, 0, 0, 0);
    do_bad(32'h0800_0000, 0, 0, 0, 1);
    do_bad(32'h2100_0000, 0, 0, 2, 0);
    do_bad(32'h2000_1000, 0, 0, 2, 0);
    do_bad(32'h3000_0001, 0, 0, 3, 0);
    do_bad(32'h1400_0020, 32'h4444_4444, 1, 1, 0);
    do_bad(32'h1000_1020, 32'h4444_4444, 1, 1, 0);
    do_bad(32'h4000_0000, 0, 1, 4, 0);
    do_bad(32'h4000_0000, 8193, 1, 4, 0);
    do_bad(32'h4000_2000, 1, 1, 4, 0);
    do_bad(32'h5000_0000, 0, 1, 5, 0);
    do_bad(32'h5000_0000, 2097152, 1, 5, 0);
    do_bad(32'h5020_0000, 1, 1, 5, 0);
    if (registers[12'h020] != 32'h3333_3333) fail("bad WRITE executed");
    frozen_ready = 0;
    do_bad(32'h3000_0000, 0, 0, 3, 0);
    do_read(12'h001);

    // 4. readouts
    $display("%0t section 4", $time);
    frozen_ready = 1;
    do_coverage();
    do_lastvalue(5, 3);
    do_lastvalue(8190, 4);
    do_ring(10, 100);
    do_ring(2097150, 3);
    do_ring(1000, 300);
    do_read(12'h002);
    check_counters("after readouts");

    // 5. core reset between command and payload
    $display("%0t section 5", $time);
    send(command_word(4, 0, 9));
    wait (to_probe.size() == 0);
    repeat (20) @(posedge host_clk);
    pulse_core_reset();
    send(2);
    expect_silence("cut LASTVALUE", 3000);
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
    resync();
    do_lastvalue(9, 2);
    // first WRITE after a core reset executes whatever its seq bit
    do_write(12'h021, 32'h5555_0000, 1);
    check_counters("after core reset");

    // 5b. core reset while the parser waits for a command
    $display("%0t section 5b", $time);
    repeat (50) @(posedge host_clk);
    pulse_core_reset();
    repeat (100) @(posedge host_clk);
    $display("parser state %0d cut %b", dut.commands.state, dut.commands.core_cut);
    send(command_word(2, 0, 12'h021));
    expect_silence("READ after idle core reset", 3000);
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
    resync();
    do_read(12'h021);

    // 5c. core reset near the end of a NOP run: the run still locks
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
    rxf_stall_percent = 0;
    pulse_core_reset();
    repeat (100) @(posedge host_clk);
    resync();
    wait (dut.commands.nop_run > 55);
    pulse_core_reset();
    rxf_stall_percent = 20;
    do_read(12'h020);
    check_counters("after core reset in a NOP run");

    // 6. core reset during a register read
    $display("%0t section 6", $time);
    reg_stall = 200;
    send(command_word(2, 0, 12'h021));
    wait (reg_request);
    repeat (5) @(posedge core_clk);
    pulse_core_reset();
    reg_stall = 0;
    expect_silence("cut READ", 3000);
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
    resync();
    do_read(12'h021);

    // 7. core reset during a map readout
    $display("%0t section 7", $time);
    map_sent = 0;
    send(command_word(3, 1, 0));
    wait (map_sent > 2000);
    pulse_core_reset();
    expect_response("cut COVERAGE", 3, 1, 1, 0, 8192, 2, 0, 0, 1, padded);
    if (padded <= 0) fail("cut COVERAGE not padded");
    $display("cut COVERAGE padded %0d", padded);
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
    resync();
    do_lastvalue(100, 50);
    check_counters("after cut coverage");

    // 8. SDRAM reset during a ring readout, then a readout at once
    $display("%0t section 8", $time);
    ring_sent = 0;
    send(command_word(5, 1, 40));
    send(500);
    expected_commands++;
    wait (ring_sent > 1500);
    $display("%0t cut ring: from_probe=%0d first=%08x %08x sdram_cut=%b gen=%0d src=%0d", $time, from_probe.size(), from_probe[0], from_probe[1], dut.commands.sdram_cut, dut.commands.generator, dut.commands.job_source);
    sdram_request = 1;
    #200000;
    sdram_request = 0;
    expect_response("cut RING", 5, 1, 1, 0, 4000, 4, 40, 0, 1, padded);
    if (padded <= 0) fail("cut RING not padded");
    $display("cut RING padded %0d", padded);
    do_ring(77, 10);
    // a ring request while the SDRAM domain is still in reset is padded completely
    sdram_request = 1;
    send(command_word(5, 1, 3));
    send(2);
    expected_commands++;
    expect_response("RING in SDRAM reset", 5, 1, 1, 0, 16, 4, 3, 0, 1, padded);
    if (padded != 16) fail("RING in SDRAM reset not fully padded");
    sdram_request = 0;
    repeat (3) @(posedge sdram_clk);
    do_ring(5, 4);

    // 9. host reset during a ring readout
    $display("%0t section 9", $time);
    ring_sent = 0;
    send(command_word(5, 1, 2000));
    send(400);
    expected_commands++;
    wait (ring_sent > 600);
    host_request = 1;
    #200000;
    host_request = 0;
    from_probe.delete();
    from_probe_time.delete();
    repeat (5) @(posedge host_clk);
    resync();
    do_ring(3000, 20);
    do_read(12'h003);

    // 9b. host reset during a stalled register read, then a read at once
    reg_stall = 400;
    send(command_word(2, 0, 12'h021));
    wait (reg_request);
    repeat (3) @(posedge core_clk);
    expected_commands++;
    host_request = 1;
    #200000;
    host_request = 0;
    from_probe.delete();
    from_probe_time.delete();
    repeat (5) @(posedge host_clk);
    reg_stall = 150;
    resync();
    for (int i = 0; i < 6; i++) do_read(12'h022 + i % 3);
    reg_stall = 0;
    check_counters("after host reset during read");

    // 10. RESET register
    $display("%0t section 10", $time);
    sequence_bit = !sequence_bit;
    send(command_word(1, sequence_bit, 12'h004));
    send(32'h0000_0008);
    expected_commands++;
    expect_response("RESET sdram", 1, sequence_bit, 1, 0, 0, 0, 0, 0, 0, padded);
    check_answer_first("RESET sdram");
    repeat (40) @(posedge host_clk);
    if (soft_last_value != 5'h08) fail("soft_reset value for SDRAM");
    do_read(12'h000);
    // repeated: answered, no reset
    begin
      int pulses = soft_pulses;
      send(command_word(1, sequence_bit, 12'h004));
      send(32'h0000_0008);
      expected_repeated++;
      expect_response("RESET repeated", 1, sequence_bit, 0, 0, 0, 0, 0, 0, 0, padded);
      repeat (40) @(posedge host_clk);
      if (soft_pulses != pulses || soft_high_cycles != 0) fail("repeated RESET acted");
    end
    check_counters("before core soft reset");
    // core reset through the register
    sequence_bit = !sequence_bit;
    send(command_word(1, sequence_bit, 12'h004));
    send(32'h0000_0004);
    expect_response("RESET core", 1, sequence_bit, 1, 0, 0, 0, 0, 0, 0, padded);
    check_answer_first("RESET core");
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
    resync();
    do_write(12'h022, 32'h6666_0000, 1);
    check_counters("after core soft reset");
    // host reset through the register: the answer comes first
    sequence_bit = !sequence_bit;
    send(command_word(1, sequence_bit, 12'h004));
    send(32'h0000_0010);
    expected_commands++;
    expect_response("RESET host", 1, sequence_bit, 1, 0, 0, 0, 0, 0, 0, padded);
    check_answer_first("RESET host");
    wait (!host_rst_n);
    wait (host_rst_n);
    repeat (5) @(posedge host_clk);
    resync();
    // the seq bit survived the host reset
    send(command_word(1, sequence_bit, 12'h004));
    send(32'h0000_0010);
    expected_repeated++;
    expect_response("RESET host repeated", 1, sequence_bit, 0, 0, 0, 0, 0, 0, 0, padded);
    do_read(12'h000);
    check_counters("after host soft reset");

    // 11. throughput with a free bridge
    $display("%0t section 11", $time);
    measure_ring(1000, rate);
    $display("ring readout rate %0.3f words per host cycle", rate);
    if (rate < 0.99) fail("ring readout below full rate");
    map_valid_percent = 100;
    txe_stall_percent = 0;
    begin
      realtime start_time;
      send(command_word(3, 0, 0));
      expected_commands++;
      wait_words(1, 20000);
      start_time = from_probe_time[0];
      wait_words(8194, 200000);
      $display("coverage readout rate %0.3f words per host cycle",
               8193.0 / ((from_probe_time[8193] - start_time) / 10000.0));
      expect_response("COVERAGE fast", 3, 0, 1, 0, 8192, 2, 0, 0, 0, padded);
    end
    txe_stall_percent = 20;
    map_valid_percent = 90;

    // 12. stalls everywhere
    clear_counters();
    $display("%0t section 12", $time);
    rxf_stall_percent = 60; txe_stall_percent = 60;
    do_lastvalue(1, 8192);
    do_ring(12345, 64);
    txe_stall_percent = 95;
    do_read(12'h020);
    sequence_bit = !sequence_bit;
    do_write(12'h023, 32'h7777_0000, 1);
    check_counters("end");

    // 13. core reset during a ring readout: the readout completes, then the parser hunts
    $display("%0t section 13", $time);
    ring_sent = 0;
    send(command_word(5, 1, 600));
    send(300);
    wait (ring_sent > 500);
    pulse_core_reset();
    expect_response("RING across core reset", 5, 1, 1, 0, 2400, 4, 600, 0, 0, padded);
    send(command_word(2, 0, 12'h020));
    expect_silence("READ after ring and core reset", 3000);
    expected_commands = 0; expected_repeated = 0; expected_resyncs = 0; expected_bad = 0;
    resync();
    do_read(12'h020);

    // 14. host reset during a coverage readout, then a last-value readout
    $display("%0t section 14", $time);
    map_sent = 0;
    send(command_word(3, 0, 0));
    expected_commands++;
    wait (map_sent > 1000);
    host_request = 1;
    #200000;
    host_request = 0;
    from_probe.delete();
    from_probe_time.delete();
    repeat (5) @(posedge host_clk);
    resync();
    do_lastvalue(3, 5);
    do_read(12'h001);
    check_counters("after host reset in coverage");

    $display("bridge words taken %0d", words_taken);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
