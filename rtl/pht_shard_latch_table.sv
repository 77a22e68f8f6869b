// ===========================================================================
// pht_shard_latch_table.sv : operations in flight and pending write-backs
// ===========================================================================

module pht_shard_latch_table
  import pht_pkg::*;
#(
  localparam int ENTRY_W = $clog2(OPS_IN_FLIGHT)
) (
  input  logic               clk,
  input  logic               flush,
  input  logic               scan_en,

  // Allocation
  output logic [ENTRY_W-1:0] free_index,
  output logic               free_one,
  output logic               free_two,
  input  logic               allocate,
  input  bus_req_t           allocate_request,

  // Replay of a waiting operation
  input  logic [ENTRY_W-1:0] replay_index,
  output bus_req_t           replay_request,

  // Write-back
  output logic               writeback_ready,
  output table_word_t        writeback_word,
  output position_t          writeback_position,
  input  logic               writeback_issue,

  // Read stage
  input  logic [7:0]         memory_address0,
  input  logic [7:0]         memory_address1,
  input  logic [39:0]        read_page,
  input  logic [12:0]        read_frame,
  output logic [7:0]         overlay_hit,
  output logic [7:0]         overlay_match,
  output logic [7:0]         overlay_free,
  output logic [7:0]         overlay_valid,
  output logic [7:0]         overlay_pending,
  output logic [7:0]         overlay_pin_zero,
  output logic [7:0]         overlay_pin_full,
  output logic [7:0]         overlay_frame_equal,
  output logic [ENTRY_W-1:0] overlay_index [8],
  output logic               recent_match,
  output logic               recent_valid,
  output logic               recent_pending,
  output logic               recent_pin_zero,
  output logic               recent_pin_full,
  output logic               recent_frame_equal,
  output logic [ENTRY_W-1:0] recent_index,
  output position_t          recent_position,

  // Update stage
  input  logic [ENTRY_W-1:0] source_index,
  output table_word_t        source_word,
  input  logic               update_write,
  input  logic               update_release,
  input  logic [ENTRY_W-1:0] update_index,
  input  table_word_t        update_word,
  input  position_t          update_position
);

  localparam int COUNT_W = $clog2(OPS_IN_FLIGHT + 1);

  // =========================================================================
  // Entries
  // =========================================================================

  logic [OPS_IN_FLIGHT-1:0] busy;
  logic [OPS_IN_FLIGHT-1:0] pending;

  logic [1:0]               entry_op       [OPS_IN_FLIGHT];
  logic [21:0]              entry_tag      [OPS_IN_FLIGHT];
  logic [7:0]               entry_bucket0  [OPS_IN_FLIGHT];
  logic [7:0]               entry_bucket1  [OPS_IN_FLIGHT];
  logic [39:0]              entry_page     [OPS_IN_FLIGHT];
  logic [12:0]              entry_frame    [OPS_IN_FLIGHT];
  logic [8:0]               entry_pin      [OPS_IN_FLIGHT];
  logic [1:0]               entry_state    [OPS_IN_FLIGHT];
  position_t                entry_position [OPS_IN_FLIGHT];
  logic [7:0]               entry_hit      [OPS_IN_FLIGHT];

  logic [OPS_IN_FLIGHT-1:0] free_first;
  logic [OPS_IN_FLIGHT-1:0] writeback_first;
  logic [OPS_IN_FLIGHT-1:0] allocate_entry;
  logic [OPS_IN_FLIGHT-1:0] write_entry;
  logic [OPS_IN_FLIGHT-1:0] page_load;
  logic [OPS_IN_FLIGHT-1:0] writeback_entry;
  logic [OPS_IN_FLIGHT-1:0] cancel_entry;
  logic [OPS_IN_FLIGHT-1:0] release_entry;
  logic [OPS_IN_FLIGHT-1:0] entry_match;
  logic [OPS_IN_FLIGHT-1:0] entry_deleted;
  logic [OPS_IN_FLIGHT-1:0] entry_valid;
  logic [OPS_IN_FLIGHT-1:0] entry_pending;
  logic [OPS_IN_FLIGHT-1:0] entry_pin_zero;
  logic [OPS_IN_FLIGHT-1:0] entry_pin_full;
  logic [OPS_IN_FLIGHT-1:0] entry_frame_equal;

  // The read stage's buckets are the memory addresses of the cycle before,
  // so each entry compares its bucket one cycle early. An entry written at
  // that edge takes the compare of its new position instead.
  logic [7:0] update_address;
  logic       update_bucket_hit;

  assign update_address    = update_position.bank ? memory_address1 : memory_address0;
  assign update_bucket_hit = update_position.bucket == update_address;

  for (genvar e = 0; e < OPS_IN_FLIGHT; e++) begin : g_entry
    logic        operation_clock;
    logic        page_clock;
    logic        word_clock;
    logic [1:0]  op;
    logic [21:0] tag;
    logic [7:0]  bucket0;
    logic [7:0]  bucket1;
    logic [39:0] page;
    logic [12:0] frame;
    logic [8:0]  pin;
    logic [1:0]  state;
    position_t   position;
    logic [7:0]  address;
    logic        bucket_hit;

    // The lowest free entry loads the latch stage's operation in every
    // cycle, allocated or not. It holds nothing, so the gate enable can come
    // from the busy bits instead of the end of the latch decision.
    assign allocate_entry[e] = allocate && free_first[e];
    assign write_entry[e]    = update_write && update_index == ENTRY_W'(e);
    assign page_load[e]      = free_first[e] || write_entry[e];

    // An update that writes a position retires the older write-back there
    assign writeback_entry[e] = writeback_issue && writeback_first[e];
    assign cancel_entry[e]    = pending[e] && update_write && position == update_position;
    assign release_entry[e]   = writeback_entry[e] || cancel_entry[e] || (update_release && update_index == ENTRY_W'(e));

    pht_clock_gate u_operation_gate (
      .clk     (clk),
      .enable  (free_first[e]),
      .scan_en (scan_en),
      .gclk    (operation_clock)
    );

    pht_clock_gate u_page_gate (
      .clk     (clk),
      .enable  (page_load[e]),
      .scan_en (scan_en),
      .gclk    (page_clock)
    );

    pht_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (write_entry[e]),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge operation_clock) begin
      op      <= allocate_request.op;
      tag     <= allocate_request.tag;
      bucket0 <= allocate_request.bucket0;
      bucket1 <= allocate_request.bucket1;
    end

    // A fill completion has no page of its own and takes the word's page
    always_ff @(posedge page_clock) begin
      page <= free_first[e] ? allocate_request.page : update_word.page;
    end

    // Overflow words are written by the update stage, never from an entry
    always_ff @(posedge word_clock) begin
      frame             <= update_word.frame;
      pin               <= update_word.pin;
      state             <= update_word.state;
      position          <= update_position;
      position.overflow <= 1'b0;
    end

    // State
    always_ff @(posedge clk) begin
      if (flush) begin
        busy[e]    <= 1'b0;
        pending[e] <= 1'b0;
      end else begin
        busy[e]    <= (busy[e] && !release_entry[e]) || allocate_entry[e];
        pending[e] <= (pending[e] && !writeback_entry[e] && !cancel_entry[e]) || write_entry[e];
      end
    end

    // Overlay terms
    assign address = position.bank ? memory_address1 : memory_address0;

    always_ff @(posedge clk) begin
      bucket_hit <= write_entry[e] ? update_bucket_hit : position.bucket == address;
    end

    assign entry_hit[e]         = pending[e] && bucket_hit ? 8'd1 << {position.bank, position.word} : 8'd0;
    assign entry_valid[e]       = state == ENTRY_VALID;
    assign entry_pending[e]     = state == ENTRY_PENDING;
    assign entry_deleted[e]     = state == ENTRY_DELETED;
    assign entry_match[e]       = (entry_valid[e] || entry_pending[e]) && page == read_page;
    assign entry_pin_zero[e]    = pin == '0;
    assign entry_pin_full[e]    = pin == PIN_MAX;
    assign entry_frame_equal[e] = frame == read_frame;

    assign entry_op[e]       = op;
    assign entry_tag[e]      = tag;
    assign entry_bucket0[e]  = bucket0;
    assign entry_bucket1[e]  = bucket1;
    assign entry_page[e]     = page;
    assign entry_frame[e]    = frame;
    assign entry_pin[e]      = pin;
    assign entry_state[e]    = state;
    assign entry_position[e] = position;
  end

  // =========================================================================
  // Allocation
  // =========================================================================

  // Lowest free entry, each from a prefix of the busy bits
  for (genvar e = 0; e < OPS_IN_FLIGHT; e++) begin : g_free
    localparam logic [OPS_IN_FLIGHT-1:0] LOWER = (OPS_IN_FLIGHT'(1) << e) - 1'b1;

    assign free_first[e] = !busy[e] && (busy & LOWER) == LOWER;
  end

  always_comb begin
    free_index = '0;
    for (int e = 0; e < OPS_IN_FLIGHT; e++) begin
      if (free_first[e]) begin
        free_index = free_index | ENTRY_W'(e);
      end
    end
  end

  // Free entries, counted in a register so that the latch stage reads only
  // flags. An entry that is cancelled in the cycle of its own write-back is
  // released once.
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] free_next;
  logic               cancel_released;

  assign cancel_released = |(cancel_entry & ~writeback_entry);
  assign free_next       = free_count - COUNT_W'(allocate) + COUNT_W'(writeback_issue) + COUNT_W'(update_release) + COUNT_W'(cancel_released);

  always_ff @(posedge clk) begin
    if (flush) begin
      free_count <= COUNT_W'(OPS_IN_FLIGHT);
      free_one   <= 1'b1;
      free_two   <= 1'b1;
    end else begin
      free_count <= free_next;
      free_one   <= free_next >= COUNT_W'(1);
      free_two   <= free_next >= COUNT_W'(2);
    end
  end

  // =========================================================================
  // Replay and write-back
  // =========================================================================

  always_comb begin
    replay_request         = '0;
    replay_request.op      = entry_op[replay_index];
    replay_request.tag     = entry_tag[replay_index];
    replay_request.page    = entry_page[replay_index];
    replay_request.bucket0 = entry_bucket0[replay_index];
    replay_request.bucket1 = entry_bucket1[replay_index];
  end

  // Lowest-numbered pending entry first
  for (genvar e = 0; e < OPS_IN_FLIGHT; e++) begin : g_writeback
    localparam logic [OPS_IN_FLIGHT-1:0] LOWER = (OPS_IN_FLIGHT'(1) << e) - 1'b1;

    assign writeback_first[e] = pending[e] && (pending & LOWER) == '0;
  end

  logic [ENTRY_W-1:0] writeback_index;

  always_comb begin
    writeback_index = '0;
    for (int e = 0; e < OPS_IN_FLIGHT; e++) begin
      if (writeback_first[e]) begin
        writeback_index = writeback_index | ENTRY_W'(e);
      end
    end
  end

  assign writeback_ready      = |pending;
  assign writeback_word.page  = entry_page[writeback_index];
  assign writeback_word.frame = entry_frame[writeback_index];
  assign writeback_word.pin   = entry_pin[writeback_index];
  assign writeback_word.state = entry_state[writeback_index];
  assign writeback_position   = entry_position[writeback_index];

  // =========================================================================
  // Read-stage overlay
  // =========================================================================

  // Every select here comes from registers, so the overlay is settled before
  // the memory data arrive. At most one entry is pending at a word position.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      overlay_hit[i]         = 1'b0;
      overlay_match[i]       = 1'b0;
      overlay_free[i]        = 1'b0;
      overlay_valid[i]       = 1'b0;
      overlay_pending[i]     = 1'b0;
      overlay_pin_zero[i]    = 1'b0;
      overlay_pin_full[i]    = 1'b0;
      overlay_frame_equal[i] = 1'b0;
      overlay_index[i]       = '0;
      for (int e = 0; e < OPS_IN_FLIGHT; e++) begin
        if (entry_hit[e][i]) begin
          overlay_hit[i]         = 1'b1;
          overlay_match[i]       = overlay_match[i] | entry_match[e];
          overlay_free[i]        = overlay_free[i] | entry_deleted[e];
          overlay_valid[i]       = overlay_valid[i] | entry_valid[e];
          overlay_pending[i]     = overlay_pending[i] | entry_pending[e];
          overlay_pin_zero[i]    = overlay_pin_zero[i] | entry_pin_zero[e];
          overlay_pin_full[i]    = overlay_pin_full[i] | entry_pin_full[e];
          overlay_frame_equal[i] = overlay_frame_equal[i] | entry_frame_equal[e];
          overlay_index[i]       = overlay_index[i] | ENTRY_W'(e);
        end
      end
    end
  end

  // =========================================================================
  // Entry written at the last edge
  // =========================================================================

  // A next pass reads three cycles after the pass before it, so it can step
  // over the cycle in which an earlier operation on its page placed the page
  // in a pair already passed. The entry written at the last edge is
  // therefore matched by page wherever it lies.
  logic [OPS_IN_FLIGHT-1:0] written;

  always_ff @(posedge clk) begin
    if (flush) begin
      written <= '0;
    end else begin
      written <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (update_write) begin
      recent_position          <= update_position;
      recent_position.overflow <= 1'b0;
    end
  end

  assign recent_match       = |(written & entry_match);
  assign recent_valid       = |(written & entry_valid);
  assign recent_pending     = |(written & entry_pending);
  assign recent_pin_zero    = |(written & entry_pin_zero);
  assign recent_pin_full    = |(written & entry_pin_full);
  assign recent_frame_equal = |(written & entry_frame_equal);

  always_comb begin
    recent_index = '0;
    for (int e = 0; e < OPS_IN_FLIGHT; e++) begin
      if (written[e]) begin
        recent_index = recent_index | ENTRY_W'(e);
      end
    end
  end

  // =========================================================================
  // Update-stage source
  // =========================================================================

  assign source_word.page  = entry_page[source_index];
  assign source_word.frame = entry_frame[source_index];
  assign source_word.pin   = entry_pin[source_index];
  assign source_word.state = entry_state[source_index];

endmodule
