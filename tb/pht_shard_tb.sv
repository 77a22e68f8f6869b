// ===========================================================================
// pht_shard_tb.sv : self-checking testbench of pht_shard
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// Testbench
// ===========================================================================

module pht_shard_tb;

  import pht_pkg::*;

  // ==========================================================================
  // Limits and settings
  // ==========================================================================

  localparam int  RESET_CYCLES       = 30;
  localparam int  CLEAR_LIMIT        = 400;
  localparam int  MESSAGE_GRACE      = 4;
  localparam int  QUIET_CYCLES       = 30;
  localparam int  QUIET_LIMIT        = 4000;
  localparam int  DRAIN_LIMIT        = 6000;
  localparam int  BREAKER_CYCLES     = 60;
  localparam int  GRANT_SETTLE       = 4;
  localparam int  POOL_EMPTY_SETTLE  = 6;
  localparam int  HOST_ENTRIES       = OPS_IN_FLIGHT - 1;
  localparam int  HOT_PAGES          = 24;
  localparam int  PIN_RUN            = 505;
  localparam int  RING_START_CYCLES  = 30;

  localparam real RING_PERIOD_NS     = 5.0;
  localparam real RING_PHASE_NS      = 1.3;

  localparam logic [21:0] TAG_STEP   = 22'h2C9277;
  localparam logic [15:0] SHARD_NODE = 16'h0002;

  // A package whose word position has a bit above bank, bucket and word
  // belongs to an RTL with overflow words, and that bit marks them
  localparam int POSITION_W     = $bits(position_t);
  localparam bit HAS_OVERFLOW   = POSITION_W > 1 + 8 + 2;
  localparam int OVERFLOW_SLOTS = 4;
  localparam int OVERFLOW_COUNT = HAS_OVERFLOW ? OVERFLOW_SLOTS : 0;

  // ==========================================================================
  // Ports of the shard
  // ==========================================================================

  logic                         clk;
  logic                         ring_clk;
  logic                         rst_n;
  logic                         ring_rst_n;
  logic                         scan_en;
  logic                         test_mode;
  logic [SHARD_SCAN_CHAINS-1:0] scan_in;
  logic [SHARD_SCAN_CHAINS-1:0] scan_out;
  logic [BUS_REQ_W-1:0]         bus_in_req;
  logic [BUS_SIDE_W-1:0]        bus_in_side;
  logic [BUS_CTRL_W-1:0]        bus_in_ctrl;
  logic [BUS_REQ_W-1:0]         bus_out_req;
  logic [BUS_SIDE_W-1:0]        bus_out_side;
  logic [BUS_CTRL_W-1:0]        bus_out_ctrl;
  logic [3*LANE_W-1:0]          rsp_in;
  logic [4*LANE_W-1:0]          rsp_out;
  logic                         ring_in_valid;
  logic [31:0]                  ring_in_data;
  logic                         ring_out_valid;
  logic [31:0]                  ring_out_data;

  pht_shard dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bus_in_req     (bus_in_req),
    .bus_in_side    (bus_in_side),
    .bus_in_ctrl    (bus_in_ctrl),
    .bus_out_req    (bus_out_req),
    .bus_out_side   (bus_out_side),
    .bus_out_ctrl   (bus_out_ctrl),
    .rsp_in         (rsp_in),
    .rsp_out        (rsp_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run settings and verdict
  // ==========================================================================

  string           test_name;
  int              seed;
  real             period_ns;
  bit              configured = 1'b0;
  longint unsigned rng_state;
  longint          watchdog_cycles;
  longint          cycle;
  bit              finished;
  string           current_case;

  function automatic void begin_case(string name);
    current_case = name;
    $display("case at cycle %0d: %s", cycle, name);
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("error at cycle %0d (%0t) in case %s: %s", cycle, $realtime, current_case, message);
    $display("BENCH FAIL %s [%s]: %s", test_name, current_case, message);
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic longint unsigned splitmix();
    longint unsigned value;
    rng_state = rng_state + 64'h9E3779B97F4A7C15;
    value = rng_state;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(splitmix() % longint'(limit));
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic bit chance(int permille);
    return rand_below(1000) < permille;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (configured);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (configured);
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Reference table
  // ==========================================================================

  // Table words 0 to 2047 are bank x 1024 + bucket x 4 + word, and the
  // overflow words follow them
  localparam int TABLE_WORDS  = 2 * 256 * 4;
  localparam int MODEL_WORDS  = TABLE_WORDS + OVERFLOW_SLOTS;
  localparam int PASS_GAP     = 3;
  localparam int HISTORY_KEEP = 4 * PASS_GAP * PROBE_PAIRS;
  localparam int WORLD_LIMIT  = 512;
  localparam int OUTCOME_FULL = -1;

  typedef struct {
    bit        found;
    int        pair;
    position_t where;
  } search_t;

  typedef struct {
    longint      cycle;
    int          index;
    table_word_t word;
  } written_t;

  // One table that the messages so far allow. Each write keeps the word it
  // replaced for a while, so that an earlier pass's view can be rebuilt.
  class table_state;
    table_word_t words [MODEL_WORDS];
    written_t    history [$];

    function table_state copy();
      table_state other;
      other = new;
      other.words   = words;
      other.history = history;
      return other;
    endfunction
  endclass

  // Every table that the messages so far allow, world 0 drives the stimulus
  table_state worlds [$];
  table_state judged [$];
  int         world_peak;
  longint     branch_count;
  longint     spread_count;
  bit         spread_seen;

  function automatic bit is_overflow(position_t where);
    return HAS_OVERFLOW && where[POSITION_W - 1];
  endfunction

  function automatic int index_of(position_t where);
    if (is_overflow(where)) begin
      return TABLE_WORDS + int'(where.word);
    end
    return int'(where.bank) * 1024 + int'(where.bucket) * 4 + int'(where.word);
  endfunction

  function automatic position_t make_position(int bank, logic [7:0] bucket, int word);
    position_t where;
    where        = '0;
    where.bank   = 1'(bank);
    where.bucket = bucket;
    where.word   = 2'(word);
    return where;
  endfunction

  // Overflow word i: overflow bit set, bank 0, bucket 0, word i
  function automatic position_t overflow_position(int word);
    position_t where;
    where                 = '0;
    where.word            = 2'(word);
    where[POSITION_W - 1] = 1'b1;
    return where;
  endfunction

  function automatic position_t position_of(int index);
    if (index >= TABLE_WORDS) begin
      return overflow_position(index - TABLE_WORDS);
    end
    return make_position(index / 1024, 8'((index / 4) % 256), index % 4);
  endfunction

  function automatic string position_text(int index);
    if (index == OUTCOME_FULL) begin
      return "FULL";
    end
    if (index >= TABLE_WORDS) begin
      return $sformatf("overflow word %0d", index - TABLE_WORDS);
    end
    return $sformatf("bank %0d bucket %0d word %0d", index / 1024, (index / 4) % 256, index % 4);
  endfunction

  function automatic int pair_index(logic [7:0] bucket0, logic [7:0] bucket1, int pair, int bank, int word);
    return index_of(make_position(bank, (bank == 0 ? bucket0 : bucket1) + 8'(pair), word));
  endfunction

  function automatic table_word_t word_at(position_t where);
    return worlds[0].words[index_of(where)];
  endfunction

  function automatic void write_word(table_state state, int index, table_word_t word);
    written_t entry;
    entry.cycle = cycle;
    entry.index = index;
    entry.word  = state.words[index];
    state.history.push_back(entry);
    while (state.history.size() > 0 && state.history[0].cycle < cycle - HISTORY_KEEP) begin
      void'(state.history.pop_front());
    end
    state.words[index] = word;
  endfunction

  function automatic void clear_table();
    table_state state;
    state = new;
    for (int i = 0; i < MODEL_WORDS; i++) begin
      state.words[i] = '0;
    end
    worlds.delete();
    worlds.push_back(state);
  endfunction

  function automatic bit is_live(table_word_t word);
    return word.state == ENTRY_VALID || word.state == ENTRY_PENDING;
  endfunction

  // Word as a read that saw the messages up to a cycle found it
  function automatic table_word_t seen_word(table_state state, int index, longint seen_until);
    table_word_t word;
    word = state.words[index];
    for (int i = state.history.size() - 1; i >= 0 && state.history[i].cycle > seen_until; i--) begin
      if (state.history[i].index == index) begin
        word = state.history[i].word;
      end
    end
    return word;
  endfunction

  function automatic bit written_after(table_state state, int index, longint seen_until);
    for (int i = state.history.size() - 1; i >= 0 && state.history[i].cycle > seen_until; i--) begin
      if (state.history[i].index == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Search with every message seen
  function automatic search_t search_in(table_state state, logic [39:0] page, logic [7:0] bucket0, logic [7:0] bucket1);
    search_t     result;
    table_word_t word;
    int          match_count;
    bit          any_empty;

    result.found = 1'b0;
    result.pair  = 0;
    result.where = '0;

    // Every pass compares the overflow words, so the first one finds them
    match_count = 0;
    for (int w = 0; w < OVERFLOW_COUNT; w++) begin
      word = state.words[TABLE_WORDS + w];
      if (is_live(word) && word.page == page) begin
        match_count++;
        result.found = 1'b1;
        result.where = overflow_position(w);
      end
    end
    if (match_count > 1) begin
      fail($sformatf("reference overflow words hold page 0x%010h twice", page));
    end
    if (result.found) begin
      return result;
    end
    for (int pair = 0; pair < PROBE_PAIRS; pair++) begin
      any_empty   = 1'b0;
      match_count = 0;
      result.pair = pair;
      for (int b = 0; b < 2; b++) begin
        for (int w = 0; w < 4; w++) begin
          word = state.words[pair_index(bucket0, bucket1, pair, b, w)];
          if (is_live(word) && word.page == page) begin
            match_count++;
            result.found = 1'b1;
            result.where = position_of(pair_index(bucket0, bucket1, pair, b, w));
          end
          if (word.state == ENTRY_EMPTY) begin
            any_empty = 1'b1;
          end
        end
      end
      if (match_count > 1) begin
        fail($sformatf("reference table holds page 0x%010h twice", page));
      end
      if (result.found || any_empty) begin
        return result;
      end
    end
    return result;
  endfunction

  function automatic search_t search(logic [39:0] page, logic [7:0] bucket0, logic [7:0] bucket1);
    return search_in(worlds[0], page, bucket0, bucket1);
  endfunction

  // Lowest free word of the bucket with more free words, bank 0 on a tie
  function automatic int free_choice(table_state state, logic [7:0] bucket0, logic [7:0] bucket1, int pair, longint seen_until);
    int free_count [2];
    int bank;
    for (int b = 0; b < 2; b++) begin
      free_count[b] = 0;
      for (int w = 0; w < 4; w++) begin
        if (!is_live(seen_word(state, pair_index(bucket0, bucket1, pair, b, w), seen_until))) begin
          free_count[b]++;
        end
      end
    end
    bank = (free_count[1] > free_count[0]) ? 1 : 0;
    for (int w = 0; w < 4; w++) begin
      if (!is_live(seen_word(state, pair_index(bucket0, bucket1, pair, bank, w), seen_until))) begin
        return pair_index(bucket0, bucket1, pair, bank, w);
      end
    end
    return OUTCOME_FULL;
  endfunction

  // Word of a new entry, or FULL, for one spacing of the passes. Returns 0
  // when the passes could not have been made with that spacing.
  function automatic bit placed_by(table_state state, logic [39:0] page, logic [7:0] bucket0, logic [7:0] bucket1,
                                   longint seen_until [PROBE_PAIRS], int last_pass, output int outcome);
    table_word_t word;
    bit          any_empty;
    int          kept;
    int          kept_pass;

    kept      = OUTCOME_FULL;
    kept_pass = 0;
    outcome   = OUTCOME_FULL;
    for (int pass = 0; pass <= last_pass; pass++) begin
      any_empty = 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int w = 0; w < 4; w++) begin
          word = seen_word(state, pair_index(bucket0, bucket1, pass, b, w), seen_until[pass]);
          if (is_live(word) && word.page == page) begin
            return 1'b0;
          end
          any_empty |= word.state == ENTRY_EMPTY;
        end
      end
      for (int w = 0; w < OVERFLOW_COUNT; w++) begin
        word = seen_word(state, TABLE_WORDS + w, seen_until[pass]);
        if (is_live(word) && word.page == page) begin
          return 1'b0;
        end
      end
      if (any_empty != (pass == last_pass) && !(pass == last_pass && pass == PROBE_PAIRS - 1)) begin
        return 1'b0;
      end
      if (kept == OUTCOME_FULL) begin
        kept      = free_choice(state, bucket0, bucket1, pass, seen_until[pass]);
        kept_pass = pass;
      end
    end

    // A kept word written before the last pass is dropped
    if (kept != OUTCOME_FULL && kept_pass < last_pass && written_after(state, kept, seen_until[kept_pass])) begin
      kept = free_choice(state, bucket0, bucket1, last_pass, seen_until[last_pass]);
    end
    for (int w = OVERFLOW_COUNT - 1; w >= 0 && kept == OUTCOME_FULL; w--) begin
      if (state.words[TABLE_WORDS + w].state == ENTRY_EMPTY) begin
        outcome = TABLE_WORDS + w;
      end
    end
    if (kept != OUTCOME_FULL) begin
      outcome = kept;
    end
    return 1'b1;
  endfunction

  // Every word of a new entry, or FULL, that some spacing of the passes
  // allows. The last pass sees every earlier message, and each earlier pass
  // read one to three cycles before the next.
  function automatic void placements(table_state state, logic [39:0] page, logic [7:0] bucket0, logic [7:0] bucket1,
                                     ref int outcomes [$]);
    longint seen_until [PROBE_PAIRS];
    int     outcome;
    int     spacings;

    outcomes.delete();
    for (int last_pass = 0; last_pass < PROBE_PAIRS; last_pass++) begin
      spacings = 1;
      for (int pass = 0; pass < last_pass; pass++) begin
        spacings *= PASS_GAP;
      end
      for (int spacing = 0; spacing < spacings; spacing++) begin
        int rest;
        rest = spacing;
        for (int pass = PROBE_PAIRS - 1; pass >= 0; pass--) begin
          if (pass >= last_pass) begin
            seen_until[pass] = cycle - 1;
          end else begin
            seen_until[pass] = seen_until[pass + 1] - 1 - longint'(rest % PASS_GAP);
            rest /= PASS_GAP;
          end
        end
        if (placed_by(state, page, bucket0, bucket1, seen_until, last_pass, outcome)) begin
          if (!listed(outcomes, outcome)) begin
            outcomes.push_back(outcome);
          end
        end
      end
    end
  endfunction

  function automatic bit listed(int values [$], int value);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Tables that agree in their words and recent writes are merged
  function automatic bit same_state(table_state first, table_state second);
    if (first.history.size() != second.history.size()) begin
      return 1'b0;
    end
    for (int i = 0; i < MODEL_WORDS; i++) begin
      if (first.words[i] != second.words[i]) begin
        return 1'b0;
      end
    end
    foreach (first.history[i]) begin
      if (first.history[i].cycle != second.history[i].cycle || first.history[i].index != second.history[i].index
          || first.history[i].word != second.history[i].word) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void keep_judged();
    worlds.delete();
    foreach (judged[i]) begin
      bit repeated;
      repeated = 1'b0;
      foreach (worlds[j]) begin
        if (same_state(worlds[j], judged[i])) begin
          repeated = 1'b1;
          break;
        end
      end
      if (!repeated) begin
        worlds.push_back(judged[i]);
      end
    end
    judged.delete();
    if (worlds.size() > world_peak) begin
      world_peak = worlds.size();
    end
    check(worlds.size() <= WORLD_LIMIT, $sformatf("%0d reference tables agree with the messages, more than %0d", worlds.size(), WORLD_LIMIT));
  endfunction


  // ==========================================================================
  // Hub state kept by the bench
  // ==========================================================================

  typedef struct {
    logic [1:0]  op;
    logic [39:0] page;
    logic [7:0]  bucket0;
    logic [7:0]  bucket1;
    longint      sent_cycle;
  } host_op_t;

  typedef struct {
    logic [1:0]  kind;
    logic [12:0] frame;
    position_t   where;
    longint      due;
  } side_op_t;

  typedef struct {
    logic [12:0] frame;
    longint      granted_cycle;
  } stock_frame_t;

  typedef enum int {
    GRANT_NONE,
    GRANT_BREAKER,
    GRANT_PLENTY
  } grant_mode_e;

  typedef struct {
    bit       send_host;
    host_op_t host;
    bit       send_side;
    side_op_t side;
  } cue_t;

  host_op_t     outstanding [logic [21:0]];
  host_op_t     host_plan [$];
  side_op_t     side_plan [$];
  side_op_t     side_pending [$];
  side_op_t     fill_schedule [$];
  cue_t         script [$];
  stock_frame_t stock_model [$];

  int           queue_credits;
  int           side_credits;
  longint       granted_count;
  longint       taken_seen;
  longint       taken_expected;
  bit           starving_seen;
  longint       last_message_cycle;
  longint       last_send_cycle;
  longint       ignore_until;
  bit           lane_checking;
  bit           pool_empty;
  longint       pool_empty_cycle;
  logic         clear_pulse;

  logic [21:0]  tag_base;
  longint       tag_index;
  logic [12:0]  next_frame;
  longint       fresh_index;

  // Stimulus policy
  bit           stream_on;
  bit           avoid_needy;
  int           issue_permille;
  grant_mode_e  grant_mode;
  bit           fills_on;
  int           bogus_permille;
  int           recall_permille;
  int           grants_requested;
  bit           hold_sends;

  // Hot pages share a few bucket pairs
  logic [39:0]  hot_page [HOT_PAGES];
  logic [7:0]   hot_bucket0 [HOT_PAGES];
  logic [7:0]   hot_bucket1 [HOT_PAGES];
  logic [7:0]   hot_base0;
  logic [7:0]   hot_base1;

  // Statistics
  int           message_count [8];
  int           status_count [8];
  int           fill_status_count [2];
  int           recall_status_count [2];
  int           quiet_checks;
  int           peak_outstanding;
  longint       page_latency [logic [39:0]];

  function automatic logic [21:0] new_tag();
    tag_index++;
    return 22'(tag_index) * TAG_STEP + tag_base;
  endfunction

  function automatic logic [12:0] new_frame();
    logic [12:0] frame;
    frame = next_frame;
    next_frame = (next_frame == 13'(FRAME_COUNT - 1)) ? 13'd1 : next_frame + 13'd1;
    return frame;
  endfunction

  function automatic int stock_view();
    return int'(granted_count - taken_seen);
  endfunction

  function automatic bit pool_empty_recent();
    return pool_empty || (cycle - pool_empty_cycle <= POOL_EMPTY_SETTLE);
  endfunction

  // Every frame in the stock may still be on its way in
  function automatic bit stock_unsettled();
    foreach (stock_model[i]) begin
      if (cycle - stock_model[i].granted_cycle > GRANT_SETTLE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_LOOKUP: return "lookup";
      OP_UNPIN:  return "unpin";
      OP_INSERT: return "insert";
      default:   return "delete";
    endcase
  endfunction

  // Hub state after a core reset or clear
  function automatic void forget_engine();
    clear_table();
    outstanding.delete();
    host_plan.delete();
    side_plan.delete();
    side_pending.delete();
    fill_schedule.delete();
    script.delete();
    stock_model.delete();
    queue_credits = 0;
    side_credits = 0;
    granted_count = 0;
    taken_seen = 0;
    taken_expected = 0;
  endfunction

  // ==========================================================================
  // Messages on the shard's own lane
  // ==========================================================================

  // One table's answer to a host message. Every table that the message
  // allows goes into judged, each with its new entry placed, and an empty
  // string returns. Otherwise the mismatch returns.
  function automatic string judge_host(table_state state, host_op_t request, lane_t lane, string text);
    search_t     result;
    table_word_t word;
    table_word_t new_word;
    logic [2:0]  kind;
    logic [2:0]  status;
    logic [12:0] frame;
    bit          write;
    bit          needs_frame;
    bit          may_be_full;
    int          outcomes [$];
    int          places [$];
    table_state  next;

    result      = search_in(state, request.page, request.bucket0, request.bucket1);
    word        = result.found ? state.words[index_of(result.where)] : '0;
    new_word    = word;
    kind        = MSG_RSP;
    status      = ST_OK;
    frame       = result.found ? word.frame : '0;
    write       = 1'b0;
    needs_frame = 1'b0;
    may_be_full = 1'b0;

    // Words that a new entry may take
    if (!result.found) begin
      placements(state, request.page, request.bucket0, request.bucket1, outcomes);
      spread_seen |= outcomes.size() > 1;
      foreach (outcomes[i]) begin
        if (outcomes[i] == OUTCOME_FULL) begin
          may_be_full = 1'b1;
        end else begin
          places.push_back(outcomes[i]);
        end
      end
      // FULL only when no spacing of the passes leaves a word, or the lane says so
      if (places.size() > 0 && may_be_full) begin
        may_be_full = lane.kind == MSG_RSP && lane.status == ST_FULL;
      end
    end

    // Outcome table
    case (request.op)
      OP_LOOKUP: begin
        if (result.found) begin
          if (word.pin == PIN_MAX) begin
            status = ST_PIN_LIMIT;
          end else begin
            new_word.pin = word.pin + 9'd1;
            write = 1'b1;
            if (word.state == ENTRY_PENDING) begin
              kind = MSG_PARK;
            end
          end
        end else if (may_be_full || places.size() == 0) begin
          status = ST_FULL;
        end else begin
          needs_frame = 1'b1;
        end
      end
      OP_UNPIN: begin
        if (!result.found) begin
          status = ST_NOT_FOUND;
        end else if (word.pin == '0) begin
          status = ST_PIN_ZERO;
        end else begin
          new_word.pin = word.pin - 9'd1;
          write = 1'b1;
        end
      end
      OP_INSERT: begin
        if (result.found) begin
          status = ST_EXISTS;
        end else if (may_be_full || places.size() == 0) begin
          status = ST_FULL;
        end else begin
          needs_frame = 1'b1;
        end
      end
      default: begin
        if (!result.found) begin
          status = ST_NOT_FOUND;
        end else if (word.state == ENTRY_VALID && word.pin == '0) begin
          new_word.state = is_overflow(result.where) ? ENTRY_EMPTY : ENTRY_DELETED;
          write = 1'b1;
        end else begin
          status = ST_PINNED;
        end
      end
    endcase

    // New entry, or no frame
    if (needs_frame) begin
      if (stock_model.size() > 0 && !(lane.kind == MSG_RSP && lane.status == ST_NO_FRAME && pool_empty_recent() && stock_unsettled())) begin
        frame          = stock_model[0].frame;
        new_word.page  = request.page;
        new_word.frame = frame;
        new_word.pin   = 9'd1;
        new_word.state = (request.op == OP_LOOKUP) ? ENTRY_PENDING : ENTRY_VALID;
        kind           = (request.op == OP_LOOKUP) ? MSG_MISS : MSG_RSP;
      end else if (pool_empty_recent()) begin
        status = ST_NO_FRAME;
        frame  = '0;
        places.delete();
      end else begin
        return $sformatf("%s answered (kind %0d status %0d frame %0d) with no frame in the stock and pool_empty low",
                         text, lane.kind, lane.status, lane.frame);
      end
    end else begin
      places.delete();
    end

    // Fields of the message
    if (lane.kind != kind) begin
      return $sformatf("%s: expected message kind %0d, got kind %0d (status %0d frame %0d)", text, kind, lane.kind, lane.status, lane.frame);
    end
    if (lane.frame != frame) begin
      return $sformatf("%s: expected frame %0d, got %0d (kind %0d status %0d)", text, frame, lane.frame, lane.kind, lane.status);
    end
    if (kind == MSG_RSP && (lane.op != request.op || lane.status != status)) begin
      return $sformatf("%s: expected op %0d status %0d, got op %0d status %0d", text, request.op, status, lane.op, lane.status);
    end
    if (kind == MSG_MISS) begin
      if (lane.page != request.page || !listed(places, index_of(lane.position))) begin
        string allowed;
        allowed = "";
        foreach (places[i]) begin
          allowed = {allowed, (i == 0) ? "" : " or ", position_text(places[i])};
        end
        return $sformatf("%s: expected MISS at %s, got page 0x%010h %s",
                         text, allowed, lane.page, position_text(index_of(lane.position)));
      end
      places.delete();
      places.push_back(index_of(lane.position));
    end

    // Effect on the table, one table for each word the entry may take
    if (write) begin
      places.push_back(index_of(result.where));
    end
    foreach (places[i]) begin
      next = (places.size() == 1) ? state : state.copy();
      write_word(next, places[i], new_word);
      judged.push_back(next);
    end
    if (places.size() == 0) begin
      judged.push_back(state);
    end
    return "";
  endfunction

  function automatic void handle_host(lane_t lane);
    host_op_t request;
    string    text;
    string    mismatch;
    string    first_mismatch;

    if (!outstanding.exists(lane.tag)) begin
      fail($sformatf("message kind %0d for tag 0x%06h, which has no operation outstanding", lane.kind, lane.tag));
      return;
    end
    request = outstanding[lane.tag];
    outstanding.delete(lane.tag);
    page_latency[request.page] = cycle - request.sent_cycle;
    text = $sformatf("%s of page 0x%010h (buckets %0d, %0d, tag 0x%06h, sent at cycle %0d)",
                     op_name(request.op), request.page, request.bucket0, request.bucket1, lane.tag, request.sent_cycle);

    // Tables that the message rules out are dropped
    first_mismatch = "";
    judged.delete();
    spread_seen = 1'b0;
    foreach (worlds[i]) begin
      mismatch = judge_host(worlds[i], request, lane, text);
      if (first_mismatch == "") begin
        first_mismatch = mismatch;
      end
    end
    if (judged.size() == 0) begin
      fail(first_mismatch);
      return;
    end
    if (judged.size() > worlds.size()) begin
      branch_count++;
    end
    spread_count += longint'(spread_seen);
    keep_judged();

    // Effect on the stock
    if (lane.kind == MSG_MISS || (lane.kind == MSG_RSP && lane.op == OP_INSERT && lane.status == ST_OK)) begin
      void'(stock_model.pop_front());
      taken_expected++;
    end
    if (lane.kind == MSG_MISS) begin
      side_op_t fill;
      fill.kind  = SIDE_FILL;
      fill.frame = lane.frame;
      fill.where = lane.position;
      fill.due   = cycle + longint'(rand_range(3, 160));
      fill_schedule.push_back(fill);
    end
    if (lane.kind == MSG_RSP) begin
      status_count[lane.status]++;
    end
  endfunction

  function automatic void handle_fill(lane_t lane);
    side_op_t    fill;
    table_word_t word;
    logic [2:0]  status;
    string       first_mismatch;

    if (side_pending.size() == 0 || side_pending[0].kind != SIDE_FILL) begin
      fail("FILL_ACK with no fill completion outstanding at the head of the side messages");
      return;
    end
    fill = side_pending.pop_front();
    first_mismatch = "";
    judged.delete();
    foreach (worlds[i]) begin
      word = worlds[i].words[index_of(fill.where)];
      status = (word.state == ENTRY_PENDING && word.frame == fill.frame) ? 3'd0 : 3'd1;
      if (lane.status != status || (status == 3'd0 && lane.frame != fill.frame)) begin
        if (first_mismatch == "") begin
          first_mismatch = $sformatf("fill of frame %0d at bank %0d bucket %0d word %0d (word state %0d frame %0d): expected FILL_ACK status %0d, got status %0d frame %0d",
                                     fill.frame, fill.where.bank, fill.where.bucket, fill.where.word, word.state, word.frame,
                                     status, lane.status, lane.frame);
        end
        continue;
      end
      if (status == 3'd0) begin
        word.state = ENTRY_VALID;
        write_word(worlds[i], index_of(fill.where), word);
      end
      judged.push_back(worlds[i]);
    end
    if (judged.size() == 0) begin
      fail(first_mismatch);
      return;
    end
    keep_judged();
    fill_status_count[lane.status == 3'd0 ? 0 : 1]++;
  endfunction

  function automatic void handle_recall(lane_t lane);
    if (side_pending.size() == 0 || side_pending[0].kind != SIDE_RECALL) begin
      fail("RECALL_ACK with no recall outstanding at the head of the side messages");
      return;
    end
    void'(side_pending.pop_front());
    if (lane.status == 3'd0) begin
      if (stock_model.size() == 0) begin
        fail($sformatf("RECALL_ACK returned frame %0d from an empty stock", lane.frame));
        return;
      end
      if (lane.frame != stock_model[0].frame) begin
        fail($sformatf("RECALL_ACK returned frame %0d, the head of the stock is frame %0d", lane.frame, stock_model[0].frame));
        return;
      end
      void'(stock_model.pop_front());
      taken_expected++;
      recall_status_count[0]++;
    end else if (lane.status == 3'd1) begin
      if (stock_model.size() > 0 && !stock_unsettled()) begin
        fail($sformatf("RECALL_ACK returned no frame while frame %0d was in the stock", stock_model[0].frame));
        return;
      end
      recall_status_count[1]++;
    end else begin
      fail($sformatf("RECALL_ACK with status %0d", lane.status));
    end
  endfunction

  // ==========================================================================
  // Checks of every cycle
  // ==========================================================================

  function automatic logic [BUS_REQ_W-1:0] shifted_request(logic [BUS_REQ_W-1:0] request);
    bus_req_t word;
    word = bus_req_t'(request);
    word.select = word.select >> 1;
    return BUS_REQ_W'(word);
  endfunction

  function automatic logic [BUS_SIDE_W-1:0] shifted_side(logic [BUS_SIDE_W-1:0] side);
    bus_side_t word;
    word = bus_side_t'(side);
    word.select = word.select >> 1;
    return BUS_SIDE_W'(word);
  endfunction

  // Outputs of the last rising edge, inputs still those that it sampled
  function automatic void observe();
    lane_t lane;

    check(bus_out_req === shifted_request(bus_in_req), $sformatf("bus_out_req %h for bus_in_req %h", bus_out_req, bus_in_req));
    check(bus_out_side === shifted_side(bus_in_side), $sformatf("bus_out_side %h for bus_in_side %h", bus_out_side, bus_in_side));
    check(bus_out_ctrl === bus_in_ctrl, $sformatf("bus_out_ctrl %b for bus_in_ctrl %b", bus_out_ctrl, bus_in_ctrl));
    check(rsp_out[4*LANE_W-1:LANE_W] === rsp_in, "lanes 1 to 3 of rsp_out differ from rsp_in");

    if (!lane_checking || cycle <= ignore_until) begin
      return;
    end
    lane = lane_t'(rsp_out[LANE_W-1:0]);
    check(!$isunknown(rsp_out[LANE_W-1:0]), $sformatf("unknown bits on the lane: %h", rsp_out[LANE_W-1:0]));

    // Credits, stock and starving are valid in every cycle
    queue_credits += int'(lane.queue_credit);
    side_credits  += int'(lane.side_credit);
    taken_seen    += longint'(lane.stock_take);
    starving_seen  = lane.starving;
    check(queue_credits <= INPUT_QUEUE_DEPTH, $sformatf("%0d input-queue credits returned for %0d places", queue_credits, INPUT_QUEUE_DEPTH));
    check(side_credits <= SIDE_QUEUE_DEPTH, $sformatf("%0d side-queue credits returned for %0d places", side_credits, SIDE_QUEUE_DEPTH));
    check(taken_seen <= granted_count, $sformatf("%0d frames taken from a stock granted %0d", taken_seen, granted_count));

    if (lane.valid) begin
      last_message_cycle = cycle;
      message_count[lane.kind]++;
      case (lane.kind)
        MSG_RSP, MSG_PARK, MSG_MISS: handle_host(lane);
        MSG_FILL_ACK:                handle_fill(lane);
        MSG_RECALL_ACK:              handle_recall(lane);
        default:                     fail($sformatf("message kind %0d", lane.kind));
      endcase
    end

    // A stock take is flagged in the cycle of its message or next to it
    check(taken_seen >= taken_expected - 1 && taken_seen <= taken_expected + 1,
          $sformatf("stock_take flagged %0d times for %0d frames taken", taken_seen, taken_expected));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic host_op_t make_op(logic [1:0] op, logic [39:0] page, logic [7:0] bucket0, logic [7:0] bucket1);
    host_op_t request;
    request.op         = op;
    request.page       = page;
    request.bucket0    = bucket0;
    request.bucket1    = bucket1;
    request.sent_cycle = 0;
    return request;
  endfunction

  // Page never used before, with a home pair away from the hot buckets
  function automatic host_op_t fresh_op();
    logic [39:0] page;
    logic [1:0]  op;
    fresh_index++;
    page = {24'(splitmix()), 16'(fresh_index)} ^ 40'h8000000000;
    op   = chance(600) ? OP_LOOKUP : OP_INSERT;
    return make_op(op, page, hot_base0 + 8'(rand_range(8, 240)), hot_base1 + 8'(rand_range(8, 240)));
  endfunction

  function automatic host_op_t hot_op();
    search_t     result;
    table_word_t word;
    int          index;
    int          pick;
    logic [1:0]  op;

    for (int attempt = 0; attempt < 4; attempt++) begin
      index  = (chance(150)) ? 0 : rand_below(HOT_PAGES);
      result = search(hot_page[index], hot_bucket0[index], hot_bucket1[index]);
      if (result.found || !avoid_needy) begin
        break;
      end
    end
    word = result.found ? word_at(result.where) : '0;
    pick = rand_below(100);

    if (!result.found) begin
      if (avoid_needy) begin
        op = (pick < 50) ? OP_UNPIN : OP_DELETE;
      end else if (pick < 45) begin
        op = OP_LOOKUP;
      end else if (pick < 85) begin
        op = OP_INSERT;
      end else if (pick < 93) begin
        op = OP_UNPIN;
      end else begin
        op = OP_DELETE;
      end
    end else if (index == 0) begin
      // Keep the pin-limit page close to 511
      if (word.pin >= PIN_MAX - 9'd3) begin
        op = (pick < 50) ? OP_LOOKUP : (pick < 90) ? OP_UNPIN : OP_DELETE;
      end else begin
        op = (pick < 85) ? OP_LOOKUP : OP_UNPIN;
      end
    end else if (word.pin == '0) begin
      op = (pick < 35) ? OP_LOOKUP : (pick < 50) ? OP_UNPIN : (pick < 60) ? OP_INSERT : OP_DELETE;
    end else if (word.pin <= 9'd2) begin
      op = (pick < 35) ? OP_LOOKUP : (pick < 70) ? OP_UNPIN : (pick < 80) ? OP_INSERT : OP_DELETE;
    end else begin
      op = (pick < 25) ? OP_LOOKUP : (pick < 80) ? OP_UNPIN : (pick < 90) ? OP_INSERT : OP_DELETE;
    end
    return make_op(op, hot_page[index], hot_bucket0[index], hot_bucket1[index]);
  endfunction

  // Fill completion that must be refused
  function automatic side_op_t bogus_fill();
    side_op_t    fill;
    table_word_t word;
    position_t   candidates [$];
    position_t   where;
    int          pick;

    for (int bank = 0; bank < 2; bank++) begin
      for (int offset = 0; offset < 5; offset++) begin
        for (int w = 0; w < 4; w++) begin
          where = make_position(bank, (bank == 0 ? hot_base0 : hot_base1) + 8'(offset), w);
          if (is_live(word_at(where))) begin
            candidates.push_back(where);
          end
        end
      end
    end
    for (int w = 0; w < OVERFLOW_COUNT; w++) begin
      if (is_live(word_at(overflow_position(w)))) begin
        candidates.push_back(overflow_position(w));
      end
    end
    fill.kind = SIDE_FILL;
    fill.due  = cycle;
    pick = rand_below(4);
    if (candidates.size() == 0 || pick == 0) begin
      fill.where = make_position(rand_below(2), (chance(500) ? hot_base0 : hot_base1) + 8'(rand_below(5)), rand_below(4));
      if (OVERFLOW_COUNT > 0 && chance(200)) begin
        fill.where = overflow_position(rand_below(OVERFLOW_COUNT));
      end
      fill.frame = 13'(rand_below(FRAME_COUNT));
      return fill;
    end
    where = candidates[rand_below(candidates.size())];
    word  = word_at(where);
    fill.where = where;
    case (pick)
      1: fill.frame = word.frame ^ 13'(1 << rand_below(13));
      2: fill.frame = word.frame;
      default: begin
        fill.frame = word.frame;
        fill.where.word = where.word + 2'(rand_range(1, 3));
      end
    endcase
    return fill;
  endfunction

  function automatic side_op_t recall_op();
    side_op_t recall;
    recall.kind  = SIDE_RECALL;
    recall.frame = '0;
    recall.where = '0;
    recall.due   = cycle;
    return recall;
  endfunction

  // Words for the other shards, which this shard must pass and ignore
  function automatic logic [BUS_REQ_W-1:0] foreign_request();
    bus_req_t word;
    word = bus_req_t'(BUS_REQ_W'({splitmix(), splitmix()}));
    word.select = (chance(800)) ? 4'(2 << rand_below(3)) : 4'(1);
    if (word.select[0]) begin
      word.valid = 1'b0;
    end
    return BUS_REQ_W'(word);
  endfunction

  function automatic logic [BUS_SIDE_W-1:0] foreign_side();
    bus_side_t word;
    word = bus_side_t'(BUS_SIDE_W'(splitmix()));
    word.kind   = 2'(rand_below(3));
    word.select = (chance(800)) ? 4'(2 << rand_below(3)) : 4'(1);
    if (word.select[0]) begin
      word.valid = 1'b0;
    end
    return BUS_SIDE_W'(word);
  endfunction

  function automatic void plan_cycle();
    side_op_t fill;

    // Fills that are due
    if (fills_on) begin
      for (int i = 0; i < fill_schedule.size(); i++) begin
        if (fill_schedule[i].due <= cycle) begin
          side_plan.push_back(fill_schedule[i]);
          fill_schedule.delete(i);
          break;
        end
      end
      if (chance(bogus_permille) && side_plan.size() < 2) begin
        side_plan.push_back(bogus_fill());
      end
    end
    if (chance(recall_permille) && side_plan.size() < 2) begin
      side_plan.push_back(recall_op());
    end

    // Host operations
    if (host_plan.size() < 2 && stream_on) begin
      host_plan.push_back(hot_op());
    end
  endfunction

  function automatic void send_host(host_op_t operation);
    bus_req_t    request;
    logic [21:0] tag;
    operation.sent_cycle = cycle;
    tag = new_tag();
    request.valid   = 1'b1;
    request.select  = 4'b0001;
    request.op      = operation.op;
    request.tag     = tag;
    request.page    = operation.page;
    request.bucket0 = operation.bucket0;
    request.bucket1 = operation.bucket1;
    bus_in_req      = BUS_REQ_W'(request);
    outstanding[tag] = operation;
    queue_credits--;
    last_send_cycle = cycle;
    if (outstanding.num() > peak_outstanding) begin
      peak_outstanding = outstanding.num();
    end
  endfunction

  function automatic void send_side(side_op_t message);
    bus_side_t side;
    side.valid    = 1'b1;
    side.select   = 4'b0001;
    side.kind     = message.kind;
    side.frame    = message.frame;
    side.position = message.where;
    bus_in_side   = BUS_SIDE_W'(side);
    side_pending.push_back(message);
    side_credits--;
    last_send_cycle = cycle;
  endfunction

  function automatic void send_grant();
    bus_side_t side;
    side.valid    = 1'b1;
    side.select   = 4'b0001;
    side.kind     = SIDE_GRANT;
    side.frame    = new_frame();
    side.position = position_t'(POSITION_W'(splitmix()));
    bus_in_side   = BUS_SIDE_W'(side);
    stock_model.push_back('{frame: side.frame, granted_cycle: cycle});
    granted_count++;
    last_send_cycle = cycle;
  endfunction

  // A scripted cycle sends exactly what its cue holds
  function automatic void drive_cue();
    cue_t cue;
    cue = script.pop_front();
    if (cue.send_host) begin
      check(queue_credits > 0, "scripted operation with no input-queue credit");
      send_host(cue.host);
    end
    if (cue.send_side) begin
      check(side_credits > 0, "scripted side message with no side-queue credit");
      send_side(cue.side);
    end
  endfunction

  function automatic void drive_cycle();
    bus_ctrl_t control;
    bit        grant;

    bus_in_req  = foreign_request();
    bus_in_side = foreign_side();
    rsp_in      = (3 * LANE_W)'({splitmix(), splitmix(), splitmix(), splitmix(), splitmix()});

    if (script.size() > 0) begin
      drive_cue();
    end else begin
      // Host operation
      if (host_plan.size() > 0 && queue_credits > 0 && !hold_sends && chance(issue_permille)) begin
        send_host(host_plan.pop_front());
      end

      // Grant, or a fill completion or recall
      grant = 1'b0;
      case (grant_mode)
        GRANT_PLENTY:  grant = stock_view() < STOCK_DEPTH && chance(700);
        GRANT_BREAKER: grant = stock_view() == 0 && outstanding.num() > 0 && cycle - last_message_cycle > BREAKER_CYCLES && cycle - last_send_cycle > BREAKER_CYCLES;
        default:       grant = 1'b0;
      endcase
      if (grants_requested > 0 && stock_view() < STOCK_DEPTH) begin
        grant = 1'b1;
      end
      if (hold_sends) begin
        grant = 1'b0;
      end
      if (side_plan.size() > 0 && side_credits > 0 && !hold_sends && !(grant && chance(500))) begin
        send_side(side_plan.pop_front());
      end else if (grant) begin
        send_grant();
        if (grants_requested > 0) begin
          grants_requested--;
        end
      end
    end

    // Control group
    control.pool_empty = pool_empty;
    control.test_hold  = 1'b0;
    control.clear      = clear_pulse;
    bus_in_ctrl        = BUS_CTRL_W'(control);
    if (pool_empty) begin
      pool_empty_cycle = cycle;
    end
    clear_pulse = 1'b0;
  endfunction

  // Work of every cycle, in one process so that it is built once. The
  // sequences only wait for its event.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    end
    observe();
    if (lane_checking) begin
      plan_cycle();
      drive_cycle();
    end
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  bit ring_on;

  function automatic logic [31:0] ring_reply(logic [31:0] word_in);
    ring_word_t word;
    word = ring_word_t'(word_in);
    if (word.reply) begin
      return word_in;
    end
    if (word.hop != '0) begin
      word.hop = word.hop - 6'd1;
      return 32'(word);
    end
    word.reply = 1'b1;
    word.data  = (word.address == REG_NODE_ID) ? SHARD_NODE : 16'h0000;
    return 32'(word);
  endfunction

  // Reads only, so that no BIST starts
  initial begin
    ring_word_t word;
    bit         previous_valid;
    logic [31:0] previous_data;
    bit         previous_checked;
    logic [7:0] addresses [6];

    addresses = '{REG_NODE_ID, REG_NODE_ID, REG_BIST_STATUS, REG_FILL_DROPS, REG_EPOCH, 8'h5A};
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    previous_checked = 1'b0;
    previous_valid = 1'b0;
    previous_data = '0;
    wait (configured);
    forever begin
      @(negedge ring_clk);
      if (previous_checked) begin
        check(ring_out_valid === previous_valid, $sformatf("ring_out_valid %b a ring cycle after ring_in_valid %b", ring_out_valid, previous_valid));
        if (previous_valid) begin
          check(ring_out_data === ring_reply(previous_data),
                $sformatf("ring word %h returned as %h, expected %h", previous_data, ring_out_data, ring_reply(previous_data)));
        end
      end
      previous_checked = ring_on;
      word.hop     = 6'(rand_below(4));
      word.reply   = chance(200);
      word.write   = 1'b0;
      word.address = addresses[rand_below(6)];
      word.data    = 16'(splitmix());
      ring_in_valid = ring_on && chance(600);
      ring_in_data  = 32'(word);
      previous_valid = ring_in_valid;
      previous_data  = ring_in_data;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  function automatic void set_quiet_policy();
    stream_on       = 1'b0;
    avoid_needy     = 1'b0;
    fills_on        = 1'b0;
    bogus_permille  = 0;
    recall_permille = 0;
  endfunction

  function automatic void set_busy_policy();
    stream_on       = 1'b1;
    avoid_needy     = 1'b0;
    issue_permille  = rand_range(850, 1000);
    grant_mode      = GRANT_PLENTY;
    fills_on        = 1'b1;
    bogus_permille  = rand_range(20, 80);
    recall_permille = rand_range(0, 10);
  endfunction

  // Every credit back, and no message for the discarded operations
  task automatic wait_credits(string what);
    longint start;
    start = cycle;
    while (queue_credits < INPUT_QUEUE_DEPTH || side_credits < SIDE_QUEUE_DEPTH) begin
      step();
      check(cycle - start < CLEAR_LIMIT, $sformatf("%s: %0d input-queue and %0d side-queue credits after %0d cycles",
                                                   what, queue_credits, side_credits, CLEAR_LIMIT));
      check(cycle - start >= 240 || (queue_credits == 0 && side_credits == 0),
            $sformatf("%s: credits returned before the table was cleared", what));
    end
    run(20);
    check(last_message_cycle <= start, $sformatf("%s: message on the lane during the clear", what));
    check(!starving_seen, $sformatf("%s: starving set after the clear", what));
  endtask

  task automatic start_shard();
    begin_case("both resets");
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    bus_in_req  = '0;
    bus_in_side = '0;
    bus_in_ctrl = '0;
    rsp_in      = '0;
    run(RESET_CYCLES);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    forget_engine();
    ignore_until  = cycle;
    lane_checking = 1'b1;
    if (test_name == "clear") begin
      // The hub's own clear pulse follows the release
      run(3);
      clear_pulse = 1'b1;
    end
    wait_credits("core reset sequence");
    run(RING_START_CYCLES);
    ring_on = 1'b1;
  endtask

  task automatic wait_quiet(string what);
    longint start;
    start = cycle;
    while (!(cycle - last_message_cycle > QUIET_CYCLES && cycle - last_send_cycle > QUIET_CYCLES &&
             host_plan.size() == 0 && side_plan.size() == 0 && side_pending.size() == 0 && script.size() == 0)) begin
      step();
      check(cycle - start < QUIET_LIMIT, $sformatf("%s: the shard did not settle (%0d operations, %0d side messages outstanding)",
                                                   what, outstanding.num(), side_pending.size()));
    end
  endtask

  // With the pipeline idle, every operation still outstanding waits for a
  // frame in the latch table, and those beyond its host entries are queued.
  function automatic void quiet_check(string what);
    int waiting;
    int queued;
    waiting = (outstanding.num() < HOST_ENTRIES) ? outstanding.num() : HOST_ENTRIES;
    queued  = outstanding.num() - waiting;
    quiet_checks++;
    check(queue_credits == INPUT_QUEUE_DEPTH - queued,
          $sformatf("%s: %0d operations outstanding, so %0d queued, but %0d input-queue credits held", what, outstanding.num(), queued, queue_credits));
    check(side_credits == SIDE_QUEUE_DEPTH, $sformatf("%s: %0d side-queue credits held", what, side_credits));
    check(starving_seen == (outstanding.num() > 0), $sformatf("%s: starving %b with %0d operations waiting", what, starving_seen, waiting));
    check(taken_seen == taken_expected, $sformatf("%s: stock_take flagged %0d times for %0d frames taken", what, taken_seen, taken_expected));
    check(outstanding.num() == 0 || stock_view() == 0, $sformatf("%s: operations wait with %0d frames in the stock", what, stock_view()));
  endfunction

  task automatic empty_stock(string what);
    grant_mode = GRANT_NONE;
    set_quiet_policy();
    wait_quiet(what);
    if (stock_view() > 0) begin
      repeat (stock_view()) begin
        side_plan.push_back(recall_op());
      end
      wait_quiet(what);
    end
    quiet_check(what);
    check(stock_view() == 0, $sformatf("%s: stock not empty after the recalls", what));
  endtask

  task automatic drain(string what);
    longint start;
    begin_case(what);
    set_quiet_policy();
    pool_empty = 1'b0;
    grant_mode = GRANT_PLENTY;
    fills_on   = 1'b1;
    foreach (fill_schedule[i]) begin
      fill_schedule[i].due = cycle;
    end
    start = cycle;
    while (outstanding.num() > 0 || fill_schedule.size() > 0 || host_plan.size() > 0 || side_plan.size() > 0 || side_pending.size() > 0) begin
      step();
      if (cycle - start >= DRAIN_LIMIT) begin
        foreach (outstanding[tag]) begin
          $display("  outstanding tag 0x%06h: %s of page 0x%010h sent at cycle %0d", tag, op_name(outstanding[tag].op),
                   outstanding[tag].page, outstanding[tag].sent_cycle);
        end
        fail($sformatf("%s: %0d operations and %0d side messages unanswered after %0d cycles",
                       what, outstanding.num(), side_pending.size(), DRAIN_LIMIT));
      end
    end
    grant_mode = GRANT_NONE;
    wait_quiet(what);
    quiet_check(what);
  endtask

  // Pin-limit page brought near 511 by a run on one entry
  task automatic pin_run();
    begin_case("run of lookups on the pin-limit page");
    set_quiet_policy();
    grant_mode = GRANT_PLENTY;
    issue_permille = 1000;
    run(8);
    host_plan.push_back(make_op(OP_INSERT, hot_page[0], hot_bucket0[0], hot_bucket1[0]));
    repeat (PIN_RUN) begin
      host_plan.push_back(make_op(OP_LOOKUP, hot_page[0], hot_bucket0[0], hot_bucket1[0]));
    end
    drain("pin run drained");
  endtask

  task automatic phase_busy(int cycles);
    begin_case($sformatf("stream on the hot buckets, %0d cycles", cycles));
    set_busy_policy();
    run(cycles);
  endtask

  // Waiting operations hold the low latch entries while the stream runs in
  // the entries above them.
  task automatic phase_waiters(int waiters, int cycles);
    begin_case($sformatf("%0d operations waiting for a frame under the stream", waiters));
    empty_stock("stock emptied for the waiters");
    issue_permille = 1000;
    repeat (waiters) begin
      host_plan.push_back(fresh_op());
    end
    wait_quiet("waiters placed");
    quiet_check("waiters placed");
    set_busy_policy();
    avoid_needy = 1'b1;
    grant_mode  = GRANT_BREAKER;
    run(cycles);
    begin_case("waiters released under the stream");
    avoid_needy = 1'b0;
    grant_mode  = GRANT_PLENTY;
    run(cycles / 4);
  endtask

  // Fifteen waiting host operations, then a side message in the last entry
  task automatic phase_full_table();
    int extra;
    begin_case("latch table filled with waiting operations");
    empty_stock("stock emptied for a full latch table");
    extra = rand_range(1, 6);
    issue_permille = 1000;
    repeat (HOST_ENTRIES + extra - outstanding.num()) begin
      host_plan.push_back(fresh_op());
    end
    wait_quiet("latch table full");
    quiet_check("latch table full");
    check(outstanding.num() == HOST_ENTRIES + extra, "operations lost while the latch table filled");

    begin_case("side messages through the last latch entry");
    for (int i = 0; i < 3; i++) begin
      if (fill_schedule.size() > 0 && chance(600)) begin
        side_plan.push_back(fill_schedule.pop_front());
      end else if (chance(500)) begin
        side_plan.push_back(bogus_fill());
      end else begin
        side_plan.push_back(recall_op());
      end
    end
    wait_quiet("side messages through the last entry");
    quiet_check("side messages through the last entry");

    begin_case("waiting operations released one at a time");
    repeat (extra + 2) begin
      grants_requested = 1;
      step();
      wait_quiet("one waiting operation released");
      quiet_check("one waiting operation released");
    end
  endtask

  // No frame anywhere: operations that need one are refused
  task automatic phase_pool_empty(int cycles);
    begin_case("pool empty");
    empty_stock("stock emptied for pool_empty");
    run(2);
    pool_empty = 1'b1;
    run(POOL_EMPTY_SETTLE);
    set_busy_policy();
    grant_mode = GRANT_NONE;
    recall_permille = 0;
    run(cycles);
    set_quiet_policy();
    fills_on = 1'b1;
    wait_quiet("pool empty settled");
    quiet_check("pool empty settled");
    check(outstanding.num() == 0, "operations wait while pool_empty is set");
    pool_empty = 1'b0;
    run(POOL_EMPTY_SETTLE);
  endtask

  // Clear pulse or core reset in the middle of the stream
  task automatic phase_clear(bit by_reset);
    phase_busy(rand_range(150, 300));
    begin_case(by_reset ? "core reset under the stream" : "clear pulse under the stream");
    if (by_reset) begin
      ring_on = 1'b0;
      step();
      rst_n = 1'b0;
      lane_checking = 1'b0;
      run(RESET_CYCLES);
      rst_n = 1'b1;
    end else begin
      // Nothing else is sent with the pulse, whose cycle would decide its
      // fate. The pulse is driven for one edge, so the bus is zeroed only
      // after the next cycle.
      clear_pulse = 1'b1;
      hold_sends = 1'b1;
      run(2);
      hold_sends = 1'b0;
      lane_checking = 1'b0;
    end
    bus_in_req  = '0;
    bus_in_side = '0;
    bus_in_ctrl = '0;
    forget_engine();
    set_quiet_policy();
    grant_mode = GRANT_NONE;
    lane_checking = 1'b1;
    ignore_until = cycle + MESSAGE_GRACE;
    last_message_cycle = cycle;
    run(MESSAGE_GRACE + 1);
    queue_credits = 0;
    side_credits = 0;
    taken_seen = 0;
    wait_credits(by_reset ? "core reset" : "clear pulse");
    if (by_reset) begin
      ring_on = 1'b1;
    end
    pin_run();
  endtask

  // Every page of the reference table read back without a change
  task automatic sweep(string what);
    table_word_t word;
    begin_case(what);
    set_quiet_policy();
    grant_mode = GRANT_NONE;
    issue_permille = 1000;
    for (int bank = 0; bank < 2; bank++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        for (int w = 0; w < 4; w++) begin
          word = word_at(make_position(bank, 8'(bucket), w));
          if (is_live(word)) begin
            // Home buckets of the pair that holds it, so the first pass finds it
            host_plan.push_back(make_op(OP_INSERT, word.page, bank == 0 ? 8'(bucket) : 8'(bucket + 128),
                                        bank == 1 ? 8'(bucket) : 8'(bucket + 128)));
          end
        end
      end
    end
    // Any home pair finds an overflow word
    for (int w = 0; w < OVERFLOW_COUNT; w++) begin
      if (is_live(word_at(overflow_position(w)))) begin
        host_plan.push_back(make_op(OP_INSERT, word_at(overflow_position(w)).page, 8'(rand_below(256)), 8'(rand_below(256))));
      end
    end
    for (int i = 0; i < HOT_PAGES; i++) begin
      host_plan.push_back(make_op(OP_UNPIN, hot_page[i], hot_bucket0[i], hot_bucket1[i]));
    end
    drain(what);
  endtask

  // ==========================================================================
  // Ladder of waiting operations
  // ==========================================================================

  // Each level adds one waiting operation, so the next host operation takes
  // the latch entry one higher. A writer and a reader of the same word are
  // then sent two cycles apart. The reader's read stage falls in the cycle
  // after the writer's update, when the new word is only in the writer's
  // latch entry, so its outcome depends on that entry's overlay.

  localparam int LADDER_TOP  = HOST_ENTRIES - 1;
  localparam int LADDER_STEP = 3;

  // Eight pages fill one pair, one at each word position
  host_op_t ladder_pin_page    [8];
  host_op_t ladder_delete_page [LADDER_TOP + 1][8];
  host_op_t ladder_parked_page [LADDER_TOP + 1][8];
  host_op_t ladder_far_page    [8];
  int       ladder_pairs;

  function automatic host_op_t ladder_page(int offset, logic [7:0] group, int index);
    logic [7:0] bucket0;
    logic [7:0] bucket1;
    bucket0 = hot_base0 + 8'd100 + 8'(offset);
    bucket1 = hot_base1 + 8'd100 + 8'(offset);
    return make_op(OP_LOOKUP, {8'hD0, group, 8'(index), 16'(splitmix())}, bucket0, bucket1);
  endfunction

  function automatic host_op_t ladder_home(int pair, int index);
    return ladder_page(LADDER_STEP * pair, 8'(pair), index);
  endfunction

  function automatic host_op_t with_op(host_op_t request, logic [1:0] op);
    request.op = op;
    return request;
  endfunction

  // Fill completion of a pending page, taken off the fill schedule
  function automatic side_op_t fill_of(host_op_t request, bit wrong_frame);
    search_t     result;
    side_op_t    fill;
    table_word_t word;
    result = search(request.page, request.bucket0, request.bucket1);
    word   = word_at(result.where);
    check(result.found && word.state == ENTRY_PENDING, $sformatf("page 0x%010h is not pending in the reference table", request.page));
    fill.kind  = SIDE_FILL;
    fill.frame = word.frame;
    fill.where = result.where;
    fill.due   = cycle;
    if (wrong_frame) begin
      fill.frame = word.frame ^ 13'(1 << rand_below(13));
    end else begin
      for (int i = 0; i < fill_schedule.size(); i++) begin
        if (fill_schedule[i].frame == word.frame) begin
          fill_schedule.delete(i);
          break;
        end
      end
    end
    return fill;
  endfunction

  function automatic cue_t host_cue(host_op_t request);
    cue_t cue;
    cue.send_host = 1'b1;
    cue.host      = request;
    cue.send_side = 1'b0;
    cue.side      = '{default: '0};
    return cue;
  endfunction

  function automatic cue_t side_cue(side_op_t message);
    cue_t cue;
    cue.send_host = 1'b0;
    cue.host      = '{default: '0};
    cue.send_side = 1'b1;
    cue.side      = message;
    return cue;
  endfunction

  function automatic cue_t idle_cue();
    cue_t cue;
    cue.send_host = 1'b0;
    cue.host      = '{default: '0};
    cue.send_side = 1'b0;
    cue.side      = '{default: '0};
    return cue;
  endfunction

  task automatic overlay_pair(cue_t writer, cue_t reader, string what);
    script.push_back(writer);
    script.push_back(idle_cue());
    script.push_back(reader);
    ladder_pairs++;
    wait_quiet(what);
    quiet_check(what);
  endtask

  task automatic ladder_single(cue_t cue, string what);
    script.push_back(cue);
    wait_quiet(what);
    quiet_check(what);
  endtask

  // A refusal goes ahead of the writer and leaves its entry by the time the
  // reader is allocated, so the reader takes an entry below the writer's
  task automatic overlay_triple(cue_t refusal, cue_t writer, cue_t reader, string what);
    script.push_back(refusal);
    script.push_back(idle_cue());
    script.push_back(writer);
    script.push_back(idle_cue());
    script.push_back(reader);
    ladder_pairs++;
    wait_quiet(what);
    quiet_check(what);
  endtask

  task automatic ladder_prepare();
    begin_case("ladder pages placed");
    set_quiet_policy();
    grant_mode = GRANT_PLENTY;
    issue_permille = 1000;
    for (int w = 0; w < 8; w++) begin
      ladder_pin_page[w] = ladder_home(0, w);
      host_plan.push_back(with_op(ladder_pin_page[w], OP_INSERT));
    end
    for (int level = 0; level <= LADDER_TOP; level++) begin
      for (int w = 0; w < 8; w++) begin
        ladder_delete_page[level][w] = ladder_home(1 + level, w);
        host_plan.push_back(with_op(ladder_delete_page[level][w], OP_INSERT));
      end
    end
    for (int level = 0; level <= LADDER_TOP; level++) begin
      for (int w = 0; w < 8; w++) begin
        ladder_parked_page[level][w] = ladder_home(2 + LADDER_TOP + level, w);
        host_plan.push_back(ladder_parked_page[level][w]);
      end
    end

    // Pending pages with pin 0 in the second pair, behind a full home pair,
    // one at each word position
    for (int w = 0; w < 8; w++) begin
      for (int filler = 0; filler < 8; filler++) begin
        host_plan.push_back(with_op(ladder_page(LADDER_STEP * (4 + 2 * LADDER_TOP + w), 8'hF0 + 8'(w), filler), OP_INSERT));
      end
      for (int filler = 0; filler < w; filler++) begin
        host_plan.push_back(with_op(ladder_page(LADDER_STEP * (4 + 2 * LADDER_TOP + w) + 1, 8'hF8 + 8'(w), filler), OP_INSERT));
      end
      ladder_far_page[w] = ladder_page(LADDER_STEP * (4 + 2 * LADDER_TOP + w), 8'hE0, w);
      host_plan.push_back(ladder_far_page[w]);
      host_plan.push_back(with_op(ladder_far_page[w], OP_UNPIN));
    end
    wait_quiet("ladder pages placed");
    check(outstanding.num() == 0, "ladder pages still outstanding");
    empty_stock("stock emptied for the ladder");
  endtask

  task automatic ladder_level(int level);
    host_op_t pin_page;
    host_op_t delete_page;
    host_op_t parked_page;
    host_op_t absent_page;

    begin_case($sformatf("writer in latch entry %0d", level));
    for (int w = 0; w < 8; w++) begin
      pin_page    = ladder_pin_page[w];
      parked_page = ladder_parked_page[level][w];

      // Host readers need two free entries once the writer has its own
      if (level < LADDER_TOP) begin
        delete_page = ladder_delete_page[level][w];
        overlay_pair(host_cue(with_op(pin_page, OP_UNPIN)), host_cue(with_op(pin_page, OP_UNPIN)),
                     "unpin to zero, then an unpin that must see zero");
        overlay_pair(host_cue(with_op(pin_page, OP_LOOKUP)), host_cue(with_op(pin_page, OP_UNPIN)),
                     "lookup from zero, then an unpin that must see one");
        ladder_single(host_cue(with_op(pin_page, OP_LOOKUP)), "pin count restored");
        overlay_pair(host_cue(with_op(delete_page, OP_UNPIN)), host_cue(with_op(delete_page, OP_DELETE)),
                     "unpin to zero, then a delete of the valid word");
      end

      // One level below the top, a refusal holds the entry under the
      // writer, and the reader then takes the entry that it leaves
      if (level == LADDER_TOP - 1) begin
        absent_page = ladder_home(3 + 2 * LADDER_TOP, w);
        delete_page = ladder_delete_page[LADDER_TOP][w];
        overlay_triple(host_cue(with_op(absent_page, OP_UNPIN)), host_cue(with_op(pin_page, OP_UNPIN)),
                       host_cue(with_op(pin_page, OP_UNPIN)), "unpin to zero one entry up, then an unpin that must see zero");
        ladder_single(host_cue(with_op(pin_page, OP_LOOKUP)), "pin count restored");
        overlay_triple(host_cue(with_op(absent_page, OP_UNPIN)), host_cue(with_op(delete_page, OP_UNPIN)),
                       host_cue(with_op(delete_page, OP_DELETE)), "unpin to zero one entry up, then a delete of the valid word");
      end

      // Fill completions read the parked lookup's word and frame
      overlay_pair(host_cue(parked_page), side_cue(fill_of(parked_page, 1'b1)),
                   "lookup of a pending page, then a fill with another frame");
      overlay_pair(host_cue(parked_page), side_cue(fill_of(parked_page, 1'b0)),
                   "lookup of a pending page, then its fill");
    end

    // Only a side message reaches the last entry. The fill goes in right
    // behind a delete, whose second pass then reads the filled word from it.
    if (level == LADDER_TOP) begin
      begin_case($sformatf("fill in latch entry %0d", OPS_IN_FLIGHT - 1));
      for (int w = 0; w < 8; w++) begin
        script.push_back(host_cue(with_op(ladder_far_page[w], OP_DELETE)));
        ladder_single(side_cue(fill_of(ladder_far_page[w], 1'b0)), "delete in the second pair behind the fill of its page");
      end
    end
  endtask

  task automatic test_ladder();
    ladder_pairs = 0;
    ladder_prepare();
    for (int level = 0; level <= LADDER_TOP; level++) begin
      ladder_level(level);
      begin_case($sformatf("waiting operation %0d placed", level + 1));
      issue_permille = 1000;
      host_plan.push_back(fresh_op());
      wait_quiet("waiting operation placed");
      quiet_check("waiting operation placed");
      check(outstanding.num() == level + 1, $sformatf("%0d operations waiting, expected %0d", outstanding.num(), level + 1));
    end
    phase_full_table();
    drain("ladder drained");
    sweep("table read back");
    $display("ladder: %0d writer and reader pairs", ladder_pairs);
  endtask

  // ==========================================================================
  // Overflow words
  // ==========================================================================

  localparam int PAIR_WORDS  = 8;
  localparam int SPARE_PAGES = OVERFLOW_SLOTS + 2;

  function automatic host_op_t overflow_op(logic [1:0] op, int group, int index, logic [7:0] bucket0, logic [7:0] bucket1);
    return make_op(op, {8'hC4, 8'(group), 8'(index), 16'(splitmix())}, bucket0, bucket1);
  endfunction

  // One operation alone, and the cycles from its send to its message
  task automatic alone(host_op_t request, string what, output longint latency);
    host_plan.push_back(request);
    wait_quiet(what);
    quiet_check(what);
    latency = page_latency[request.page];
  endtask

  function automatic position_t where_of(host_op_t request);
    search_t result;
    result = search(request.page, request.bucket0, request.bucket1);
    check(result.found, $sformatf("page 0x%010h has no entry in the reference table", request.page));
    return result.where;
  endfunction

  // Unpins down to pin 0, then a delete
  task automatic remove_entry(host_op_t request, string what);
    int pin;
    pin = int'(word_at(where_of(request)).pin);
    repeat (pin) begin
      host_plan.push_back(with_op(request, OP_UNPIN));
    end
    host_plan.push_back(with_op(request, OP_DELETE));
    wait_quiet(what);
    quiet_check(what);
  endtask

  task automatic test_overflow();
    host_op_t   filler [3 * PAIR_WORDS];
    host_op_t   spare [SPARE_PAGES];
    host_op_t   late;
    position_t  where;
    logic [7:0] bucket0;
    logic [7:0] bucket1;
    longint     home_latency;
    longint     latency;
    longint     pair_latency [PROBE_PAIRS];
    int         full_before;
    int         park_before;

    check(HAS_OVERFLOW, "position_t has no overflow bit, so this RTL has no overflow words to test");
    set_quiet_policy();
    grant_mode     = GRANT_PLENTY;
    issue_permille = 1000;
    bucket0        = hot_base0 + 8'd120;
    bucket1        = hot_base1 + 8'd120;

    // Home pair and the next two pairs filled from one home pair
    begin_case("three pairs filled from one home pair");
    for (int i = 0; i < 3 * PAIR_WORDS; i++) begin
      filler[i] = overflow_op(OP_INSERT, 0, i, bucket0, bucket1);
      host_plan.push_back(filler[i]);
    end
    wait_quiet("three pairs filled");
    quiet_check("three pairs filled");
    for (int i = 0; i < 3 * PAIR_WORDS; i++) begin
      where = where_of(filler[i]);
      check(!is_overflow(where) && where.bucket == (where.bank ? bucket1 : bucket0) + 8'(i / PAIR_WORDS),
            $sformatf("filler page %0d not placed in pair %0d", i, i / PAIR_WORDS));
    end

    // Two misses and two inserts take the overflow words in order. The
    // misses' MISS messages carry the overflow positions.
    begin_case("misses and inserts into the overflow words");
    fills_on = 1'b0;
    for (int i = 0; i < SPARE_PAGES; i++) begin
      spare[i] = overflow_op((i % 4 < 2) ? OP_LOOKUP : OP_INSERT, 1, i, bucket0, bucket1);
    end
    for (int i = 0; i < OVERFLOW_SLOTS; i++) begin
      host_plan.push_back(spare[i]);
    end
    wait_quiet("overflow words taken");
    quiet_check("overflow words taken");
    for (int i = 0; i < OVERFLOW_SLOTS; i++) begin
      where = where_of(spare[i]);
      check(is_overflow(where) && where.word == 2'(i), $sformatf("spare page %0d not placed in overflow word %0d", i, i));
    end

    begin_case("FULL with every overflow word in use");
    full_before = status_count[ST_FULL];
    for (int i = OVERFLOW_SLOTS; i < SPARE_PAGES; i++) begin
      host_plan.push_back(spare[i]);
    end
    wait_quiet("FULL");
    quiet_check("FULL");
    check(status_count[ST_FULL] == full_before + 2, $sformatf("%0d FULL for two new pages with every word in use", status_count[ST_FULL] - full_before));

    // Lookups of the pending entries park, from their own home pair and
    // from another one, and the fill completions at overflow positions
    // make the entries valid
    begin_case("fill completions at overflow positions");
    park_before = message_count[MSG_PARK];
    host_plan.push_back(with_op(spare[0], OP_LOOKUP));
    host_plan.push_back(make_op(OP_LOOKUP, spare[1].page, bucket0 + 8'd60, bucket1 + 8'd60));
    wait_quiet("lookups of pending overflow entries");
    check(message_count[MSG_PARK] == park_before + 2, "lookups of pending overflow entries did not park");
    drain("fill completions at overflow positions");
    for (int i = 0; i < 2; i++) begin
      check(word_at(where_of(spare[i])).state == ENTRY_VALID, $sformatf("overflow entry %0d not valid after its fill completion", i));
    end

    // Each overflow hit as fast as a home-pair hit, from any home pair
    begin_case("hits in overflow words");
    set_quiet_policy();
    grant_mode = GRANT_PLENTY;
    for (int pair = 0; pair < PROBE_PAIRS; pair++) begin
      alone(with_op(filler[PAIR_WORDS * pair], OP_LOOKUP), "hit in a pair", pair_latency[pair]);
    end
    home_latency = pair_latency[0];
    $display("overflow: hits in pairs 0, 1 and 2 take %0d, %0d and %0d cycles from the bus to the lane",
             pair_latency[0], pair_latency[1], pair_latency[2]);
    for (int i = 0; i < OVERFLOW_SLOTS; i++) begin
      alone(with_op(spare[i], OP_LOOKUP), "overflow hit", latency);
      check(latency == home_latency, $sformatf("overflow hit %0d took %0d cycles, a home-pair hit %0d", i, latency, home_latency));
      alone(make_op(OP_LOOKUP, spare[i].page, bucket0 - 8'd40, bucket1 + 8'd90), "overflow hit from another pair", latency);
      check(latency == home_latency, $sformatf("overflow hit %0d from another home pair took %0d cycles, a home-pair hit %0d", i, latency, home_latency));
    end

    // A delete empties its overflow word, and the next new entry takes it
    begin_case("delete in an overflow word");
    remove_entry(spare[2], "delete in overflow word 2");
    check(word_at(overflow_position(2)).state == ENTRY_EMPTY, "overflow word 2 not empty after its delete");
    late = overflow_op(OP_LOOKUP, 2, 0, bucket0, bucket1);
    fills_on = 1'b0;
    alone(late, "miss into the emptied overflow word", latency);
    where = where_of(late);
    check(is_overflow(where) && where.word == 2'd2, "new entry did not take the emptied overflow word");

    // A deleted word in the last pair is free, so the next new entry goes
    // there and not to an overflow word
    begin_case("delete in the last pair");
    where = where_of(filler[2 * PAIR_WORDS + 3]);
    remove_entry(filler[2 * PAIR_WORDS + 3], "delete in the last pair");
    late = overflow_op(OP_LOOKUP, 2, 1, bucket0, bucket1);
    alone(late, "miss into the deleted word", latency);
    check(where_of(late) == where, "new entry did not take the deleted word of the last pair");
    drain("overflow entries filled");

    // The clear pulse empties the overflow words, so their pages miss at
    // their home pair
    phase_clear(1'b0);
    begin_case("overflow pages after the clear");
    set_quiet_policy();
    grant_mode = GRANT_PLENTY;
    for (int i = 0; i < OVERFLOW_SLOTS; i++) begin
      host_plan.push_back(with_op(spare[i], OP_LOOKUP));
    end
    wait_quiet("overflow pages after the clear");
    for (int i = 0; i < OVERFLOW_SLOTS; i++) begin
      check(!is_overflow(where_of(spare[i])), $sformatf("spare page %0d found in an overflow word after the clear", i));
    end
    drain("overflow run drained");
    sweep("table read back");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_latch();
    int phases;
    int pick;
    pin_run();
    phases = 0;
    while (cycle < 9000) begin
      pick = rand_below(100);
      if (pick < 25) begin
        phase_busy(rand_range(300, 700));
      end else if (pick < 65) begin
        phase_waiters(rand_range(6, 13), rand_range(250, 500));
      end else if (pick < 85) begin
        phase_full_table();
        phase_busy(rand_range(100, 300));
      end else begin
        phase_pool_empty(rand_range(100, 200));
      end
      phases++;
    end
    drain("stream drained");
    sweep("table read back");
  endtask

  task automatic test_clear();
    pin_run();
    phase_waiters(10, 300);
    phase_clear(1'b0);
    phase_full_table();
    phase_busy(400);
    phase_clear(1'b1);
    phase_waiters(13, 300);
    phase_pool_empty(150);
    drain("stream drained");
    sweep("table read back");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int offset;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "latch";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    rng_state = 64'h5EED_5AAD_0000_0000 + longint'(seed) * 64'h1_0001;
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = rng_state * 31 + longint'(test_name.getc(i));
    end
    watchdog_cycles = 60000;

    // Every variable is set here, so that no run depends on a start value
    cycle = 0;
    finished = 1'b0;
    current_case = "";
    lane_checking = 1'b0;
    ignore_until = 0;
    ring_on = 1'b0;
    pool_empty = 1'b0;
    pool_empty_cycle = -100;
    clear_pulse = 1'b0;
    last_message_cycle = 0;
    last_send_cycle = 0;
    starving_seen = 1'b0;
    tag_index = 0;
    tag_base = 22'(splitmix());
    next_frame = 13'(rand_range(1, 4000));
    fresh_index = 0;
    quiet_checks = 0;
    peak_outstanding = 0;
    world_peak = 1;
    branch_count = 0;
    spread_count = 0;
    issue_permille = 1000;
    grant_mode = GRANT_NONE;
    grants_requested = 0;
    hold_sends = 1'b0;
    for (int i = 0; i < 8; i++) begin
      message_count[i] = 0;
      status_count[i] = 0;
    end
    fill_status_count = '{0, 0};
    recall_status_count = '{0, 0};
    set_quiet_policy();
    forget_engine();

    // Hot pages: half of them share one home pair, and seed 2 wraps at 255
    hot_base0 = (seed % 3 == 2) ? 8'd253 : 8'(rand_range(16, 200));
    hot_base1 = (seed % 3 == 2) ? 8'd254 : 8'(rand_range(16, 200));
    for (int i = 0; i < HOT_PAGES; i++) begin
      hot_page[i] = {8'(i + 1), 32'(splitmix())};
      offset = rand_below(4);
      hot_bucket0[i] = hot_base0 + ((i == 0 || offset == 3) ? 8'd0 : 8'(offset));
      offset = rand_below(4);
      hot_bucket1[i] = hot_base1 + ((i == 0 || offset == 3) ? 8'd0 : 8'(offset));
    end

    $display("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns, hot buckets %0d and %0d",
             test_name, seed, period_ns, RING_PERIOD_NS, hot_base0, hot_base1);
    configured = 1'b1;

    start_shard();
    case (test_name)
      "latch": test_latch();
      "clear": test_clear();
      "ladder": test_ladder();
      "overflow": test_overflow();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d cycles, %0d RSP, %0d PARK, %0d MISS, %0d FILL_ACK (%0d refused), %0d RECALL_ACK (%0d empty), peak %0d outstanding, %0d quiet checks",
             test_name, cycle, message_count[MSG_RSP], message_count[MSG_PARK], message_count[MSG_MISS],
             message_count[MSG_FILL_ACK], fill_status_count[1], message_count[MSG_RECALL_ACK], recall_status_count[1],
             peak_outstanding, quiet_checks);
    $display("RSP status counts: OK %0d, NOT_FOUND %0d, PIN_LIMIT %0d, PIN_ZERO %0d, PINNED %0d, EXISTS %0d, FULL %0d, NO_FRAME %0d",
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4], status_count[5],
             status_count[6], status_count[7]);
    $display("placement: %0d searches with more than one outcome allowed, %0d new entries with more than one word, at most %0d reference tables at once",
             spread_count, branch_count, world_peak);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
