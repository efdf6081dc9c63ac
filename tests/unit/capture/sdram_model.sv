module sdram_model #(
  parameter int CL          = 3,
  parameter int T_RCD       = 3,
  parameter int T_RP        = 3,
  parameter int T_RAS       = 6,
  parameter int T_RC        = 8,
  parameter int T_RFC       = 8,
  parameter int T_WR        = 2,
  parameter int T_MRD       = 2,
  parameter int T_REFI      = 976,
  parameter int INIT_CYCLES = 100
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n, ras_n, cas_n, we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_from_ctrl,
  input  logic        dq_oe_ctrl,
  output logic [31:0] dq_to_ctrl,
  output logic        dq_driven,
  input  logic        checks_enable        // low while the controller is in reset
);

  longint unsigned cycle = 0;
  int errors = 0;
  int refreshes = 0;

  logic [31:0] memory [logic [23:0]];

  // bank state
  bit          open_bank [4];
  logic [12:0] open_row [4];
  longint      act_time [4];
  longint      pre_time [4];
  longint      last_write_data [4];

  longint      last_refresh = -1;
  longint      last_mode = -1;
  bit          mode_set = 0;
  bit          precharged_once = 0;
  int          init_refreshes = 0;
  logic [12:0] mode_value;

  // burst state
  bit          writing, reading;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  // read data pipeline, indexed by the edge at which the word is sampled
  logic [32:0] scheduled [longint];
  logic [3:0]  dqm_history [longint];

  task automatic fail(input string text);
    errors++;
    $display("SDRAM MODEL ERROR at cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [23:0] word_address(input logic [1:0] b, input logic [12:0] row, input logic [8:0] col);
    return {row, b, col};
  endfunction

  initial begin
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 0;
      act_time[b] = -100;
      pre_time[b] = -100;
      last_write_data[b] = -100;
    end
    writing = 0;
    reading = 0;
    dq_to_ctrl = '0;
    dq_driven = 0;
  end


  wire [3:0] command = {cs_n, ras_n, cas_n, we_n};
  bit expect_precharge_all = 1;
  longint refresh_watch = 0;
  bit checks_previous = 0;

  task automatic write_word(input logic [1:0] b, input logic [8:0] col);
    logic [23:0] wa;
    logic [31:0] old;
    wa = word_address(b, open_row[b], col);
    old = memory.exists(wa) ? memory[wa] : 32'h0;
    for (int i = 0; i < 4; i++) if (!dqm[i]) old[8*i +: 8] = dq_from_ctrl[8*i +: 8];
    memory[wa] = old;
    if (dqm != 4'hF) begin
      last_write_data[b] = cycle;
      if (!dq_oe_ctrl) fail("unmasked write word without DQ driven");
    end
  endtask

  wire       interrupting = !cs_n && command != 4'b0111;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    dqm_history[cycle] = dqm;

    if (dq_oe_ctrl && dq_driven) fail("controller drives DQ while the SDRAM drives it");
    if (checks_enable && !cke) fail("CKE low");
    if (!checks_enable && !cs_n) fail("command while the controller is in reset");
    if (!checks_enable && (dqm != 4'hF || dq_oe_ctrl)) fail("DQM low or DQ driven in reset");
    if (checks_enable && !checks_previous) expect_precharge_all = 1;
    checks_previous = checks_enable;

    // burst continues through this edge
    if (writing && !interrupting) begin
      write_word(burst_bank, burst_column);
      burst_column = burst_column + 9'd1;
    end
    if (reading && !interrupting) begin
      logic [23:0] ra;
      ra = word_address(burst_bank, open_row[burst_bank], burst_column);
      scheduled[cycle + CL] = {1'b1, memory.exists(ra) ? memory[ra] : 32'h0};
      burst_column = burst_column + 9'd1;
    end

    if (interrupting) begin
      if (expect_precharge_all && !(command == 4'b0010 && a[10]))
        fail($sformatf("first command after reset is %b, expected PRECHARGE ALL", command));
      expect_precharge_all = 0;

      case (command)
        4'b0011: begin // ACTIVE
          if (!mode_set) fail("ACTIVE before the mode register was loaded");
          if (open_bank[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
          if (cycle - pre_time[ba] < T_RP) fail($sformatf("tRP violated on bank %0d (%0d)", ba, cycle - pre_time[ba]));
          if (cycle - act_time[ba] < T_RC) fail("tRC violated");
          if (last_refresh >= 0 && cycle - last_refresh < T_RFC) fail("tRFC violated before ACTIVE");
          if (last_mode >= 0 && cycle - last_mode < T_MRD) fail("tMRD violated");
          open_bank[ba] = 1;
          open_row[ba] = a;
          act_time[ba] = cycle;
          writing = 0;
          reading = 0;
        end
        4'b0100, 4'b0101: begin // WRITE, READ
          if (!open_bank[ba]) fail("READ or WRITE to a closed bank");
          if (cycle - act_time[ba] < T_RCD) fail("tRCD violated");
          if (a[10]) fail("auto precharge not expected");
          if (a[12:11] != 0 || a[9] != 0) fail("column address bits above 8 set");
          burst_bank = ba;
          burst_column = a[8:0];
          writing = command == 4'b0100;
          reading = command == 4'b0101;
          if (writing) begin
            write_word(ba, a[8:0]);
          end else begin
            logic [23:0] ra;
            ra = word_address(ba, open_row[ba], a[8:0]);
            scheduled[cycle + CL] = {1'b1, memory.exists(ra) ? memory[ra] : 32'h0};
          end
          burst_column = burst_column + 9'd1;
        end
        4'b0110: begin // BURST TERMINATE, the word of this edge is not written
          if (!writing && !reading) fail("BURST TERMINATE without a burst");
          writing = 0;
          reading = 0;
        end
        4'b0010: begin // PRECHARGE
          for (int b = 0; b < 4; b++) begin
            if (a[10] || b == ba) begin
              if (open_bank[b] && cycle - act_time[b] < T_RAS) fail("tRAS violated");
              if (cycle - last_write_data[b] < T_WR) fail($sformatf("tWR violated (%0d)", cycle - last_write_data[b]));
              if ((writing || reading) && burst_bank == b && !a[10]) fail("PRECHARGE ends a burst, BURST TERMINATE expected first");
              open_bank[b] = 0;
              pre_time[b] = cycle;
            end
          end
          if (a[10]) precharged_once = 1;
          writing = 0;
          reading = 0;
        end
        4'b0001: begin // AUTO REFRESH
          for (int b = 0; b < 4; b++) begin
            if (open_bank[b]) fail("REFRESH with an open bank");
            if (cycle - pre_time[b] < T_RP) fail("tRP violated before REFRESH");
          end
          if (last_refresh >= 0 && cycle - last_refresh < T_RFC) fail("tRFC violated");
          if (!precharged_once) fail("REFRESH before the first PRECHARGE ALL");
          if (!mode_set) init_refreshes++;
          last_refresh = cycle;
          refreshes++;
        end
        4'b0000: begin // LOAD MODE REGISTER
          for (int b = 0; b < 4; b++) if (open_bank[b]) fail("LOAD MODE with an open bank");
          if (init_refreshes < 8 && !mode_set) fail("fewer than eight refreshes before the first LOAD MODE");
          if (cycle < INIT_CYCLES) fail("LOAD MODE inside the power-up wait");
          if (a != 13'h037) fail($sformatf("mode register %h, expected 037", a));
          if (last_refresh >= 0 && cycle - last_refresh < T_RFC) fail("tRFC violated before LOAD MODE");
          mode_set = 1;
          mode_value = a;
          last_mode = cycle;
        end
        default: fail($sformatf("unknown command %b", command));
      endcase
    end

    if (command == 4'b0001 && !cs_n) refresh_watch = cycle;
    if (!checks_enable || !mode_set) refresh_watch = cycle;
    if (cycle - refresh_watch > 9 * T_REFI) begin
      fail($sformatf("refresh overdue, %0d cycles since the last", cycle - refresh_watch));
      refresh_watch = cycle;
    end

    // drive the word sampled at the next edge; DQM two edges before it masks it
    if (scheduled.exists(cycle + 1)) begin
      if (dqm_history.exists(cycle - 1) && dqm_history[cycle - 1] != 4'h0)
        dq_to_ctrl <= 32'hBAD0_BAD0;
      else
        dq_to_ctrl <= scheduled[cycle + 1][31:0];
      dq_driven <= 1;
      scheduled.delete(cycle + 1);
    end else begin
      dq_to_ctrl <= 32'hxxxx_xxxx;
      dq_driven <= 0;
    end
    if (dqm_history.exists(cycle - 8)) dqm_history.delete(cycle - 8);
  end

endmodule
