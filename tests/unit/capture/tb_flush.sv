`timescale 1ns/1ps
module tb_flush;
  import tp_pkg::*;

  localparam int INIT      = 300;
  localparam int RING_BITS = 10;
  localparam int FIFO_SIZE = 512;

  // RUN SETTINGS
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // CLOCKS
  // The SDRAM clock pin is driven from CLKOS, which trails the controller's clock by half a
  // period. The memory and the pin monitor therefore sample on the falling edge of sdram_clk.
  logic core_clk = 0, sdram_clk = 0;
  wire  sdram_pin_clk = !sdram_clk;

  always #4.0 sdram_clk = !sdram_clk;     // 125 MHz

  initial begin
    #(0.1 + real'((seed * 3571) % 11000) / 1000.0);
    forever #5.5556 core_clk = !core_clk;  // 90 MHz
  end

  logic core_rst_n = 1, sdram_rst_n = 1;

  // CAPTURE
  access_t         access = '0;
  logic            access_valid = 0;
  capture_config_t cfg;
  logic            arm = 0, manual_trigger = 0;
  logic            trigger_out, armed, triggered, stopped;
  logic [47:0]     trigger_time;
  logic [255:0]    fifo_record;
  logic            fifo_write;
  logic [9:0]      fifo_room;
  logic            fifo_room_held;
  logic [47:0]     count_filtered, count_written, count_lost;
  logic [31:0]     count_markers, count_high_water;

  capture capture_unit (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .access (access), .access_valid (access_valid), .watch_valid (1'b0), .capture_config (cfg),
    .arm (arm), .manual_trigger (manual_trigger), .external_trigger (1'b0),
    .trigger_out (trigger_out), .armed (armed), .triggered (triggered), .stopped (stopped),
    .trigger_time (trigger_time),
    .fifo_record (fifo_record), .fifo_write (fifo_write), .fifo_room (fifo_room),
    .fifo_room_held (fifo_room_held), .counter_clear (1'b0),
    .count_filtered (count_filtered), .count_written (count_written), .count_lost (count_lost),
    .count_markers (count_markers), .count_high_water (count_high_water)
  );

  // SDRAM CONTROLLER
  logic [20:0] ring_write_pointer, trigger_record_index;
  logic        ring_wrapped;
  logic [21:0] ring_fill;
  logic [31:0] ring_read_data;
  logic        ring_read_valid;
  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;
  logic        dq_oe, dq_driven;
  logic [31:0] count_flushed, count_refreshes, count_write_bursts, count_read_bursts;

  sdram_ctrl #(.INIT_CYCLES(INIT), .RING_INDEX_BITS(RING_BITS)) controller (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .sdram_clk (sdram_clk), .sdram_rst_n (sdram_rst_n),
    .capture_record (fifo_record), .capture_write (fifo_write), .capture_room (fifo_room),
    .capture_room_held (fifo_room_held), .streaming (cfg.streaming),
    .ring_read_pointer (21'd0), .ring_read_pointer_write (1'b0),
    .ring_write_pointer (ring_write_pointer), .ring_wrapped (ring_wrapped), .ring_fill (ring_fill),
    .trigger_record_index (trigger_record_index),
    .ring_read_request (1'b0), .ring_read_first (21'd0), .ring_read_count (22'd0),
    .ring_read_data (ring_read_data), .ring_read_valid (ring_read_valid), .ring_read_ready (1'b1),
    .sdram_cke (cke), .sdram_cs_n (cs_n), .sdram_ras_n (ras_n), .sdram_cas_n (cas_n), .sdram_we_n (we_n),
    .sdram_ba (ba), .sdram_a (a), .sdram_dqm (dqm),
    .sdram_dq_out (dq_out), .sdram_dq_oe (dq_oe), .sdram_dq_in (dq_in),
    .counter_clear (1'b0),
    .count_flushed (count_flushed), .count_refreshes (count_refreshes),
    .count_write_bursts (count_write_bursts), .count_read_bursts (count_read_bursts)
  );

  sdram_model #(.INIT_CYCLES(INIT)) memory (
    .clk (sdram_pin_clk), .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
    .ba (ba), .a (a), .dqm (dqm), .dq_from_ctrl (dq_out), .dq_oe_ctrl (dq_oe),
    .dq_to_ctrl (dq_in), .dq_driven (dq_driven), .checks_enable (sdram_rst_n)
  );

  int errors = 0;
  task automatic check(input bit ok, input string text);
    if (!ok) begin
      errors++;
      if (errors < 30) $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // FIFO ENTRIES
  // Every entry the formatter writes, with the hold window of the FIFO that it was written in.
  // A window ends when the room stops reading held after a reset, so an entry of window k can
  // only be lost to reset k.
  logic [255:0] entries [$];
  int           entry_window [$];
  bit           entry_whole [$];
  int           entry_number [logic [255:0]];
  int           window = -1;
  logic         held_previous = 1;
  int           duplicates = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (held_previous && !fifo_room_held) window++;
      held_previous = fifo_room_held;
      if (fifo_write) begin
        if (entry_number.exists(fifo_record)) duplicates++;
        entry_number[fifo_record] = entries.size();
        entries.push_back(fifo_record);
        entry_window.push_back(window);
        entry_whole.push_back(0);
      end
    end
  end

  // PIN MONITOR
  // An entry has gone out whole when the SDRAM has sampled its eight words in order, in one
  // write burst and with DQM low.
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;

  wire [3:0] pin_command = {cs_n, ras_n, cas_n, we_n};

  event         pins_sampled;
  bit           writing = 0, burst_open = 0, active_now = 0, precharge_now = 0;
  logic [8:0]   column;
  int           burst_words = 0;       // words sampled since the WRITE, masked ones included
  int           record_words = -1;     // unmasked words of the record on DQ, -1 once one is missed
  logic [255:0] record_data;
  int           whole_count = 0, last_whole = -1;

  task automatic record_out(input logic [255:0] data);
    int number;
    if (!entry_number.exists(data)) begin
      check(0, $sformatf("whole record on the pins that the formatter never wrote: %h", data));
      return;
    end
    number = entry_number[data];
    check(!entry_whole[number], $sformatf("entry %0d went out whole twice", number));
    check(number > last_whole, $sformatf("entry %0d went out whole after entry %0d", number, last_whole));
    if (!entry_whole[number]) whole_count++;
    entry_whole[number] = 1;
    last_whole = number;
  endtask

  task automatic take_word();
    if (dqm == 4'h0) begin
      check(dq_oe, "unmasked write word without DQ driven");
      if (column[2:0] == 3'd0) record_words = 0;
      if (record_words == int'(column[2:0])) begin
        record_data[32 * record_words +: 32] = dq_out;
        record_words++;
        if (record_words == 8) record_out(record_data);
      end else begin
        record_words = -1;
      end
    end else begin
      check(dqm == 4'hF, $sformatf("DQM %b splits a word", dqm));
      record_words = -1;
    end
    burst_words++;
    column = column + 9'd1;
  endtask

  always @(posedge sdram_pin_clk) begin
    automatic bit selected = !cs_n && pin_command != CMD_NOP;
    active_now    = 0;
    precharge_now = 0;
    if (writing && !selected) take_word();
    if (selected) begin
      writing = 0;
      case (pin_command)
        CMD_ACTIVE: begin
          burst_open  = 1;
          active_now  = 1;
          burst_words = 0;
        end
        CMD_WRITE: begin
          writing      = 1;
          column       = a[8:0];
          record_words = -1;
          burst_words  = 0;
          take_word();
        end
        CMD_READ: check(0, "READ without a host read");
        CMD_PRECHARGE: begin
          precharge_now = burst_open;
          burst_open    = 0;
        end
        default: ;
      endcase
    end
    -> pins_sampled;
  end

  // STIMULUS
  longint unsigned now = 0;
  always @(posedge core_clk) now <= now + 1;
  int rate_percent = 20;
  bit stimulus_on = 0;

  function automatic access_t random_access(input longint unsigned timestamp);
    access_t x;
    x.record.hart = 3'($urandom);
    x.record.store = 1'($urandom);
    x.record.size = 2'($urandom);
    x.record.address = {16'h0, $urandom};
    x.record.value = {$urandom, $urandom};
    x.record.pc = {16'h2, $urandom};
    x.record.icount = $urandom;
    x.timestamp = 48'(timestamp);
    return x;
  endfunction

  always @(negedge core_clk) begin
    if (stimulus_on && $urandom_range(99) < rate_percent) begin
      access       <= random_access(now);
      access_valid <= 1;
    end else begin
      access_valid <= 0;
    end
  end

  // Mostly 7 to 27 M records/s, around the rate at which the controller drains the FIFO, with
  // now and then a spell of one record a cycle that overruns it, so that loss markers enter too
  int overload_spells = 0;

  initial begin
    forever begin
      if ($urandom_range(99) < 5) begin
        rate_percent = 100;
        overload_spells++;
        #(real'($urandom_range(4000, 1500)));
      end else begin
        rate_percent = $urandom_range(30, 8);
        #(real'($urandom_range(6000, 2000)));
      end
    end
  end

  // RESET PLACEMENT
  typedef enum int {AT_WORD, AFTER_BURST, FIFO_EMPTY, ANY_TIME} placement_t;

  typedef struct {
    placement_t   placement;
    int           count;               // burst words sampled, or pin edges after the precharge
    real          offset;              // ns after the pin edge
    int           words_sampled;       // as found at the assertion
    bit           in_burst;
    int           flushed_before;
  } reset_t;

  reset_t resets [$];
  int     burst_misses = 0;

  task automatic core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic pin_edges(input int n);
    repeat (n) @(pins_sampled);
  endtask

  // Assertion away from both clock edges, release on the SDRAM clock as the reset synchronizer does
  task automatic sdram_reset(inout reset_t r);
    #(r.offset);
    r.words_sampled  = burst_words;
    r.in_burst       = writing;
    r.flushed_before = int'(count_flushed);
    sdram_rst_n = 0;
    #(real'($urandom_range(720, 600)));
    @(posedge sdram_clk);
    #0.5 sdram_rst_n = 1;
  endtask

  task automatic place(inout reset_t r);
    int waited;
    case (r.placement)
      AT_WORD: begin
        waited = 0;
        do begin
          @(pins_sampled);
          waited++;
        end while (!active_now && waited < 20000);
        if (!active_now) burst_misses++;
        if (r.count == 0) begin
          pin_edges($urandom_range(3));
        end else begin
          while (!(writing && burst_words >= r.count) && burst_open && waited < 30000) begin
            @(pins_sampled);
            waited++;
          end
        end
      end
      AFTER_BURST: begin
        waited = 0;
        do begin
          @(pins_sampled);
          waited++;
        end while (!precharge_now && waited < 20000);
        if (!precharge_now) burst_misses++;
        pin_edges(r.count);
      end
      FIFO_EMPTY: begin
        stimulus_on = 0;
        waited = 0;
        while (waited < 200) begin
          @(pins_sampled);
          waited = (fifo_room == 10'(FIFO_SIZE) && !burst_open) ? waited + 1 : 0;
        end
      end
      ANY_TIME: begin
        #(real'($urandom_range(8000)));
        @(pins_sampled);
      end
      default: ;
    endcase
    sdram_reset(r);
    if (r.placement == FIFO_EMPTY) stimulus_on = 1;
  endtask

  function automatic string describe(input reset_t r);
    string where;
    case (r.placement)
      AT_WORD:     where = $sformatf("at burst word %0d", r.count);
      AFTER_BURST: where = $sformatf("%0d edges after a burst", r.count);
      FIFO_EMPTY:  where = "FIFO empty";
      default:     where = "any time";
    endcase
    return $sformatf("%-24s %-19s %5.3f ns after the pin edge", where,
                     r.in_burst ? $sformatf("%0d words sampled,", r.words_sampled) : "no write burst,", r.offset);
  endfunction

  // The schedule reaches the first record's every word, both sides of a record's last word
  // deeper in the burst, the gap after a burst and an empty FIFO
  function automatic void add(input placement_t placement, input int count);
    reset_t x;
    x.placement = placement;
    x.count     = count;
    x.offset    = real'($urandom_range(7800, 200)) / 1000.0;
    if (x.offset > 3.9 && x.offset < 4.1) x.offset += 0.3;
    resets.push_back(x);
  endfunction

  function automatic void plan();
    int r;
    r = $urandom_range(6, 1);
    add(AT_WORD, 0);
    add(AT_WORD, 0);
    add(AT_WORD, 1);
    add(AT_WORD, $urandom_range(6, 2));
    add(AT_WORD, $urandom_range(6, 2));
    add(AT_WORD, 7);
    add(AT_WORD, 8);
    add(AT_WORD, 8 * r + 7);
    add(AT_WORD, 8 * r + 8);
    add(AT_WORD, 8 * $urandom_range(62, 1) + 7);
    add(AT_WORD, 8 * $urandom_range(62, 1) + 8);
    add(AT_WORD, $urandom_range(63, 9));
    add(AT_WORD, $urandom_range(511, 64));
    add(AT_WORD, $urandom_range(511, 64));
    add(AFTER_BURST, 0);
    add(AFTER_BURST, $urandom_range(3, 1));
    add(AFTER_BURST, $urandom_range(40, 4));
    add(AFTER_BURST, $urandom_range(400, 41));
    add(FIFO_EMPTY, 0);
    add(FIFO_EMPTY, 0);
    repeat (4) add(ANY_TIME, 0);
    resets.shuffle();
  endfunction

  function automatic capture_config_t base_config();
    capture_config_t c;
    c = '0;
    c.enable = 1;
    c.filter0.hart_mask = 8'hFF;
    c.filter0.loads = 1;
    c.filter0.stores = 1;
    c.trigger_count = 1;
    c.post_trigger = 32'hFFFF_FFFF;
    return c;
  endfunction

  // MAIN
  initial begin
    int trigger_at;
    cfg = base_config();
    plan();
    trigger_at = $urandom_range(resets.size() - 1);

    // PIN RESET
    #1;
    core_rst_n  = 0;
    sdram_rst_n = 0;
    #100;
    @(negedge core_clk) core_rst_n = 1;
    @(posedge sdram_clk) #0.5 sdram_rst_n = 1;
    core_cycles(INIT + 200);
    check(memory.mode_set, "mode register loaded after initialization");

    @(negedge core_clk) arm = 1;
    @(negedge core_clk) arm = 0;
    stimulus_on = 1;

    // RESETS
    foreach (resets[k]) begin
      core_cycles($urandom_range(1080, 360));
      if (k == trigger_at) begin
        @(negedge core_clk) manual_trigger = 1;
        @(negedge core_clk) manual_trigger = 0;
      end
      place(resets[k]);
    end

    // DRAIN
    core_cycles($urandom_range(1080, 360));
    stimulus_on = 0;
    begin
      int quiet, waited;
      quiet = 0;
      waited = 0;
      while (quiet < 1500 && waited < 100000) begin
        @(pins_sampled);
        waited++;
        quiet = (fifo_room == 10'(FIFO_SIZE) && !burst_open) ? quiet + 1 : 0;
      end
      check(quiet >= 1500, "capture FIFO not drained");
    end
    core_cycles(50);

    // ACCOUNTING BY RESET
    begin
      int lost [];
      int flushed_after, lost_total, access_entries, loss_entries, trigger_entries, cut;
      lost = new[resets.size() + 1];
      foreach (lost[k]) lost[k] = 0;
      lost_total = 0;
      access_entries = 0;
      loss_entries = 0;
      trigger_entries = 0;
      foreach (entries[n]) begin
        case (entries[n][55:54])
          RK_ACCESS:  access_entries++;
          RK_LOSS:    loss_entries++;
          RK_TRIGGER: trigger_entries++;
          default:    ;
        endcase
        if (!entry_whole[n]) begin
          lost_total++;
          if (entry_window[n] >= 0 && entry_window[n] <= resets.size()) lost[entry_window[n]]++;
          else check(0, $sformatf("entry %0d written outside every window", n));
        end
      end

      $display("seed %0d: %0d resets, %0d overload spells", seed, resets.size(), overload_spells);
      cut = 0;
      foreach (resets[k]) begin
        flushed_after = (k + 1 < resets.size()) ? resets[k + 1].flushed_before : int'(count_flushed);
        $display("reset %2d: %s: %0d entries not out whole, 0x1A9 up by %0d", k, describe(resets[k]),
                 lost[k], flushed_after - resets[k].flushed_before);
        check(lost[k] == flushed_after - resets[k].flushed_before,
              $sformatf("reset %0d: %0d entries not out whole, 0x1A9 up by %0d", k, lost[k],
                        flushed_after - resets[k].flushed_before));
        if (resets[k].in_burst && resets[k].words_sampled > 0) cut++;
      end
      check(resets[0].flushed_before == 0, "0x1A9 not zero before the first reset");
      check(lost[resets.size()] == 0,
            $sformatf("%0d entries written after the last reset not out whole", lost[resets.size()]));

      $display("entries %0d (records %0d, loss markers %0d, trigger markers %0d), out whole %0d, 0x1A9 %0d, in neither %0d",
               entries.size(), access_entries, loss_entries, trigger_entries, whole_count, count_flushed,
               entries.size() - whole_count - int'(count_flushed));
      $display("filtered %0d, written 0x1A4 %0d, lost 0x1A6 %0d, markers 0x1A8 %0d",
               count_filtered, count_written, count_lost, count_markers);

      check(entries.size() == whole_count + int'(count_flushed),
            $sformatf("%0d FIFO entries, %0d out whole and %0d in 0x1A9", entries.size(), whole_count, count_flushed));
      check(count_filtered == count_written + count_lost,
            $sformatf("filtered %0d, written %0d, lost %0d", count_filtered, count_written, count_lost));
      check(access_entries == int'(count_written), "record entries differ from 0x1A4");
      check(loss_entries == int'(count_markers), "loss marker entries differ from 0x1A8");
      check(trigger_entries == 1, $sformatf("%0d trigger markers for one manual trigger", trigger_entries));

      // Bench bookkeeping
      check(window == resets.size(), $sformatf("%0d FIFO hold windows for %0d resets", window, resets.size()));
      check(duplicates == 0, "two FIFO entries alike, so the pins cannot tell them apart");
      check(burst_misses == 0, $sformatf("%0d resets found no write burst to cut", burst_misses));
      check(cut >= resets.size() / 3, $sformatf("only %0d resets cut a write burst", cut));
      check(lost_total > 0, "no reset cost an entry");
    end

    errors += memory.errors;
    $display("tb_flush: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("TIMEOUT");
    $display("FAIL");
    $finish;
  end

endmodule
