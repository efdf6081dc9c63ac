`timescale 1ps/1ps
module trace_selftest;

  logic        clk [3];
  logic        ctl [3];
  logic [15:0] data [3];
  logic        done [3];

  tb_trace_source #(.PORT(0)) source_0 (.clk(clk[0]), .ctl(ctl[0]), .data(data[0]), .done(done[0]));
  tb_trace_source #(.PORT(1)) source_1 (.clk(clk[1]), .ctl(ctl[1]), .data(data[1]), .done(done[1]));
  tb_trace_source #(.PORT(2)) source_2 (.clk(clk[2]), .ctl(ctl[2]), .data(data[2]), .done(done[2]));

  // Written by the runner into the self-test folder
  localparam logic [16:0] EXPECTED_0 [5] = '{17'h1A001, 17'h0B002, 17'h0C003, 17'h1D004, 17'h0E005};
  localparam logic [16:0] EXPECTED_1 [2] = '{17'h1F00F, 17'h00001};
  localparam longint PERIOD_0 = 10000, PERIOD_1 = 9990, START_1 = 3333, STOP_0 = 200_000;

  int failures = 0;

  function automatic void fail(string text);
    $display("SELFTEST FAIL %s at %0t", text, $time);
    failures++;
  endfunction

  // Captures, edge times and data stability on ports 0 and 1
  logic [16:0] captured [2][$];
  longint      edges [2][$];
  longint      last_change [2] = '{0, 0};
  longint      last_rise [2] = '{-1000000, -1000000};

  for (genvar p = 0; p < 2; p++) begin : gen_watch
    always @(posedge clk[p]) begin
      captured[p].push_back({ctl[p], data[p]});
      edges[p].push_back(longint'($time));
      last_rise[p] = longint'($time);
      if (longint'($time) - last_change[p] < (p == 0 ? PERIOD_0 : PERIOD_1) / 2)
        fail($sformatf("port %0d data changed %0d ps before the edge", p, longint'($time) - last_change[p]));
    end
    always @(ctl[p] or data[p]) begin
      last_change[p] = longint'($time);
      if (longint'($time) - last_rise[p] < (p == 0 ? PERIOD_0 : PERIOD_1) / 2)
        fail($sformatf("port %0d data changed %0d ps after the edge", p, longint'($time) - last_rise[p]));
    end
  end

  initial begin
    #(1_000_000);

    // PORT 0: values, then idles; the STOP lengthens the gap before the fourth edge
    foreach (EXPECTED_0[i])
      if (captured[0][i] !== EXPECTED_0[i]) fail($sformatf("port 0 halfword %0d: %05x", i, captured[0][i]));
    for (int i = 5; i < 10; i++)
      if (captured[0][i] !== 17'h10000) fail($sformatf("port 0 fill %0d: %05x", i, captured[0][i]));
    if (edges[0][0] != PERIOD_0) fail($sformatf("port 0 first edge at %0d ps", edges[0][0]));
    for (int i = 1; i < 10; i++)
      if (edges[0][i] - edges[0][i - 1] != (i == 3 ? PERIOD_0 + STOP_0 : PERIOD_0))
        fail($sformatf("port 0 edge %0d after %0d ps", i, edges[0][i] - edges[0][i - 1]));

    // PORT 1: own period and start
    foreach (EXPECTED_1[i])
      if (captured[1][i] !== EXPECTED_1[i]) fail($sformatf("port 1 halfword %0d: %05x", i, captured[1][i]));
    if (captured[1][2] !== 17'h10000) fail("port 1 fill");
    if (edges[1][0] != START_1 + PERIOD_1) fail($sformatf("port 1 first edge at %0d ps", edges[1][0]));
    if (edges[1][50] - edges[1][0] != 50 * PERIOD_1) fail("port 1 period");

    if (!done[0] || !done[1]) fail("done not set after the last line");
    if (tb_pkg::errors_of("trace source") != 1) fail("missing port 2 file not reported");
    if (failures == 0) $display("SELFTEST trace: all steps passed");
    else $fatal(1, "SELFTEST trace: %0d failures", failures);
    $finish;
  end

  // done must not rise before the last line's edge
  initial begin
    wait (done[0]);
    if (captured[0].size() < 5) fail("port 0 done before its last line");
  end

endmodule
