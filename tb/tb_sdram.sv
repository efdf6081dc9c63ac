`timescale 1ps/1ps
module tb_sdram #(
  // Assumed part figures in ns
  parameter real T_RCD = 18.0,
  parameter real T_RP = 18.0,
  parameter real T_RAS = 42.0,
  parameter real T_RC = 60.0,
  parameter real T_RFC = 60.0,
  parameter real T_WR = 16.0,
  parameter real T_MRD = 16.0,
  parameter real T_RRD = 12.0,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.5,
  parameter real T_HZ = 5.4,
  parameter real T_INIT = 100000.0,
  parameter real T_REFI = 7812.5,         // 64 ms / 8,192
  parameter int  REFRESH_DEBT = 8         // refreshes that may be postponed
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        controller_reset     // pulse: the probe's SDRAM domain was reset
);

  localparam real NS = 1000.0;

  // INPUTS AS SEEN JUST BEFORE THE EDGE
  // Every input is sampled through a 1 ps delay, so a pin that the probe
  // changes at the same instant as this clock edge is taken at its old value,
  // as a part with a positive hold margin would see it.
  logic        cke_d, cs_n_d, ras_n_d, cas_n_d, we_n_d;
  logic [1:0]  ba_d;
  logic [12:0] a_d;
  logic [3:0]  dqm_d;
  logic [31:0] dq_d;

  assign #1 cke_d = cke;
  assign #1 cs_n_d = cs_n;
  assign #1 ras_n_d = ras_n;
  assign #1 cas_n_d = cas_n;
  assign #1 we_n_d = we_n;
  assign #1 ba_d = ba;
  assign #1 a_d = a;
  assign #1 dqm_d = dqm;
  assign #1 dq_d = dq;

  // STORAGE
  logic [31:0] memory [bit [23:0]];

  function automatic logic [31:0] read_word(bit [23:0] index);
    // Never-written words read as a marked pattern rather than zero
    if (memory.exists(index)) return memory[index];
    return {8'hA5, index};
  endfunction

  // BANK STATE
  bit   bank_active [4];
  int   bank_row [4];
  real  bank_activated [4];
  real  bank_precharged [4];
  real  bank_written [4];                 // last unmasked write data

  initial
    for (int b = 0; b < 4; b++) begin
      bank_activated[b] = -1.0e12;
      bank_precharged[b] = -1.0e12;
      bank_written[b] = -1.0e12;
    end

  real  last_active = -1.0e12;
  real  last_refresh = -1.0e12;
  real  last_mode = -1.0e12;

  int   cas_latency = 3;
  int   burst_length = 512;               // 512 means full page
  bit   single_write = 0;

  // INITIALIZATION
  typedef enum int {INIT_WAIT, INIT_PRECHARGED, INIT_REFRESHED, INIT_DONE} init_state_t;
  init_state_t init_state = INIT_WAIT;
  real  first_edge = -1.0;
  int   init_refreshes = 0;

  // REFRESH ACCOUNTING
  bit   refresh_tracking = 0;
  real  refresh_base;
  longint refreshes_since_base;
  bit   refresh_behind = 0;
  bit   refresh_gap_reported = 0;
  longint refresh_count = 0;

  // BURST STATE
  typedef enum int {BURST_NONE, BURST_READ, BURST_WRITE} burst_kind_t;
  burst_kind_t burst_kind = BURST_NONE;
  int   burst_bank, burst_row, burst_column, burst_remaining;

  // READ PIPELINE, indexed by edge number modulo 8
  bit          pipe_valid [8];
  logic [31:0] pipe_data [8];
  logic [3:0]  dqm_history [4];
  longint      edge_number = 0;
  bit          out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_mask;

  // OUTPUT DRIVERS
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    assign dq[8*lane +: 8] = drive_enable[lane] ? drive_value[8*lane +: 8] : 8'bz;
  end

  function automatic void check_gap(string name, real since, real limit);
    real gap;
    gap = ($realtime - since) / NS;
    if (gap < limit - 0.001)
      tb_pkg::report_error({"sdram ", name},
                           $sformatf("%0.2f ns, needs %0.2f ns", gap, limit));
  endfunction

  function automatic void check_mode_and_refresh();
    check_gap("tMRD", last_mode, T_MRD);
    check_gap("tRFC", last_refresh, T_RFC);
  endfunction

  function automatic void end_burst();
    burst_kind = BURST_NONE;
  endfunction

  function automatic void check_initialized(string command);
    if (init_state != INIT_DONE)
      tb_pkg::report_error("sdram init", {command, " before the initialization sequence completed"});
  endfunction

  // COMMAND DECODE
  always @(posedge clk) begin : edge_process
    int bank;
    int slot;
    bit access_masked;
    logic [31:0] word;
    bit [23:0] index;

    if (first_edge < 0.0) first_edge = $realtime;
    bank = int'(ba_d);

    if (cke_d && !cs_n_d) begin
      case ({ras_n_d, cas_n_d, we_n_d})

        // ACTIVE
        3'b011: begin
          check_initialized("ACTIVE");
          check_mode_and_refresh();
          if (bank_active[bank])
            tb_pkg::report_error("sdram active bank",
                                 $sformatf("ACTIVE to bank %0d, which has row %0d open", bank, bank_row[bank]));
          check_gap("tRP", bank_precharged[bank], T_RP);
          check_gap("tRC", bank_activated[bank], T_RC);
          check_gap("tRRD", last_active, T_RRD);
          bank_active[bank] = 1;
          bank_row[bank] = int'(a_d);
          bank_activated[bank] = $realtime;
          last_active = $realtime;
        end

        // READ and WRITE
        3'b101, 3'b100: begin
          check_initialized(we_n_d ? "READ" : "WRITE");
          check_mode_and_refresh();
          if (!bank_active[bank])
            tb_pkg::report_error("sdram idle bank",
                                 $sformatf("%s to bank %0d, which has no open row", we_n_d ? "READ" : "WRITE", bank));
          check_gap("tRCD", bank_activated[bank], T_RCD);
          if (a_d[10])
            tb_pkg::report_error("sdram auto precharge", "auto precharge is not modelled");
          if (bank_active[bank]) begin
            burst_kind = we_n_d ? BURST_READ : BURST_WRITE;
            burst_bank = bank;
            burst_row = bank_row[bank];
            burst_column = int'(a_d[8:0]);
            burst_remaining = (!we_n_d && single_write) ? 1 : burst_length;
          end else begin
            end_burst();
          end
        end

        // BURST TERMINATE
        3'b110: begin
          check_initialized("BURST TERMINATE");
          end_burst();
        end

        // PRECHARGE
        3'b010: begin
          check_mode_and_refresh();
          for (int b = 0; b < 4; b++) begin
            if (!(a_d[10] || b == bank)) continue;
            if (bank_active[b]) begin
              check_gap("tRAS", bank_activated[b], T_RAS);
              check_gap("tWR", bank_written[b], T_WR);
            end
            bank_active[b] = 0;
            bank_precharged[b] = $realtime;
            if (burst_kind != BURST_NONE && burst_bank == b) end_burst();
          end
          if (init_state == INIT_WAIT) begin
            if (!a_d[10])
              tb_pkg::report_error("sdram init", "single-bank PRECHARGE before the initialization sequence completed");
            else if ($realtime - first_edge < T_INIT * NS)
              tb_pkg::report_error("sdram init",
                                   $sformatf("PRECHARGE ALL %0.1f us after the clock started, needs %0.1f us",
                                             ($realtime - first_edge) / 1.0e6, T_INIT / 1000.0));
            else
              init_state = INIT_PRECHARGED;
          end
        end

        // AUTO REFRESH
        3'b001: begin
          check_mode_and_refresh();
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b])
              tb_pkg::report_error("sdram refresh open bank",
                                   $sformatf("AUTO REFRESH with bank %0d open", b));
            check_gap("tRP", bank_precharged[b], T_RP);
          end
          if (init_state == INIT_WAIT)
            tb_pkg::report_error("sdram init", "AUTO REFRESH before PRECHARGE ALL of the initialization sequence");
          else if (init_state == INIT_PRECHARGED) begin
            init_refreshes++;
            if (init_refreshes >= 2) init_state = INIT_REFRESHED;
          end
          last_refresh = $realtime;
          refresh_gap_reported = 0;
          refresh_count++;
          if (init_state == INIT_DONE) begin
            if (!refresh_tracking) begin
              refresh_tracking = 1;
              refresh_base = $realtime;
              refreshes_since_base = 0;
            end else begin
              refreshes_since_base++;
            end
          end
        end

        // LOAD MODE REGISTER
        3'b000: begin
          check_mode_and_refresh();
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b])
              tb_pkg::report_error("sdram mode open bank",
                                   $sformatf("LOAD MODE with bank %0d open", b));
            check_gap("tRP", bank_precharged[b], T_RP);
          end
          if (init_state == INIT_WAIT || init_state == INIT_PRECHARGED)
            tb_pkg::report_error("sdram init", "LOAD MODE before PRECHARGE ALL and two AUTO REFRESH");
          else if (init_state == INIT_REFRESHED) begin
            init_state = INIT_DONE;
            refresh_tracking = 1;
            refresh_base = $realtime;
            refreshes_since_base = 0;
          end
          case (a_d[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            3'd7: burst_length = 512;
            default: tb_pkg::report_error("sdram mode", $sformatf("reserved burst length code %0d", a_d[2:0]));
          endcase
          if (a_d[3])
            tb_pkg::report_error("sdram mode", "interleaved bursts are not modelled");
          if (a_d[6:4] != 3'd2 && a_d[6:4] != 3'd3)
            tb_pkg::report_error("sdram mode", $sformatf("CAS latency code %0d", a_d[6:4]));
          else
            cas_latency = int'(a_d[6:4]);
          if (a_d[8:7] != 2'b00)
            tb_pkg::report_error("sdram mode", "operating mode bits [8:7] must be zero");
          single_write = a_d[9];
          end_burst();
          last_mode = $realtime;
        end

        default: ;
      endcase
    end else if (!cke_d && !cs_n_d && {ras_n_d, cas_n_d, we_n_d} != 3'b111) begin
      tb_pkg::report_error("sdram cke", "command with CKE low (power-down and self refresh are not modelled)");
    end

    // COLUMN ACCESS OF THIS EDGE
    slot = int'((edge_number + cas_latency) % 8);
    if (cas_latency > 1) pipe_valid[slot] = 0;
    if (burst_kind != BURST_NONE) begin
      index = {2'(burst_bank), 13'(burst_row), 9'(burst_column)};
      if (!bank_active[burst_bank]) begin
        end_burst();
      end else if (burst_kind == BURST_READ) begin
        pipe_valid[slot] = 1;
        pipe_data[slot] = read_word(index);
      end else begin
        word = read_word(index);
        access_masked = 1;
        for (int lane = 0; lane < 4; lane++)
          if (!dqm_d[lane]) begin
            word[8*lane +: 8] = dq_d[8*lane +: 8];
            access_masked = 0;
          end
        if (!access_masked) begin
          memory[index] = word;
          bank_written[burst_bank] = $realtime;
        end
      end
      if (burst_kind != BURST_NONE) begin
        burst_column = (burst_column & ~(burst_length - 1)) | ((burst_column + 1) & (burst_length - 1));
        burst_remaining--;
        if (burst_remaining == 0) end_burst();
      end
    end

    // READ DATA OF THIS EDGE
    // DQM masks read data two edges after it is sampled. Data is valid from
    // tAC after the edge before the one it is captured at and held until tOH
    // after that edge; in between the bus carries inverted data, so a capture
    // outside the window reads wrong data.
    // The driver process starts only after this block suspends, so it gets
    // copies that nothing changes in between.
    dqm_history[edge_number % 4] = dqm_d;
    slot = int'((edge_number + 1) % 8);
    out_valid = pipe_valid[slot];
    out_data = pipe_data[slot];
    out_mask = dqm_history[(edge_number + 3) % 4];
    pipe_valid[slot] = 0;
    edge_number++;
    fork
      drive_read(out_valid, out_data, out_mask);
    join_none
  end

  // Round trip of the clock out and the data back through the ODDR, both pad buffers and the
  // board, an assumed figure from the SDRAM budget (2.5 to 5.25 ns) that shifts the read window
  // later. The pins of the testbench themselves have no delay.
  longint read_delay;
  initial read_delay = tb_pkg::plusarg_int("sdram_read_delay_ps", 3000);

  task automatic drive_read(bit valid, logic [31:0] data, logic [3:0] mask);
    logic [3:0] enable;
    enable = valid ? ~mask : 4'b0;
    #(read_delay + T_OH * NS);
    if (drive_enable != 0) drive_value = ~drive_value;
    if (enable != 0) begin
      #((T_AC - T_OH) * NS);
      drive_value = data;
      drive_enable = enable;
    end else if (drive_enable != 0) begin
      #((T_HZ - T_OH) * NS);
      drive_enable = 0;
    end
  endtask

  // BUS CONTENTION
  // Any difference between the pin and the model's own drive means that the
  // probe drives the same lane (the resolved value is the OR in Verilator and
  // X in four-state simulators).
  always @(dq or drive_value or drive_enable) begin : contention_check
    logic [3:0] clash;
    #1;
    for (int lane = 0; lane < 4; lane++)
      clash[lane] = drive_enable[lane] && dq[8*lane +: 8] !== drive_value[8*lane +: 8];
    if (clash != 0)
      tb_pkg::report_error("sdram dq contention",
                           $sformatf("byte lanes %b driven by the probe while the SDRAM drives them", clash));
  end

  // REFRESH INTERVAL
  // Checked every microsecond: at most REFRESH_DEBT refreshes may be behind
  // the 7.8 us average, and no gap between two refreshes may exceed
  // REFRESH_DEBT + 1 intervals, so credit from refreshing early never hides
  // a long gap.
  initial forever begin
    #(1000.0 * NS);
    check_refresh_rate();
  end

  always @(posedge controller_reset) begin
    // The controller restarts with its own refreshes, so the count starts over
    refresh_tracking = 0;
    refresh_behind = 0;
  end

  function automatic void check_refresh_rate();
    longint owed;
    real gap;
    if (!refresh_tracking) return;
    gap = $realtime - (last_refresh > refresh_base ? last_refresh : refresh_base);
    if (gap > (REFRESH_DEBT + 1) * T_REFI * NS && !refresh_gap_reported) begin
      tb_pkg::report_error("sdram refresh gap", $sformatf("no AUTO REFRESH for %0.2f us", gap / 1.0e6));
      refresh_gap_reported = 1;
    end
    owed = longint'($floor(($realtime - refresh_base) / (T_REFI * NS))) - refreshes_since_base;
    if (owed > REFRESH_DEBT) begin
      if (!refresh_behind)
        tb_pkg::report_error("sdram refresh rate",
                             $sformatf("%0d refreshes behind the %0.4f us average, %0.2f us since the last one",
                                       owed, T_REFI / 1000.0, ($realtime - last_refresh) / 1.0e6));
      refresh_behind = 1;
    end else begin
      refresh_behind = 0;
    end
  endfunction

  function automatic void final_check();
    $display("sdram: %0d refreshes, %0d words written", refresh_count, memory.num());
    check_refresh_rate();
    // A controller must finish initialization within 50 us of the 100 us wait
    if (first_edge < 0.0 && $realtime > (T_INIT + 50000.0) * NS)
      tb_pkg::report_error("sdram init", "no edge on the SDRAM clock");
    else if (init_state != INIT_DONE && $realtime - first_edge > (T_INIT + 50000.0) * NS)
      tb_pkg::report_error("sdram init", "the initialization sequence never completed");
  endfunction

endmodule
