package tb_pkg;

  int    readback_file = 0;
  bit    response_open = 0;
  string deferred_lines [$];
  int    error_count = 0;
  int    errors_by_key [string];
  string pending_lines [$];
  logic  flash_clock = 0;       // USRMCLK output, the flash clock pin
  longint flash_selects = 0;    // CS# falls seen by the flash model
  logic  flash_cs_n = 1;        // CS# at the flash
  longint flash_rise_ps = 0;    // last rise of CS#
  int    flash_command_bits = 0;
  logic [7:0] flash_command_opcode = 0;

  localparam int ERRORS_LISTED_PER_KEY = 20;

  // READBACK FILE
  function automatic void open_readback(string path);
    readback_file = $fopen(path, "w");
    if (readback_file == 0) begin
      $display("TB_ERROR cannot write %s", path);
      error_count++;
      return;
    end
    foreach (pending_lines[i]) $fdisplay(readback_file, "%s", pending_lines[i]);
    pending_lines.delete();
  endfunction

  function automatic void readback_line(string text);
    if (readback_file != 0) $fdisplay(readback_file, "%s", text);
    else pending_lines.push_back(text);
  endfunction

  // ERRORS
  // The key groups errors of one kind, so a flood of one violation is cut
  // after a few lines and summarized at the end.
  function automatic void report_error(string key, string text);
    string line;
    error_count++;
    if (errors_by_key.exists(key)) errors_by_key[key]++;
    else errors_by_key[key] = 1;
    if (errors_by_key[key] > ERRORS_LISTED_PER_KEY) return;
    line = $sformatf("TB_ERROR %s: %s at %0.3f ns", key, text, $realtime / 1000.0);
    $display("%s", line);
    if (response_open) deferred_lines.push_back(line);
    else readback_line(line);
  endfunction

  // Error lines raised while a response is written go after its trailer
  function automatic void begin_response();
    response_open = 1;
  endfunction

  function automatic void end_response();
    response_open = 0;
    foreach (deferred_lines[i]) readback_line(deferred_lines[i]);
    deferred_lines.delete();
  endfunction

  function automatic int errors_of(string key);
    return errors_by_key.exists(key) ? errors_by_key[key] : 0;
  endfunction

  function automatic void close_readback();
    end_response();
    foreach (errors_by_key[key])
      if (errors_by_key[key] > ERRORS_LISTED_PER_KEY)
        readback_line($sformatf("TB_ERROR %s: %0d more not listed", key,
                                errors_by_key[key] - ERRORS_LISTED_PER_KEY));
    readback_line("TB_END");
    if (readback_file != 0) $fclose(readback_file);
    readback_file = 0;
  endfunction

  // RESET RELEASE WATCH
  // tb_top follows the reset of the logic behind each port, which no pin shows, so that the
  // first-cycle cases can time their stimulus to its release. Index as in the RESET register.
  localparam int WATCH_TRACE_A = 0;
  localparam int WATCH_TRACE_B = 1;
  localparam int WATCH_CORE = 2;
  localparam int WATCH_SDRAM = 3;
  localparam int WATCH_HOST = 4;

  bit     reset_watch = 0;      // set only in images of the RTL
  int     reset_releases [5];
  int     reset_assertions [5];
  longint reset_asserted_ps [5];
  longint reset_released_ps [5];

  // PLL LOCK LOSS
  // The host script can take the lock of the core or host PLL away for a while. A reset
  // register write waits behind the command ahead of it, so only a lock loss resets one of
  // these domains alone in the middle of a command. The PLL models of the probe mark their
  // domain here, so a script can tell that the loss reaches a PLL.
  bit lock_lost [5];
  bit lock_loss_found [5];

  function automatic int pll_domain(string path);
    if (path == "tb_top.probe.core_pll") return WATCH_CORE;
    if (path == "tb_top.probe.sdram_pll") return WATCH_SDRAM;
    if (path == "tb_top.probe.host_pll") return WATCH_HOST;
    return -1;
  endfunction

  function automatic void reset_level(int domain, logic level);
    if (level === 1'b1) begin
      reset_releases[domain]++;
      reset_released_ps[domain] = longint'($time);
    end else if (level === 1'b0) begin
      reset_assertions[domain]++;
      reset_asserted_ps[domain] = longint'($time);
    end
  endfunction

  // SELF-TEST STEPS
  // A step compares the errors it raised with the keys it expects
  int    selftest_failures = 0;
  string step_name;
  int    counts_before [string];
  int    total_before;

  function automatic void step_start(string name);
    step_name = name;
    total_before = error_count;
    counts_before = errors_by_key;
  endfunction

  function automatic void step_expect(string keys [$]);
    int raised;
    raised = error_count - total_before;
    foreach (keys[i]) begin
      int previous;
      previous = counts_before.exists(keys[i]) ? counts_before[keys[i]] : 0;
      if (errors_of(keys[i]) - previous < 1) begin
        $display("SELFTEST FAIL %s: no '%s' error", step_name, keys[i]);
        selftest_failures++;
      end
    end
    if (keys.size() == 0 && raised != 0) begin
      $display("SELFTEST FAIL %s: %0d unexpected errors", step_name, raised);
      selftest_failures++;
    end else if (keys.size() != 0 && raised < keys.size()) begin
      $display("SELFTEST FAIL %s: %0d errors for %0d keys", step_name, raised, keys.size());
      selftest_failures++;
    end else begin
      $display("SELFTEST PASS %s (%0d errors raised)", step_name, raised);
    end
    foreach (errors_by_key[key]) begin
      int previous;
      bit listed;
      previous = counts_before.exists(key) ? counts_before[key] : 0;
      listed = 0;
      foreach (keys[i]) if (keys[i] == key) listed = 1;
      if (!listed && errors_by_key[key] != previous) begin
        $display("SELFTEST FAIL %s: unexpected '%s' error", step_name, key);
        selftest_failures++;
      end
    end
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // xorshift32, so a seed gives the same stalls on every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0) state = 32'h1234_5678;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Page contents given by a seed: the xorshift32 words from the seed, lowest byte
  // first, and all ones from byte `bytes` on
  function automatic logic [2047:0] seeded_page(int unsigned seed, int bytes);
    logic [2047:0] page;
    int unsigned state;
    state = seed;
    for (int i = 0; i < 64; i++) page[32 * i +: 32] = next_random(state);
    for (int i = bytes; i < 256; i++) page[8 * i +: 8] = 8'hFF;
    return page;
  endfunction

  // PLUSARGS
  function automatic real plusarg_real(string name, real default_value);
    real value;
    string format;
    format = {name, "=%f"};
    if ($value$plusargs(format, value)) return value;
    return default_value;
  endfunction

  function automatic longint plusarg_int(string name, longint default_value);
    longint value;
    string format;
    format = {name, "=%d"};
    if ($value$plusargs(format, value)) return value;
    return default_value;
  endfunction

endpackage
