// One last-value bank: 512 entries through a read, merge and write pipeline.
module map_lastvalue_bank #(
  parameter int BANK = 0
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  map_pkg::lastvalue_word_t    word,        // fetch fields serve the group
  /* verilator lint_on UNUSEDSIGNAL */
  input  map_pkg::lastvalue_payload_t payload,     // two cycles behind word
  output map_pkg::lastvalue_view_t    held,        // entry of the last host read
  output logic                        sweeping,
  output logic                        watch_event  // a store changed a watched entry
);

  import map_pkg::*;
  import tp_pkg::lastvalue_entry_t;

  // LEAF REGISTER AND SWEEP
  logic            hit_first, hit_second, hit_read, hit_watch, stream_op;
  logic            generation, generation_now;
  logic            initializing;
  logic [8:0]      sweep_index;

  logic            a_valid;
  logic [1:0]      a_kind;
  logic [8:0]      a_index;
  logic            a_generation;        // shares its flip-flop with generation, so reset alike
  logic            a_watch, a_watch_value;

  assign hit_first      = word.first && word.bank == 4'(BANK);
  assign hit_second     = word.second && word.bank == 4'(BANK - 1);
  assign hit_read       = word.slot && !word.watch;
  assign hit_watch      = word.slot && word.watch && word.bank == 4'(BANK);
  assign stream_op      = hit_first || hit_second || hit_read || hit_watch;
  assign generation_now = generation ^ word.flip;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      generation   <= 1'b0;
      initializing <= 1'b1;
      sweeping     <= 1'b1;
      sweep_index  <= '0;
      a_valid      <= 1'b0;
      a_generation <= 1'b0;
    end else begin
      generation   <= generation_now;
      a_generation <= generation_now;
      a_valid      <= stream_op || sweeping || word.flip;

      // A flip restarts the sweep at index 0 with the new generation.
      if (word.flip) begin
        initializing <= 1'b0;
        sweeping     <= 1'b1;
        sweep_index  <= stream_op ? 9'd0 : 9'd1;
      end else if (sweeping && !stream_op) begin
        sweep_index <= sweep_index + 9'd1;
        if (sweep_index == 9'd511) begin
          sweeping     <= 1'b0;
          initializing <= 1'b0;
        end
      end
    end
  end

  // First stage operation
  always_ff @(posedge core_clk) begin
    // A watch operation rewrites its entry like a sweep, with the new watch bit.
    a_watch <= hit_watch;
    if (stream_op) begin
      a_kind  <= hit_watch ? LV_SWEEP : hit_read ? LV_READ : LV_UPDATE;
      a_index <= hit_first || word.slot ? word.index_first : word.index_second;
    end else if (sweeping || word.flip) begin
      a_kind  <= initializing ? LV_INIT : LV_SWEEP;
      a_index <= word.flip ? 9'd0 : sweep_index;
    end
  end

  // ENTRY MEMORY
  // Reads that meet a write to the same entry are replaced by forwarding,
  // so collisions are declared free.
  (* no_rw_check *) lastvalue_entry_t memory [512];
  lastvalue_entry_t read_entry, write_entry;
  logic             c_valid;
  logic [8:0]       c_index;

  always_ff @(posedge core_clk)
    read_entry <= memory[a_index];

  always_ff @(posedge core_clk)
    if (c_valid) memory[c_index] <= write_entry;

  // READ STAGE
  // The entry written two operations ahead was missed by this read, so it
  // is taken here. The one written one operation ahead is taken at the merge.
  logic             b_valid;
  logic [1:0]       b_kind;
  logic [8:0]       b_index;
  logic             b_generation;
  logic             w_valid;
  logic [8:0]       w_index;
  lastvalue_entry_t w_entry, c_read;
  logic [1:0]       c_kind;
  logic             c_generation, c_forward;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      w_valid <= c_valid;
    end
  end

  logic b_watch, b_watch_value, c_watch, c_watch_value;

  always_ff @(posedge core_clk)
    a_watch_value <= word.watch_value;

  always_ff @(posedge core_clk) begin
    b_watch       <= a_watch;
    b_watch_value <= a_watch_value;
    c_watch       <= b_watch;
    c_watch_value <= b_watch_value;
  end

  always_ff @(posedge core_clk) begin
    b_kind       <= a_kind;
    b_index      <= a_index;
    b_generation <= a_generation;

    c_kind       <= b_kind;
    c_index      <= b_index;
    c_generation <= b_generation;
    c_forward    <= c_valid && c_index == b_index;
    c_read       <= w_valid && w_index == b_index ? w_entry : read_entry;
  end

  // PAYLOAD
  // Kept in every bank, so that synthesis does not merge the sixteen copies into one.
  logic [7:0]  p_mask;
  logic [63:0] p_data;
  logic [2:0]  p_hart;
  logic [47:0] p_timestamp;

  (* keep *) always_ff @(posedge core_clk) begin
    p_mask      <= payload.bank == 4'(BANK) ? payload.mask_first : payload.mask_second;
    p_data      <= payload.data;
    p_hart      <= payload.hart;
    p_timestamp <= payload.timestamp;
  end

  // MERGE STAGE
  /* verilator lint_off UNUSEDSIGNAL */
  lastvalue_entry_t base;                          // spare bits rewritten as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic             update, stale, base_watch;
  logic [7:0]       base_valid;

  assign base       = c_forward ? w_entry : c_read;
  assign stale      = base.generation != c_generation;
  assign update     = c_kind == LV_UPDATE;
  assign base_valid = stale ? 8'd0 : base.byte_valid;
  assign base_watch = !stale && base.watch;

  logic [63:0] base_value, merged_value;

  assign base_value = base.value;

  always_comb
    for (int i = 0; i < 8; i++)
      merged_value[8*i +: 8] = update && p_mask[i] ? p_data[8*i +: 8] : base_value[8*i +: 8];

  always_comb begin
    write_entry            = '0;
    write_entry.generation = c_generation;
    if (c_kind != LV_INIT) begin
      write_entry.value      = merged_value;
      write_entry.byte_valid = base_valid | (update ? p_mask : 8'd0);
      write_entry.hart       = update ? p_hart : base.hart;
      write_entry.timestamp  = update ? p_timestamp : base.timestamp;
      write_entry.watch      = c_watch ? c_watch_value : base_watch;
    end
  end

  // CHANGE TEST
  // Taken on the forwarded entry, so a store compares with the one just before it. The
  // eight byte results are registered beside the compare, and the event is formed from
  // them a cycle later, so that no path runs from the forward select across the die and
  // on through the reduction. The event therefore leaves the bank two cycles after the
  // merge.
  logic [7:0] byte_changed, d_changed;
  logic       d_watched;

  always_comb
    for (int i = 0; i < 8; i++)
      byte_changed[i] = p_mask[i] && (!base_valid[i] || base_value[8*i +: 8] != p_data[8*i +: 8]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      d_watched   <= 1'b0;
      watch_event <= 1'b0;
    end else begin
      d_watched   <= c_valid && update && base_watch;
      watch_event <= d_watched && |d_changed;
    end
  end

  always_ff @(posedge core_clk)
    d_changed <= byte_changed;

`ifndef SYNTHESIS
  // Timestamp bits of the event's record, for the position check at the root
  logic [7:0] d_stamp, event_stamp;

  always_ff @(posedge core_clk) begin
    d_stamp     <= c_valid && update && base_watch && |byte_changed ? p_timestamp[7:0] : 8'd0;
    event_stamp <= d_stamp;
  end
`endif

  // WRITTEN ENTRY AND HOST READ
  always_ff @(posedge core_clk) begin
    w_index <= c_index;
    w_entry <= write_entry;
    if (c_valid && c_kind == LV_READ) begin
      held.value      <= write_entry.value;
      held.timestamp  <= write_entry.timestamp;
      held.hart       <= write_entry.hart;
      held.watch      <= write_entry.watch;
      held.byte_valid <= write_entry.byte_valid;
    end
  end

endmodule
