// Core side of the host command link: sequence check, register bus, readout and flash requests, counters.
module host_core_agent (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,         // host or core in reset, on core_clk

  // LINK FROM THE HOST DOMAIN
  input  logic        request_toggle,
  input  logic [3:0]  request_kind,
  input  logic        request_sequence,
  input  logic [23:0] request_argument,
  input  logic [31:0] request_data,
  output logic        answer_toggle,
  output logic        answer_executed,
  output logic        answer_error,
  output logic [31:0] answer_data,
  output logic        link_ready,

  // REGISTER BUS
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,

  // MAP READOUT
  input  logic        frozen_ready,
  output logic        map_read_request,
  output logic        map_read_lastvalue,
  output logic [12:0] map_read_first,
  output logic [13:0] map_read_count,
  output logic        map_start,
  output logic [16:0] map_words,
  input  logic        map_idle,

  // FLASH WRITER
  output logic        flash_request,
  output logic [3:0]  flash_opcode,
  output logic [23:0] flash_address,
  output logic [16:0] flash_words,
  input  logic        flash_idle,
  input  logic        flash_answer,
  input  logic [31:0] flash_answer_data,
  output logic        flash_refuse,
  output logic        page_write,
  output logic [5:0]  page_index,
  output logic [31:0] page_data,

  // COUNTERS
  input  logic        counter_clear,
  output logic [31:0] count_commands,
  output logic [31:0] count_repeated,
  output logic [31:0] count_resyncs,
  output logic [31:0] count_bad_commands
);

  import host_kinds_pkg::*;
  import flash_pkg::*;

  // REQUEST DETECTION
  logic request_synced, request_seen;

  sync_bit request_sync (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // SEQUENCE OF THE LAST EXECUTED WRITE
  // Kept on the core reset alone, so a WRITE repeated after a host reset is still recognized.
  logic last_sequence, sequence_valid;
  logic bus_busy;

  typedef enum logic [2:0] {A_IDLE, A_BUS, A_DONE, A_MAP, A_FLASH, A_FLASH_WAIT, A_PAGE} agent_state_t;
  agent_state_t state;

  logic event_command, event_repeated, event_resync, event_bad;
  logic write_repeated, flash_checked, flash_refused;
  logic map_readout_start;
  logic [16:0] map_readout_words;

  assign write_repeated = sequence_valid && (request_sequence == last_sequence);

  // FLASH REQUESTS
  // The writer takes a request in the cycle the agent offers it, so a link reset can never
  // separate the request from its sequence update or its readout start.
  assign flash_checked = request_kind == KIND_FLASH_WRITE_ENABLE || request_kind == KIND_FLASH_PROGRAM ||
                         request_kind == KIND_FLASH_ERASE;
  assign flash_refused = (request_kind == KIND_FLASH_PROGRAM || request_kind == KIND_FLASH_ERASE) &&
                         refused(request_kind == KIND_FLASH_ERASE, request_argument);

  always_comb begin
    unique case (request_kind)
      KIND_FLASH_READ:         flash_opcode = OP_FLASH_READ;
      KIND_FLASH_ID:           flash_opcode = OP_FLASH_ID;
      KIND_FLASH_WRITE_ENABLE: flash_opcode = OP_FLASH_WRITE_ENABLE;
      KIND_FLASH_PROGRAM:      flash_opcode = OP_FLASH_PROGRAM;
      KIND_FLASH_ERASE:        flash_opcode = OP_FLASH_ERASE;
      default:                 flash_opcode = OP_FLASH_STATUS;
    endcase
  end

  assign flash_request = state == A_FLASH && flash_idle && (request_kind != KIND_FLASH_READ || map_idle);
  assign flash_address = request_argument;
  assign flash_words   = request_data[16:0];
  assign flash_refuse  = state == A_IDLE && request_synced != request_seen && flash_refused;
  assign page_write    = state == A_PAGE && flash_idle;
  assign page_index    = request_argument[5:0];
  assign page_data     = request_data;

  // The gate counts map words only. A flash read is ended by the writer itself on a link reset.
  assign map_start = map_readout_start;
  assign map_words = map_readout_words;

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state              <= A_IDLE;
      request_seen       <= 1'b0;
      answer_toggle      <= 1'b0;
      answer_executed    <= 1'b0;
      answer_error       <= 1'b0;
      answer_data        <= '0;
      link_ready         <= 1'b0;
      map_read_request   <= 1'b0;
      map_read_lastvalue <= 1'b0;
      map_read_first     <= '0;
      map_read_count     <= '0;
      map_readout_start  <= 1'b0;
      map_readout_words  <= '0;
    end else begin
      link_ready        <= 1'b1;
      map_read_request  <= 1'b0;
      map_readout_start <= 1'b0;

      unique case (state)
        A_IDLE: if (request_synced != request_seen) begin
          request_seen    <= request_synced;
          answer_executed <= 1'b0;
          answer_error    <= 1'b0;
          answer_data     <= '0;

          unique case (request_kind)
            KIND_WRITE, KIND_WRITE_LOCAL: begin
              if (write_repeated)
                answer_toggle <= !answer_toggle;
              else if (request_kind == KIND_WRITE_LOCAL) begin
                answer_executed <= 1'b1;
                answer_toggle   <= !answer_toggle;
              end else
                state <= A_BUS;
            end
            KIND_READ: state <= A_BUS;
            KIND_COVERAGE: begin
              if (frozen_ready)
                state <= A_MAP;
              else begin
                answer_error  <= 1'b1;
                answer_toggle <= !answer_toggle;
              end
            end
            KIND_LASTVALUE: state <= A_MAP;
            KIND_RING: begin
              answer_executed <= 1'b1;
              answer_toggle   <= !answer_toggle;
            end
            KIND_BAD: begin
              answer_error  <= 1'b1;
              answer_toggle <= !answer_toggle;
            end
            KIND_FLASH_READ, KIND_FLASH_ID, KIND_FLASH_STATUS: state <= A_FLASH;
            KIND_FLASH_WRITE_ENABLE, KIND_FLASH_PROGRAM, KIND_FLASH_ERASE: begin
              if (flash_refused) begin
                answer_error  <= 1'b1;
                answer_toggle <= !answer_toggle;
              end else if (write_repeated)
                answer_toggle <= !answer_toggle;
              else
                state <= A_FLASH;
            end
            KIND_FLASH_PAGE: state <= A_PAGE;
            default: answer_toggle <= !answer_toggle;
          endcase
        end

        A_BUS: if (!bus_busy) state <= A_DONE;

        A_DONE: if (reg_done) begin
          answer_executed <= 1'b1;
          answer_data     <= reg_write ? '0 : reg_read_data;
          answer_toggle   <= !answer_toggle;
          state           <= A_IDLE;
        end

        A_MAP: if (map_idle && flash_idle) begin
          map_read_request   <= 1'b1;
          map_read_lastvalue <= request_kind == KIND_LASTVALUE;
          map_read_first     <= request_kind == KIND_LASTVALUE ? request_argument[12:0] : '0;
          map_read_count     <= request_kind == KIND_LASTVALUE ? request_data[13:0] : 14'd8192;
          map_readout_start  <= 1'b1;
          map_readout_words  <= request_kind == KIND_LASTVALUE ? {1'b0, request_data[13:0], 2'b00} : 17'd8192;
          answer_executed    <= 1'b1;
          answer_toggle      <= !answer_toggle;
          state              <= A_IDLE;
        end

        A_FLASH: if (flash_request) state <= A_FLASH_WAIT;

        A_FLASH_WAIT: if (flash_answer) begin
          answer_executed <= 1'b1;
          answer_data     <= flash_answer_data;
          answer_toggle   <= !answer_toggle;
          state           <= A_IDLE;
        end

        A_PAGE: if (page_write) begin
          answer_toggle <= !answer_toggle;
          state         <= A_IDLE;
        end

        default: state <= A_IDLE;
      endcase
    end
  end

  // REGISTER BUS
  // bus_busy outlives a link reset, so a late reg_done of an abandoned access is never taken
  // as the answer to the next one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_request    <= 1'b0;
      bus_busy       <= 1'b0;
      last_sequence  <= 1'b0;
      sequence_valid <= 1'b0;
    end else begin
      reg_request <= 1'b0;

      if (state == A_BUS && !bus_busy) begin
        reg_request    <= 1'b1;
        bus_busy       <= 1'b1;
      end else if (reg_done) begin
        bus_busy <= 1'b0;
      end

      if ((state == A_IDLE && request_synced != request_seen &&
           (request_kind == KIND_WRITE || request_kind == KIND_WRITE_LOCAL) && !write_repeated) ||
          (flash_request && flash_checked)) begin
        last_sequence  <= request_sequence;
        sequence_valid <= 1'b1;
      end
    end
  end

  // Access fields
  always_ff @(posedge core_clk)
    if (state == A_BUS && !bus_busy) begin
      reg_write      <= request_kind == KIND_WRITE;
      reg_address    <= request_argument[11:0];
      reg_write_data <= request_data;
    end

  // EVENTS
  always_comb begin
    event_command  = 1'b0;
    event_repeated = 1'b0;
    event_resync   = 1'b0;
    event_bad      = 1'b0;

    if (state == A_IDLE && request_synced != request_seen) begin
      unique case (request_kind)
        KIND_WRITE:       event_repeated = write_repeated;
        KIND_WRITE_LOCAL: begin
          event_repeated = write_repeated;
          event_command  = !write_repeated;
        end
        KIND_COVERAGE:    event_bad      = !frozen_ready;
        KIND_RING:        event_command  = 1'b1;
        KIND_BAD:         event_bad      = 1'b1;
        KIND_LOCK:        event_resync   = 1'b1;
        KIND_FLASH_WRITE_ENABLE, KIND_FLASH_PROGRAM, KIND_FLASH_ERASE: begin
          event_bad      = flash_refused;
          event_repeated = !flash_refused && write_repeated;
        end
        default:          ;
      endcase
    end

    if (state == A_BUS && !bus_busy) event_command = 1'b1;
    if (state == A_MAP && map_idle && flash_idle) event_command = 1'b1;
    if (flash_request)               event_command = 1'b1;
  end

  // COUNTERS
  host_counter command_counter  (.clk(core_clk), .rst_n(core_rst_n), .clear(counter_clear), .increment(event_command),  .count(count_commands));
  host_counter repeated_counter (.clk(core_clk), .rst_n(core_rst_n), .clear(counter_clear), .increment(event_repeated), .count(count_repeated));
  host_counter resync_counter   (.clk(core_clk), .rst_n(core_rst_n), .clear(counter_clear), .increment(event_resync),   .count(count_resyncs));
  host_counter bad_counter      (.clk(core_clk), .rst_n(core_rst_n), .clear(counter_clear), .increment(event_bad),      .count(count_bad_commands));

endmodule
