`timescale 1ns/1ps
module tb_capture;
  import tp_pkg::*;

  logic clk = 0, rst_n = 0;
  always #4.1667 clk = ~clk;

  access_t         access;
  logic            access_valid;
  capture_config_t cfg;
  logic            arm, manual_trigger, external_trigger;
  logic            trigger_out, armed, triggered, stopped;
  logic [47:0]     trigger_time;
  logic [255:0]    fifo_record;
  logic            fifo_write;
  logic [9:0]      fifo_room;
  logic            counter_clear;
  logic [47:0]     count_filtered, count_written, count_lost;
  logic [31:0]     count_markers, count_high_water;

  capture dut (
    .core_clk (clk), .core_rst_n (rst_n),
    .access (access), .access_valid (access_valid), .watch_valid (1'b0), .capture_config (cfg),
    .arm (arm), .manual_trigger (manual_trigger), .external_trigger (external_trigger),
    .trigger_out (trigger_out), .armed (armed), .triggered (triggered), .stopped (stopped),
    .trigger_time (trigger_time),
    .fifo_record (fifo_record), .fifo_write (fifo_write), .fifo_room (fifo_room), .fifo_room_held (1'b0),
    .counter_clear (counter_clear),
    .count_filtered (count_filtered), .count_written (count_written), .count_lost (count_lost),
    .count_markers (count_markers), .count_high_water (count_high_water)
  );

  int errors = 0;
  task automatic check(input bit ok, input string text);
    if (!ok) begin
      errors++;
      if (errors < 30) $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // FIFO ROOM MODEL: room includes every write up to the last edge
  int occupancy = 0;
  int max_occupancy = 0;
  int drain_period = 1;         // one record leaves every drain_period cycles, 0 = never
  int drain_phase = 0;
  logic [255:0] written [$];
  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_write) begin
        check(occupancy < 512, "write into a full FIFO");
        occupancy++;
        if (occupancy > max_occupancy) max_occupancy = occupancy;
        written.push_back(fifo_record);
      end
      if (drain_period != 0) begin
        drain_phase++;
        if (drain_phase >= drain_period && occupancy > 0) begin
          occupancy--;
          drain_phase = 0;
        end
      end
    end
    fifo_room <= 10'(512 - occupancy);
  end

  // TIMESTAMP: core cycle count
  longint unsigned now = 0;
  always @(posedge clk) now <= now + 1;

  // OFFERED RECORDS as the testbench sees them
  access_t sent [$];

  function automatic access_t random_access(input longint unsigned ts);
    access_t a;
    a.record.hart = 3'($urandom);
    a.record.store = 1'($urandom);
    a.record.size = 2'($urandom);
    case ($urandom_range(3))
      0: a.record.address = 48'h4000_0000 + 48'($urandom_range(6)) - 48'd3;
      1: a.record.address = 48'h8000_0000 + 48'($urandom_range(6)) - 48'd3;
      2: a.record.address = 48'hC000_FFFF + 48'($urandom_range(6)) - 48'd3;
      default: a.record.address = {16'h0, $urandom};
    endcase
    if ($urandom_range(15) == 0) a.record.address[47:32] = 16'($urandom);
    a.record.value = {$urandom, $urandom};
    if ($urandom_range(3) == 0) a.record.value[15:0] = 16'hBEEF;
    a.record.pc = {16'h1, $urandom};
    a.record.icount = $urandom;
    a.timestamp = 48'(ts);
    return a;
  endfunction

  function automatic bit filter_ref(input access_t a, input capture_config_t c);
    bit r0, r1, range_ok;
    if (!c.filter0.hart_mask[a.record.hart]) return 0;
    if (a.record.store && !c.filter0.stores) return 0;
    if (!a.record.store && !c.filter0.loads) return 0;
    r0 = c.filter0.range_enable && a.record.address >= c.filter0.range_low && a.record.address <= c.filter0.range_high;
    r1 = c.filter_range1_enable && a.record.address >= c.filter_range1_low && a.record.address <= c.filter_range1_high;
    range_ok = (!c.filter0.range_enable && !c.filter_range1_enable) || r0 || r1;
    if (!range_ok) return 0;
    if (c.filter0.value_enable && ((a.record.value ^ c.filter0.value) & c.filter0.value_mask) != 0) return 0;
    return 1;
  endfunction

  function automatic bit trigger_ref(input access_t a, input capture_config_t c);
    if (!c.trigger_record_enable) return 0;
    if (!c.trigger.hart_mask[a.record.hart]) return 0;
    if (a.record.store && !c.trigger.stores) return 0;
    if (!a.record.store && !c.trigger.loads) return 0;
    if (c.trigger.range_enable && !(a.record.address >= c.trigger.range_low && a.record.address <= c.trigger.range_high)) return 0;
    if (c.trigger.value_enable && ((a.record.value ^ c.trigger.value) & c.trigger.value_mask) != 0) return 0;
    return 1;
  endfunction

  // send one record in the next cycle, or idle
  task automatic send(input bit valid);
    @(negedge clk);
    if (valid) begin
      access = random_access(now);
      access_valid = 1;
      sent.push_back(access);
    end else begin
      access_valid = 0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) send(0);
  endtask

  task automatic pulse_arm();
    @(negedge clk);
    access_valid = 0;
    arm = 1;
    @(negedge clk);
    arm = 0;
  endtask

  task automatic clear_counters();
    @(negedge clk);
    access_valid = 0;
    counter_clear = 1;
    @(negedge clk);
    counter_clear = 0;
  endtask

  function automatic capture_config_t base_config();
    capture_config_t c;
    c = '0;
    c.enable = 1;
    c.filter0.hart_mask = 8'hFF;
    c.filter0.loads = 1;
    c.filter0.stores = 1;
    c.trigger_count = 1;
    return c;
  endfunction

  // TEST: FILTER
  task automatic test_filter(input capture_config_t c, input string name);
    int expected_count;
    access_t expected [$];
    cfg = c;
    idle(5);
    written.delete();
    sent.delete();
    clear_counters();
    for (int i = 0; i < 400; i++) send($urandom_range(3) != 0);
    idle(10);
    foreach (sent[i]) if (c.enable && filter_ref(sent[i], c)) expected.push_back(sent[i]);
    check(written.size() == expected.size(), $sformatf("%s: %0d records written, %0d expected", name, written.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < written.size(); i++)
      check(written[i] == pack_access_record(expected[i], 1'b0), $sformatf("%s: record %0d differs", name, i));
    check(count_filtered == 48'(expected.size()), $sformatf("%s: count_filtered %0d", name, count_filtered));
    check(count_written == 48'(expected.size()), $sformatf("%s: count_written %0d", name, count_written));
    check(count_lost == 0, $sformatf("%s: count_lost %0d", name, count_lost));
    $display("filter %s: %0d of %0d passed", name, expected.size(), sent.size());
  endtask

  // TEST: RECORD TRIGGER, TRIGGERED MODE
  task automatic test_record_trigger(input int count, input int post);
    capture_config_t c;
    int match_total, fire_position, index_in_ring;
    access_t fire_record;
    bit found;
    c = base_config();
    c.filter0.hart_mask = 8'h01;          // only hart 0 passes
    c.trigger.hart_mask = 8'h08;          // trigger on hart 3 stores
    c.trigger.stores = 1;
    c.trigger.value_enable = 1;
    c.trigger.value = 64'h0000_0000_0000_BEEF;
    c.trigger.value_mask = 64'h0000_0000_0000_FFFF;
    c.trigger_record_enable = 1;
    c.trigger_count = count;
    c.post_trigger = post;
    cfg = c;
    idle(5);
    pulse_arm();
    check(armed && !triggered && !stopped, "arm state");
    written.delete();
    sent.delete();
    clear_counters();
    for (int i = 0; i < 3000; i++) send(1);
    idle(10);
    match_total = 0;
    found = 0;
    foreach (sent[i]) begin
      if (!found && trigger_ref(sent[i], c)) begin
        match_total++;
        if (match_total == ((count == 0) ? 1 : count)) begin
          found = 1;
          fire_record = sent[i];
          fire_position = i;
        end
      end
    end
    check(found, "trigger record not found in the stimulus");
    check(triggered && !armed, "triggered state");
    check(stopped, "stopped after the post-trigger count");
    check(trigger_time == fire_record.timestamp, $sformatf("trigger time %0d, expected %0d", trigger_time, fire_record.timestamp));
    // ring: passing records up to the trigger, the flagged trigger record, then post passing records
    begin
      access_t expected [$];
      logic [255:0] expected_packed [$];
      for (int i = 0; i < fire_position; i++) if (filter_ref(sent[i], c)) expected_packed.push_back(pack_access_record(sent[i], 1'b0));
      expected_packed.push_back(pack_access_record(fire_record, 1'b1));
      index_in_ring = expected_packed.size() - 1;
      for (int i = fire_position + 1; i < sent.size() && expected_packed.size() < index_in_ring + 1 + post; i++)
        if (filter_ref(sent[i], c)) expected_packed.push_back(pack_access_record(sent[i], 1'b0));
      check(written.size() == expected_packed.size(), $sformatf("trigger: %0d written, %0d expected", written.size(), expected_packed.size()));
      for (int i = 0; i < expected_packed.size() && i < written.size(); i++)
        check(written[i] == expected_packed[i], $sformatf("trigger: ring record %0d differs", i));
      check(written[index_in_ring][56] == 1, "trigger flag missing");
      check(count_filtered == 48'(written.size()), $sformatf("trigger: filtered %0d written %0d", count_filtered, written.size()));
      check(count_written == 48'(written.size()), "trigger: written count");
      check(count_lost == 0, "trigger: records after the stop counted as lost");
    end
    $display("record trigger count %0d post %0d: fired at stimulus %0d, ring index %0d", count, post, fire_position, index_in_ring);
    // re-arm clears the stop
    pulse_arm();
    check(!stopped && !triggered && armed, "re-arm clears triggered and stopped");
    cfg.enable = 0;
    pulse_arm();
  endtask

  // TEST: EXTERNAL AND MANUAL MARKERS, STREAMING MODE
  task automatic test_markers(input bit manual);
    capture_config_t c;
    int markers, marker_index;
    longint unsigned edge_time;
    c = base_config();
    c.streaming = 1;
    c.trigger_external_enable = 1;
    c.post_trigger = 0;
    cfg = c;
    idle(5);
    // a level already high at arm time is not an edge
    external_trigger = !manual;
    pulse_arm();
    idle(20);
    check(armed && !triggered, "external level high at arm time fired the trigger");
    external_trigger = 0;
    written.delete();
    sent.delete();
    for (int i = 0; i < 50; i++) send(1);
    // the trigger arrives during back-to-back records; its marker waits for a gap
    @(negedge clk);
    access = random_access(now); access_valid = 1; sent.push_back(access);
    if (manual) manual_trigger = 1; else external_trigger = 1;
    edge_time = now;
    @(negedge clk);
    manual_trigger = 0;
    access = random_access(now); access_valid = 1; sent.push_back(access);
    for (int i = 0; i < 20; i++) send(1);
    idle(5);
    for (int i = 0; i < 50; i++) send(1);
    // a second edge in the same arm does nothing
    @(negedge clk); external_trigger = 0; access_valid = 0;
    @(negedge clk); external_trigger = 1; manual_trigger = 1;
    @(negedge clk); manual_trigger = 0;
    idle(10);
    external_trigger = 0;
    markers = 0;
    foreach (written[i]) begin
      if (written[i][55:54] == RK_TRIGGER) begin
        markers++;
        check(written[i][65:64] == (manual ? 2'd2 : 2'd1), "marker source");
        check(written[i][255:66] == 0 && written[i][63:56] == 0 && written[i][53:48] == 0, "marker other fields zero");
        check(written[i][47:0] == trigger_time, "marker time equals trigger time");
        marker_index = i;
      end
    end
    check(markers == 1, $sformatf("%0d trigger markers, expected 1", markers));
    check(written.size() == sent.size() + 1, $sformatf("streaming goes on: %0d written, %0d sent", written.size(), sent.size()));
    check(!stopped && triggered, "streaming does not stop");
    // stream time estimate: a record reaching the decision stage in that cycle would carry it
    check(trigger_time >= edge_time - 4 && trigger_time <= edge_time + 4, $sformatf("marker time %0d near edge time %0d", trigger_time, edge_time));
    $display("%s trigger: marker at ring index %0d of %0d, time %0d", manual ? "manual" : "external", marker_index, written.size(), trigger_time);
  endtask

  // TEST: OVERLOAD
  task automatic test_overload(input int period, input int records, input bit triggered_mode);
    capture_config_t c;
    longint lost_sum, last_total, marker_count, access_count;
    int last_drop_room;
    c = base_config();
    c.streaming = !triggered_mode;
    cfg = c;
    drain_period = period;
    idle(5);
    max_occupancy = 0;
    written.delete();
    sent.delete();
    clear_counters();
    for (int i = 0; i < records; i++) send($urandom_range(15) != 0);
    // let the FIFO drain and the last marker go out
    drain_period = 1;
    idle(700);
    lost_sum = 0;
    marker_count = 0;
    access_count = 0;
    last_total = 0;
    foreach (written[i]) begin
      if (written[i][55:54] == RK_LOSS) begin
        marker_count++;
        lost_sum += longint'(written[i][191:128]);
        check(longint'(written[i][255:192]) == lost_sum, $sformatf("marker total %0d, sum of counts %0d", written[i][255:192], lost_sum));
        check(written[i][191:128] != 0, "empty loss marker");
        // hysteresis: a marker comes only after at least a quarter of the FIFO was admitted
        // behind the dropping, so markers never dominate
      end else begin
        access_count++;
      end
    end
    check(lost_sum == longint'(count_lost), $sformatf("markers account for %0d, lost %0d", lost_sum, count_lost));
    check(longint'(count_filtered) == longint'(count_written) + longint'(count_lost),
          $sformatf("filtered %0d != written %0d + lost %0d", count_filtered, count_written, count_lost));
    check(access_count == longint'(count_written), "written count against ring");
    check(marker_count == longint'(count_markers), "marker count");
    check(count_high_water >= max_occupancy && count_high_water <= 512, $sformatf("high water %0d, model peak %0d", count_high_water, max_occupancy));
    check(longint'(count_filtered) == sent.size(), "every sent record passes");
    // ring order: admitted records appear in stimulus order, a subsequence of sent
    begin
      int j = 0;
      bit order_ok = 1;
      foreach (written[i]) begin
        if (written[i][55:54] == RK_ACCESS) begin
          while (j < sent.size() && pack_access_record(sent[j], 1'b0) != written[i]) j++;
          if (j == sent.size()) order_ok = 0;
          j++;
        end
      end
      check(order_ok, "admitted records are not a subsequence of the stimulus");
    end
    $display("overload period %0d: sent %0d written %0d lost %0d markers %0d high water %0d",
             period, sent.size(), count_written, count_lost, count_markers, count_high_water);
  endtask

  // hysteresis monitor: after a drop, no record is admitted until the room was 129 or more
  bit monitor_dropping = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      int room_now;
      room_now = int'(fifo_room) - int'(fifo_write);
      if (dut.drop) monitor_dropping = 1;
      if (dut.admit && monitor_dropping) begin
        check(room_now >= 129, $sformatf("admitted at room %0d while recovering", room_now));
      end
      if (monitor_dropping && room_now >= 129) monitor_dropping = 0;
    end
  end

  initial begin
    access = '0;
    access_valid = 0;
    cfg = '0;
    arm = 0;
    manual_trigger = 0;
    external_trigger = 0;
    counter_clear = 0;
    fifo_room = 512;
    repeat (5) @(posedge clk);
    rst_n = 1;

    // filter cases
    begin
      capture_config_t c;
      c = base_config();
      test_filter(c, "all");
      c.filter0.hart_mask = 8'b1010_0101;
      test_filter(c, "hart mask");
      c = base_config(); c.filter0.stores = 0;
      test_filter(c, "loads only");
      c = base_config(); c.filter0.loads = 0;
      test_filter(c, "stores only");
      c = base_config(); c.filter0.range_enable = 1; c.filter0.range_low = 48'h4000_0000; c.filter0.range_high = 48'h7FFF_FFFF;
      test_filter(c, "range 0");
      c.filter_range1_enable = 1; c.filter_range1_low = 48'hC000_0000; c.filter_range1_high = 48'hC000_FFFF;
      test_filter(c, "ranges 0 and 1");
      c.filter0.range_enable = 0;
      test_filter(c, "range 1 only");
      c = base_config(); c.filter0.range_enable = 1; c.filter0.range_low = 48'h8000_0000; c.filter0.range_high = 48'h8000_0000;
      test_filter(c, "single-address range");
      c = base_config(); c.filter0.value_enable = 1; c.filter0.value = 64'hBEEF; c.filter0.value_mask = 64'hFFFF;
      test_filter(c, "value match");
      c.filter0.hart_mask = 8'h0F; c.filter0.loads = 0;
      test_filter(c, "value, harts 0-3, stores");
      c = base_config(); c.enable = 0;
      test_filter(c, "capture disabled");
    end

    test_record_trigger(1, 10);
    test_record_trigger(5, 0);
    test_record_trigger(0, 37);
    test_markers(0);
    test_markers(1);
    test_overload(4, 20000, 0);
    test_overload(2, 8000, 0);
    test_overload(0, 3000, 0);

    $display("tb_capture: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
