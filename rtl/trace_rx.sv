// Trace port receiver: I/O capture, halfword pairing and the crossing into the core clock.
module trace_rx #(
  parameter int DEPTH_LOG2 = 10
) (
  input  logic              trace_clk,
  input  logic              trace_rst_n,
  input  logic              pin_ctl,
  input  logic [15:0]       pin_data,

  input  logic              core_clk,
  input  logic              core_rst_n,
  output tp_pkg::rx_word_t  word,
  output logic              word_valid,
  input  logic              word_ready,
  output logic              stopped,

  input  logic              counter_clear,
  output logic [31:0]       count_words,
  output logic [31:0]       count_lost,
  output logic [31:0]       count_stops,
  output logic [31:0]       count_recovered
);

  import tp_pkg::*;

  localparam int PTR_BITS   = DEPTH_LOG2 + 1;
  localparam int LOST_BITS  = 5;
  localparam int QUIET_STOP = 48;     // core cycles without an edge
  localparam int CHECK_WAIT = 4;      // core cycles from tail sample to check
  localparam int STOP_LOG2  = 4;      // stops queued ahead of the reader

  // FIFO word: [15:0] slot 0, [31:16] slot 1, [32] ctl 0, [33] ctl 1, [34] loss, [35] spare
  localparam int WORD_BITS = 36;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [LOST_BITS-1:0] lost_from_gray(input logic [LOST_BITS-1:0] value);
    logic [LOST_BITS-1:0] result;
    result[LOST_BITS-1] = value[LOST_BITS-1];
    for (int i = LOST_BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic rx_word_t boundary_word(input logic loss);
    rx_word_t result;
    result            = '0;
    result.boundary   = 1'b1;
    result.cause_loss = loss;
    return result;
  endfunction

  function automatic rx_word_t data_word(input logic [1:0] slot_valid, input logic [1:0] ctl,
                                         input logic [31:0] data);
    rx_word_t result;
    result            = '0;
    result.slot_valid = slot_valid;
    result.ctl        = ctl;
    result.data       = data;
    return result;
  endfunction

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [31:0] step);
    logic [32:0] sum;
    sum = {1'b0, count} + {1'b0, step};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // RESETS
  // Either domain's reset clears both sides, each released on its own clock.
  logic write_rst_n;
  logic read_rst_n;

  reset_sync write_reset (.clk(trace_clk), .async_rst_n(trace_rst_n & core_rst_n), .rst_n(write_rst_n));
  reset_sync read_reset  (.clk(core_clk),  .async_rst_n(trace_rst_n & core_rst_n), .rst_n(read_rst_n));

  // I/O CAPTURE
  (* syn_useioff *) logic        io_ctl;
  (* syn_useioff *) logic [15:0] io_data;

  always_ff @(posedge trace_clk) begin
    io_ctl  <= pin_ctl;
    io_data <= pin_data;
  end

  // WRITE SIDE
  logic                    io_valid;
  logic                    hold_full;
  logic                    hold_ctl;
  logic [15:0]             hold_data;
  logic [2:0]              edge_count;
  logic [2:0]              edge_gray;
  logic [PTR_BITS-1:0]     write_pointer;
  logic [PTR_BITS-1:0]     write_gray;
  logic [PTR_BITS-1:0]     read_gray;
  (* async_reg = "true" *) logic [PTR_BITS-1:0] read_gray_meta;
  (* async_reg = "true" *) logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0]     read_pointer_seen;
  logic                    loss_pending;
  logic [LOST_BITS-1:0]    lost_count;
  logic [LOST_BITS-1:0]    lost_gray;
  logic                    pair_ready;
  logic                    fifo_full;
  logic                    fifo_write;
  logic [WORD_BITS-1:0]    fifo_write_data;

  assign pair_ready = io_valid && hold_full;
  assign fifo_full  = (write_pointer[PTR_BITS-1] != read_pointer_seen[PTR_BITS-1]) &&
                      (write_pointer[PTR_BITS-2:0] == read_pointer_seen[PTR_BITS-2:0]);
  assign fifo_write = pair_ready && !fifo_full;
  assign fifo_write_data = {1'b0, loss_pending, io_ctl, hold_ctl, io_data, hold_data};

  // The edge counter starts at one, so the hold register is full exactly when the count is odd.
  always_ff @(posedge trace_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      io_valid          <= 1'b0;
      hold_full         <= 1'b0;
      hold_ctl          <= 1'b0;
      hold_data         <= '0;
      edge_count        <= 3'd1;
      edge_gray         <= 3'b001;
      write_pointer     <= '0;
      write_gray        <= '0;
      read_gray_meta    <= '0;
      read_gray_sync    <= '0;
      read_pointer_seen <= '0;
      loss_pending      <= 1'b0;
      lost_count        <= '0;
      lost_gray         <= '0;
    end else begin
      io_valid          <= 1'b1;
      edge_count        <= edge_count + 3'd1;
      edge_gray         <= (edge_count + 3'd1) ^ ((edge_count + 3'd1) >> 1);
      read_gray_meta    <= read_gray;
      read_gray_sync    <= read_gray_meta;
      read_pointer_seen <= from_gray(read_gray_sync);

      if (io_valid && !hold_full) begin
        hold_ctl  <= io_ctl;
        hold_data <= io_data;
      end
      if (io_valid) hold_full <= !hold_full;

      // pair written, or dropped and counted
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
        loss_pending  <= 1'b0;
      end else if (pair_ready) begin
        loss_pending  <= 1'b1;
        lost_count    <= lost_count + 1'b1;
        lost_gray     <= (lost_count + 1'b1) ^ ((lost_count + 1'b1) >> 1);
      end
    end
  end

  // FIFO MEMORY
  logic                    memory_read;
  logic [PTR_BITS-1:0]     read_pointer;
  logic [WORD_BITS-1:0]    memory_data;

  rx_fifo_ram #(.ADDRESS_BITS(DEPTH_LOG2), .WIDTH(WORD_BITS)) fifo_ram (
    .write_clk     (trace_clk),
    .write_enable  (fifo_write),
    .write_address (write_pointer[PTR_BITS-2:0]),
    .write_data    (fifo_write_data),
    .read_clk      (core_clk),
    .read_enable   (memory_read),
    .read_address  (read_pointer[PTR_BITS-2:0]),
    .read_data     (memory_data)
  );

  // CORE SYNCHRONIZERS
  (* async_reg = "true" *) logic [PTR_BITS-1:0]  write_gray_meta;
  (* async_reg = "true" *) logic [PTR_BITS-1:0]  write_gray_sync;
  (* async_reg = "true" *) logic [2:0]           edge_meta;
  (* async_reg = "true" *) logic [2:0]           edge_sync;
  (* async_reg = "true" *) logic [LOST_BITS-1:0] lost_meta;
  (* async_reg = "true" *) logic [LOST_BITS-1:0] lost_sync;
  logic [PTR_BITS-1:0]  write_pointer_seen;
  logic [PTR_BITS-1:0]  write_pointer_counted;
  logic [LOST_BITS-1:0] lost_seen;
  logic [2:0]           edge_last;
  logic                 edge_moved;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_meta       <= '0;
      write_gray_sync       <= '0;
      write_pointer_seen    <= '0;
      write_pointer_counted <= '0;
      edge_meta             <= 3'b001;
      edge_sync             <= 3'b001;
      edge_last             <= 3'b001;
      edge_moved            <= 1'b0;
      lost_meta             <= '0;
      lost_sync             <= '0;
      lost_seen             <= '0;
    end else begin
      write_gray_meta       <= write_gray;
      write_gray_sync       <= write_gray_meta;
      write_pointer_seen    <= from_gray(write_gray_sync);
      write_pointer_counted <= write_pointer_seen;
      edge_meta             <= edge_gray;
      edge_sync             <= edge_meta;
      edge_last             <= edge_sync;
      edge_moved            <= edge_sync != edge_last;
      lost_meta             <= lost_gray;
      lost_sync             <= lost_meta;
      lost_seen             <= lost_from_gray(lost_sync);
    end
  end

  // STOP DETECTION AND TAIL SAMPLE
  // The sample registers read the I/O and hold registers of the stopped trace domain. The
  // values are static when the edge counter has been quiet for QUIET_STOP cycles, and the
  // check CHECK_WAIT cycles later throws the sample away if an edge came in the meantime.
  logic [5:0]           quiet_count;
  logic                 check_busy;
  logic [2:0]           check_count;
  logic                 check_pass;
  logic [PTR_BITS-1:0]  check_pointer;
  logic                 check_two;
  logic [16:0]          sample_io;
  logic [16:0]          sample_hold;
  logic                 sample_loss;
  logic                 stop_declare;
  logic                 stop_commit;

  assign stop_declare = !stopped && !edge_moved && quiet_count == 6'(QUIET_STOP - 1);
  assign stop_commit  = check_busy && check_count == 3'(CHECK_WAIT);

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      stopped       <= 1'b1;
      quiet_count   <= '0;
      check_busy    <= 1'b0;
    end else begin
      if (edge_moved) begin
        stopped     <= 1'b0;
        quiet_count <= '0;
      end else if (!stopped) begin
        quiet_count <= quiet_count + 1'b1;
      end

      // An edge may be landing in the synchronizers right now, so the pointer and the edge
      // count are taken from a capture with quiet captures on both sides of it.
      if (stop_declare) begin
        stopped    <= 1'b1;
        check_busy <= 1'b1;
      end else if (stop_commit) begin
        check_busy <= 1'b0;
      end
    end
  end

  // Check registers, read only while check_busy
  always_ff @(posedge core_clk) begin
    if (stop_declare) begin
      check_count   <= '0;
      check_pass    <= 1'b1;
      check_pointer <= write_pointer_counted;
      check_two     <= ^edge_last;
    end else if (check_busy) begin
      check_count <= check_count + 1'b1;
      if (edge_moved) check_pass <= 1'b0;
    end
  end

  // Quasi-static sample of the trace domain, see above
  always_ff @(posedge core_clk) begin
    if (stop_declare) begin
      sample_io   <= {io_ctl, io_data};
      sample_hold <= {hold_ctl, hold_data};
      sample_loss <= loss_pending;
    end
  end

  // STOP QUEUE
  typedef struct packed {
    logic [PTR_BITS-1:0] pointer;   // first FIFO word after the stop
    logic                two;       // tail is two halfwords
    logic                pass;      // tail sample is valid
    logic                loss;      // a loss flag was pending at the stop
    logic [16:0]         hold;
    logic [16:0]         io;
  } stop_entry_t;

  stop_entry_t          stop_queue [2**STOP_LOG2];
  logic [STOP_LOG2-1:0] stop_write_index;
  logic [STOP_LOG2-1:0] stop_read_index;
  logic [STOP_LOG2:0]   stop_used;
  logic                 stop_pop;
  logic                 stop_push;
  stop_entry_t          stop_head;
  stop_entry_t          stop_entry;

  always_comb begin
    stop_entry.pointer = check_pointer;
    stop_entry.two     = check_two;
    stop_entry.pass    = check_pass && !edge_moved;
    stop_entry.loss    = sample_loss;
    stop_entry.hold    = sample_hold;
    stop_entry.io      = sample_io;
  end

  assign stop_push = stop_commit && stop_used != (STOP_LOG2+1)'(2**STOP_LOG2);
  assign stop_head = stop_queue[stop_read_index];

  always_ff @(posedge core_clk) begin
    if (stop_push) begin
      stop_queue[stop_write_index] <= stop_entry;
    end
  end

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      stop_write_index <= '0;
      stop_read_index  <= '0;
      stop_used        <= '0;
    end else begin
      if (stop_push) stop_write_index <= stop_write_index + 1'b1;
      if (stop_pop)  stop_read_index  <= stop_read_index + 1'b1;
      stop_used <= stop_used + (STOP_LOG2+1)'(stop_push) - (STOP_LOG2+1)'(stop_pop);
    end
  end

  // READER
  // The block RAM output feeds a head register, so no decision starts at the slow RAM output.
  // The spare bit of the FIFO word is written as zero and never read.
  logic                 memory_valid;
  logic                 head_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] head_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 head_valid;
  logic                 head_take;
  logic [PTR_BITS-1:0]  head_pointer;
  logic                 output_load;
  logic                 boot_boundary;
  logic                 stop_boundary;
  logic                 loss_announced;
  logic                 skip_active;
  logic [PTR_BITS-1:0]  skip_pointer;
  logic                 skip_two;
  logic                 head_loss;
  logic                 at_stop;
  logic                 at_check;
  logic                 head_skips_zero;
  logic                 head_skips_one;

  assign output_load  = !word_valid || word_ready;
  assign head_load    = memory_valid && (!head_valid || head_take);
  assign memory_read  = (!memory_valid || head_load) && read_pointer != write_pointer_seen;
  assign head_loss    = head_data[34];
  assign at_stop      = stop_used != 0 && stop_head.pointer == head_pointer;
  assign at_check     = check_busy && check_pointer == head_pointer;
  assign head_skips_zero = skip_active && skip_pointer == head_pointer;
  assign head_skips_one  = head_skips_zero && skip_two;

  rx_word_t next_word;
  logic     next_valid;
  logic     recovered_one;
  logic     recovered_two;
  logic     skip_set;
  logic     skip_clear;
  logic     skip_new_two;
  logic     announce_loss;
  logic     announce_tail_loss;
  logic     tail_loss_announced;
  logic     stop_boundary_set;

  always_comb begin
    next_word         = '0;
    next_valid        = 1'b0;
    head_take         = 1'b0;
    stop_pop          = 1'b0;
    recovered_one     = 1'b0;
    recovered_two     = 1'b0;
    skip_set          = 1'b0;
    skip_clear        = 1'b0;
    skip_new_two      = 1'b0;
    announce_loss     = 1'b0;
    announce_tail_loss = 1'b0;
    stop_boundary_set = 1'b0;

    if (!output_load) begin
      // output register full

    end else if (boot_boundary) begin
      next_word  = boundary_word(1'b1);
      next_valid = 1'b1;

    end else if (stop_boundary) begin
      next_word  = boundary_word(1'b0);
      next_valid = 1'b1;

    // Words were dropped just before the stop, so the word written next may or may not be
    // the rewritten tail. The tail is not taken from the sample then, and it comes after the
    // boundary if the clock returns.
    end else if (at_stop && stop_head.pass && stop_head.loss) begin
      if (!tail_loss_announced) begin
        announce_tail_loss = 1'b1;
        next_word = boundary_word(1'b1);
      end else begin
        stop_pop   = 1'b1;
        skip_clear = 1'b1;
        next_word  = boundary_word(1'b0);
      end
      next_valid = 1'b1;

    // tail from the sample, then the boundary
    end else if (at_stop && stop_head.pass) begin
      stop_pop          = 1'b1;
      skip_set          = 1'b1;
      skip_new_two      = stop_head.two;
      stop_boundary_set = 1'b1;
      if (stop_head.two && !head_skips_zero) begin
        next_word     = data_word(2'b11, {stop_head.io[16], stop_head.hold[16]},
                                  {stop_head.io[15:0], stop_head.hold[15:0]});
        next_valid    = 1'b1;
        recovered_two = 1'b1;
      end else if (!(head_skips_zero && (skip_two || !stop_head.two))) begin
        next_word     = data_word(2'b01, {1'b0, stop_head.io[16]}, {16'd0, stop_head.io[15:0]});
        next_valid    = 1'b1;
        recovered_one = 1'b1;
      end

    // tail through the FIFO, boundary after it
    end else if (at_stop) begin
      if (head_valid) begin
        if (head_loss && !loss_announced) begin
          // words were dropped, so this may not be the tail and the boundary goes first
          stop_pop   = 1'b1;
          skip_clear = 1'b1;
          next_word  = boundary_word(1'b0);
          next_valid = 1'b1;
        end else begin
          stop_pop          = 1'b1;
          stop_boundary_set = 1'b1;
          if (stop_head.two) begin
            head_take  = 1'b1;
            skip_clear = 1'b1;
          end else begin
            skip_set     = 1'b1;
            skip_new_two = 1'b0;
          end
          if (!head_skips_zero) begin
            next_word  = data_word(stop_head.two ? 2'b11 : 2'b01,
                                   {stop_head.two & head_data[33], head_data[32]},
                                   {stop_head.two ? head_data[31:16] : 16'd0, head_data[15:0]});
            next_valid = 1'b1;
          end else if (stop_head.two && !head_skips_one) begin
            next_word  = data_word(2'b01, {1'b0, head_data[33]}, {16'd0, head_data[31:16]});
            next_valid = 1'b1;
          end
        end
      end

    end else if (head_valid && !at_check) begin
      if (head_loss && !loss_announced) begin
        announce_loss = 1'b1;
        next_word     = boundary_word(1'b1);
        next_valid    = 1'b1;
        if (head_skips_zero) skip_clear = 1'b1;
      end else begin
        head_take = 1'b1;
        if (head_skips_zero) skip_clear = 1'b1;
        if (!head_skips_zero) begin
          next_word  = data_word(2'b11, head_data[33:32], head_data[31:0]);
          next_valid = 1'b1;
        end else if (!head_skips_one) begin
          next_word  = data_word(2'b01, {1'b0, head_data[33]}, {16'd0, head_data[31:16]});
          next_valid = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      word_valid     <= 1'b0;
      boot_boundary  <= 1'b1;
      stop_boundary  <= 1'b0;
      loss_announced <= 1'b0;
      tail_loss_announced <= 1'b0;
      skip_active    <= 1'b0;
      memory_valid   <= 1'b0;
      head_valid     <= 1'b0;
      head_pointer   <= '0;
      read_pointer   <= '0;
      read_gray      <= '0;
    end else begin
      if (output_load) word_valid <= next_valid;
      if (output_load) boot_boundary <= 1'b0;
      if (output_load && !boot_boundary && stop_boundary) stop_boundary <= 1'b0;
      if (stop_boundary_set) stop_boundary <= 1'b1;
      if (announce_loss) loss_announced <= 1'b1;
      if (announce_tail_loss) tail_loss_announced <= 1'b1;
      else if (stop_pop)      tail_loss_announced <= 1'b0;

      if (skip_set)
        skip_active <= 1'b1;
      else if (skip_clear)
        skip_active <= 1'b0;

      if (head_take) begin
        head_pointer   <= head_pointer + 1'b1;
        loss_announced <= 1'b0;
      end
      if (memory_read) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
        memory_valid <= 1'b1;
      end else if (head_load) begin
        memory_valid <= 1'b0;
      end
      if (head_load)      head_valid <= 1'b1;
      else if (head_take) head_valid <= 1'b0;
    end
  end

  // Data registers, qualified by word_valid, skip_active and head_valid
  always_ff @(posedge core_clk) begin
    if (output_load) word <= next_word;
    if (skip_set) begin
      skip_pointer <= stop_head.pointer;
      skip_two     <= skip_new_two;
    end
    if (head_load) head_data <= memory_data;
  end

  // COUNTERS
  logic [PTR_BITS-1:0]  words_step;
  logic [LOST_BITS-1:0] lost_step;
  logic [LOST_BITS-1:0] lost_counted;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      lost_counted <= '0;
      words_step   <= '0;
      lost_step    <= '0;
    end else begin
      lost_counted <= lost_seen;
      words_step   <= write_pointer_seen - write_pointer_counted;
      lost_step    <= lost_seen - lost_counted;
    end
  end

  logic [1:0] recovered_step;
  logic       stop_step;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      recovered_step <= '0;
      stop_step      <= 1'b0;
    end else begin
      recovered_step <= {recovered_two, recovered_one};
      stop_step      <= stop_declare;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_words     <= '0;
      count_lost      <= '0;
      count_stops     <= '0;
      count_recovered <= '0;
    end else if (counter_clear) begin
      count_words     <= '0;
      count_lost      <= '0;
      count_stops     <= '0;
      count_recovered <= '0;
    end else begin
      count_words     <= saturating_add(count_words, 32'(words_step));
      count_lost      <= saturating_add(count_lost, 32'(lost_step));
      count_stops     <= saturating_add(count_stops, 32'(stop_step));
      count_recovered <= saturating_add(count_recovered, 32'(recovered_step));
    end
  end

endmodule
