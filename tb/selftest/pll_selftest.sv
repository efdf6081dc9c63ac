`timescale 1ps/1ps
module pll_selftest;

  logic osc = 0, host = 0;
  logic core_rst = 0;
  always #20000 osc = ~osc;
  always #5000 host = ~host;

  logic core_clk, core_lock;
  logic sdram_clk, sdram_pin_clk, sdram_lock;
  logic host_clk, host_lock;
  logic bad_clk, bad_lock;

  // 25 MHz to 90 MHz
  EHXPLLL #(.CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(6)) core_pll (
    .CLKI(osc), .CLKFB(core_clk), .RST(core_rst), .CLKOP(core_clk), .LOCK(core_lock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // 25 MHz to 125 MHz, CLKOS 90 degrees later
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_DIV(5), .CLKOS_ENABLE("ENABLED"),
            .CLKOP_CPHASE(4), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2)) sdram_pll (
    .CLKI(osc), .CLKFB(sdram_clk), .RST(1'b0), .CLKOP(sdram_clk), .CLKOS(sdram_pin_clk), .LOCK(sdram_lock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // 100 MHz deskew, one to one
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(6), .FEEDBK_PATH("INT_OP")) host_pll (
    .CLKI(host), .CLKFB(1'b0), .RST(1'b0), .CLKOP(host_clk), .LOCK(host_lock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // VCO at 100 MHz, below its range
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(1)) bad_pll (
    .CLKI(osc), .CLKFB(bad_clk), .RST(1'b0), .CLKOP(bad_clk), .LOCK(bad_lock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Output DDR cell forwarding the shifted SDRAM clock
  logic forwarded_clk;
  ODDRX1F forward (.SCLK(sdram_pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(forwarded_clk));

  int failures = 0;

  task automatic expect_near(string name, real value, real expected, real tolerance);
    if (value < expected - tolerance || value > expected + tolerance) begin
      $display("SELFTEST FAIL %s: %0.3f, expected %0.3f", name, value, expected);
      failures++;
    end else begin
      $display("SELFTEST PASS %s: %0.3f", name, value);
    end
  endtask

  task automatic measure_period(ref logic clk, input int cycles, output real period);
    real start;
    @(posedge clk);
    start = $realtime;
    repeat (cycles) @(posedge clk);
    period = ($realtime - start) / cycles;
  endtask

  real core_lock_time, host_edge, osc_edge, period, offset;

  always @(posedge core_lock) core_lock_time = $realtime;
  always @(posedge host) host_edge = $realtime;
  always @(posedge osc) osc_edge = $realtime;

  initial begin
    #(10_000_000);
    expect_near("core lock time (us)", core_lock_time / 1.0e6, 5.06, 0.05);
    if (!core_lock || !sdram_lock || !host_lock) begin
      $display("SELFTEST FAIL lock: core %b sdram %b host %b", core_lock, sdram_lock, host_lock);
      failures++;
    end

    measure_period(core_clk, 900, period);
    expect_near("core period (ps)", period, 11111.1, 0.5);
    measure_period(sdram_pin_clk, 1000, period);
    expect_near("SDRAM pin clock period (ps)", period, 8000.0, 0.5);

    @(posedge sdram_clk);
    offset = $realtime;
    @(posedge sdram_pin_clk);
    expect_near("SDRAM pin clock phase (ps)", $realtime - offset, 2000.0, 1.0);

    begin
      int mismatches;
      mismatches = 0;
      repeat (20) begin
        @(sdram_pin_clk);
        #1;
        if (forwarded_clk !== sdram_pin_clk) mismatches++;
      end
      expect_near("ODDRX1F output differs from its clock (edges)", mismatches, 0.0, 0.0);
    end

    @(posedge host_clk);
    #1;
    expect_near("host clock offset from the pin clock (ps)", $realtime - 1 - host_edge, 0.0, 0.5);
    repeat (7) @(posedge osc);
    @(posedge core_clk);
    #1;
    // every 18th core edge meets an oscillator edge
    offset = 1.0;
    repeat (18) begin
      @(posedge core_clk);
      #1;
      if ($realtime - 1 == osc_edge) offset = 0.0;
    end
    expect_near("core clock aligned to the oscillator", offset, 0.0, 0.0);

    core_rst = 1;
    #(1_000_000);
    if (core_lock || core_clk) begin
      $display("SELFTEST FAIL reset: lock %b clock %b", core_lock, core_clk);
      failures++;
    end else begin
      $display("SELFTEST PASS reset stops the outputs");
    end
    offset = $realtime;
    core_rst = 0;
    @(posedge core_lock);
    expect_near("relock time (us)", ($realtime - offset) / 1.0e6, 5.06, 0.05);

    if (tb_pkg::errors_of("pll config") != 1) begin
      $display("SELFTEST FAIL bad VCO: %0d configuration errors, expected 1", tb_pkg::errors_of("pll config"));
      failures++;
    end else begin
      $display("SELFTEST PASS bad VCO reported");
    end

    if (failures == 0) $display("SELFTEST pll: all steps passed");
    else $fatal(1, "SELFTEST pll: %0d failures", failures);
    $finish;
  end

endmodule
