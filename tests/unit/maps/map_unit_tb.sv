`timescale 1ns/1ps
module map_unit_tb;
  import tp_pkg::*;

  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;

  lane_record_t lane_record [8];
  logic [7:0]   lane_valid = 0, lane_ready;
  access_t      access;
  logic         access_valid;
  logic         timestamp_load = 0;
  logic [47:0]  timestamp_load_value = 0, timestamp_now;
  logic [26:0]  coverage_window = 0;
  logic         coverage_window_write = 0, coverage_swap = 0;
  logic [31:0]  lastvalue_region = 0;
  logic         lastvalue_region_write = 0;
  logic         init_done, frozen_ready, swap_busy, sweep_busy;
  logic         map_read_request = 0, map_read_lastvalue = 0;
  logic [12:0]  map_read_first = 0;
  logic [13:0]  map_read_count = 0;
  logic [31:0]  map_read_data;
  logic         map_read_valid, map_read_ready = 1;
  logic         counter_clear = 0;
  logic         watch_valid;
  logic         reg_request = 0, reg_write = 0, arm = 0;
  logic [11:0]  reg_address = 0;
  logic [31:0]  reg_write_data = 0;
  logic [31:0]  count_coverage_ops, count_lastvalue_updates, count_swaps, count_region_changes;
  logic [47:0]  count_merged;

  map_unit dut (.core_clk(clk), .core_rst_n(rst_n), .*);

  int errors = 0;
  `define CHECK(cond, msg) if (!(cond)) begin errors++; if (errors < 30) $display("%0t ERROR %s", $time, msg); end

  // CONFIGURATION OF THE RUN
  int lane_rate   = 60;      // percent of cycles a lane offers a record
  int ready_rate  = 80;      // percent of cycles the reader is ready
  int hot_select  = 30;      // percent of records on a few hot words
  logic [26:0] gen_window = 27'h0123456;
  logic [31:0] gen_region = {27'h0123456, 5'd3};

  // REFERENCE MODEL
  bit          cov_active [262144];
  bit          cov_frozen [262144];
  logic [26:0] model_window = 0;
  logic [31:0] model_region = 0;
  typedef struct { logic [7:0] bv; logic [63:0] value; logic [2:0] hart; logic [47:0] ts; } entry_t;
  entry_t      lv [8192];
  entry_t      lv_snapshot [8192];
  longint      model_cov_ops = 0, model_lv_updates = 0, model_swaps = 0, model_regions = 0, model_merged = 0;

  function automatic void model_reset();
    foreach (cov_active[i]) begin cov_active[i] = 0; cov_frozen[i] = 0; end
    foreach (lv[i]) lv[i] = '{0, 0, 0, 0};
    model_window = 0; model_region = 0;
    model_cov_ops = 0; model_lv_updates = 0; model_swaps = 0; model_regions = 0; model_merged = 0;
  endfunction

  function automatic void model_access(access_t a);
    logic [47:0] address, last;
    int n;
    n = 1 << a.record.size;
    address = a.record.address;
    last = address + 48'(n - 1);
    // coverage: every granule touched
    for (logic [47:0] g = address >> 4; g <= last >> 4; g++)
      if (g[43:17] == model_window) begin
        cov_active[{g[16:0], a.record.store}] = 1;
        model_cov_ops++;
      end
    // last value: every word touched by a store
    if (a.record.store)
      for (logic [47:0] w = address >> 3; w <= last >> 3; w++)
        if (w[44:13] == model_region) begin
          int e;
          e = int'(w[12:0]);
          model_lv_updates++;
          for (int b = 0; b < 8; b++) begin
            logic [47:0] byte_address;
            byte_address = {w[44:0], 3'(b)};
            if (byte_address >= address && byte_address <= last) begin
              lv[e].bv[b] = 1;
              lv[e].value[8*b +: 8] = a.record.value[8*(byte_address - address) +: 8];
            end
          end
          lv[e].hart = a.record.hart;
          lv[e].ts = a.timestamp;
        end
  endfunction

  // LANES
  lane_record_t sent [8][$];
  longint       offered = 0;
  logic [47:0]  hot [4];

  function automatic lane_record_t make_record(int hart);
    lane_record_t r;
    int pick;
    logic [47:0] base;
    r = '0;
    r.hart = 3'(hart);
    r.store = $urandom_range(0, 99) < 60;
    r.size = 2'($urandom_range(0, 3));
    pick = $urandom_range(0, 99);
    base = {gen_window, 21'd0};
    if (pick < hot_select)       r.address = hot[$urandom_range(0, 3)] + 48'($urandom_range(0, 9));
    else if (pick < 48)          r.address = {gen_region, 16'($urandom())};
    else if (pick < 55)          r.address = {gen_region ^ 32'd1, 16'($urandom())};
    else if (pick < 65)          r.address = {gen_region, 16'hfff0} + 48'($urandom_range(0, 31));
    else if (pick < 72)          r.address = {gen_region, 16'd0} - 48'($urandom_range(0, 15));
    else if (pick < 80)          r.address = base + 48'h1ffff0 + 48'($urandom_range(0, 31));
    else if (pick < 85)          r.address = base - 48'($urandom_range(0, 15));
    else if (pick < 95)          r.address = base + 48'($urandom_range(0, 2097151));
    else                         r.address = 48'({$urandom(), $urandom()});
    r.value = {$urandom(), $urandom()};
    if (r.size != 3) r.value = r.value & ((64'd1 << (8 << r.size)) - 64'd1);
    r.pc = 48'({$urandom(), $urandom()});
    r.icount = $urandom();
    return r;
  endfunction

  logic lanes_enabled = 0;
  logic [7:0] lane_enable_mask = 8'hff;
  lane_record_t injected [8];
  logic [7:0]   inject = 0;      // offer injected[i] at the next edge

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (lane_valid[i] && lane_ready[i]) begin
        sent[i].push_back(lane_record[i]);
        lane_valid[i] <= 1'b0;
      end
      if (!lane_valid[i] || lane_ready[i]) begin
        if (inject[i]) begin
          lane_record[i] <= injected[i];
          lane_valid[i]  <= 1'b1;
          inject[i]      <= 1'b0;
        end else if (lanes_enabled && lane_enable_mask[i] && $urandom_range(0, 99) < lane_rate) begin
          lane_record[i] <= make_record(i);
          lane_valid[i]  <= 1'b1;
          offered++;
        end else begin
          lane_valid[i] <= 1'b0;
        end
      end
    end
  end

  // MERGED STREAM AND MAP OPERATIONS
  logic [47:0] previous_timestamp_now;
  logic        previous_timestamp_load;
  logic [47:0] previous_load_value;
  logic        have_previous = 0;
  logic        lane_waited = 0, init_was_done = 0;
  int          lane_wait [8] = '{default: 0};
  logic [47:0] last_record_timestamp;
  int          since_slot = 100;
  longint      slots = 0, idle_with_offer = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      have_previous = 0;
      lane_waited = 0;
    end else begin
      // timestamp counter
      if (have_previous) begin
        `CHECK(timestamp_now == (previous_timestamp_load ? previous_load_value : previous_timestamp_now + 1),
               "timestamp counter")
      end

      // merge never idles while a lane waits from the cycle before and no slot is reserved
      if (init_was_done && !dut.slot_now && lane_waited) begin
        `CHECK(|lane_ready, "merge idle with a lane waiting")
      end
      lane_waited = |(lane_valid & ~lane_ready);
      for (int i = 0; i < 8; i++) begin
        lane_wait[i] = lane_valid[i] && !lane_ready[i] && init_done ? lane_wait[i] + 1 : 0;
        `CHECK(lane_wait[i] <= 16, $sformatf("lane %0d waited more than 16 cycles", i))
      end
      init_was_done = init_done;
      if (!init_done) begin
        `CHECK(lane_ready == 0, "grant during initialization")
      end
      `CHECK((lane_ready & ~lane_valid) == 0, "ready to a lane without a record")
      `CHECK($countones(lane_ready) <= 1, "more than one grant")

      // slot spacing
      since_slot++;
      if (dut.slot_now) begin
        `CHECK(since_slot >= 16, "host slots closer than 16 cycles")
        since_slot = 0;
        slots++;
      end

      // word order: cut, then operations or slot
      if (dut.coverage_cut) begin
        if (dut.window_job) begin
          model_window = dut.window;
          foreach (cov_active[i]) begin cov_active[i] = 0; cov_frozen[i] = 0; end
        end else begin
          foreach (cov_active[i]) begin cov_frozen[i] = cov_active[i]; cov_active[i] = 0; end
        end
      end
      if (dut.lastvalue_cut) begin
        model_region = dut.region;
        foreach (lv[i]) lv[i] = '{0, 0, 0, 0};
      end
      if (access_valid) begin
        lane_record_t expected;
        `CHECK(sent[access.record.hart].size() != 0, "record from nowhere")
        if (sent[access.record.hart].size() != 0) begin
          expected = sent[access.record.hart].pop_front();
          `CHECK(access.record == expected, "merged record differs from the lane's next record")
        end
        `CHECK(access.timestamp == previous_timestamp_now, "record timestamp is not its grant cycle")
        model_access(access);
        model_merged++;
      end
      if (dut.slot) begin
        for (int k = 0; k < int'(dut.fetch_count); k++) begin
          int e;
          e = {dut.slot_index, 4'(int'(dut.fetch_bank) + k)};
          lv_snapshot[e] = lv[e];
        end
      end
      have_previous = 1;
    end
    previous_timestamp_now  = timestamp_now;
    previous_timestamp_load = timestamp_load;
    previous_load_value     = timestamp_load_value;
  end

  // EVENTS SEEN
  longint forward_near = 0, forward_far = 0, crossings = 0, flip_with_op = 0, slot_forward = 0;

  always @(posedge clk) begin
    if (dut.g_group[2].group.g_bank[0].lastvalue_bank.c_valid && dut.g_group[2].group.g_bank[0].lastvalue_bank.c_forward)
      forward_near++;
    if (dut.g_group[2].group.g_bank[0].lastvalue_bank.b_valid && dut.g_group[2].group.g_bank[0].lastvalue_bank.w_valid
        && dut.g_group[2].group.g_bank[0].lastvalue_bank.w_index == dut.g_group[2].group.g_bank[0].lastvalue_bank.b_index)
      forward_far++;
    if (dut.g_group[2].group.g_bank[0].lastvalue_bank.c_valid && dut.g_group[2].group.g_bank[0].lastvalue_bank.c_forward
        && dut.g_group[2].group.g_bank[0].lastvalue_bank.c_kind == map_pkg::LV_READ)
      slot_forward++;
    if (dut.split_lastvalue.second || dut.split_coverage.second)
      crossings++;
    if (dut.root_lastvalue.flip && (dut.root_lastvalue.first || dut.root_lastvalue.second))
      flip_with_op++;
  end

  // READOUT CHECK
  logic        read_lastvalue;
  int          read_first, read_count, words_expected = 0, words_seen = 0;
  longint      words_checked = 0, readouts_done = 0;

  // Set bits of each coverage readout, for the sweeps around a cut
  int          target_granule [2] = '{-1, -1};
  logic        target_store [2];
  int          target_seen [2], other_bits;

  function automatic void count_targets(int index, logic [31:0] word);
    for (int h = 0; h < 2; h++)
      for (int b = 0; b < 16; b++)
        if (word[16 * h + b]) begin
          int a, granule;
          logic matched;
          a = 2 * index + h;
          granule = 16 * (a >> 1) + b;
          matched = 0;
          for (int t = 0; t < 2; t++)
            if (granule == target_granule[t] && (a & 1) == int'(target_store[t])) begin
              target_seen[t]++;
              matched = 1;
            end
          if (!matched) other_bits++;
        end
  endfunction

  function automatic logic [31:0] expected_word(int index);
    if (!read_lastvalue) begin
      logic [31:0] word;
      for (int h = 0; h < 2; h++) begin
        int a;
        a = 2 * index + h;
        for (int b = 0; b < 16; b++)
          word[16 * h + b] = cov_frozen[2 * (16 * (a >> 1) + b) + (a & 1)];
      end
      return word;
    end else begin
      int e;
      entry_t x;
      logic [63:0] v;
      e = (read_first + index / 4) % 8192;
      x = lv_snapshot[e];
      if (x.bv == 0) return 0;
      for (int b = 0; b < 8; b++) v[8*b +: 8] = x.bv[b] ? x.value[8*b +: 8] : 8'd0;
      case (index % 4)
        0: return v[31:0];
        1: return v[63:32];
        2: return x.ts[31:0];
        default: return {x.bv, 4'd0, 1'b0, x.hart, x.ts[47:32]};
      endcase
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && map_read_valid && map_read_ready) begin
      `CHECK(words_seen < words_expected, "readout word beyond the requested length")
      if (words_seen < words_expected) begin
        logic [31:0] w;
        w = expected_word(words_seen);
        if (map_read_data !== w) begin
          errors++;
          if (errors < 30)
            $display("%0t ERROR readout %s word %0d: got %08x expected %08x", $time,
                     read_lastvalue ? "lastvalue" : "coverage", words_seen, map_read_data, w);
        end
        words_checked++;
        if (!read_lastvalue) count_targets(words_seen, map_read_data);
      end
      words_seen++;
      if (words_seen == words_expected) readouts_done++;
    end
    if (map_read_request) begin
      read_lastvalue = map_read_lastvalue;
      read_first     = map_read_first;
      read_count     = map_read_count;
      words_expected = map_read_lastvalue ? 4 * int'(map_read_count) : 8192;
      words_seen     = 0;
      target_seen    = '{0, 0};
      other_bits     = 0;
    end
    map_read_ready <= $urandom_range(0, 99) < ready_rate;
  end

  // STIMULUS TASKS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pulse_swap();
    coverage_swap <= 1'b1;
    @(posedge clk);
    coverage_swap <= 1'b0;
  endtask

  task automatic request(logic lastvalue, int first, int count);
    map_read_lastvalue <= lastvalue;
    map_read_first     <= 13'(first);
    map_read_count     <= 14'(count);
    map_read_request   <= 1'b1;
    @(posedge clk);
    map_read_request   <= 1'b0;
  endtask

  task automatic finish_readout(int limit);
    int waited = 0;
    @(posedge clk);
    while (words_seen < words_expected && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    `CHECK(words_seen == words_expected, "readout did not finish")
    cycles(40);
    `CHECK(words_seen == words_expected, "extra readout words")
  endtask

  task automatic set_window(logic [26:0] value);
    coverage_window       <= value;
    coverage_window_write <= 1'b1;
    @(posedge clk);
    coverage_window_write <= 1'b0;
  endtask

  task automatic set_region(logic [31:0] value);
    lastvalue_region       <= value;
    lastvalue_region_write <= 1'b1;
    @(posedge clk);
    lastvalue_region_write <= 1'b0;
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    @(posedge clk);
    while ((swap_busy || sweep_busy || !frozen_ready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    `CHECK(!swap_busy && !sweep_busy && frozen_ready, "map changes did not finish")
  endtask

  task automatic check_counters(string when);
    `CHECK(count_merged == 48'(model_merged), $sformatf("%s: merged %0d model %0d", when, count_merged, model_merged))
    `CHECK(count_coverage_ops == 32'(model_cov_ops), $sformatf("%s: coverage ops %0d model %0d", when, count_coverage_ops, model_cov_ops))
    `CHECK(count_lastvalue_updates == 32'(model_lv_updates), $sformatf("%s: updates %0d model %0d", when, count_lastvalue_updates, model_lv_updates))
    `CHECK(count_swaps == 32'(model_swaps), $sformatf("%s: swaps %0d model %0d", when, count_swaps, model_swaps))
    `CHECK(count_region_changes == 32'(model_regions), $sformatf("%s: region changes %0d model %0d", when, count_region_changes, model_regions))
  endtask

  task automatic core_reset();
    lanes_enabled = 0;
    rst_n <= 1'b0;
    cycles(3);
    for (int i = 0; i < 8; i++) sent[i].delete();
    lane_valid <= '0;
    model_reset();
    words_expected = 0; words_seen = 0;
    rst_n <= 1'b1;
  endtask

  task automatic stop_lanes();
    lanes_enabled = 0;
    cycles(20);
    for (int i = 0; i < 8; i++) begin
      `CHECK(sent[i].size() == 0, $sformatf("lane %0d records accepted but not merged", i))
    end
  endtask

  // COVERAGE AROUND A CUT
  // Single accesses are placed at every cycle offset from the request of a swap or window
  // change, and the frozen copy is read after it and after three more swaps without traffic.
  // Three swaps bring every copy that held the bit back to the frozen side once.
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET  = 20;
  localparam int READOUTS     = 4;
  localparam int FEW_CYCLES   = 40;       // a swap or window change with nothing to clear
  localparam int CLEAR_CYCLES = 16384;
  localparam int PASS_SLACK   = 100;      // request, cut and drain around each clear pass

  longint access_times [$];

  always @(posedge clk)
    if (rst_n && access_valid && !watch_valid)
      access_times.push_back($time);

  task automatic inject_access(int lane, logic [26:0] window, int granule, logic store);
    lane_record_t r;
    r = '0;
    r.hart    = 3'(lane);
    r.store   = store;
    r.address = {window, 21'(16 * granule)};
    r.value   = store ? 64'h5a : 64'h0;
    r.pc      = 48'h1000 + 48'(granule);
    r.icount  = 32'(granule);
    injected[lane] = r;
    inject[lane] <= 1'b1;
  endtask

  task automatic timed_change(string what, logic window_change, logic [26:0] window, int least, int most);
    longint start;
    int     waited = 0, taken;
    logic   started = 0;
    start = $time;
    if (window_change) set_window(window);
    else               pulse_swap();
    while (waited < 200000 && !(started && !swap_busy && frozen_ready)) begin
      if (swap_busy) started = 1;
      @(posedge clk);
      waited++;
    end
    taken = int'(($time - start) / 10);
    $display("%s took %0d cycles", what, taken);
    `CHECK(started, $sformatf("%s: swap_busy never rose", what))
    `CHECK(taken >= least && taken <= most, $sformatf("%s took %0d cycles, expected %0d to %0d", what, taken, least, most))
  endtask

  task automatic read_frozen(output int seen [2], output int others);
    request(1'b0, 0, 0);
    finish_readout(40000);
    seen   = target_seen;
    others = other_bits;
  endtask

  // Swap and window change times on a fresh unit and with dirty copies
  task automatic change_times();
    int seen [2], others;
    logic [26:0] other_window;
    other_window = gen_window + 27'd1;
    target_granule = '{-1, -1};
    timed_change("swap on a fresh unit", 0, 0, 1, FEW_CYCLES);
    timed_change("window change on a fresh unit", 1, gen_window, 1, FEW_CYCLES);
    timed_change("swap with both copies empty", 0, 0, 1, FEW_CYCLES);

    inject_access(0, gen_window, 10, 1);
    cycles(30);
    timed_change("swap with the active copy dirty", 0, 0, 1, FEW_CYCLES);
    timed_change("swap with the frozen copy dirty", 0, 0, CLEAR_CYCLES, CLEAR_CYCLES + PASS_SLACK);
    timed_change("swap after a clear", 0, 0, 1, FEW_CYCLES);

    inject_access(0, gen_window, 11, 1);
    cycles(30);
    timed_change("window change with the active copy dirty", 1, other_window, CLEAR_CYCLES, CLEAR_CYCLES + PASS_SLACK);

    inject_access(0, other_window, 12, 1);
    cycles(30);
    timed_change("swap into the new window", 0, 0, 1, FEW_CYCLES);
    inject_access(0, other_window, 13, 0);
    cycles(30);
    timed_change("window change with both copies dirty", 1, gen_window, 2 * CLEAR_CYCLES,
                 2 * CLEAR_CYCLES + 2 * PASS_SLACK);
    timed_change("swap after both clears", 0, 0, 1, FEW_CYCLES);
    read_frozen(seen, others);
    `CHECK(others == 0, $sformatf("%0d bits in the frozen copy after both clears", others))

    // The wait returns outside the clock edge, where the pulse of the next request can be lost.
    core_reset();
    wait (init_done);
    @(posedge clk);
    timed_change("swap after a core reset", 0, 0, 1, FEW_CYCLES);
  endtask

  // Swaps: each access shows in exactly one readout
  task automatic sweep_swaps(int accesses);
    int readout_of [2][int];
    int seen [READOUTS][2], others [READOUTS];
    string where;
    target_granule = '{1000, accesses == 2 ? 1001 : -1};
    target_store   = '{1'b1, 1'b0};
    set_window(gen_window);
    wait_quiet(100000);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      longint request_time;
      access_times.delete();
      fork
        begin
          cycles(8 + offset);
          inject_access(0, gen_window, target_granule[0], target_store[0]);
          if (accesses == 2) inject_access(1, gen_window, target_granule[1], target_store[1]);
        end
        begin
          cycles(8);
          request_time = $time + 10;
          pulse_swap();
        end
      join
      cycles(40);
      wait_quiet(100000);
      `CHECK(access_times.size() == accesses, $sformatf("offset %0d: %0d accesses merged", offset, access_times.size()))
      if (accesses == 2 && access_times.size() == 2) begin
        `CHECK(access_times[1] - access_times[0] == 10, $sformatf("offset %0d: accesses not in adjacent cycles", offset))
      end

      for (int k = 0; k < READOUTS; k++) begin
        int pair [2];
        if (k > 0) begin
          pulse_swap();
          model_swaps++;
          wait_quiet(100000);
        end
        read_frozen(pair, others[k]);
        seen[k] = pair;
        `CHECK(others[k] == 0, $sformatf("offset %0d readout %0d: %0d stray bits", offset, k, others[k]))
      end
      model_swaps++;

      where = "";
      for (int t = 0; t < accesses; t++) begin
        int total = 0;
        for (int k = 0; k < READOUTS; k++) begin
          total += seen[k][t];
          if (seen[k][t] != 0) readout_of[t][offset] = k;
          where = {where, $sformatf(" %0d", seen[k][t])};
        end
        `CHECK(total == 1, $sformatf("offset %0d access %0d merged %0d cycles after the swap request: shown %0d times (readouts%s)",
                                     offset, t, access_times.size() > t ? (access_times[t] - request_time) / 10 : -1,
                                     total, where))
      end
      $display("swap offset %3d, merged at %0d: readouts%s", offset,
               access_times.size() != 0 ? (access_times[0] - request_time) / 10 : -1, where);
    end

    for (int t = 0; t < accesses; t++) begin
      int previous = 0;
      `CHECK(readout_of[t].exists(FIRST_OFFSET) && readout_of[t][FIRST_OFFSET] == 0,
             "the first offset did not land ahead of the cut")
      `CHECK(readout_of[t].exists(LAST_OFFSET) && readout_of[t][LAST_OFFSET] == 1,
             "the last offset did not land after the cut")
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        if (readout_of[t].exists(offset)) begin
          `CHECK(readout_of[t][offset] >= previous, $sformatf("offset %0d went to an earlier copy", offset))
          previous = readout_of[t][offset];
        end
    end
    check_counters("swap sweep");
  endtask

  // Window changes: an old-window access never shows, a new-window one after the cut once
  task automatic sweep_window(logic new_side);
    logic [26:0] old_window, new_window;
    int shown_of [int], counted_of [int];
    int seen [READOUTS][2], others;
    target_granule = '{2000, -1};
    target_store   = '{1'b1, 1'b0};
    old_window = gen_window;
    set_window(old_window);
    wait_quiet(100000);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      longint request_time;
      int total = 0, first_readout = -1;
      logic [31:0] ops_before;
      string where = "";
      new_window = old_window ^ 27'd1;
      ops_before = count_coverage_ops;
      access_times.delete();
      fork
        begin
          cycles(8 + offset);
          inject_access(0, new_side ? new_window : old_window, target_granule[0], target_store[0]);
        end
        begin
          cycles(8);
          request_time = $time + 10;
          set_window(new_window);
        end
      join
      cycles(40);
      wait_quiet(100000);
      `CHECK(access_times.size() == 1, $sformatf("offset %0d: %0d accesses merged", offset, access_times.size()))

      for (int k = 0; k < READOUTS; k++) begin
        int pair [2];
        if (k > 0) begin
          pulse_swap();
          model_swaps++;
          wait_quiet(100000);
        end
        read_frozen(pair, others);
        seen[k] = pair;
        total += pair[0];
        if (pair[0] != 0 && first_readout < 0) first_readout = k;
        where = {where, $sformatf(" %0d", pair[0])};
        `CHECK(others == 0, $sformatf("offset %0d readout %0d: %0d stray bits", offset, k, others))
      end
      counted_of[offset] = int'(count_coverage_ops - ops_before);
      shown_of[offset]   = total;
      $display("window offset %3d, %s window, merged at %0d: counted %0d, readouts%s", offset,
               new_side ? "new" : "old", access_times.size() != 0 ? (access_times[0] - request_time) / 10 : -1,
               counted_of[offset], where);

      if (new_side) begin
        `CHECK(total == counted_of[offset], $sformatf("offset %0d: new-window access counted %0d, shown %0d times (readouts%s)",
                                                      offset, counted_of[offset], total, where))
        `CHECK(total == 0 || first_readout == 1, $sformatf("offset %0d: new-window access shown in readout %0d", offset, first_readout))
      end else begin
        `CHECK(total == 0, $sformatf("offset %0d: old-window access shown %0d times after the window change (readouts%s)",
                                     offset, total, where))
      end
      old_window = new_window;
    end

    `CHECK(counted_of[FIRST_OFFSET] == (new_side ? 0 : 1), "the first offset did not land ahead of the cut")
    `CHECK(counted_of[LAST_OFFSET] == (new_side ? 1 : 0), "the last offset did not land after the cut")
    for (int offset = FIRST_OFFSET + 1; offset <= LAST_OFFSET; offset++) begin
      `CHECK(counted_of[offset] == counted_of[offset - 1] || counted_of[offset] == (new_side ? 1 : 0),
             $sformatf("offset %0d crossed the cut backwards", offset))
    end
    check_counters("window sweep");
  endtask

  // SCENARIO
  initial begin
    int scenario_errors;
    string sweep;
    if ($test$plusargs("fast")) lane_rate = 95;
    void'($value$plusargs("ready=%d", ready_rate));
    hot[0] = {gen_region, 16'h0040};
    hot[1] = {gen_region, 16'h00c4};
    hot[2] = {gen_region, 16'hfff8};
    hot[3] = {gen_window, 21'h1ffff8};
    model_reset();

    if ($value$plusargs("sweep=%s", sweep)) begin
      ready_rate = 100;
      cycles(5);
      rst_n <= 1'b1;
      wait (init_done);
      @(posedge clk);
      case (sweep)
        "times":      change_times();
        "swap":       sweep_swaps(1);
        "swap_pair":  sweep_swaps(2);
        "window_old": sweep_window(1'b0);
        "window_new": sweep_window(1'b1);
        default:      `CHECK(0, {"unknown sweep ", sweep})
      endcase
      $display("%0d coverage readouts", readouts_done);
      if (errors == 0) $display("PASS");
      else             $display("FAIL %0d errors", errors);
      $finish;
    end

    // reset with lanes already offering
    lanes_enabled = 1;
    cycles(5);
    rst_n <= 1'b1;
    cycles(100);
    `CHECK(!init_done, "init done too early")
    wait (init_done);
    $display("%0t init done", $time);

    // empty maps after initialization
    request(1'b0, 0, 0);
    finish_readout(40000);
    request(1'b1, 0, 8192);
    finish_readout(200000);

    // first window and region under traffic
    set_window(gen_window);
    set_region(gen_region);
    model_regions++;
    cycles(2000);
    wait_quiet(100000);
    cycles(3000);

    // host reads interleaved with traffic
    request(1'b1, 0, 8192);
    finish_readout(300000);
    request(1'b1, 8190, 20);
    finish_readout(20000);
    request(1'b1, 37, 1);
    finish_readout(20000);

    // swap mid-traffic, then read the frozen copy while traffic goes on
    pulse_swap();
    model_swaps++;
    wait_quiet(100000);
    request(1'b0, 0, 0);
    finish_readout(60000);

    // readout requested during a swap waits for it
    cycles(1000);
    pulse_swap();
    model_swaps++;
    cycles(50);
    request(1'b0, 0, 0);
    finish_readout(100000);

    // region change mid-traffic with a readout during the sweep
    set_region(gen_region ^ 32'd1);
    model_regions++;
    cycles(20);
    request(1'b1, 8000, 300);
    set_region(gen_region);      // held until the sweep ends
    model_regions++;
    finish_readout(100000);
    wait_quiet(100000);
    request(1'b1, 0, 8192);
    finish_readout(300000);

    // abort a readout by a new request
    request(1'b0, 0, 0);
    cycles(3000);
    request(1'b1, 100, 64);
    finish_readout(20000);

    // window change mid-traffic
    set_window(gen_window + 27'd1);
    cycles(100);
    set_window(gen_window);
    wait_quiet(200000);
    pulse_swap();
    model_swaps++;
    wait_quiet(100000);
    request(1'b0, 0, 0);
    finish_readout(60000);
    stop_lanes();
    check_counters("first phase");

    // full rate with a timestamp near a 40-bit boundary
    timestamp_load_value <= 48'h00ff_ffff_ff00;
    timestamp_load <= 1'b1;
    @(posedge clk);
    timestamp_load <= 1'b0;
    lane_rate = 100;
    hot_select = 70;
    lanes_enabled = 1;
    cycles(5000);
    request(1'b1, 0, 8192);
    finish_readout(300000);
    pulse_swap();
    model_swaps++;
    wait_quiet(100000);
    request(1'b0, 0, 0);
    finish_readout(60000);
    stop_lanes();
    check_counters("full rate");

    // a single lane back-to-back on one word
    lane_enable_mask = 8'h01;
    hot_select = 100;
    lanes_enabled = 1;
    cycles(2000);
    stop_lanes();
    request(1'b1, 0, 8192);
    finish_readout(300000);
    lane_enable_mask = 8'hff;
    hot_select = 30;
    lane_rate = 60;

    // random aborts of readouts
    lanes_enabled = 1;
    for (int i = 0; i < 12; i++) begin
      request($urandom_range(0, 1), $urandom_range(0, 8191), $urandom_range(1, 600));
      cycles($urandom_range(0, 3000));
    end
    request(1'b1, 8100, 200);
    finish_readout(40000);

    // swap requested during a coverage readout waits for it
    request(1'b0, 0, 0);
    cycles(500);
    pulse_swap();
    model_swaps++;
    finish_readout(60000);
    wait_quiet(100000);
    request(1'b0, 0, 0);
    finish_readout(60000);

    // counters cleared while quiet
    stop_lanes();
    check_counters("before clear");
    counter_clear <= 1'b1;
    @(posedge clk);
    counter_clear <= 1'b0;
    model_cov_ops = 0; model_lv_updates = 0; model_swaps = 0; model_regions = 0; model_merged = 0;
    cycles(5);
    check_counters("after clear");

    // core reset in the middle of a sweep and a swap
    lanes_enabled = 1;
    set_region(gen_region ^ 32'd1);
    pulse_swap();
    cycles(300);
    core_reset();
    lanes_enabled = 1;
    wait (init_done);
    set_region(gen_region);
    model_regions++;
    set_window(gen_window);
    wait_quiet(100000);
    cycles(2000);

    // core reset in mid-traffic, then empty maps
    lanes_enabled = 1;
    request(1'b1, 0, 8192);
    cycles(5000);
    core_reset();
    lanes_enabled = 1;
    wait (init_done);
    check_counters("after reset");
    request(1'b0, 0, 0);
    finish_readout(60000);
    request(1'b1, 0, 8192);
    finish_readout(300000);
    set_region(gen_region);
    model_regions++;
    set_window(gen_window);
    wait_quiet(100000);
    cycles(3000);
    stop_lanes();
    request(1'b1, 0, 8192);
    finish_readout(300000);
    pulse_swap();
    model_swaps++;
    wait_quiet(100000);
    request(1'b0, 0, 0);
    finish_readout(60000);
    check_counters("end");
    `CHECK(dut.window == gen_window && dut.region == gen_region, "final window or region")

    $display("merged %0d records, %0d slots, %0d words checked, %0d readouts, offered %0d",
             model_merged, slots, words_checked, readouts_done, offered);
    $display("coverage ops %0d, last-value updates %0d", model_cov_ops, model_lv_updates);
    $display("bank 8 forwarding near %0d far %0d into host reads %0d, crossing operations %0d, flips beside an update %0d",
             forward_near, forward_far, slot_forward, crossings, flip_with_op);
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
