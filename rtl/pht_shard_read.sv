// ===========================================================================
// pht_shard_read.sv : bucket pair compare, match and free-word choice
// ===========================================================================

module pht_shard_read
  import pht_pkg::*;
#(
  localparam int ENTRY_W = $clog2(OPS_IN_FLIGHT),
  localparam int PASS_W  = $clog2(PROBE_PAIRS)
) (
  input  logic               clk,
  input  logic               flush,

  // Latch stage registers
  input  logic               issue_valid,
  input  logic               issue_speculative,
  input  logic               issue_replay,
  input  logic               issue_fill,
  input  logic               issue_recall,
  input  logic [ENTRY_W-1:0] issue_entry,
  input  logic [1:0]         issue_op,
  input  logic [21:0]        issue_tag,
  input  logic [39:0]        issue_page,
  input  logic [PASS_W-1:0]  issue_pass,
  input  logic [12:0]        issue_frame,
  input  position_t          issue_position,
  input  logic               issue_keep,
  input  logic               issue_dropped,
  input  logic [7:0]         memory_address0,
  input  logic [7:0]         memory_address1,
  input  logic [63:0]        memory_wdata,
  input  logic [7:0]         write_over_read,

  // Memory read data, memory 4 x bank + word
  input  logic [511:0]       memory_rdata,

  // Latch table overlay
  output logic [39:0]        read_page,
  output logic [12:0]        read_frame,
  input  logic [7:0]         overlay_hit,
  input  logic [7:0]         overlay_match,
  input  logic [7:0]         overlay_free,
  input  logic [7:0]         overlay_valid,
  input  logic [7:0]         overlay_pending,
  input  logic [7:0]         overlay_pin_zero,
  input  logic [7:0]         overlay_pin_full,
  input  logic [7:0]         overlay_frame_equal,
  input  logic [ENTRY_W-1:0] overlay_index [8],
  input  logic               recent_match,
  input  logic               recent_valid,
  input  logic               recent_pending,
  input  logic               recent_pin_zero,
  input  logic               recent_pin_full,
  input  logic               recent_frame_equal,
  input  logic [ENTRY_W-1:0] recent_index,
  input  position_t          recent_position,

  // Overflow word registers
  input  table_word_t        overflow_word [OVERFLOW_WORDS],

  // Update-stage overlay
  input  logic               update_matchable,
  input  logic               update_empty,
  input  logic               update_free,
  input  logic               update_write,
  input  position_t          update_position,

  // Read stage state for the latch stage
  output logic               read_speculative,
  output logic               read_replay,
  output logic [ENTRY_W-1:0] read_entry,

  // Entries taken before the one in the read stage
  input  logic [OPS_IN_FLIGHT-1:0] read_older,

  // Read stage result registers
  output logic               result_valid,
  output logic               result_replay,
  output logic               result_fill,
  output logic               result_recall,
  output logic [ENTRY_W-1:0] result_entry,
  output logic [1:0]         result_op,
  output logic [21:0]        result_tag,
  output logic [39:0]        result_page,
  output logic [PASS_W-1:0]  result_pass,
  output logic [12:0]        result_frame,
  output logic [7:0]         result_bucket0,
  output logic [7:0]         result_bucket1,
  output logic               result_found,
  output logic               result_target,
  output position_t          result_position,
  output logic               result_keep,
  output logic               result_dropped,
  output logic               result_probe,
  output logic               result_restart,
  output logic               result_empty,
  output logic               result_word_valid,
  output logic               result_word_pending,
  output logic               result_word_pin_zero,
  output logic               result_word_pin_full,
  output logic               result_word_frame_equal,
  output logic               result_previous,
  output logic               result_from_entry,
  output logic [ENTRY_W-1:0] result_source_index,
  output table_word_t        result_word
);

  localparam logic [PASS_W-1:0] LAST_PASS = PASS_W'(PROBE_PAIRS - 1);

  // =========================================================================
  // Read stage registers
  // =========================================================================

  logic               read_valid;
  logic               read_speculative_flag;
  logic               read_replay_flag;
  logic               read_fill;
  logic               read_recall;
  logic [1:0]         read_op;
  logic [21:0]        read_tag;
  logic [PASS_W-1:0]  read_pass;
  position_t          read_position;
  logic               read_keep;
  logic               read_dropped;
  logic [7:0]         read_bucket0;
  logic [7:0]         read_bucket1;
  logic               issue_kept_written;

  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  // An update in the latch stage's cycle drops the kept word there
  assign issue_kept_written = issue_keep && update_write && update_position == issue_position;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_speculative_flag <= issue_speculative;
      read_replay_flag      <= issue_replay;
      read_fill             <= issue_fill;
      read_recall           <= issue_recall;
      read_entry            <= issue_entry;
      read_op               <= issue_op;
      read_tag              <= issue_tag;
      read_page             <= issue_page;
      read_pass             <= issue_pass;
      read_frame            <= issue_frame;
      read_position         <= issue_position;
      read_keep             <= issue_keep && !issue_kept_written;
      read_dropped          <= issue_dropped || issue_kept_written;
      read_bucket0          <= memory_address0;
      read_bucket1          <= memory_address1;
    end
  end

  assign read_speculative = read_valid && read_speculative_flag;
  assign read_replay      = read_valid && read_replay_flag;

  // Host operations search, fill completions and recalls do not
  logic read_operation;

  assign read_operation = !read_fill && !read_recall;

  // =========================================================================
  // Word compare
  // =========================================================================

  // Each word is the first of: the update stage's result, a pending
  // write-back in the latch table, a write now at the memory inputs, the
  // memory data. The selects come from registers only, so the memory data
  // pass one multiplexer ahead of the compare and one behind it.
  logic        update_page_equal;
  logic        update_match;
  logic [7:0]  word_match;
  logic [7:0]  word_empty;
  logic [7:0]  word_free;
  logic [7:0]  word_valid;
  logic [7:0]  word_pending;
  logic [7:0]  word_pin_zero;
  logic [7:0]  word_pin_full;
  logic [7:0]  word_frame_equal;
  logic [7:0]  word_previous;
  logic [7:0]  word_from_entry;
  table_word_t word_direct [8];

  assign update_page_equal = result_page == read_page;
  assign update_match      = update_matchable && update_page_equal;

  for (genvar i = 0; i < 8; i++) begin : g_word
    localparam logic       BANK = i >= 4;
    localparam logic [1:0] WORD = 2'(i % 4);

    logic [7:0]  bucket;
    table_word_t memory_word;
    table_word_t direct;
    logic        direct_valid;
    logic        direct_pending;
    logic        direct_match;
    logic        direct_empty;
    logic        direct_free;
    logic        update_hit;
    logic        update_compare;

    assign bucket      = BANK ? read_bucket1 : read_bucket0;
    assign memory_word = memory_rdata[i*64 +: 64];
    assign direct      = write_over_read[i] ? memory_wdata : memory_word;

    assign direct_valid   = direct.state == ENTRY_VALID;
    assign direct_pending = direct.state == ENTRY_PENDING;
    assign direct_match   = (direct_valid || direct_pending) && direct.page == read_page;
    assign direct_empty   = direct.state == ENTRY_EMPTY;
    assign direct_free    = direct_empty || direct.state == ENTRY_DELETED;

    // A fill completion changes only pending to valid, which the compare
    // cannot tell apart, so only host operations overlay the compare.
    assign update_hit     = result_valid && result_target && !result_position.overflow && result_position.bank == BANK && result_position.word == WORD && result_position.bucket == bucket;
    assign update_compare = update_hit && !result_fill;

    always_comb begin
      if (update_compare) begin
        word_match[i] = update_match;
        word_empty[i] = update_empty;
        word_free[i]  = update_free;
      end else if (overlay_hit[i]) begin
        word_match[i] = overlay_match[i];
        word_empty[i] = 1'b0;
        word_free[i]  = overlay_free[i];
      end else begin
        word_match[i] = direct_match;
        word_empty[i] = direct_empty;
        word_free[i]  = direct_free;
      end
    end

    // Word flags for the update stage, which replaces them by forwarding
    // when the word comes from the update stage itself
    always_comb begin
      if (overlay_hit[i]) begin
        word_valid[i]       = overlay_valid[i];
        word_pending[i]     = overlay_pending[i];
        word_pin_zero[i]    = overlay_pin_zero[i];
        word_pin_full[i]    = overlay_pin_full[i];
        word_frame_equal[i] = overlay_frame_equal[i];
      end else begin
        word_valid[i]       = direct_valid;
        word_pending[i]     = direct_pending;
        word_pin_zero[i]    = direct.pin == '0;
        word_pin_full[i]    = direct.pin == PIN_MAX;
        word_frame_equal[i] = direct.frame == read_frame;
      end
    end

    assign word_previous[i]   = update_hit;
    assign word_from_entry[i] = !update_hit && overlay_hit[i];
    assign word_direct[i]     = direct;
  end

  // =========================================================================
  // Overflow compare
  // =========================================================================

  // The overflow words come from registers and the update stage, so their
  // compare is settled before the memory data arrive. It joins the table's
  // at the match select.
  logic [OVERFLOW_WORDS-1:0] overflow_match;
  logic [OVERFLOW_WORDS-1:0] overflow_empty;
  logic [OVERFLOW_WORDS-1:0] overflow_valid;
  logic [OVERFLOW_WORDS-1:0] overflow_pending;
  logic [OVERFLOW_WORDS-1:0] overflow_pin_zero;
  logic [OVERFLOW_WORDS-1:0] overflow_pin_full;
  logic [OVERFLOW_WORDS-1:0] overflow_frame_equal;
  logic [OVERFLOW_WORDS-1:0] overflow_previous;

  for (genvar i = 0; i < OVERFLOW_WORDS; i++) begin : g_overflow
    table_word_t stored;
    logic        stored_match;
    logic        update_hit;
    logic        update_compare;

    assign stored       = overflow_word[i];
    assign stored_match = (stored.state == ENTRY_VALID || stored.state == ENTRY_PENDING) && stored.page == read_page;

    assign update_hit     = result_valid && result_target && result_position.overflow && result_position.word == 2'(i);
    assign update_compare = update_hit && !result_fill;

    // A delete leaves an overflow word empty, so free there means empty
    assign overflow_match[i] = update_compare ? update_match : stored_match;
    assign overflow_empty[i] = update_compare ? update_free : stored.state == ENTRY_EMPTY;

    assign overflow_valid[i]       = stored.state == ENTRY_VALID;
    assign overflow_pending[i]     = stored.state == ENTRY_PENDING;
    assign overflow_pin_zero[i]    = stored.pin == '0;
    assign overflow_pin_full[i]    = stored.pin == PIN_MAX;
    assign overflow_frame_equal[i] = stored.frame == read_frame;
    assign overflow_previous[i]    = update_hit;
  end

  logic       overflow_found;
  logic       overflow_free;
  logic [1:0] overflow_slot;
  logic [1:0] overflow_free_word;

  assign overflow_found = |overflow_match;
  assign overflow_free  = |overflow_empty;

  always_comb begin
    overflow_slot = '0;
    for (int i = 0; i < OVERFLOW_WORDS; i++) begin
      if (overflow_match[i]) begin
        overflow_slot = overflow_slot | 2'(i);
      end
    end
  end

  // Lowest empty overflow word
  always_comb begin
    overflow_free_word = '0;
    for (int i = OVERFLOW_WORDS - 1; i >= 0; i--) begin
      if (overflow_empty[i]) begin
        overflow_free_word = 2'(i);
      end
    end
  end

  // =========================================================================
  // Matches outside the pair
  // =========================================================================

  // A new entry can be placed in a pair that a later operation on its page
  // has already passed. The later operation matches it by page in the
  // update stage, or in the latch entry written at the last edge, wherever
  // it lies. An update of that word in this cycle decides instead.
  logic update_far;
  logic recent_overwrite;
  logic recent_found;
  logic far_match;

  assign update_far       = read_operation && result_valid && result_target && !result_fill && !result_position.overflow && update_match;
  assign recent_overwrite = result_valid && result_target && result_position == recent_position;
  assign recent_found     = read_operation && recent_match && !recent_overwrite;
  assign far_match        = update_far || recent_found;

  // =========================================================================
  // Same-page order
  // =========================================================================

  // An older operation on the page that is still between its passes is in
  // the update stage with its probe bit set, or in the latch stage with its
  // next pass. An operation that would end here searches again from its
  // home pair instead, so that it takes effect after the older one. A hit
  // by the compares above is dropped with it, because the word that gave it
  // may lie in a pair already passed, so the new search reads every pair
  // again.
  logic issue_page_equal;
  logic update_ahead;
  logic issue_ahead;
  logic order_wait;

  assign issue_page_equal = issue_page == read_page;
  assign update_ahead     = result_valid && result_probe && !result_fill && !result_recall && update_page_equal && read_older[result_entry];
  assign issue_ahead      = issue_valid && !issue_fill && !issue_recall && issue_page_equal && read_older[issue_entry];
  assign order_wait       = read_operation && (update_ahead || issue_ahead);

  // =========================================================================
  // Kept free word
  // =========================================================================

  // A probing pass keeps the first free word that the search passes, and the
  // position travels with the operation through the stage registers. A
  // speculative pass takes it from the pass ahead of it, now in the update
  // stage. Any update of that word before the last pass drops it for good.
  logic      incoming_keep;
  logic      incoming_dropped;
  position_t incoming_position;
  logic      kept_written;
  logic      keep_live;
  logic      keep_dropped;

  assign incoming_keep     = read_speculative_flag ? result_keep : read_keep;
  assign incoming_dropped  = read_speculative_flag ? result_dropped : read_dropped;
  assign incoming_position = read_speculative_flag ? result_position : read_position;
  assign kept_written      = update_write && update_position == incoming_position;
  assign keep_live         = incoming_keep && !kept_written;
  assign keep_dropped      = incoming_dropped || (incoming_keep && kept_written);

  // A new entry whose kept word was taken searches again from its home
  // pair too, because a later pair's free word is not the first one any
  // more and the kept pair can still hold another.
  logic allocating;
  logic restart;

  assign allocating = read_operation && (read_op == OP_LOOKUP || read_op == OP_INSERT);

  // =========================================================================
  // Search result
  // =========================================================================

  logic       table_match;
  logic       any_match;
  logic       any_empty;
  logic       last_pass;
  logic       absent;
  logic       probe;
  logic [2:0] free_count0;
  logic [2:0] free_count1;
  logic       free_bank;
  logic [3:0] free_bucket;
  logic [1:0] free_word;
  logic       free_found;
  logic [7:0] free_choice;

  assign table_match    = |word_match;
  assign any_match      = table_match || overflow_found || far_match;
  assign any_empty      = |word_empty;
  assign last_pass      = read_pass == LAST_PASS;
  assign absent         = !any_match && (any_empty || last_pass);
  assign probe          = read_operation && !any_match && !any_empty && !last_pass;
  assign restart        = read_operation && !probe && (order_wait || (allocating && keep_dropped && absent));

  // Free word: bucket with more free words, bank 0 on a tie, lowest word
  always_comb begin
    free_count0 = '0;
    free_count1 = '0;
    for (int w = 0; w < 4; w++) begin
      free_count0 = free_count0 + 3'(word_free[w]);
      free_count1 = free_count1 + 3'(word_free[4 + w]);
    end
  end

  // The bucket with more free words has one if either has, so the flag is
  // taken from all eight words, in parallel with the counts.
  assign free_bank   = free_count1 > free_count0;
  assign free_bucket = free_bank ? word_free[7:4] : word_free[3:0];
  assign free_found  = |word_free;

  always_comb begin
    free_word = '0;
    for (int w = 3; w >= 0; w--) begin
      if (free_bucket[w]) begin
        free_word = 2'(w);
      end
    end
  end

  assign free_choice = free_found ? 8'd1 << {free_bank, free_word} : 8'd0;

  // The data come only from a matched word or a fill's word, so they are
  // selected straight from the match vectors. A free word needs no data.
  logic [7:0]                data_select;
  logic [OVERFLOW_WORDS-1:0] overflow_select;
  logic [2:0]                data_slot;
  logic                      target_previous;
  logic                      target_from_entry;
  logic                      target_valid;
  logic                      target_pending;
  logic                      target_pin_zero;
  logic                      target_pin_full;
  logic                      target_frame_equal;
  logic [ENTRY_W-1:0]        target_index;
  table_word_t               target_word;

  assign data_select     = read_fill ? (read_position.overflow ? 8'd0 : 8'd1 << {read_position.bank, read_position.word}) : word_match;
  assign overflow_select = read_fill ? (read_position.overflow ? OVERFLOW_WORDS'(1) << read_position.word : '0) : overflow_match;

  always_comb begin
    data_slot          = '0;
    target_previous    = 1'b0;
    target_from_entry  = 1'b0;
    target_valid       = 1'b0;
    target_pending     = 1'b0;
    target_pin_zero    = 1'b0;
    target_pin_full    = 1'b0;
    target_frame_equal = 1'b0;
    target_index       = '0;
    target_word        = '0;
    for (int i = 0; i < 8; i++) begin
      if (data_select[i]) begin
        data_slot          = data_slot | 3'(i);
        target_previous    = target_previous | word_previous[i];
        target_from_entry  = target_from_entry | word_from_entry[i];
        target_valid       = target_valid | word_valid[i];
        target_pending     = target_pending | word_pending[i];
        target_pin_zero    = target_pin_zero | word_pin_zero[i];
        target_pin_full    = target_pin_full | word_pin_full[i];
        target_frame_equal = target_frame_equal | word_frame_equal[i];
        target_index       = target_index | overlay_index[i];
        target_word        = target_word | word_direct[i];
      end
    end
    for (int i = 0; i < OVERFLOW_WORDS; i++) begin
      if (overflow_select[i]) begin
        target_previous    = target_previous | overflow_previous[i];
        target_valid       = target_valid | overflow_valid[i];
        target_pending     = target_pending | overflow_pending[i];
        target_pin_zero    = target_pin_zero | overflow_pin_zero[i];
        target_pin_full    = target_pin_full | overflow_pin_full[i];
        target_frame_equal = target_frame_equal | overflow_frame_equal[i];
        target_word        = target_word | overflow_word[i];
      end
    end
    if (update_far) begin
      target_previous = 1'b1;
    end
    if (recent_found) begin
      target_from_entry  = 1'b1;
      target_valid       = target_valid | recent_valid;
      target_pending     = target_pending | recent_pending;
      target_pin_zero    = target_pin_zero | recent_pin_zero;
      target_pin_full    = target_pin_full | recent_pin_full;
      target_frame_equal = target_frame_equal | recent_frame_equal;
      target_index       = target_index | recent_index;
    end
  end

  // Target position; a fill names its own. A new entry takes its kept word,
  // else a free word of this pair, else the lowest empty overflow word. A
  // kept word was passed by a probing pass, so it is deleted, not empty.
  // Every choice made from registers alone is settled ahead of the table
  // compare, so the memory data pass one select into the position.
  logic      target;
  logic      target_empty;
  logic      settled;
  logic      pick_table;
  logic      pick_free;
  position_t early_position;
  position_t table_position;
  position_t free_position;
  position_t target_position;

  assign target       = read_fill || (read_operation && !restart && (any_match || (absent && (keep_live || free_found || overflow_free))));
  assign target_empty = keep_live ? 1'b0 : free_found ? |(free_choice & word_empty) : 1'b1;
  assign settled      = read_fill || overflow_found || far_match;
  assign pick_table   = !settled && table_match;
  assign pick_free    = !settled && !table_match && !keep_live && free_found;

  always_comb begin
    early_position = '0;
    if (read_fill) begin
      early_position = read_position;
    end else if (overflow_found) begin
      early_position.overflow = 1'b1;
      early_position.word     = overflow_slot;
    end else if (update_far) begin
      early_position = result_position;
    end else if (recent_found) begin
      early_position = recent_position;
    end else if (keep_live) begin
      early_position = incoming_position;
    end else begin
      early_position.overflow = 1'b1;
      early_position.word     = overflow_free_word;
    end
  end

  always_comb begin
    table_position        = '0;
    table_position.bank   = data_slot[2];
    table_position.bucket = data_slot[2] ? read_bucket1 : read_bucket0;
    table_position.word   = data_slot[1:0];
    free_position         = '0;
    free_position.bank    = free_bank;
    free_position.bucket  = free_bank ? read_bucket1 : read_bucket0;
    free_position.word    = free_word;
  end

  assign target_position = pick_table ? table_position : pick_free ? free_position : early_position;

  // =========================================================================
  // Result registers
  // =========================================================================

  // A speculative pass counts only when the pass ahead of it probes
  logic result_load;

  assign result_load = read_valid && (!read_speculative_flag || (result_valid && result_probe && !result_restart));

  always_ff @(posedge clk) begin
    if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result_replay           <= read_replay_flag;
      result_fill             <= read_fill;
      result_recall           <= read_recall;
      result_entry            <= read_entry;
      result_op               <= read_op;
      result_tag              <= read_tag;
      result_page             <= read_page;
      result_pass             <= read_pass;
      result_frame            <= read_frame;
      result_bucket0          <= read_bucket0;
      result_bucket1          <= read_bucket1;
      result_found            <= read_operation && any_match && !restart;
      result_target           <= target;
      result_position         <= target_position;
      result_keep             <= keep_live || (!keep_dropped && free_found);
      result_dropped          <= keep_dropped;
      result_probe            <= probe || restart;
      result_restart          <= restart;
      result_empty            <= target_empty;
      result_word_valid       <= target_valid;
      result_word_pending     <= target_pending;
      result_word_pin_zero    <= target_pin_zero;
      result_word_pin_full    <= target_pin_full;
      result_word_frame_equal <= target_frame_equal;
      result_previous         <= target_previous;
      result_from_entry       <= target_from_entry;
      result_source_index     <= target_index;
      result_word             <= target_word;
    end
  end

endmodule
