`timescale 1ps/1ps
module flash_selftest;
  import tb_pkg::step_start, tb_pkg::step_expect;

  logic sck = 0, cs_n = 1, mosi = 0, probe_reset_n = 1;
  logic miso;

  tb_flash #(.T_PP(3000.0), .T_SE(8000.0), .T_BE32(9000.0), .T_BE64(10000.0), .T_CE(20000.0), .T_W(5000.0)) flash (.probe_reset_n, .sck, .cs_n, .mosi, .miso);

  localparam longint HALF = 11111;                // ps, 45 MHz
  localparam longint GAP = 60000;                 // ps between commands

  int failures = 0;

  function automatic void expect_value(string what, longint got, longint want);
    if (got != want) begin
      $display("SELFTEST FAIL %s: read %0x, expected %0x", what, got, want);
      failures++;
    end
  endfunction

  // SPI MASTER
  // MOSI and CS# change with the falling clock, MISO is taken just before a falling
  // edge, one period after the flash launched it.
  task automatic start();
    cs_n = 0;
  endtask

  task automatic send(logic [7:0] value, longint high = HALF, longint low = HALF, longint setup = HALF,
                    int count = 8);
    for (int i = count - 1; i >= 0; i--) begin
      #(low - setup);
      mosi = value[i];
      #(setup);
      sck = 1;
      #(high);
      sck = 0;
    end
  endtask

  task automatic receive(output logic [7:0] value, input longint half = HALF, input bit early = 0);
    for (int i = 7; i >= 0; i--) begin
      if (early) begin
        #(3000);
        value[i] = miso;
        #(half - 3000);
      end else #(half);
      sck = 1;
      #(half);
      if (!early) value[i] = miso;
      sck = 0;
    end
  endtask

  task automatic finish(longint gap = GAP);
    #(HALF);
    cs_n = 1;
    #(gap);
  endtask

  task automatic command(logic [7:0] opcode, longint gap = GAP);
    start();
    send(opcode);
    finish(gap);
  endtask

  task automatic send_address(logic [7:0] opcode, logic [23:0] address);
    start();
    send(opcode);
    send(address[23:16]);
    send(address[15:8]);
    send(address[7:0]);
  endtask

  task automatic read_status(output logic [7:0] value);
    start();
    send(8'h05);
    receive(value);
    finish();
  endtask

  task automatic read_data(logic [23:0] address, int count, output logic [7:0] data [$],
                           input longint half = HALF, input bit early = 0);
    logic [7:0] value;
    data = {};
    send_address(8'h03, address);
    repeat (count) begin
      receive(value, half, early);
      data.push_back(value);
    end
    finish();
  endtask

  task automatic page_program(logic [23:0] address, logic [7:0] data [$], int extra_bits = 0,
                         longint gap = GAP);
    send_address(8'h02, address);
    foreach (data[i]) send(data[i]);
    for (int i = 0; i < extra_bits; i++) begin
      mosi = 1;
      #(HALF);
      sck = 1;
      #(HALF);
      sck = 0;
    end
    finish(gap);
  endtask

  task automatic erase(logic [23:0] address, logic [7:0] opcode = 8'h20);
    send_address(opcode, address);
    finish();
  endtask

  task automatic read_register(logic [7:0] opcode, output logic [7:0] value);
    start();
    send(opcode);
    receive(value);
    finish();
  endtask

  task automatic write_register(logic [7:0] opcode, logic [7:0] value [$]);
    start();
    send(opcode);
    foreach (value[i]) send(value[i]);
    finish();
  endtask

  task automatic expect_registers(string what, logic [7:0] want [3]);
    logic [7:0] value;
    read_register(8'h05, value);
    expect_value({what, ", status register 1"}, value, want[0]);
    read_register(8'h35, value);
    expect_value({what, ", status register 2"}, value, want[1]);
    read_register(8'h15, value);
    expect_value({what, ", status register 3"}, value, want[2]);
  endtask

  task automatic wait_idle_status(logic [7:0] idle);
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[0] && polls < 10000);
    expect_value("status after the operation", value, idle);
  endtask

  task automatic wait_idle();
    wait_idle_status(8'h00);
  endtask

  task automatic expect_bytes(string what, logic [23:0] address, logic [7:0] want [$]);
    logic [7:0] got [$];
    read_data(address, want.size(), got);
    foreach (want[i]) expect_value($sformatf("%s byte %0d", what, i), got[i], want[i]);
  endtask

  initial begin
    logic [7:0] value, id [3], data [$];
    #(100_000);

    // NORMAL OPERATION
    step_start("JEDEC ID and idle status");
    start();
    send(8'h9F);
    foreach (id[i]) receive(id[i]);
    finish();
    expect_value("JEDEC ID", {id[0], id[1], id[2]}, 24'hEF4018);
    expect_registers("as shipped", '{8'h00, 8'h00, 8'h00});
    step_expect('{});

    step_start("write enable and disable");
    command(8'h06);
    read_status(value);
    expect_value("status after 06h", value, 8'h02);
    command(8'h04);
    read_status(value);
    expect_value("status after 04h", value, 8'h00);
    step_expect('{});

    step_start("program, busy polling and page wrap");
    command(8'h06);
    page_program(24'h0001FE, '{8'hA5, 8'h3C, 8'h0F, 8'hF0});
    read_status(value);
    expect_value("status while programming", value, 8'h03);
    wait_idle();
    expect_bytes("end of page", 24'h0001FE, '{8'hA5, 8'h3C});
    expect_bytes("wrapped bytes", 24'h000100, '{8'h0F, 8'hF0, 8'hFF});
    step_expect('{});

    step_start("program only clears bits");
    command(8'h06);
    page_program(24'h000100, '{8'hF0, 8'h0F});
    wait_idle();
    expect_bytes("programmed twice", 24'h000100, '{8'h00, 8'h00});
    step_expect('{});

    step_start("program cut mid-byte");
    command(8'h06);
    page_program(24'h000300, '{8'h00, 8'h00}, 3);
    read_status(value);
    expect_value("status after the cut program", value, 8'h02);
    expect_bytes("cut program", 24'h000300, '{8'hFF, 8'hFF});
    command(8'h04);
    step_expect('{});

    step_start("sector erase");
    command(8'h06);
    erase(24'h000000);
    read_status(value);
    expect_value("status while erasing", value, 8'h03);
    wait_idle();
    expect_bytes("erased", 24'h0001FE, '{8'hFF, 8'hFF, 8'hFF});
    expect_bytes("erased", 24'h000100, '{8'hFF});
    step_expect('{});

    step_start("MISO taken inside the output window");
    command(8'h06);
    page_program(24'h000500, '{8'h5A, 8'hC3});
    wait_idle();
    read_data(24'h000500, 2, data, HALF, 1);
    expect_value("early sample of 5Ah", data[0], 8'hA5);
    expect_value("early sample of C3h", data[1], 8'h3C);
    expect_bytes("sampled in time", 24'h000500, '{8'h5A, 8'hC3});
    step_expect('{});

    // COMMAND ERRORS
    step_start("program without write enable");
    page_program(24'h000600, '{8'h12});
    expect_bytes("refused program", 24'h000600, '{8'hFF});
    step_expect('{"flash no wel"});

    step_start("erase without write enable");
    erase(24'h000000);
    expect_bytes("refused erase", 24'h000500, '{8'h5A});
    step_expect('{"flash no wel"});

    step_start("commands while busy");
    command(8'h06);
    page_program(24'h000700, '{8'h00});
    read_data(24'h000500, 1, data);
    command(8'h06);
    wait_idle();
    step_expect('{"flash busy command"});

    step_start("write above the update region");
    command(8'h06);
    erase(24'h400000);
    wait_idle();
    command(8'h06);
    page_program(24'hFFF000, '{8'h00});
    wait_idle();
    expect_bytes("written above the update region", 24'hFFF000, '{8'h00});
    step_expect('{"flash write above update"});

    // BLOCK PROTECTION
    step_start("status writes as manufacturing sets them");
    command(8'h06);
    write_register(8'h01, '{8'h34});
    read_status(value);
    expect_value("status while writing register 1", value, 8'h03);
    wait_idle_status(8'h34);
    command(8'h06);
    write_register(8'h31, '{8'h40});
    wait_idle_status(8'h34);
    expect_registers("manufacturing setting", '{8'h34, 8'h40, 8'h00});
    step_expect('{"flash status write"});

    step_start("program and erase into the protected range");
    command(8'h06);
    page_program(24'h400000, '{8'h00});
    read_status(value);
    expect_value("status after the ignored program", value, 8'h36);
    erase(24'hFFF000);
    erase(24'h7F8000, 8'h52);
    erase(24'hFF0000, 8'hD8);
    command(8'hC7);
    command(8'h60);
    erase(24'h3FF000);
    read_status(value);
    expect_value("status while erasing at the top of the update region", value, 8'h37);
    wait_idle_status(8'h34);
    expect_bytes("golden range", 24'h400000, '{8'hFF});
    expect_bytes("boot header", 24'hFFF000, '{8'h00});
    step_expect('{"flash protected write"});

    step_start("block erases outside the protected range");
    command(8'h06);
    page_program(24'h3F8000, '{8'h00});
    wait_idle_status(8'h34);
    command(8'h06);
    erase(24'h3F8100, 8'h52);
    wait_idle_status(8'h34);
    expect_bytes("32 KB block", 24'h3F8000, '{8'hFF});
    command(8'h06);
    page_program(24'h3F0000, '{8'h00});
    wait_idle_status(8'h34);
    command(8'h06);
    erase(24'h3F0000, 8'hD8);
    wait_idle_status(8'h34);
    expect_bytes("64 KB block", 24'h3F0000, '{8'hFF});
    step_expect('{});

    step_start("status registers locked by SRP and /WP");
    command(8'h06);
    write_register(8'h01, '{8'hB4});
    wait_idle_status(8'hB4);
    flash.wp_n = 0;
    command(8'h06);
    write_register(8'h01, '{8'h00, 8'h00});
    read_status(value);
    expect_value("status after the locked write", value, 8'hB6);
    command(8'h04);
    flash.wp_n = 1;
    command(8'h06);
    write_register(8'h01, '{8'h00, 8'h00});
    wait_idle_status(8'h00);
    expect_registers("both registers written by 01h", '{8'h00, 8'h00, 8'h00});
    step_expect('{"flash status write"});

    step_start("volatile status write");
    command(8'h50);
    write_register(8'h31, '{8'h40});
    command(8'h50);
    write_register(8'h01, '{8'h34});
    expect_registers("volatile setting", '{8'h34, 8'h40, 8'h00});
    command(8'h06);
    erase(24'h400000);
    step_expect('{"flash status write", "flash protected write"});

    step_start("status write without write enable");
    command(8'h04);
    write_register(8'h01, '{8'h00});
    expect_registers("after the refused write", '{8'h34, 8'h40, 8'h00});
    step_expect('{"flash status write"});

    step_start("lock commands and WPS");
    command(8'h06);
    command(8'h7E);
    command(8'h98);
    send_address(8'h36, 24'h400000);
    finish();
    send_address(8'h39, 24'h400000);
    finish();
    command(8'h06);
    write_register(8'h11, '{8'h04});
    wait_idle_status(8'h34);
    command(8'h50);
    write_register(8'h11, '{8'h00});
    command(8'h50);
    write_register(8'h31, '{8'h00});
    command(8'h50);
    write_register(8'h01, '{8'h00});
    expect_registers("protection cleared", '{8'h00, 8'h00, 8'h00});
    step_expect('{"flash status write", "flash wps"});

    step_start("protection table");
    // CMP, SEC, TB and BP2:0 from the high bit down
    for (int setting = 0; setting < 64; setting++) begin
      logic [23:0] first, last;
      bit any;
      any = flash.protected_range({1'b0, 5'(setting), 2'b00}, {1'b0, setting[5], 6'd0}, first, last);
      $display("SELFTEST RANGE %0d %0d %0d %0d %s", setting[5], setting[4], setting[3], setting[2:0],
               any ? $sformatf("%06x %06x", first, last) : "none");
    end
    step_expect('{});

    step_start("unsupported opcode");
    command(8'h0B);
    step_expect('{"flash opcode"});

    // TIMING ERRORS
    step_start("SCK above 50 MHz for 03h");
    read_data(24'h000500, 1, data, 9500);
    step_expect('{"flash SCK period"});

    step_start("SCK high time");
    start();
    send(8'h05, 2000, 10000, 8000);
    finish();
    step_expect('{"flash SCK high"});

    step_start("SCK low time");
    start();
    #(HALF);
    send(8'h05, 10000, 2000, 2000);
    finish();
    step_expect('{"flash SCK low"});

    step_start("tSLCH");
    mosi = 0;
    start();
    #(2000);
    sck = 1;
    #(HALF);
    sck = 0;
    send(8'h05, HALF, HALF, HALF, 7);
    finish();
    step_expect('{"flash tSLCH"});

    step_start("tCHSH");
    start();
    send(8'h03, HALF, HALF, HALF, 7);     // bits 7 to 1 of 06h
    mosi = 0;
    #(HALF);
    sck = 1;
    #(2000);
    cs_n = 1;
    #(HALF);
    sck = 0;
    #(GAP);
    command(8'h04);
    step_expect('{"flash tCHSH"});

    step_start("tSHCH");
    command(8'h05, 2000);
    sck = 1;
    #(HALF);
    sck = 0;
    #(GAP);
    step_expect('{"flash tSHCH"});

    step_start("tCHSL");
    sck = 1;
    #(1000);
    sck = 0;
    #(1000);
    start();
    send(8'h05);
    finish();
    step_expect('{"flash tCHSL"});

    step_start("tSHSL");
    command(8'h05, 5000);
    command(8'h05);
    step_expect('{"flash tSHSL"});

    step_start("tSHSL after a program");
    command(8'h06);
    page_program(24'h000800, '{8'h00}, 0, 30000);
    read_status(value);
    wait_idle();
    step_expect('{"flash tSHSL after write"});

    step_start("tDVCH");
    start();
    send(8'h05, HALF, HALF, 1000);
    finish();
    step_expect('{"flash tDVCH"});

    step_start("tCHDX");
    start();
    send(8'h05);
    #(HALF);
    sck = 1;
    #(1000);
    mosi = ~mosi;
    #(HALF - 1000);
    sck = 0;
    finish();
    step_expect('{"flash tCHDX"});

    step_start("SCK high at select");
    sck = 1;
    #(20000);
    start();
    #(HALF);
    sck = 0;
    send(8'h05);
    finish();
    step_expect('{"flash mode"});

    step_start("select while the probe is in reset");
    probe_reset_n = 0;
    #(HALF);
    command(8'h05);
    probe_reset_n = 1;
    step_expect('{"flash select in reset"});

    flash.final_report();
    failures += tb_pkg::selftest_failures;
    if (failures == 0) $display("SELFTEST flash: all steps passed");
    else $fatal(1, "SELFTEST flash: %0d failures", failures);
    $finish;
  end

endmodule
