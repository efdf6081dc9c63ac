`timescale 1ps/1ps
module tb;
  import tp_pkg::*;

  // PARAMETERS FROM PLUSARGS
  int unsigned seed = 1;
  string       test = "normal";
  int unsigned core_period = 11111;
  int unsigned trace_period = 10000;
  int unsigned drift_ps = 300;
  int unsigned ready_percent = 100;
  int unsigned halfwords = 100000;
  string       mix = "all";

  logic trace_clk = 0;
  logic core_clk = 0;
  logic trace_rst_n = 0;
  logic core_rst_n = 0;
  logic pin_ctl = 0;
  logic [15:0] pin_data = 0;

  rx_word_t word;
  logic word_valid, word_ready, stopped;
  logic counter_clear = 0;
  logic [31:0] count_words, count_lost, count_stops, count_recovered;
  lane_packet_t lane_packet [4];
  logic [3:0] lane_valid;
  logic [3:0] lane_ready = 0;
  logic [31:0] count_framing, count_truncated, count_bad_header, count_packets;

  trace_rx rx (
    .trace_clk, .trace_rst_n, .pin_ctl, .pin_data,
    .core_clk, .core_rst_n, .word, .word_valid, .word_ready, .stopped,
    .counter_clear, .count_words, .count_lost, .count_stops, .count_recovered
  );

  trace_decoder #(.PORT(0)) decoder (
    .core_clk, .core_rst_n, .word, .word_valid, .word_ready,
    .lane_packet, .lane_valid, .lane_ready,
    .counter_clear, .count_framing, .count_truncated, .count_bad_header, .count_packets
  );

  // PACKET DATABASE
  typedef struct {
    int           hart;
    bit           idle;
    bit           bad;
    int           length;
    lane_packet_t packet;
  } packet_info_t;

  typedef struct {
    bit          stop;        // marker: clock stopped here
    bit          dropped;     // the write side dropped the word holding it
    bit          paired;      // the write side has tried to write it
    bit          tail;        // still unpaired when the clock stopped
    bit          ctl;
    logic [15:0] data;
    int          id;
    int          index;
  } item_t;

  packet_info_t database [$];
  item_t        pending [$];
  item_t        sent [$];
  item_t        presented;
  bit           presented_valid = 0;

  function automatic logic [15:0] random16();
    return 16'($urandom);
  endfunction

  // Builds one packet from random fields and its expected lane packet from the same fields
  function automatic void generate_packet(bit allow_bad);
    packet_info_t info;
    logic [15:0]  words [$];
    int           choice;
    int           hart;
    int           id;
    info   = '{hart: 0, idle: 0, bad: 0, length: 0, packet: '0};
    hart   = $urandom_range(0, 3);
    choice = $urandom_range(0, 99);
    if (mix == "short") choice = 8 + choice % 22;
    if (mix == "cuts" && choice < 50) choice = 8 + choice % 22;
    info.hart = hart;
    if (choice < 8) begin
      info.idle = 1;
      words.push_back(16'h0000);
    end else if (choice < 30) begin
      int count;
      bit m, l;
      logic [15:0] memory_mask, length_mask, keep;
      count = $urandom_range(0, 15);
      m = mix == "short" || (mix == "cuts" && $urandom_range(0, 1)) ? 0 : $urandom_range(0, 1);
      l = mix == "short" || (mix == "cuts" && $urandom_range(0, 1)) ? 0 : $urandom_range(0, 1);
      keep = 16'hffff >> (15 - count);
      memory_mask = random16() & keep;
      length_mask = random16() & keep;
      words.push_back({3'd1, 2'(hart), 4'(count), m, l, 5'd0});
      if (m) words.push_back(memory_mask);
      if (l) words.push_back(length_mask);
      info.packet.kind = LK_RUN;
      info.packet.body[15:0]  = m ? memory_mask : 16'd0;
      info.packet.body[31:16] = l ? length_mask : 16'hffff;
      info.packet.body[35:32] = 4'(count);
    end else if (choice < 42) begin
      int form;
      logic [47:0] target;
      form = $urandom_range(0, 2);
      target = {random16(), random16(), random16()};
      if (form == 0) target[47:16] = 0;
      if (form == 1) target[47:32] = 0;
      words.push_back({3'd2, 2'(hart), 2'(form), 9'd0});
      for (int i = 0; i <= form; i++) words.push_back(target[16*i +: 16]);
      info.packet.kind = LK_JUMP;
      info.packet.body[47:0]  = target;
      info.packet.body[49:48] = 2'(form);
    end else if (choice < 72) begin
      int base, size, offlen;
      bit store, update;
      logic [47:0] offset;
      logic [63:0] value;
      base   = $urandom_range(0, 3);
      size   = $urandom_range(0, 3);
      offlen = $urandom_range(1, 3);
      store  = $urandom_range(0, 1);
      update = $urandom_range(0, 1);
      offset = {random16(), random16(), random16()};
      if (offlen == 1) offset = {{32{offset[15]}}, offset[15:0]};
      if (offlen == 2) offset = {{16{offset[31]}}, offset[31:0]};
      value = {random16(), random16(), random16(), random16()};
      if (size == 0) value = {56'd0, value[7:0]};
      if (size == 1) value = {48'd0, value[15:0]};
      if (size == 2) value = {32'd0, value[31:0]};
      words.push_back({3'd3, 2'(hart), 2'(base), store, 2'(size), update, 2'(offlen), 3'd0});
      for (int i = 0; i < offlen; i++) words.push_back(offset[16*i +: 16]);
      if (size <= 1) words.push_back(value[15:0]);
      else for (int i = 0; i < (size == 2 ? 2 : 4); i++) words.push_back(value[16*i +: 16]);
      info.packet.kind = LK_DATA;
      info.packet.body[63:0]    = value;
      info.packet.body[111:64]  = offset;
      info.packet.body[112]     = store;
      info.packet.body[114:113] = 2'(size);
      info.packet.body[115]     = update;
      info.packet.body[117:116] = 2'(base);
    end else if (choice < 82) begin
      int base;
      logic [47:0] address;
      base = $urandom_range(0, 3);
      address = {random16(), random16(), random16()};
      words.push_back({3'd4, 2'(hart), 2'(base), 9'd0});
      for (int i = 0; i < 3; i++) words.push_back(address[16*i +: 16]);
      info.packet.kind = LK_BASE;
      info.packet.body[47:0]    = address;
      info.packet.body[117:116] = 2'(base);
    end else if (choice < 90) begin
      int owed;
      logic [47:0] pc;
      logic [31:0] icount;
      owed = $urandom_range(0, 256);
      pc = {random16(), random16(), random16()};
      icount = {random16(), random16()};
      words.push_back({3'd5, 2'(hart), 2'd0, 9'(owed)});
      for (int i = 0; i < 3; i++) words.push_back(pc[16*i +: 16]);
      for (int i = 0; i < 2; i++) words.push_back(icount[16*i +: 16]);
      info.packet.kind = LK_SYNC;
      info.packet.body[47:0]  = pc;
      info.packet.body[79:48] = icount;
      info.packet.body[88:80] = 9'(owed);
    end else if (choice < 96 || !allow_bad) begin
      logic [10:0] instructions;
      logic [15:0] data_drops;
      instructions = 11'($urandom);
      data_drops = random16();
      words.push_back({3'd6, 2'(hart), instructions});
      words.push_back(data_drops);
      info.packet.kind = LK_OVERFLOW;
      info.packet.body[15:0]  = data_drops;
      info.packet.body[26:16] = instructions;
    end else begin
      // reserved type, JUMP form 3 or DATA without offset, with a few payload halfwords
      int kind;
      kind = $urandom_range(0, 2);
      info.bad = 1;
      if (kind == 0) words.push_back({3'd7, 2'(hart), 11'($urandom)});
      if (kind == 1) words.push_back({3'd2, 2'(hart), 2'd3, 9'd0});
      if (kind == 2) words.push_back({3'd3, 2'(hart), 6'($urandom), 2'd0, 3'd0});
      for (int i = $urandom_range(0, 3); i > 0; i--) words.push_back(random16());
    end
    info.length = words.size();
    // the encoder side cuts some packets short, as after a target reset
    if (mix == "cuts" && words.size() > 1 && $urandom_range(0, 99) < 30) begin
      int keep;
      keep = $urandom_range(1, words.size() - 1);
      while (words.size() > keep) void'(words.pop_back());
    end
    id = database.size();
    database.push_back(info);
    foreach (words[i]) pending.push_back('{stop: 0, dropped: 0, paired: 0, tail: 0, ctl: i == 0, data: words[i], id: id, index: i});
  endfunction

  // CLOCKS
  bit          trace_running = 1;
  bit          stop_request = 0;
  int unsigned stop_length_ps = 0;
  bit          stop_target_reset = 0;
  int          trace_now;
  int          stop_count = 0;
  int          declarations = 0;
  int          declared_before = 0;
  int          short_pauses = 0;
  int          core_cycle = 0;

  initial begin
    forever begin
      #(core_period / 2) core_clk = 1;
      #(core_period - core_period / 2) core_clk = 0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    if (rx.stop_declare) begin
      declarations++;
      if (verbose) $display("%t stop declared", $time);
    end
  end

  // The trace period wanders by up to drift_ps around its nominal value
  initial begin
    trace_now = trace_period;
    forever begin
      int step;
      step = $urandom_range(0, 20) - 10;
      trace_now = trace_now + step;
      if (trace_now > int'(trace_period + drift_ps)) trace_now = trace_period + drift_ps;
      if (trace_now < int'(trace_period - drift_ps)) trace_now = trace_period - drift_ps;
      #(trace_now / 2) trace_clk = 1;
      #(trace_now - trace_now / 2) trace_clk = 0;
      if (stop_request) begin
        stop_request = 0;
        for (int k = sent.size() - 1; k >= 0 && !sent[k].stop && !sent[k].paired; k--) sent[k].tail = 1;
        sent.push_back('{stop: 1, dropped: 0, paired: 0, tail: 0, ctl: 0, data: 0, id: -1, index: -1});
        stop_count++;
        declared_before = declarations;
        if (verbose) $display("%t pause start, %0d ps", $time, stop_length_ps);
        #(stop_length_ps);
        if (verbose) $display("%t pause end", $time);
        // A pause shorter than the detection time is no stop. The receiver may still declare
        // one a few cycles after the clock is back, so the marker is judged a little later.
        fork
          begin
            int marker;
            int count_then;
            marker = sent.size() - 1;
            count_then = declared_before;
            repeat (8) @(posedge core_clk);
            if (declarations == count_then) begin
              for (int k = marker - 1; k >= 0 && !sent[k].stop && sent[k].tail; k--) sent[k].tail = 0;
              if (verbose) $display("%t pause not counted, marker %0d removed", $time, marker);
              sent.delete(marker);
              stop_count--;
              short_pauses++;
            end
          end
        join_none
        if (stop_target_reset && presented_valid && !presented.ctl) begin
          // the target restarts at a packet start
          while (pending.size() > 0 && !pending[0].ctl) void'(pending.pop_front());
          present_next();
        end
      end
    end
  end

  // SOURCE
  task automatic present_next();
    if (pending.size() == 0) generate_packet(test != "overflow" && test != "reset");
    presented = pending.pop_front();
    presented_valid = 1;
    pin_ctl  = presented.ctl;
    pin_data = presented.data;
  endtask

  always @(negedge trace_clk) present_next();

  // Halfwords taken at an edge where the write side is out of reset will all come out
  // A pair that finds the FIFO full is the last two halfwords taken before this edge
  always @(posedge trace_clk) begin
    if (rx.write_rst_n && rx.pair_ready) begin
      int marked;
      marked = 0;
      for (int k = sent.size() - 1; k >= 0 && marked < 2; k--) begin
        if (!sent[k].stop) begin
          sent[k].paired = 1;
          if (rx.fifo_full) sent[k].dropped = 1;
          marked++;
        end
      end
    end
    if (rx.write_rst_n && presented_valid) sent.push_back(presented);
  end

  // SINKS
  item_t        received [$];
  lane_packet_t lane_received [4][$];
  bit           sink_stall = 0;
  int           words_taken = 0;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_ready[lane] <= !sink_stall && ($urandom_range(1, 100) <= ready_percent);
    end
  end

  always @(posedge core_clk) begin
    if (word_valid && word_ready) begin
      words_taken++;
      if (word.boundary) begin
        received.push_back('{stop: 1, dropped: 0, paired: 0, tail: 0, ctl: word.cause_loss, data: 0, id: -1, index: -1});
      end else begin
        if (word.slot_valid[0]) received.push_back('{stop: 0, dropped: 0, paired: 0, tail: 0, ctl: word.ctl[0], data: word.data[15:0], id: -1, index: -1});
        if (word.slot_valid[1]) received.push_back('{stop: 0, dropped: 0, paired: 0, tail: 0, ctl: word.ctl[1], data: word.data[31:16], id: -1, index: -1});
        if (word.slot_valid == 2'b10) begin
          $display("ERROR: word with slot 1 only");
          errors++;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_ready[lane]) lane_received[lane].push_back(lane_packet[lane]);
    end
  end

  // The decoder takes its stall decision from a short formula; it must match the event count
  always @(posedge core_clk) begin
    if (core_rst_n && decoder.current_valid && !decoder.current.boundary) begin
      int events;
      bit conflict;
      events = decoder.slot0.cut.valid + decoder.slot0.done.valid + decoder.slot1.cut.valid + decoder.slot1.done.valid;
      conflict = decoder.slot0.cut.valid && decoder.slot1.done.valid && decoder.slot1.done.kind == 2 &&
                 decoder.slot0.cut.lane == decoder.slot1.done.lane;
      if (decoder.both_fit != (events <= 2) || decoder.both_conflict != conflict) begin
        $display("ERROR: decoder decision formula: fit %0b with %0d events, conflict %0b expected %0b",
                 decoder.both_fit, events, decoder.both_conflict, conflict);
        errors++;
      end
      formula_checks++;
      if (conflict) formula_conflicts++;
      if (events > 2) formula_splits++;
    end
  end
  int formula_checks = 0;
  int formula_conflicts = 0;
  int formula_splits = 0;

  // SAMPLE CHECK OUTCOMES
  int checks_passed = 0;
  bit verbose = 0;
  int checks_failed = 0;
  always @(posedge core_clk) begin
    if (rx.stop_commit) begin
      if (rx.check_pass && !rx.edge_moved) checks_passed++;
      else checks_failed++;
      if (verbose) $display("%t stop committed: pass %0b pointer %0d two %0b loss %0b", $time,
                            rx.check_pass && !rx.edge_moved, rx.check_pointer, rx.check_two, rx.sample_loss);
    end
  end

  int fill_high = 0;
  always @(posedge core_clk) begin
    int fill;
    fill = int'(11'(rx.write_pointer_seen - rx.read_pointer));
    if (fill > fill_high) fill_high = fill;
  end

  // STREAM CHECK
  int errors = 0;
  int lost_words = 0;
  int tail_dropped_words = 0;
  int tail_after_stop = 0;
  int lost_gaps = 0;

  function automatic bit same(item_t a, item_t b);
    return a.ctl == b.ctl && a.data == b.data;
  endfunction

  function automatic void dump(int i, int j);
    for (int k = (i > 8 ? i - 8 : 0); k < i + 4 && k < received.size(); k++)
      $display("  received %0d: stop=%0b ctl=%0b %h", k, received[k].stop, received[k].ctl, received[k].data);
    for (int k = (j > 8 ? j - 8 : 0); k < j + 6 && k < sent.size(); k++)
      $display("  sent %0d: stop=%0b dropped=%0b ctl=%0b %h", k, sent[k].stop, sent[k].dropped, sent[k].ctl, sent[k].data);
  endfunction

  // A dropped pair that holds the tail of a stop was rewritten after the clock returned, and the
  // tail itself came out of the sample, so those halfwords may appear
  function automatic bit dropped_tail(int k);
    return sent[k].dropped && sent[k].tail;
  endfunction

  // Matches the receiver output against the halfwords taken at the pins. A loss boundary may
  // skip whole words of the sent stream, everything else must match one to one.
  task automatic check_stream();
    int j;
    j = 0;
    for (int i = 0; i < received.size(); i++) begin
      if (received[i].stop && received[i].ctl) begin
        // loss boundary
        int skip;
        bit found;
        int look;
        if (i == 0) continue;
        begin
          int k;
          k = j;
          while (k < sent.size() && sent[k].stop) k++;
          if (k < sent.size() && sent[k].dropped) begin
            // words dropped at the full FIFO
            while (k < sent.size() && sent[k].dropped && !sent[k].stop && !dropped_tail(k)) begin
              lost_words++;
              k++;
            end
            lost_gaps++;
            j = k;
            continue;
          end
        end
        found = 0;
        for (skip = 0; skip < 65536 && j + skip < sent.size(); skip++) begin
          bit ok;
          int a, b, n;
          ok = 1; a = i + 1; b = j + skip; n = 0;
          // compare up to the next boundary; under sustained overflow that is a single word
          while (n < 6 && a < received.size() && b < sent.size()) begin
            if (received[a].stop) break;
            if (sent[b].stop) begin b++; continue; end
            if (!same(received[a], sent[b])) begin ok = 0; break; end
            a++; b++; n++;
          end
          if (ok && (n >= 2 || a >= received.size())) begin found = 1; break; end
        end
        if (!found) begin
          $display("ERROR: no match after loss boundary at output item %0d of %0d, sent %0d of %0d", i, received.size(), j, sent.size());
          for (int k = (i > 4 ? i - 4 : 0); k < i + 6 && k < received.size(); k++)
            $display("  received %0d: stop=%0b ctl=%0b %h", k, received[k].stop, received[k].ctl, received[k].data);
          for (int k = (j > 4 ? j - 4 : 0); k < j + 6 && k < sent.size(); k++)
            $display("  sent %0d: stop=%0b ctl=%0b %h", k, sent[k].stop, sent[k].ctl, sent[k].data);
          errors++;
          return;
        end
        for (int k = j; k < j + skip; k++) if (!sent[k].stop) lost_words++;
        lost_gaps++;
        // the gap counts halfwords here, the receiver counts words
        j = j + skip;
        while (j < sent.size() && sent[j].stop) j++;
        continue;
      end
      if (j >= sent.size()) begin
        $display("ERROR: output item %0d beyond the sent stream", i);
        errors++;
        return;
      end
      if (received[i].stop && !sent[j].stop && sent[j].tail) begin
        // after a loss the boundary may come in front of the tail
        int k;
        k = j;
        while (k < sent.size() && !sent[k].stop && sent[k].tail) k++;
        if (k < sent.size() && sent[k].stop) begin
          item_t marker;
          marker = sent[k];
          sent.delete(k);
          for (int t = j; t < k; t++) begin sent[t].tail = 0; sent[t].index = -2 - sent[t].index; end
          sent.insert(j, marker);
          tail_after_stop++;
        end
      end
      if (received[i].stop) begin
        if (!sent[j].stop) begin
          $display("ERROR: stop boundary at output item %0d, expected halfword %0d (%h)", i, j, sent[j].data);
          dump(i, j);
          errors++;
          return;
        end
        j++;
      end else begin
        if (sent[j].dropped && dropped_tail(j) && same(received[i], sent[j])) begin
          received[i].id = sent[j].id;
          received[i].index = sent[j].index <= -2 ? -2 - sent[j].index : sent[j].index;
          tail_dropped_words++;
          j++;
          continue;
        end
        if (sent[j].dropped) begin
          $display("ERROR: halfword %h at output item %0d, expected a loss boundary (sent %0d)", received[i].data, i, j);
          dump(i, j);
          errors++;
          return;
        end
        if (sent[j].stop) begin
          $display("ERROR: halfword %h at output item %0d, expected the stop boundary (sent %0d)", received[i].data, i, j);
          dump(i, j);
          errors++;
          return;
        end
        if (!same(received[i], sent[j])) begin
          $display("ERROR: output item %0d is %0b/%h, expected %0b/%h (sent %0d)", i,
                   received[i].ctl, received[i].data, sent[j].ctl, sent[j].data, j);
          dump(i, j);
          errors++;
          return;
        end
        received[i].id = sent[j].id;
        received[i].index = sent[j].index <= -2 ? -2 - sent[j].index : sent[j].index;
        j++;
      end
    end
    // a tail behind the final boundary stays in the stopped port
    while (j < sent.size() && sent[j].index <= -2) j++;
    if (j != sent.size()) begin
      $display("ERROR: %0d sent items never came out (next is stop=%0b %h)", sent.size() - j, sent[j].stop, sent[j].data);
      errors++;
    end
  endtask

  // DECODER REFERENCE
  typedef struct {
    bit           any_value;
    lane_packet_t packet;
  } expected_t;

  expected_t expected [4][$];
  int expected_framing = 0;
  int expected_truncated = 0;
  int expected_bad = 0;
  int expected_packets = 0;

  task automatic reference_decode();
    bit active = 0;
    bit skipping = 0;
    int hart = 0, have = 0, need = 0, id = -1;
    bit mixed = 0;
    foreach (received[i]) begin
      item_t item;
      item = received[i];
      if (item.stop) begin
        if (active) expected_truncated++;
        for (int lane = 0; lane < 4; lane++) begin
          expected_t e;
          e.any_value = 0;
          e.packet = '0;
          e.packet.kind = LK_DESYNC;
          e.packet.body[1:0] = item.ctl ? DC_LOSS : DC_STOP;
          expected[lane].push_back(e);
        end
        active = 0;
        skipping = 0;
      end else if (item.ctl) begin
        packet_info_t info;
        if (active) begin
          expected_t e;
          expected_truncated++;
          e.any_value = 0;
          e.packet = '0;
          e.packet.kind = LK_DESYNC;
          e.packet.body[1:0] = DC_TRUNCATED;
          expected[hart].push_back(e);
        end
        active = 0;
        skipping = 0;
        info = database[item.id];
        if (info.bad) begin
          expected_bad++;
          skipping = 1;
        end else if (!info.idle) begin
          if (info.length == 1) begin
            expected[info.hart].push_back('{any_value: 0, packet: info.packet});
            expected_packets++;
          end else begin
            active = 1; hart = info.hart; have = 1; need = info.length; id = item.id; mixed = 0;
          end
        end
      end else begin
        if (active) begin
          if (item.id != id || item.index != have) mixed = 1;
          have++;
          if (have == need) begin
            expected[hart].push_back('{any_value: mixed, packet: database[id].packet});
            expected_packets++;
            active = 0;
          end
        end else if (!skipping) begin
          expected_framing++;
        end
      end
    end
  endtask

  task automatic check_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_received[lane].size() != expected[lane].size()) begin
        $display("ERROR: lane %0d got %0d packets, expected %0d", lane, lane_received[lane].size(), expected[lane].size());
        errors++;
      end
      for (int i = 0; i < lane_received[lane].size() && i < expected[lane].size(); i++) begin
        expected_t e;
        e = expected[lane][i];
        if (e.any_value ? lane_received[lane][i].kind == LK_DESYNC : lane_received[lane][i] != e.packet) begin
          $display("ERROR: lane %0d packet %0d is %h, expected %h%s", lane, i, lane_received[lane][i], e.packet,
                   e.any_value ? " (any non-DESYNC)" : "");
          errors++;
          break;
        end
      end
    end
    if (count_framing != expected_framing) begin
      $display("ERROR: framing count %0d, expected %0d", count_framing, expected_framing); errors++;
    end
    if (count_truncated != expected_truncated) begin
      $display("ERROR: truncated count %0d, expected %0d", count_truncated, expected_truncated); errors++;
    end
    if (count_bad_header != expected_bad) begin
      $display("ERROR: bad header count %0d, expected %0d", count_bad_header, expected_bad); errors++;
    end
    if (count_packets != expected_packets) begin
      $display("ERROR: packet count %0d, expected %0d", count_packets, expected_packets); errors++;
    end
  endtask

  // SCENARIOS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic stop_clock(int unsigned length_ps, bit target_reset);
    stop_length_ps = length_ps;
    stop_target_reset = target_reset;
    stop_request = 1;
    wait (stop_request == 0);
  endtask

  task automatic wait_sent(int count);
    int start;
    start = sent.size();
    wait (sent.size() >= start + count);
  endtask

  int unsigned race_low;
  int unsigned race_high;
  int unsigned race_step = 1000;

  initial begin
    int start_cycle, start_words;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("trace_period=%d", trace_period));
    void'($value$plusargs("drift=%d", drift_ps));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("halfwords=%d", halfwords));
    void'($value$plusargs("mix=%s", mix));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("race_step=%d", race_step));
    // the tail sample falls about 52 core cycles after the last edge
    race_low  = 52 * core_period - 60000;
    race_high = 52 * core_period + 60000;
    void'($urandom(seed));
    $display("test %s seed %0d core %0d ps trace %0d+-%0d ps ready %0d%%", test, seed, core_period,
             trace_period, drift_ps, ready_percent);

    #100000;
    trace_rst_n = 1;
    core_rst_n = 1;
    wait_core(20);

    start_cycle = core_cycle;
    start_words = words_taken;
    case (test)
      "normal": begin
        wait_sent(halfwords);
      end
      "stops": begin
        // stops at several fill levels, the sinks held off before some of them
        for (int n = 0; n < 60; n++) begin
          int fill;
          wait_sent($urandom_range(50, 3000));
          fill = $urandom_range(0, 3);
          if (fill != 0) begin
            sink_stall = 1;
            wait_core(fill == 1 ? 20 : fill == 2 ? 200 : 900);
          end
          stop_clock($urandom_range(700000, 3000000), $urandom_range(0, 1));
          if (fill != 0) begin
            wait_core($urandom_range(0, 100));
            sink_stall = 0;
          end
        end
      end
      "race": begin
        // the clock returns around the tail sample and its check
        for (int unsigned length = race_low; length <= race_high; length += race_step) begin
          wait_sent($urandom_range(20, 200));
          stop_clock(length, 0);
        end
      end
      "overflow": begin
        wait_sent(5000);
        sink_stall = 1;
        wait_sent(2 * 1024 + 3000);
        sink_stall = 0;
        wait_sent(20000);
        sink_stall = 1;
        wait_sent(2 * 1024 + 777);
        sink_stall = 0;
        wait_sent(5000);
      end
      "trace_reset": begin
        // trace domain reset in mid-traffic, some with a backlog in the FIFO
        for (int n = 0; n < 12; n++) begin
          wait_sent($urandom_range(500, 4000));
          if (n % 3 != 0) begin
            sink_stall = 1;
            wait_core(n % 3 == 1 ? 50 : 600);
          end
          @(posedge trace_clk);
          #1000 trace_rst_n = 0;
          wait_core($urandom_range(1, 30));
          @(negedge trace_clk) trace_rst_n = 1;
          sink_stall = 0;
        end
        wait_sent(3000);
      end
      "stop_full": begin
        // the clock stops while the FIFO is full and dropping, and returns full or drained
        for (int n = 0; n < 8; n++) begin
          wait_sent($urandom_range(200, 2000));
          sink_stall = 1;
          wait_sent(2 * 1024 + $urandom_range(100, 600));
          stop_clock($urandom_range(800000, 2000000), n % 2);
          if (n % 4 < 2) wait_sent($urandom_range(4, 40));
          sink_stall = 0;
        end
        wait_sent(2000);
      end
      "stop_burst": begin
        // many stops while the reader is held off, so the stop queue fills
        for (int n = 0; n < 3; n++) begin
          wait_sent(500);
          sink_stall = 1;
          for (int k = 0; k < (n == 0 ? 6 : 15); k++) begin
            wait_sent($urandom_range(10, 60));
            stop_clock($urandom_range(700000, 1500000), $urandom_range(0, 1));
          end
          sink_stall = 0;
        end
        wait_sent(2000);
      end
      "core_reset": begin
        // core domain reset in mid-traffic; the final segment is checked in full
        for (int n = 0; n < 6; n++) begin
          wait_sent($urandom_range(500, 4000));
          if (n % 2 == 1) begin
            sink_stall = 1;
            wait_core(300);
          end
          @(posedge core_clk);
          #2000 core_rst_n = 0;
          sent.delete();
          received.delete();
          for (int lane = 0; lane < 4; lane++) lane_received[lane].delete();
          stop_count = 0;
          checks_passed = 0;
          checks_failed = 0;
          sink_stall = 0;
          wait_core($urandom_range(1, 10));
          @(negedge core_clk) core_rst_n = 1;
        end
        wait_sent(3000);
      end
      default: begin
        $display("ERROR: unknown test %s", test);
        $finish;
      end
    endcase

    // final stop and drain
    wait_sent(100);
    stop_clock(1000000000, 0);
    if (test == "normal") begin
      $display("rate: %0d receiver words in %0d core cycles", words_taken - start_words, core_cycle - start_cycle);
    end
  end

  initial begin
    wait (stop_length_ps == 1000000000 && stop_request == 0);
    #300000000;
    if (received.size() == 0 || !received[0].stop || !received[0].ctl) begin
      $display("ERROR: first receiver word after reset is not a loss boundary");
      errors++;
    end
    check_stream();
    if (errors == 0) begin
      reference_decode();
      check_lanes();
    end
    if (count_stops != stop_count) begin
      $display("ERROR: stop count %0d, expected %0d", count_stops, stop_count); errors++;
    end
    if (test != "trace_reset" && count_lost * 2 != lost_words + tail_dropped_words) begin
      $display("ERROR: lost count %0d words, gaps hold %0d halfwords", count_lost, lost_words); errors++;
    end
    if (test == "overflow" && lost_gaps < 2) begin
      $display("ERROR: overflow test saw %0d loss gaps", lost_gaps); errors++;
    end
    begin
      int halfword_count;
      halfword_count = 0;
      foreach (sent[i]) if (!sent[i].stop) halfword_count++;
      // one or two halfwords of the final stop stay in the I/O and hold registers
      if (test != "trace_reset" && count_words + count_lost != (halfword_count - 1) / 2) begin
        $display("ERROR: words written %0d + lost %0d, expected %0d pairs", count_words, count_lost, halfword_count / 2);
        errors++;
      end
      $display("sent %0d halfwords, %0d stops, receiver words %0d lost %0d stops %0d recovered %0d",
               halfword_count, stop_count, count_words, count_lost, count_stops, count_recovered);
    end
    $display("pauses too short to count as stops %0d", short_pauses);
    $display("decoder words checked %0d, split for three events %0d, split for a same-hart truncation %0d",
             formula_checks, formula_splits, formula_conflicts);
    $display("tail checks passed %0d failed %0d, FIFO high-water %0d words, tails behind the boundary %0d",
             checks_passed, checks_failed, fill_high, tail_after_stop);
    $display("decoder packets %0d framing %0d truncated %0d bad %0d", count_packets, count_framing,
             count_truncated, count_bad_header);
    for (int lane = 0; lane < 4; lane++) $display("lane %0d: %0d packets", lane, lane_received[lane].size());
    if (test == "race" && (checks_passed == 0 || checks_failed == 0)) begin
      $display("ERROR: race test did not hit both outcomes"); errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
