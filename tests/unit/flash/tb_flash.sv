`timescale 1ns/1ps
module tb_flash #(
  parameter int HALF_PERIOD = 2
);

  import flash_pkg::*;

  // CLOCKS AND RESETS
  logic host_clk = 0, core_clk = 0, sdram_clk = 0;
  always #5     host_clk  = !host_clk;
  always #5.555 core_clk  = !core_clk;
  always #4     sdram_clk = !sdram_clk;

  logic host_request = 1, core_request = 1;
  logic host_rst_n, core_rst_n, sdram_rst_n;

  reset_sync host_sync  (.clk(host_clk),  .async_rst_n(!host_request), .rst_n(host_rst_n));
  reset_sync core_sync  (.clk(core_clk),  .async_rst_n(!core_request), .rst_n(core_rst_n));
  reset_sync sdram_sync (.clk(sdram_clk), .async_rst_n(1'b1),          .rst_n(sdram_rst_n));

  int errors = 0;
  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $realtime, message);
  endtask

  // HOST PORT
  logic [31:0] usb_data_in, usb_data_out;
  logic usb_data_oe, usb_rxf_n = 1, usb_txe_n = 0, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  logic [4:0] soft_reset;
  logic reg_request, reg_write, reg_done = 0;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data = 0;
  logic map_read_request, map_read_lastvalue, map_read_ready;
  logic [12:0] map_read_first;
  logic [13:0] map_read_count;
  logic ring_read_request, ring_read_ready;
  logic [20:0] ring_read_first;
  logic [21:0] ring_read_count;
  logic [31:0] count_commands, count_repeated, count_resyncs, count_bad_commands;
  logic flash_request, flash_idle, flash_answer, flash_refuse, page_write, flash_link_rst_n;
  logic flash_read_valid, flash_read_ready;
  logic [3:0] flash_opcode;
  logic [23:0] flash_address;
  logic [16:0] flash_words;
  logic [31:0] flash_answer_data, page_data, flash_read_data;
  logic [5:0] page_index;

  host_port host (
    .host_clk(host_clk), .host_rst_n(host_rst_n), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .sdram_clk(sdram_clk), .sdram_rst_n(sdram_rst_n),
    .usb_data_in(usb_data_in), .usb_data_out(usb_data_out), .usb_data_oe(usb_data_oe),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n),
    .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n), .usb_reset_n(usb_reset_n), .soft_reset(soft_reset),
    .reg_request(reg_request), .reg_write(reg_write), .reg_address(reg_address),
    .reg_write_data(reg_write_data), .reg_done(reg_done), .reg_read_data(reg_read_data),
    .frozen_ready(1'b0), .map_read_request(map_read_request), .map_read_lastvalue(map_read_lastvalue),
    .map_read_first(map_read_first), .map_read_count(map_read_count), .map_read_data(32'd0),
    .map_read_valid(1'b0), .map_read_ready(map_read_ready),
    .flash_request(flash_request), .flash_opcode(flash_opcode), .flash_address(flash_address),
    .flash_words(flash_words), .flash_idle(flash_idle), .flash_answer(flash_answer),
    .flash_link_rst_n(flash_link_rst_n),
    .flash_answer_data(flash_answer_data), .flash_refuse(flash_refuse), .page_write(page_write),
    .page_index(page_index), .page_data(page_data), .flash_read_data(flash_read_data),
    .flash_read_valid(flash_read_valid), .flash_read_ready(flash_read_ready),
    .ring_read_request(ring_read_request), .ring_read_first(ring_read_first),
    .ring_read_count(ring_read_count), .ring_read_data(32'd0), .ring_read_valid(1'b0),
    .ring_read_ready(ring_read_ready), .counter_clear(1'b0), .count_commands(count_commands),
    .count_repeated(count_repeated), .count_resyncs(count_resyncs), .count_bad_commands(count_bad_commands)
  );

  // WRITER AND FLASH
  logic        cs_n, sck, mosi, miso;
  logic [31:0] refused_address, count_executed, count_refused;

  flash_writer #(.FLASH_HALF_PERIOD(HALF_PERIOD)) writer (
    .clk(core_clk), .rst_n(core_rst_n), .link_rst_n(flash_link_rst_n), .request(flash_request), .opcode(flash_opcode),
    .address(flash_address), .words(flash_words), .idle(flash_idle), .answer(flash_answer),
    .answer_data(flash_answer_data), .refuse(flash_refuse), .page_write(page_write),
    .page_index(page_index), .page_data(page_data), .read_data(flash_read_data),
    .read_valid(flash_read_valid), .read_ready(flash_read_ready), .counter_clear(1'b0),
    .refused_address(refused_address), .count_executed(count_executed), .count_refused(count_refused),
    .spi_cs_n(cs_n), .spi_clk(sck), .spi_mosi(mosi), .spi_miso(miso)
  );

  spi_flash flash (.cs_n(cs_n), .sck(sck), .mosi(mosi), .miso(miso));

  // CS# rises with the core reset, before any clock edge.
  always @(negedge core_rst_n) #0.1 if (!cs_n) fail("CS# low during core reset");
  always @(posedge reg_request) fail("register bus used by a flash command");

  // BRIDGE
  logic [31:0] to_probe [$];
  logic [31:0] from_probe [$];
  logic [31:0] bridge_word = 0;

  always @(posedge host_clk) begin
    automatic logic rd = !usb_rd_n && !usb_rxf_n, wr = !usb_wr_n && !usb_txe_n;
    automatic logic [31:0] out = usb_data_out;
    if (rd) void'(to_probe.pop_front());
    if (wr && host_rst_n) from_probe.push_back(out);
    #1;
    usb_rxf_n   = to_probe.size() == 0;
    bridge_word = to_probe.size() != 0 ? to_probe[0] : 32'hBAD0BAD0;
  end

  assign usb_data_in = !usb_oe_n ? bridge_word : usb_data_out;

  // HOST TASKS
  function automatic logic [31:0] command(logic [3:0] opcode, logic sequence_bit, logic [23:0] argument);
    return {opcode, sequence_bit, 3'b000, argument};
  endfunction

  task automatic resync();
    repeat (72) to_probe.push_back(32'h0);
  endtask

  task automatic next_word(output logic [31:0] word, input string what);
    automatic realtime limit = $realtime + 3ms;
    while (from_probe.size() == 0 && $realtime < limit) @(posedge host_clk);
    if (from_probe.size() == 0) begin
      fail($sformatf("no %s", what));
      word = 'x;
    end else begin
      word = from_probe.pop_front();
    end
  endtask

  // Checks the header and trailer and returns the payload.
  task automatic response(input string name, input logic [31:0] word, input logic executed, input logic error,
                          input int count, output logic [31:0] payload [$], input int padded = 0);
    logic [31:0] header, trailer, data;
    next_word(header, {name, " header"});
    if (header !== {word[31:27], executed, error, 1'b0, 24'(count)})
      fail($sformatf("%s header %08x, expected executed %0d error %0d count %0d", name, header, executed, error, count));
    payload.delete();
    for (int i = 0; i < count; i++) begin
      next_word(data, {name, " payload"});
      payload.push_back(data);
    end
    next_word(trailer, {name, " trailer"});
    if (trailer !== {word[31:27], executed, error, padded != 0, 24'(padded)})
      fail($sformatf("%s trailer %08x, padded %0d expected", name, trailer, padded));
  endtask

  task automatic simple(string name, logic [31:0] word, logic executed, logic error, int count = 0);
    logic [31:0] payload [$];
    to_probe.push_back(word);
    response(name, word, executed, error, count, payload);
  endtask

  task automatic flash_status(output logic [7:0] value);
    logic [31:0] payload [$];
    to_probe.push_back(command(OP_FLASH_STATUS, 0, 0));
    response("FLASH_STATUS", command(OP_FLASH_STATUS, 0, 0), 1, 0, 1, payload);
    value = payload[0][7:0];
    if (payload[0][31:8] != 0) fail("FLASH_STATUS upper bits");
  endtask

  task automatic wait_ready();
    logic [7:0] value = 1;
    while (value[0]) flash_status(value);
  endtask

  // Reads and compares against the responder's memory.
  task automatic read_check(logic [23:0] address, int words);
    logic [31:0] payload [$];
    logic [31:0] word = command(OP_FLASH_READ, 0, address);
    to_probe.push_back(word);
    to_probe.push_back(words);
    response($sformatf("FLASH_READ %06x", address), word, 1, 0, words, payload);
    foreach (payload[k]) begin
      automatic logic [31:0] expected;
      for (int b = 0; b < 4; b++) expected[8 * b +: 8] = flash.peek((address + 4 * k + b) & 24'hFFFFFF);
      if (payload[k] !== expected) fail($sformatf("read %06x word %0d: %08x, expected %08x", address, k, payload[k], expected));
    end
  endtask

  bit sequence_bit = 0;

  task automatic write_enable();
    sequence_bit = !sequence_bit;
    simple("FLASH_WRITE_ENABLE", command(OP_FLASH_WRITE_ENABLE, sequence_bit, 0), 1, 0);
  endtask

  task automatic erase(logic [23:0] address);
    write_enable();
    sequence_bit = !sequence_bit;
    simple("FLASH_ERASE", command(OP_FLASH_ERASE, sequence_bit, address), 1, 0);
  endtask

  task automatic send_page(logic [31:0] word, int seed, int words = 64);
    to_probe.push_back(word);
    for (int k = 0; k < words; k++) to_probe.push_back(32'h1000_0001 * (seed + k) ^ 32'h5A5A_0000);
  endtask

  task automatic program_page(logic [23:0] address, int seed);
    write_enable();
    sequence_bit = !sequence_bit;
    send_page(command(OP_FLASH_PROGRAM, sequence_bit, address), seed);
    begin
      logic [31:0] payload [$];
      response("FLASH_PROGRAM", command(OP_FLASH_PROGRAM, sequence_bit, address), 1, 0, 0, payload);
    end
  endtask

  task automatic check_page(logic [23:0] address, int seed);
    wait_ready();
    for (int k = 0; k < 64; k++) begin
      automatic logic [31:0] expected = 32'h1000_0001 * (seed + k) ^ 32'h5A5A_0000;
      automatic logic [31:0] stored;
      for (int b = 0; b < 4; b++) stored[8 * b +: 8] = flash.peek(address + 4 * k + b);
      if (stored !== expected) begin
        fail($sformatf("page %06x word %0d: %08x, expected %08x", address, k, stored, expected));
        break;
      end
    end
    read_check(address, 64);
  endtask

  task automatic refused_case(logic [3:0] opcode, logic [23:0] address);
    automatic int transactions = flash.transactions, refusals = count_refused, bad = count_bad_commands;
    automatic logic [31:0] word = command(opcode, !sequence_bit, address);
    if (opcode == OP_FLASH_PROGRAM) send_page(word, 7);
    else to_probe.push_back(word);
    begin
      logic [31:0] payload [$];
      response($sformatf("refused %08x", word), word, 0, 1, 0, payload);
    end
    if (flash.transactions != transactions) fail($sformatf("refused %08x reached the flash", word));
    if (count_refused != refusals + 1) fail("refusal not counted");
    if (count_bad_commands != bad + 1) fail("refusal not counted as a bad command");
    if (refused_address != {1'b1, 3'd0, opcode, address}) fail($sformatf("refused address %08x", refused_address));
  endtask

  task automatic core_reset();
    core_request = 1;
    #1000 core_request = 0;
    wait (core_rst_n);
  endtask

  task automatic host_reset();
    host_request = 1;
    #1000 host_request = 0;
    wait (host_rst_n);
    to_probe.delete();
    #200 from_probe.delete();
  endtask

  // HOST RESET AGAINST A READ
  // Cuts the read at its first CS# fall plus the delay, and checks how soon the writer lets go.
  localparam realtime CORE_PERIOD = 11.11;

  realtime cs_falls [$];
  always @(negedge cs_n) cs_falls.push_back($realtime);

  task automatic cut_read(string name, realtime delay, int words);
    automatic logic [31:0] word = command(OP_FLASH_READ, 0, 24'h001100);
    automatic realtime cut, raised, idle_at, run_end, next_start;
    to_probe.push_back(word);
    to_probe.push_back(words);
    wait (!cs_n);
    #(delay) host_request = 1;
    cut = $realtime;
    wait (cs_n);
    raised = $realtime;
    wait (flash_idle);
    idle_at = $realtime;
    $display("%0t %s: CS# high %0.0f ns and writer idle %0.0f ns after the host reset", $realtime, name,
             raised - cut, idle_at - cut);
    if (delay > 2000 && raised - cut > 72 * CORE_PERIOD) fail($sformatf("%s: CS# rose %0.0f ns after the host reset", name, raised - cut));
    if (idle_at - cut > 256 * CORE_PERIOD) fail($sformatf("%s: writer idle %0.0f ns after the host reset", name, idle_at - cut));
    #700 host_request = 0;
    wait (host_rst_n);
    to_probe.delete();
    #200 from_probe.delete();
    resync();
    wait (to_probe.size() == 0);
    run_end = $realtime;
    read_check(24'h001100, 64);
    next_start = 0;
    foreach (cs_falls[k]) if (next_start == 0 && cs_falls[k] > run_end) next_start = cs_falls[k];
    $display("%0t %s: next FLASH_READ polled %0.0f ns after the NOP run", $realtime, name, next_start - run_end);
    if (next_start - run_end > 256 * CORE_PERIOD) fail($sformatf("%s: next command waited %0.0f ns after the run", name, next_start - run_end));
  endtask

  // SCENARIO
  logic [7:0] status_value;
  logic [31:0] payload [$];
  int count_before, polls_before, instructions_before;

  initial begin
    #200 host_request = 0;
    core_request = 0;
    wait (host_rst_n && core_rst_n);
    resync();

    // Memory around the top of the flash and in the protected images
    for (int i = 0; i < 8; i++) begin
      flash.memory[24'hFFFFF8 + i] = 8'hA0 + i;
      flash.memory[i] = 8'hB0 + i;
      flash.memory[GOLDEN_FIRST + i] = 8'hC0 + i;
      flash.memory[24'h001000 + i] = 8'h11 * i;
    end

    $display("%0t identification and status", $realtime);
    simple("FLASH_ID", command(OP_FLASH_ID, 0, 0), 1, 0, 1);
    to_probe.push_back(command(OP_FLASH_ID, 1, 0));
    response("FLASH_ID", command(OP_FLASH_ID, 1, 0), 1, 0, 1, payload);
    if (payload[0] != 32'h0018_40EF) fail($sformatf("FLASH_ID %08x", payload[0]));
    flash_status(status_value);
    if (status_value != 0) fail($sformatf("status %02x after power-up", status_value));
    from_probe.delete();

    $display("%0t write enable and its sequence_bit bit", $realtime);
    write_enable();
    flash_status(status_value);
    if (status_value != 8'h02) fail($sformatf("status %02x after write enable", status_value));
    instructions_before = flash.instructions.size();
    simple("repeated FLASH_WRITE_ENABLE", command(OP_FLASH_WRITE_ENABLE, sequence_bit, 0), 0, 0);
    if (flash.instructions.size() != instructions_before) fail("repeated write enable reached the flash");
    if (count_repeated != 1) fail($sformatf("repeated count %0d", count_repeated));

    $display("%0t erase, busy polling and program", $realtime);
    count_before = count_executed;
    sequence_bit = !sequence_bit;
    simple("FLASH_ERASE", command(OP_FLASH_ERASE, sequence_bit, 24'h001000), 1, 0);
    if (flash.erases != 1) fail("erase not done");
    flash_status(status_value);
    if (!status_value[0]) fail("erase not busy");
    polls_before = flash.polls_while_busy;
    program_page(24'h001100, 100);
    if (flash.polls_while_busy == polls_before) fail("program did not poll the erase");
    check_page(24'h001100, 100);
    read_check(24'h0010FC, 70);
    if (count_executed - count_before < 6) fail($sformatf("executed count rose by %0d", count_executed - count_before));

    $display("%0t read across the top of the flash", $realtime);
    read_check(24'hFFFFF8, 4);
    read_check(24'hFFFFFC, 1);

    $display("%0t edges of the update image", $realtime);
    erase(UPDATE_LAST & 24'hFFF000);
    program_page(UPDATE_LAST & 24'hFFFF00, 200);
    check_page(UPDATE_LAST & 24'hFFFF00, 200);

    $display("%0t refusals", $realtime);
    refused_case(OP_FLASH_ERASE, GOLDEN_FIRST);
    refused_case(OP_FLASH_PROGRAM, GOLDEN_LAST & 24'hFFFF00);
    refused_case(OP_FLASH_ERASE, 24'h800000);
    refused_case(OP_FLASH_PROGRAM, 24'hFFEF00);
    refused_case(OP_FLASH_ERASE, BOOT_HEADER_FIRST);
    refused_case(OP_FLASH_PROGRAM, 24'hFFFF00);
    refused_case(OP_FLASH_ERASE, 24'h001800);
    refused_case(OP_FLASH_PROGRAM, 24'h001180);
    refused_case(OP_FLASH_PROGRAM, 24'h001101);
    if (flash.peek(GOLDEN_FIRST) != 8'hC0) fail("golden image changed");

    $display("%0t bad commands", $realtime);
    count_before = count_bad_commands;
    to_probe.push_back(command(OP_FLASH_READ, 0, 24'h000002));
    to_probe.push_back(1);
    response("misaligned FLASH_READ", command(OP_FLASH_READ, 0, 24'h000002), 0, 1, 0, payload);
    to_probe.push_back(command(OP_FLASH_READ, 0, 0));
    to_probe.push_back(0);
    response("FLASH_READ of 0 words", command(OP_FLASH_READ, 0, 0), 0, 1, 0, payload);
    to_probe.push_back(command(OP_FLASH_READ, 0, 0));
    to_probe.push_back(READ_LIMIT + 1);
    response("FLASH_READ of 65,537 words", command(OP_FLASH_READ, 0, 0), 0, 1, 0, payload);
    simple("FLASH_ID with an argument", command(OP_FLASH_ID, 0, 24'h000100), 0, 1);
    simple("FLASH_STATUS with an argument", command(OP_FLASH_STATUS, 0, 24'h000001), 0, 1);
    simple("FLASH_WRITE_ENABLE with an argument", command(OP_FLASH_WRITE_ENABLE, 0, 24'h800000), 0, 1);
    instructions_before = flash.instructions.size();
    send_page(32'hA100_0000, 5);
    response("FLASH_PROGRAM with bit 24 set", 32'hA100_0000, 0, 1, 0, payload);
    if (flash.instructions.size() != instructions_before) fail("bad program reached the flash");
    if (count_bad_commands != count_before + 7) fail($sformatf("bad commands rose by %0d", count_bad_commands - count_before));
    read_check(24'h001100, 2);

    $display("%0t core reset in the middle of an erase", $realtime);
    erase(24'h002000);
    polls_before = flash.polls_while_busy;
    core_reset();
    resync();
    instructions_before = flash.instructions.size();
    simple("FLASH_ID after core reset", command(OP_FLASH_ID, 0, 0), 1, 0, 1);
    if (flash.instructions[instructions_before] != 8'h05) fail("first command after core reset did not poll");
    if (flash.polls_while_busy == polls_before) fail("no poll while the erase ran");
    if (flash.busy()) fail("FLASH_ID answered while the erase ran");

    $display("%0t core reset in the middle of a page shift", $realtime);
    wait_ready();
    write_enable();
    sequence_bit = !sequence_bit;
    count_before = flash.programs_ignored;
    send_page(command(OP_FLASH_PROGRAM, sequence_bit, 24'h002100), 300);
    wait (!cs_n && flash.received.size() == 1 && flash.received[0] == 8'h02);
    wait (flash.bit_count == 8 * 40 + 3);
    #1 core_reset();
    if (flash.programs_ignored != count_before + 1) fail("cut page program not ignored");
    #2000 if (from_probe.size() != 0) fail("response to a program cut before its answer");
    resync();
    erase(24'h002000);
    program_page(24'h002100, 300);
    check_page(24'h002100, 300);

    $display("%0t host reset in the middle of a page payload", $realtime);
    instructions_before = flash.instructions.size();
    sequence_bit = !sequence_bit;
    send_page(command(OP_FLASH_PROGRAM, sequence_bit, 24'h002200), 400, 30);
    wait (to_probe.size() == 0);
    #3000 host_reset();
    #20000 if (flash.instructions.size() != instructions_before) fail("cut payload reached the flash");
    // The cut PROGRAM never executed, so its sequence bit is free again.
    sequence_bit = !sequence_bit;
    resync();
    program_page(24'h002200, 500);
    check_page(24'h002200, 500);

    $display("%0t host reset in the middle of a page shift", $realtime);
    erase(24'h003000);
    wait_ready();
    write_enable();
    sequence_bit = !sequence_bit;
    send_page(command(OP_FLASH_PROGRAM, sequence_bit, 24'h003000), 600);
    wait (!cs_n && flash.received.size() == 1 && flash.received[0] == 8'h02);
    wait (flash.bit_count == 8 * 20);
    host_reset();
    resync();
    // A PROGRAM without write enable arrives while the first page is still shifted. Its words
    // must wait, and the flash then ignores it.
    sequence_bit = !sequence_bit;
    send_page(command(OP_FLASH_PROGRAM, sequence_bit, 24'h003100), 650);
    response("FLASH_PROGRAM without write enable", command(OP_FLASH_PROGRAM, sequence_bit, 24'h003100), 1, 0, 0, payload);
    if (flash.without_enable != 1) fail("PROGRAM without write enable not seen by the flash");
    program_page(24'h003100, 700);
    check_page(24'h003000, 600);
    check_page(24'h003100, 700);

    $display("%0t host reset against a read", $realtime);
    wait_ready();
    cut_read("data phase", 30000, 16384);
    cut_read("poll", 20, 16384);
    cut_read("address", 1100, 16384);

    $display("%0t core reset in the middle of a read", $realtime);
    begin
      automatic logic [31:0] word = command(OP_FLASH_READ, 0, 24'h002100);
      automatic logic [31:0] header, data, trailer;
      automatic int zeros = 0;
      to_probe.push_back(word);
      to_probe.push_back(200);
      next_word(header, "aborted read header");
      if (header !== {word[31:27], 3'b100, 24'd200}) fail($sformatf("aborted read header %08x", header));
      #40000 core_reset();
      // The data read before the cut holds no zero word, so the zeros are the padding.
      for (int k = 0; k < 200; k++) begin
        next_word(data, "aborted read payload");
        if (data == 0) zeros++;
      end
      next_word(trailer, "aborted read trailer");
      if (trailer !== {word[31:27], 2'b10, 1'b1, 24'(zeros)} || zeros == 0 || zeros == 200)
        fail($sformatf("aborted read trailer %08x after %0d zero words", trailer, zeros));
    end
    resync();
    read_check(24'h002200, 64);

    #2000;
    if (flash.errors != 0) fail($sformatf("%0d flash bus errors", flash.errors));
    if (flash.without_enable != 1) fail($sformatf("%0d programs or erases without write enable", flash.without_enable));
    if (from_probe.size() != 0) fail($sformatf("%0d words left over", from_probe.size()));
    if (errors == 0) $display("PASS flash writer: %0d flash transactions, %0d polls while busy, CS# high %0.1f ns or more",
                               flash.transactions, flash.polls_while_busy, flash.shortest_gap);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
