// SDRAM controller with the capture FIFO, the capture ring and host ring reads.
module sdram_ctrl #(
  parameter int          INIT_CYCLES      = 12_500,  // 100 us at 125 MHz
  parameter int          REFRESH_INTERVAL = 976,     // 7.8 us at 125 MHz
  parameter int          AGE_LIMIT        = 1_000,   // oldest waiting record, then a short burst
  parameter int          READ_LATENCY     = 5,       // pad stage, CAS latency 3, input register
  parameter int          T_RCD            = 3,
  parameter int          T_RP             = 3,
  parameter int          T_RFC            = 8,
  parameter int          T_MRD            = 2,
  parameter int          RING_INDEX_BITS  = 21       // smaller rings for simulation only
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sdram_clk,
  input  logic         sdram_rst_n,

  // CAPTURE, CORE DOMAIN
  input  logic [255:0] capture_record,
  input  logic         capture_write,
  output logic [9:0]   capture_room,
  output logic         capture_room_held,

  // RING STATE, CORE DOMAIN
  input  logic         streaming,
  input  logic [20:0]  ring_read_pointer,
  input  logic         ring_read_pointer_write,
  output logic [20:0]  ring_write_pointer,
  output logic         ring_wrapped,
  output logic [21:0]  ring_fill,
  output logic [20:0]  trigger_record_index,

  // HOST RING READS, SDRAM DOMAIN
  input  logic         ring_read_request,
  input  logic [20:0]  ring_read_first,
  input  logic [21:0]  ring_read_count,
  output logic [31:0]  ring_read_data,
  output logic         ring_read_valid,
  input  logic         ring_read_ready,

  // SDRAM PINS
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_a,
  output logic [3:0]   sdram_dqm,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_oe,
  input  logic [31:0]  sdram_dq_in,

  // COUNTERS, CORE DOMAIN
  input  logic         counter_clear,
  output logic [31:0]  count_flushed,
  output logic [31:0]  count_refreshes,
  output logic [31:0]  count_write_bursts,
  output logic [31:0]  count_read_bursts
);

  localparam logic [21:0] RING_RECORDS    = 22'(2 ** RING_INDEX_BITS);
  localparam logic [20:0] RING_MASK       = 21'(2 ** RING_INDEX_BITS - 1);
  localparam int          BUFFER_WORDS    = 1024;
  localparam logic [12:0] MODE_REGISTER   = 13'h037;   // full page, sequential, CAS latency 3
  localparam int          INIT_REFRESHES  = 8;
  localparam int          REFRESH_BITS    = $clog2(REFRESH_INTERVAL);
  localparam int          AGE_BITS        = $clog2(AGE_LIMIT + 1);

  // COMMANDS {CS#, RAS#, CAS#, WE#}
  localparam logic [3:0] CMD_DESELECT  = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // CAPTURE FIFO
  logic         fifo_active;
  logic [9:0]   fifo_available;
  logic         fifo_read;
  logic [255:0] fifo_record;
  logic         fifo_arrival;
  logic         done_toggle;
  logic         core_crossing_rst_n, sdram_crossing_rst_n;

  sdram_capture_fifo capture_fifo (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sdram_clk     (sdram_clk),
    .sdram_rst_n   (sdram_rst_n),
    .write_record  (capture_record),
    .write         (capture_write),
    .room          (capture_room),
    .room_held     (capture_room_held),
    .counter_clear (counter_clear),
    .count_flushed (count_flushed),
    .done_toggle   (done_toggle),
    .read_active   (fifo_active),
    .available     (fifo_available),
    .arrival       (fifo_arrival),
    .read          (fifo_read),
    .read_record   (fifo_record),
    .core_crossing_rst_n  (core_crossing_rst_n),
    .sdram_crossing_rst_n (sdram_crossing_rst_n)
  );

  // A write burst that meets a flushed FIFO finishes masked and is not committed
  logic fifo_flushing;

  sync_bit flushing_sync (
    .clk (sdram_clk), .rst_n (sdram_rst_n), .d (!fifo_active), .q (fifo_flushing)
  );

  // CORE TO SDRAM CROSSINGS
  // The handshakes take the capture FIFO's resets, which follow both domains, so that a reset on
  // either side never leaves one side of a handshake mid-toggle.
  logic        streaming_sdram;
  logic [20:0] host_pointer;
  logic        host_pointer_valid;

  sync_bit streaming_sync (
    .clk (sdram_clk), .rst_n (sdram_rst_n), .d (streaming), .q (streaming_sdram)
  );

  sdram_handshake #(.WIDTH(21)) pointer_crossing (
    .source_clk   (core_clk),
    .source_rst_n (core_crossing_rst_n),
    .source_data  (ring_read_pointer),
    .source_load  (ring_read_pointer_write),
    .target_clk   (sdram_clk),
    .target_rst_n (sdram_crossing_rst_n),
    .target_data  (host_pointer),
    .target_valid (host_pointer_valid)
  );

  // PIN REGISTERS
  // Every pin is driven from a flip-flop that can sit in the I/O cell. Reset puts the
  // command, DQM and DQ enable in their safe state at once, without a clock. The pin
  // flip-flops load every cycle and share one reset, because the two I/O cells of a
  // pair share their clock enable and set/reset.
  logic [3:0]                    command;
  logic [1:0]                    bank;
  logic [12:0]                   address;
  logic [3:0]                    mask;                 // bits always equal
  logic [31:0]                   write_word;
  logic                          drive;
  (* syn_useioff *) logic [31:0] read_word;

  // PAD STAGE
  // The pins span the whole top edge, so the sequencer's registers are copied once more into
  // the I/O registers. Every pin moves by the same cycle, which READ_LATENCY includes. The
  // stage is kept so that the four equal DQM flip-flops are not merged.
  // The start values equal the reset values, so the pins are safe from configuration on, before
  // the first edge of the pad reset.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic [3:0]  command_pad    = 4'b1111;
  (* syn_useioff *) logic [1:0]  bank_pad       = '0;
  (* syn_useioff *) logic [12:0] address_pad    = '0;
  (* syn_useioff *) logic [3:0]  mask_pad       = 4'hF;
  (* syn_useioff *) logic [31:0] write_word_pad = '0;
  logic                          drive_pad      = 1'b0;  // fans out to 32 enables at the pads
  /* verilator lint_on PROCASSINIT */

  // The pads take their own copy of the reset, so that its release leaves a flip-flop and
  // crosses the top edge without logic; assertion stays asynchronous.
  logic pad_rst_n;

  // The sequencer is released one edge after the pads, so that its first command after a reset
  // (precharge all) already leaves through released pad registers.
  logic sequencer_rst_n;

  reset_sync #(.STAGES(2)) pad_reset (
    .clk         (sdram_clk),
    .async_rst_n (sdram_rst_n),
    .rst_n       (pad_rst_n)
  );

  reset_sync #(.STAGES(3)) sequencer_reset (
    .clk         (sdram_clk),
    .async_rst_n (sdram_rst_n),
    .rst_n       (sequencer_rst_n)
  );

  (* keep *)
  always_ff @(posedge sdram_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      command_pad    <= CMD_DESELECT;
      bank_pad       <= '0;
      address_pad    <= '0;
      mask_pad       <= 4'hF;
      write_word_pad <= '0;
      drive_pad      <= 1'b0;
    end else begin
      command_pad    <= command;
      bank_pad       <= bank;
      address_pad    <= address;
      mask_pad       <= mask;
      write_word_pad <= write_word;
      drive_pad      <= drive;
    end
  end

  assign sdram_cke    = 1'b1;           // power-down and self refresh are not used
  assign sdram_cs_n   = command_pad[3];
  assign sdram_ras_n  = command_pad[2];
  assign sdram_cas_n  = command_pad[1];
  assign sdram_we_n   = command_pad[0];
  assign sdram_ba     = bank_pad;
  assign sdram_a      = address_pad;
  assign sdram_dqm    = mask_pad;
  assign sdram_dq_out = write_word_pad;
  assign sdram_dq_oe  = drive_pad;

  // The input register shares its I/O cell with the write-data pad register, so it takes the
  // same reset.
  always_ff @(posedge sdram_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) read_word <= '0;
    else              read_word <= sdram_dq_in;
  end

  // SEQUENCER STATE
  typedef enum logic [3:0] {
    S_POWER_WAIT, S_INIT_PRECHARGE, S_INIT_REFRESH, S_INIT_MODE, S_IDLE, S_ACTIVE_WAIT,
    S_WRITE_DATA, S_READ_DATA, S_TERMINATE, S_PRECHARGE, S_RECOVER
  } state_t;

  state_t      state;
  logic [13:0] wait_count;
  logic [3:0]  init_refreshes_left;
  logic        ready;                    // initialization done since the last reset

  // Power-up initialization runs once; only configuration clears this flag
  /* verilator lint_off PROCASSINIT */
  logic        powered_up = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sdram_clk) begin
    if (state == S_INIT_MODE) powered_up <= 1'b1;
  end

  // REFRESH TIMER
  logic [REFRESH_BITS-1:0] refresh_timer;
  logic [3:0]  refresh_owed;
  logic        refresh_issue;

  // RING STATE
  logic [20:0] write_index, trigger_index;
  logic        wrapped;
  logic [21:0] fill;
  logic        pointer_pending;
  logic [20:0] pointer_value;

  // BURST STATE
  logic        burst_write;
  logic [6:0]  burst_records;
  logic [20:0] burst_index;
  logic [9:0]  words_left;
  logic [2:0]  word_index;
  logic        word_step;
  logic [6:0]  records_loaded, records_sent, records_fetched;
  logic        fetch_first, fetch_wait, prime;
  logic        aborted;
  logic        trigger_seen;
  logic [20:0] trigger_candidate;
  logic [255:0] record_buffer;
  logic [255:0] fifo_staged;            // block RAM output, registered in the fabric
  logic        last_was_write;

  // HOST READS
  logic [20:0] read_index;
  logic [21:0] read_remaining;
  logic [10:0] buffer_reserved;
  logic        read_slot;

  // BURST CHOICE
  // A write burst fills the rest of the current row, or takes what is waiting once the
  // oldest record has waited AGE_LIMIT cycles. In streaming mode it never passes the
  // host's consumed point. The choice is computed in two register stages, so the
  // sequencer decides only after three cycles in idle. Inputs that change while it
  // waits only make the choice stale on the safe side (more room, later requests),
  // except a mode change, which restarts the wait.
  logic [AGE_BITS-1:0] age;
  logic [6:0]  write_target, read_length, write_length;
  logic        short_of_target;
  logic [9:0]  available_seen;
  logic [10:0] buffer_free;
  logic        read_pending;
  logic        write_wanted, read_wanted;
  logic [1:0]  decision_settle;
  logic        streaming_previous;

  wire  [6:0]  row_left      = 7'd64 - {1'b0, write_index[5:0]};
  wire  [21:0] ring_space    = RING_RECORDS - fill;
  wire  [6:0]  read_row_left = 7'd64 - {1'b0, read_index[5:0]};
  wire         aged          = age >= AGE_BITS'(AGE_LIMIT);
  wire         fifo_usable   = fifo_active && !fifo_flushing;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      write_target   <= '0;
      read_length    <= '0;
      available_seen <= '0;
      buffer_free    <= '0;
      read_pending   <= 1'b0;
      write_length   <= '0;
      short_of_target <= 1'b0;
      write_wanted   <= 1'b0;
      read_wanted    <= 1'b0;
    end else begin
      write_target   <= (streaming_sdram && ring_space < {15'd0, row_left}) ? ring_space[6:0] : row_left;
      read_length    <= (read_remaining < {15'd0, read_row_left}) ? read_remaining[6:0] : read_row_left;
      available_seen <= fifo_available;
      buffer_free    <= 11'(BUFFER_WORDS) - buffer_reserved;
      read_pending   <= read_remaining != 22'd0;

      write_length    <= (available_seen < {3'd0, write_target}) ? available_seen[6:0] : write_target;
      short_of_target <= available_seen < {3'd0, write_target};
      write_wanted <= write_target != 7'd0 && available_seen != 10'd0
                   && (available_seen >= {3'd0, write_target} || aged);
      read_wanted  <= read_pending && buffer_free >= {1'b0, read_length, 3'd0};
    end
  end

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      decision_settle    <= '0;
      streaming_previous <= 1'b0;
    end else begin
      streaming_previous <= streaming_sdram;
      if (state != S_IDLE || streaming_sdram != streaming_previous)
        decision_settle <= '0;
      else if (decision_settle != 2'd3)
        decision_settle <= decision_settle + 2'd1;
    end
  end

  // The choice is registered in the cycle before the decision and taken only if the
  // wait was not restarted in between.
  logic choose_refresh, choose_write, choose_read;

  wire choosing = state == S_IDLE && decision_settle >= 2'd2;
  wire decide   = state == S_IDLE && decision_settle == 2'd3 && streaming_sdram == streaming_previous;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      choose_refresh <= 1'b0;
      choose_write   <= 1'b0;
      choose_read    <= 1'b0;
    end else begin
      choose_refresh <= choosing && refresh_owed != 4'd0;
      choose_write   <= choosing && refresh_owed == 4'd0 && fifo_usable && write_wanted
                     && (!read_wanted || !last_was_write);
      choose_read    <= choosing && refresh_owed == 4'd0 && read_wanted
                     && !(fifo_usable && write_wanted && (!read_wanted || !last_was_write));
    end
  end

  wire start_refresh = decide && choose_refresh;
  wire start_write   = decide && choose_write;
  wire start_read    = decide && choose_read;

  // FIFO READS
  // The head record is fetched in the cycle after the activate and reaches the record
  // buffer two cycles later, so a write waits one cycle beyond tRCD. Each further record
  // is fetched as the one before is loaded and loaded with the last word of that one.
  logic load_record, buffer_enable, first_word, fetch_more, last_word;

  wire record_valid = records_loaded != burst_records;
  assign fifo_read  = fetch_first || (load_record && fetch_more);

  // The trigger flags are taken from the record buffer as its first word goes out,
  // which keeps the block RAM output away from the index adder.
  wire record_is_trigger = record_buffer[56] || record_buffer[55:54] == 2'd2;

  // SEQUENCER
  always_ff @(posedge sdram_clk or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      command             <= CMD_DESELECT;
      bank                <= '0;
      address             <= '0;
      mask                <= 4'hF;
      state               <= S_POWER_WAIT;
      wait_count          <= '0;
      init_refreshes_left <= '0;
      ready               <= 1'b0;
      burst_write         <= 1'b0;
      burst_records       <= '0;
      burst_index         <= '0;
      words_left          <= '0;
      records_loaded      <= '0;
      records_sent        <= '0;
      records_fetched     <= '0;
      fetch_first         <= 1'b0;
      fetch_wait          <= 1'b0;
      prime               <= 1'b0;
      aborted             <= 1'b0;
      trigger_seen        <= 1'b0;
      trigger_candidate   <= '0;
      last_was_write      <= 1'b0;
      read_slot           <= 1'b0;
    end else begin
      command <= CMD_NOP;
      bank    <= '0;
      address <= '0;
      mask    <= 4'hF;

      // RECORD FETCH
      fetch_first <= 1'b0;
      fetch_wait  <= fetch_first;
      if (fetch_wait) prime <= 1'b1;

      if (load_record) begin
        prime <= 1'b0;
        if (burst_write && record_valid) records_loaded <= records_loaded + 7'd1;
      end

      if (fifo_read) records_fetched <= records_fetched + 7'd1;

      if (first_word && record_is_trigger && records_sent != burst_records) begin
        trigger_seen      <= 1'b1;
        trigger_candidate <= burst_index + {14'd0, records_sent};
      end
      if (first_word) records_sent <= records_sent + 7'd1;

      if (burst_write && fifo_flushing && state != S_IDLE) aborted <= 1'b1;

      case (state)
        // INITIALIZATION
        S_POWER_WAIT: begin
          command <= CMD_DESELECT;
          if (powered_up || wait_count == 14'(INIT_CYCLES - 1)) begin
            state <= S_INIT_PRECHARGE;
          end else begin
            wait_count <= wait_count + 14'd1;
          end
        end

        S_INIT_PRECHARGE: begin
          command             <= CMD_PRECHARGE;
          address             <= 13'h0400;        // all banks
          init_refreshes_left <= 4'(INIT_REFRESHES);
          wait_count          <= 14'(T_RP - 2);
          state               <= S_RECOVER;
        end

        S_INIT_REFRESH: begin
          command             <= CMD_REFRESH;
          init_refreshes_left <= init_refreshes_left - 4'd1;
          wait_count          <= 14'(T_RFC - 2);
          state               <= S_RECOVER;
        end

        S_INIT_MODE: begin
          command      <= CMD_MODE;
          bank         <= 2'd0;
          address      <= MODE_REGISTER;
          wait_count   <= 14'(T_MRD - 2);
          state        <= S_RECOVER;
          ready        <= 1'b1;
        end

        // ARBITRATION
        S_IDLE: begin
          if (start_refresh) begin
            command      <= CMD_REFRESH;
            wait_count   <= 14'(T_RFC - 2);
            state        <= S_RECOVER;
          end else if (start_write || start_read) begin
            command         <= CMD_ACTIVE;
            bank            <= start_write ? write_index[7:6] : read_index[7:6];
            address         <= start_write ? write_index[20:8] : read_index[20:8];
            burst_write     <= start_write;
            burst_records   <= start_write ? write_length : read_length;
            burst_index     <= start_write ? write_index : read_index;
            records_loaded  <= '0;
            records_sent    <= '0;
            records_fetched <= '0;
            fetch_first     <= start_write;
            aborted         <= 1'b0;
            trigger_seen    <= 1'b0;
            last_was_write  <= start_write;
            wait_count      <= start_write ? 14'(T_RCD) : 14'(T_RCD - 1);
            state           <= S_ACTIVE_WAIT;
          end
        end

        // BURSTS
        S_ACTIVE_WAIT: begin
          if (wait_count != 14'd0) begin
            wait_count <= wait_count - 14'd1;
          end else begin
            command    <= burst_write ? CMD_WRITE : CMD_READ;
            bank       <= burst_index[7:6];
            address    <= {4'd0, burst_index[5:0], 3'd0};
            words_left <= {burst_records, 3'd0} - 10'd1;
            if (burst_write) begin
              mask  <= aborted ? 4'hF : 4'h0;
              state <= S_WRITE_DATA;
            end else begin
              mask      <= 4'h0;
              read_slot <= 1'b1;
              state     <= S_READ_DATA;
            end
          end
        end

        S_WRITE_DATA: begin
          mask       <= (aborted || fifo_flushing) ? 4'hF : 4'h0;
          words_left <= words_left - 10'd1;
          if (words_left == 10'd1) state <= S_TERMINATE;
        end

        S_READ_DATA: begin
          mask       <= 4'h0;
          words_left <= words_left - 10'd1;
          if (words_left == 10'd1) state <= S_TERMINATE;
        end

        // Read data still leaves the SDRAM two cycles after the terminate, so DQM stays low
        S_TERMINATE: begin
          command   <= CMD_TERMINATE;
          mask      <= burst_write ? 4'hF : 4'h0;
          read_slot <= 1'b0;
          state     <= S_PRECHARGE;
        end

        S_PRECHARGE: begin
          command      <= CMD_PRECHARGE;
          address      <= 13'h0000;
          bank         <= burst_index[7:6];
          wait_count   <= 14'(T_RP - 2);
          state        <= S_RECOVER;
        end

        // Initialization steps follow one another through here
        S_RECOVER: begin
          if (wait_count != 14'd0)             wait_count <= wait_count - 14'd1;
          else if (ready)                      state <= S_IDLE;
          else if (init_refreshes_left != 4'd0) state <= S_INIT_REFRESH;
          else                                 state <= S_INIT_MODE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // WRITE DATA PATH
  // word_step is set a cycle ahead for every edge that puts a write word on DQ. The record
  // buffer's load and enable are registered a cycle ahead too, because the buffer's 256
  // enables and selects spread across the die behind the controller's logic.
  always_ff @(posedge sdram_clk) fifo_staged <= fifo_record;

  wire       word_step_next  = (state == S_ACTIVE_WAIT && burst_write && wait_count <= 14'd1)
                            || (state == S_WRITE_DATA && words_left != 10'd1);
  wire [2:0] word_index_next = (state == S_IDLE) ? 3'd0 : word_index + {2'd0, word_step};
  wire       load_next       = (word_step_next && word_index_next == 3'd7)
                            || (!load_record && (fetch_wait || prime));

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      word_step     <= 1'b0;
      word_index    <= '0;
      load_record   <= 1'b0;
      buffer_enable <= 1'b0;
      first_word    <= 1'b0;
      last_word     <= 1'b0;
      fetch_more    <= 1'b0;
      drive         <= 1'b0;
    end else begin
      word_step     <= word_step_next;
      word_index    <= word_index_next;
      load_record   <= load_next;
      buffer_enable <= load_next || word_step_next;
      first_word    <= word_step_next && word_index_next == 3'd0;
      last_word     <= word_step && word_index == 3'd7;
      // The bus is driven from the cycle before the first word, because the enable leaves a
      // fabric flip-flop for 32 pads and would make the first word late at the SDRAM.
      drive      <= word_step_next || word_step;

      // Fetches are at least two cycles apart, so a count a cycle old is exact
      fetch_more <= burst_write && !aborted && records_fetched != burst_records;
    end
  end

  always_ff @(posedge sdram_clk or negedge sdram_rst_n)
    if (!sdram_rst_n) write_word <= '0;
    else              write_word <= record_buffer[31:0];

  // Record buffer, loaded before its first word goes out
  always_ff @(posedge sdram_clk)
    if (buffer_enable)
      record_buffer <= load_record ? fifo_staged : record_buffer >> 32;

  // ENTRY DONE
  // The SDRAM takes a word at the rising edge of its clock pin, half a cycle after ours, so an
  // entry's last word is counted at our falling edge. A reset asserted before then has already
  // masked the word at the pads and cleared the flag. The toggle is never reset, so that a reset
  // cannot make it flip.
  logic last_word_pad;

  always_ff @(posedge sdram_clk or negedge pad_rst_n)
    if (!pad_rst_n) last_word_pad <= 1'b0;
    else            last_word_pad <= last_word && mask == 4'h0;

  /* verilator lint_off PROCASSINIT */
  logic done_toggle_flop = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(negedge sdram_clk)
    if (last_word_pad) done_toggle_flop <= !done_toggle_flop;

  assign done_toggle = done_toggle_flop;

  // REFRESH
  wire refresh_tick = refresh_timer == REFRESH_BITS'(REFRESH_INTERVAL - 1);

  assign refresh_issue = start_refresh || state == S_INIT_REFRESH;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      refresh_timer <= '0;
      refresh_owed  <= '0;
    end else if (ready) begin
      if (refresh_tick) refresh_timer <= '0;
      else              refresh_timer <= refresh_timer + 1'b1;

      case ({refresh_tick, start_refresh})
        2'b10:   if (refresh_owed != 4'hF) refresh_owed <= refresh_owed + 4'd1;
        2'b01:   refresh_owed <= refresh_owed - 4'd1;
        default: ;
      endcase
    end
  end

  // RECORD AGE
  // The age is that of the oldest record not yet taken by a burst. Once a record of the next
  // row arrives, the rest of the current row is complete and goes out without the age, so the
  // age restarts with the row's first record and is kept when the rest of the row leaves. A
  // burst that takes every record seen stops the age unless records arrived while its choice
  // settled, which then count from its start. The write pointer crosses from the slower core
  // clock, so at most one record arrives in a cycle.
  logic       age_running;               // a record waits that no burst has taken
  logic [5:0] tail_position;             // row position of the next record to arrive

  wire row_start = fifo_arrival && tail_position == 6'd0;
  wire left_over = fifo_available != {3'd0, write_length} || fifo_arrival;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      age_running   <= 1'b0;
      tail_position <= '0;
      age           <= '0;
    end else if (!fifo_active) begin
      age_running   <= 1'b0;
      tail_position <= write_index[5:0];
      age           <= '0;
    end else begin
      if (fifo_arrival) tail_position <= tail_position + 6'd1;

      if (start_write) begin
        age_running <= left_over;
        if (short_of_target || row_start) age <= '0;
      end else if (row_start || (fifo_arrival && !age_running)) begin
        age_running <= 1'b1;
        age         <= '0;
      end else if (age_running && !aged) begin
        age <= age + 1'b1;
      end
    end
  end

  // RING ACCOUNTING
  // A write burst is committed when its precharge goes out. In triggered mode the fill
  // stops at the ring size while the writes go on. A host pointer marks every record
  // before it consumed, so a pointer equal to the write index empties the ring.
  wire         commit      = state == S_PRECHARGE && burst_write && !aborted;
  wire  [21:0] index_sum   = {1'b0, write_index} + {15'd0, burst_records};
  wire  [20:0] index_next  = index_sum[20:0] & RING_MASK;
  wire         index_wraps = index_sum > {1'b0, RING_MASK};
  wire  [22:0] fill_sum    = {1'b0, fill} + {16'd0, burst_records};

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      write_index     <= '0;
      trigger_index   <= '0;
      wrapped         <= 1'b0;
      fill            <= '0;
      pointer_pending <= 1'b0;
      pointer_value   <= '0;
    end else begin
      if (host_pointer_valid) begin
        pointer_pending <= 1'b1;
        pointer_value   <= host_pointer;
      end

      if (commit) begin
        write_index <= index_next;
        if (index_wraps) wrapped <= 1'b1;
        if (trigger_seen) trigger_index <= trigger_candidate;
        fill <= (fill_sum > {1'b0, RING_RECORDS}) ? RING_RECORDS : fill_sum[21:0];
      end else if (pointer_pending && !host_pointer_valid) begin
        pointer_pending <= 1'b0;
        fill            <= {1'b0, (write_index - pointer_value) & RING_MASK};
      end
    end
  end

  // HOST READ REQUESTS
  // A burst's reservation and the read position move in the cycle after its start,
  // long before the next choice. A word taken by the host port leaves the reservation one
  // cycle later, because ring_read_ready comes from across the die and must reach only a
  // flop. The reservation is then one word high for a cycle, which can only delay a burst.
  logic read_started, read_taken;

  wire read_take      = ring_read_valid && ring_read_ready;
  wire request_accept = ring_read_request && read_remaining == 22'd0 && !read_started;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) begin
      read_started    <= 1'b0;
      read_taken      <= 1'b0;
      read_index      <= '0;
      read_remaining  <= '0;
      buffer_reserved <= '0;
    end else begin
      read_started <= start_read;
      read_taken   <= read_take;

      if (read_started) begin
        read_index     <= (read_index + {14'd0, burst_records}) & RING_MASK;
        read_remaining <= read_remaining - {15'd0, burst_records};
      end else if (request_accept) begin
        read_index     <= ring_read_first & RING_MASK;
        read_remaining <= ring_read_count;
      end

      // All ones added is the taken word subtracted. Written as a subtraction of the flop,
      // the sum maps to some forty more LUTs.
      buffer_reserved <= buffer_reserved + (read_started ? {1'b0, burst_records, 3'd0} : 11'd0)
                                         + {11{read_taken}};
    end
  end

  // READ DATA CAPTURE
  // A word reaches read_word READ_LATENCY edges after its slot left the command register
  logic [READ_LATENCY-1:0] read_expect;

  always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
    if (!sdram_rst_n) read_expect <= '0;
    else              read_expect <= {read_expect[READ_LATENCY-2:0], read_slot};
  end

  sdram_read_buffer #(.ADDRESS_BITS(10)) read_buffer (
    .clk        (sdram_clk),
    .rst_n      (sdram_rst_n),
    .write_data (read_word),
    .write      (read_expect[READ_LATENCY-1]),
    .read_data  (ring_read_data),
    .read_valid (ring_read_valid),
    .read_ready (ring_read_ready)
  );

  // SDRAM TO CORE CROSSINGS
  logic [64:0] ring_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ring_status_update;    // outputs follow target_data directly
  /* verilator lint_on UNUSEDSIGNAL */

  sdram_handshake #(.WIDTH(65), .CONTINUOUS(1'b1)) status_crossing (
    .source_clk   (sdram_clk),
    .source_rst_n (sdram_crossing_rst_n),
    .source_data  ({write_index, wrapped, fill, trigger_index}),
    .source_load  (1'b0),
    .target_clk   (core_clk),
    .target_rst_n (core_crossing_rst_n),
    .target_data  (ring_status),
    .target_valid (ring_status_update)
  );

  assign {ring_write_pointer, ring_wrapped, ring_fill, trigger_record_index} = ring_status;

  sdram_event_counter refresh_counter (
    .source_clk (sdram_clk), .event_pulse (refresh_issue),
    .target_clk (core_clk), .target_rst_n (core_rst_n), .clear (counter_clear),
    .count (count_refreshes)
  );

  sdram_event_counter write_burst_counter (
    .source_clk (sdram_clk), .event_pulse (start_write),
    .target_clk (core_clk), .target_rst_n (core_rst_n), .clear (counter_clear),
    .count (count_write_bursts)
  );

  sdram_event_counter read_burst_counter (
    .source_clk (sdram_clk), .event_pulse (start_read),
    .target_clk (core_clk), .target_rst_n (core_rst_n), .clear (counter_clear),
    .count (count_read_bursts)
  );

endmodule
