// ===========================================================================
// pht_tb.sv : self-checking testbench of pht_top
// ===========================================================================

`timescale 1ns/1ps

module pht_tb;

  import pht_pkg::*;
  import pht_ref_model::*;

  // ==========================================================================
  // Limits taken from the interface specification
  // ==========================================================================

  localparam int  RESET_CLK_CYCLES     = 24;
  localparam int  RESET_RING_CYCLES    = 4;
  localparam int  RING_RESET_SYNC_CYCLES = 2;
  localparam int  READY_AFTER_RESET    = 300;
  localparam int  TABLE_CLEAR_CYCLES   = 256;
  localparam int  HUB_BIST_CYCLES      = 20480;
  localparam int  BIST_LIMIT_CYCLES    = 30000;
  localparam int  SHARD_START_WINDOW   = 17000;
  localparam int  RING_NODES           = 5;
  localparam int  HIT_LATENCY_HOME     = 9;
  localparam int  HIT_LATENCY_LIMIT    = 12;
  localparam int  WAITER_WORDS         = 512;
  localparam int  PAIR_WORDS           = 8;
  localparam int  PROGRESS_LIMIT       = 3000;

  // Cycles after a reset is applied before its effect must show at the
  // ports. The reset passes a synchroniser and a register stage first.
  localparam int  RESET_GRACE          = 12;
  localparam int  RING_RESET_GRACE     = 4;

  localparam real RING_HALF_PERIOD_NS  = 2.503;
  localparam real RING_PHASE_NS        = 1.37;

  localparam int  NODE_HUB             = 0;

  localparam logic [21:0] TAG_STEP     = 22'h2C9277;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                       clk;
  logic                       ring_clk;
  logic                       rst_n;
  logic                       ring_rst_n;
  logic                       host_req_valid;
  logic                       host_req_ready;
  logic [63:0]                host_req_data;
  logic                       host_rsp_valid;
  logic                       host_rsp_ready;
  logic [39:0]                host_rsp_data;
  logic                       mem_fetch_valid;
  logic                       mem_fetch_ready;
  logic [55:0]                mem_fetch_data;
  logic                       mem_fill_valid;
  logic [12:0]                mem_fill_frame;
  logic [2:0]                 mem_fill_epoch;
  logic                       ring_in_valid;
  logic [31:0]                ring_in_data;
  logic                       ring_out_valid;
  logic [31:0]                ring_out_data;
  logic                       scan_en;
  logic                       test_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  pht_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .mem_fetch_valid (mem_fetch_valid),
    .mem_fetch_ready (mem_fetch_ready),
    .mem_fetch_data  (mem_fetch_data),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_frame  (mem_fill_frame),
    .mem_fill_epoch  (mem_fill_epoch),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string           test_name;
  bit              trace;
  string           bist_fault;
  string           placement_rule;
  int              seed;
  real             period_ns;
  bit              clocks_on = 1'b0;
  bit              clk_stopped;
  bit              ring_clk_stopped;
  longint unsigned rng_state;
  longint unsigned page_rng_state;
  longint          watchdog_cycles;

  engine_model     model;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic longint unsigned splitmix(ref longint unsigned state);
    longint unsigned value;
    state = state + 64'h9E3779B97F4A7C15;
    value = state;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(splitmix(rng_state) % longint'(limit));
  endfunction

  function automatic bit chance(int permille);
    return rand_below(1000) < permille;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  // ==========================================================================
  // Failure and verdict
  // ==========================================================================

  longint cycle;
  longint ring_cycle;
  bit     finished;
  string  current_case;

  // Every check is reported under the case that is running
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
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL %s [%s]: %s", test_name, current_case, message);
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      ST_OK:        return "OK";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_PIN_LIMIT: return "PIN_LIMIT";
      ST_PIN_ZERO:  return "PIN_ZERO";
      ST_PINNED:    return "PINNED";
      ST_EXISTS:    return "EXISTS";
      ST_FULL:      return "FULL";
      default:      return "NO_FRAME";
    endcase
  endfunction

  function automatic string cycles_text(longint count);
    return (count == 1) ? "1 cycle" : $sformatf("%0d cycles", count);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock stops low when clocks_on falls and starts again with the
  // phase it has at time 0, so that every test of a run sees the same edges
  // as when it runs alone.
  initial begin
    clk = 1'b0;
    forever begin
      wait (clocks_on);
      clk_stopped = 1'b0;
      while (clocks_on) begin
        #(period_ns / 2.0);
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      clk_stopped = 1'b1;
    end
  end

  // The ring clock runs slightly off 5.0 ns so that its phase against clk
  // sweeps through every position during a run.
  initial begin
    ring_clk = 1'b0;
    forever begin
      wait (clocks_on);
      ring_clk_stopped = 1'b0;
      #(RING_PHASE_NS);
      while (clocks_on) begin
        #(RING_HALF_PERIOD_NS);
        ring_clk = 1'b1;
        #(RING_HALF_PERIOD_NS);
        ring_clk = 1'b0;
      end
      ring_clk_stopped = 1'b1;
    end
  end

  // ==========================================================================
  // Host, fetch and fill stimulus state
  // ==========================================================================

  typedef struct {
    logic [1:0]  op;
    logic [39:0] page;
    logic [21:0] tag;
    longint      not_before;
  } request_t;

  typedef struct {
    longint      due;
    logic [12:0] frame;
    logic [2:0]  epoch;
    bit          forced;
  } fill_t;

  typedef enum int {
    PROFILE_WORKLOAD,
    PROFILE_RANDOM,
    PROFILE_CHURN,
    PROFILE_BUILD,
    PROFILE_RATE
  } profile_e;

  request_t    request_queue[$];
  fill_t       fill_queue[$];
  fill_t       held_fills[$];
  longint      tag_index;

  // Presented request
  bit          present_valid;
  bit          present_from_queue;
  logic [1:0]  present_op;
  logic [39:0] present_page;
  logic [21:0] present_tag;

  // Port policies
  int          rsp_ready_permille;
  int          fetch_ready_permille;
  int          rsp_stall_left;
  int          fetch_stall_left;
  int          fill_delay_min;
  int          fill_delay_max;
  bit          fill_hold;
  bit          fill_pause;
  int          bogus_fill_permille;

  // Background traffic
  bit          traffic_on;
  profile_e    traffic_profile;
  int          offer_permille;
  int          weight_miss;
  int          weight_insert;
  int          weight_lookup;
  int          weight_unpin;
  int          weight_delete;
  int          churn_target;
  bit          shard_allowed[SHARD_COUNT];
  int          next_shard;
  logic [39:0] pool[SHARD_COUNT][$];

  // Observations
  longint      tag_accept_cycle[logic [21:0]];
  longint      tag_response_cycle[logic [21:0]];
  logic [2:0]  tag_response_status[logic [21:0]];
  logic [12:0] tag_response_frame[logic [21:0]];
  int          tag_latency_limit[logic [21:0]];
  int          tag_latency_exact[logic [21:0]];
  int          tag_latency_pairs[logic [21:0]];
  logic [39:0] tag_page[logic [21:0]];
  logic [2:0]  tag_status_exact[logic [21:0]];
  string       tag_role[logic [21:0]];
  longint      response_count;
  longint      last_response_cycle;
  longint      accept_count;
  longint      stall_count;
  longint      fetch_count;
  int          status_count[4][8];
  int          peak_parked;
  bit          track_parked;
  logic [55:0] last_fetch_word;

  // Previous edge, for the hold checks
  bit          previous_rsp_stalled;
  logic [39:0] previous_rsp_data;
  bit          previous_fetch_stalled;
  logic [55:0] previous_fetch_data;
  longint      current_fetch_id;

  // ==========================================================================
  // Core reset and BIST windows
  // ==========================================================================

  typedef enum int {
    CORE_IDLE,
    CORE_ASSERTED,
    CORE_CLEARING
  } core_state_e;

  typedef enum int {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_HOLD
  } bist_state_e;

  core_state_e core_state;
  longint      core_assert_cycle;
  longint      core_release_cycle;
  bit          core_reset_request;
  bit          core_reset_together;
  longint      core_reset_at;
  bit          core_reset_driving;
  longint      core_drive_cycle;
  longint      core_drive_ring_cycle;
  longint      core_reset_count;
  bit          first_access_seen;
  logic [21:0] first_access_tag;

  bist_state_e bist_state;
  longint      bist_drain_cycle;
  longint      bist_hold_cycle;
  longint      bist_count;

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic logic [21:0] new_tag();
    tag_index++;
    return 22'(tag_index) * TAG_STEP;
  endfunction

  // Page of a given shard and home pair; the other bits are random
  function automatic logic [39:0] make_page(int shard, int bucket0, int bucket1);
    logic [39:0] page;
    logic [7:0]  low;
    page = 40'(splitmix(rng_state));
    low = page[9:2];
    page[17:10] = 8'(bucket1) ^ reverse8(low);
    page[37:30] = 8'(bucket0) ^ low ^ page[27:20];
    page[1:0] = 2'(shard) ^ page[19:18] ^ page[29:28] ^ page[39:38];
    return page;
  endfunction

  function automatic logic [39:0] shard_page(int shard);
    logic [39:0] page;
    page = 40'(splitmix(rng_state));
    page[1:0] = 2'(shard) ^ page[19:18] ^ page[29:28] ^ page[39:38];
    return page;
  endfunction

  // Page that the engine has never seen in this run
  bit          page_issued[logic [39:0]];

  function automatic logic [39:0] fresh_page(int shard);
    logic [39:0] page;
    do begin
      page = shard_page(shard);
    end while (page_issued.exists(page) || model.is_mapped(page) || model.is_busy(page));
    page_issued[page] = 1'b1;
    return page;
  endfunction

  function automatic logic [39:0] fresh_page_with_home(int shard, int bucket0, int bucket1);
    logic [39:0] page;
    do begin
      page = make_page(shard, bucket0, bucket1);
    end while (page_issued.exists(page) || model.is_mapped(page) || model.is_busy(page));
    page_issued[page] = 1'b1;
    return page;
  endfunction

  // Fixed set of distinct pages used to fill the table. Its seed gives no
  // FULL under the placement rules, with some pages in the second and
  // third pairs.
  logic [39:0] fill_pages[$];
  bit          fill_page_seen[logic [39:0]];

  function automatic logic [39:0] fill_page(int index);
    logic [39:0] page;
    if (fill_pages.size() == 0) begin
      page_rng_state = 64'h11111;
    end
    while (fill_pages.size() <= index) begin
      page = 40'(splitmix(page_rng_state));
      if (!fill_page_seen.exists(page)) begin
        fill_page_seen[page] = 1'b1;
        fill_pages.push_back(page);
      end
    end
    page_issued[fill_pages[index]] = 1'b1;
    return fill_pages[index];
  endfunction

  // Pairs that a hit of the given latency can come from, one bit each
  function automatic int pairs_of_latency(int latency);
    case (latency)
      HIT_LATENCY_HOME:     return (1 << 0) | (1 << OVERFLOW_PAIR);
      HIT_LATENCY_HOME + 1: return 1 << 1;
      HIT_LATENCY_HOME + 2: return 1 << 2;
      default:              return 0;
    endcase
  endfunction

  function automatic int allowed_shard();
    int shard;
    do begin
      shard = rand_below(SHARD_COUNT);
    end while (!shard_allowed[shard]);
    return shard;
  endfunction

  // Live page of a shard that is not waiting on an unknown outcome
  function automatic bit pick_live(int shard, bit want_unpinned, output logic [39:0] page);
    int size;
    size = model.live_pages[shard].size();
    page = '0;
    if (size == 0) begin
      return 1'b0;
    end
    for (int attempt = 0; attempt < 6; attempt++) begin
      page = model.live_pages[shard][rand_below(size)];
      if (!model.is_busy(page)) begin
        if (!want_unpinned || (model.pin_of(page) == 0 && model.is_valid(page))) begin
          return 1'b1;
        end
      end
    end
    return !model.is_busy(page) && !want_unpinned;
  endfunction

  function automatic bit generate_request(output logic [1:0] op, output logic [39:0] page);
    int shard;
    int draw;
    logic [39:0] candidate;
    op = OP_LOOKUP;
    page = '0;

    if (traffic_profile == PROFILE_BUILD) begin
      return build_request(op, page);
    end
    if (traffic_profile == PROFILE_RATE) begin
      return rate_request(op, page);
    end

    if (traffic_profile == PROFILE_WORKLOAD) begin
      // Round robin over the shards; misses and inserts use new pages
      shard = next_shard;
      draw = rand_below(1000);
      if (draw < weight_miss) begin
        op = OP_LOOKUP;
        page = fresh_page(shard);
        return 1'b1;
      end
      draw = draw - weight_miss;
      if (draw < weight_insert) begin
        op = OP_INSERT;
        page = fresh_page(shard);
        return 1'b1;
      end
      draw = draw - weight_insert;
      if (draw < weight_delete) begin
        op = OP_DELETE;
      end else if (draw < weight_delete + weight_unpin) begin
        op = OP_UNPIN;
      end else begin
        op = OP_LOOKUP;
      end
      if (pick_live(shard, op == OP_DELETE, candidate)) begin
        page = candidate;
        return 1'b1;
      end
      op = OP_INSERT;
      page = fresh_page(shard);
      return 1'b1;
    end

    // Inserts of new pages up to a number of entries per shard, then unpins
    // and deletes of random entries, in turn over the shards
    if (traffic_profile == PROFILE_CHURN) begin
      shard = next_shard;
      if (model.live_pages[shard].size() < churn_target) begin
        op = OP_INSERT;
        page = fresh_page(shard);
        return 1'b1;
      end
      if (pick_live(shard, 1'b0, candidate)) begin
        op = (model.pin_of(candidate) > 0) ? OP_UNPIN : OP_DELETE;
        page = candidate;
        return 1'b1;
      end
      return 1'b0;
    end

    // Random traffic over a small pool of pages per shard
    shard = allowed_shard();
    for (int attempt = 0; attempt < 4; attempt++) begin
      candidate = pool[shard][rand_below(pool[shard].size())];
      if (!model.is_busy(candidate)) begin
        page = candidate;
        draw = rand_below(weight_lookup + weight_unpin + weight_insert + weight_delete);
        if (draw < weight_lookup) begin
          op = OP_LOOKUP;
        end else if (draw < weight_lookup + weight_unpin) begin
          op = OP_UNPIN;
        end else if (draw < weight_lookup + weight_unpin + weight_insert) begin
          op = OP_INSERT;
        end else begin
          op = OP_DELETE;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pool with three clusters of eight pages sharing a home pair, and
  // scattered pages
  function automatic void build_pool(int scattered);
    int bucket0;
    int bucket1;
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      pool[shard].delete();
      if (shard_allowed[shard]) begin
        for (int cluster = 0; cluster < 3; cluster++) begin
          bucket0 = 20 + 80 * cluster + 5 * shard;
          bucket1 = 230 - 70 * cluster - 3 * shard;
          for (int i = 0; i < PAIR_WORDS; i++) begin
            pool[shard].push_back(fresh_page_with_home(shard, bucket0, bucket1));
          end
        end
        for (int i = 0; i < scattered; i++) begin
          pool[shard].push_back(fresh_page(shard));
        end
      end
    end
  endfunction

  function automatic void schedule_fill(logic [12:0] frame, logic [2:0] epoch, longint due, bit forced);
    fill_t fill;
    fill.due = due;
    fill.frame = frame;
    fill.epoch = epoch;
    fill.forced = forced;
    fill_queue.push_back(fill);
  endfunction

  // ==========================================================================
  // Core clock process: checks every port transfer against the model and
  // drives the next inputs
  // ==========================================================================

  always @(posedge clk) begin
    bit          request_fire;
    bit          response_fire;
    bit          fetch_fire;
    bit          fetch_new;
    bit          response_counted;
    logic [21:0] tag;
    logic [1:0]  op;
    logic [2:0]  status;
    logic [12:0] frame;
    string       message;
    longint      fetch_id;
    int          pick;
    int          latency;
    fill_t       fill;
    longint      oldest;

    cycle = cycle + 1;
    request_fire = host_req_valid && host_req_ready;
    response_fire = host_rsp_valid && host_rsp_ready;
    fetch_fire = mem_fetch_valid && mem_fetch_ready;

    // ------------------------------------------------------------------------
    // Windows that end before this edge's transfers
    // ------------------------------------------------------------------------

    if (core_state == CORE_ASSERTED && rst_n) begin
      core_state = CORE_CLEARING;
      core_release_cycle = cycle;
    end
    if (core_state == CORE_CLEARING) begin
      if (host_req_ready) begin
        core_state = CORE_IDLE;
        if (host_req_valid) begin
          first_access_seen = 1'b1;
          first_access_tag = present_tag;
        end
      end else if (cycle - core_release_cycle > READY_AFTER_RESET) begin
        fail($sformatf("host_req_ready still low %0d cycles after rst_n was released", READY_AFTER_RESET));
      end
    end
    if (core_state != CORE_IDLE && cycle == core_assert_cycle + RESET_GRACE) begin
      model.discard_outstanding();
    end

    if (bist_state == BIST_DRAIN) begin
      if (!host_req_ready) begin
        bist_state = BIST_HOLD;
        bist_hold_cycle = cycle;
      end else if (cycle - bist_drain_cycle > 12) begin
        fail("host_req_ready did not fall after the BIST start at the hub");
      end
    end else if (bist_state == BIST_HOLD && host_req_ready) begin
      if (cycle - bist_hold_cycle < HUB_BIST_CYCLES) begin
        fail($sformatf("host_req_ready rose %0d cycles after the BIST start, before the hub's test could end", cycle - bist_hold_cycle));
      end
      bist_state = BIST_IDLE;
      bist_count++;
      model.core_reset(1'b0);
      model.discard_outstanding();
    end

    // ------------------------------------------------------------------------
    // Outputs held by a reset, and valid outputs held until taken
    // ------------------------------------------------------------------------

    if (core_state != CORE_IDLE && cycle > core_assert_cycle + RESET_GRACE) begin
      if (core_state == CORE_ASSERTED && host_req_ready) begin
        fail("host_req_ready high while rst_n is asserted");
      end
      if (host_rsp_valid) begin
        fail("host_rsp_valid high during the core reset or its table clear");
      end
      if (mem_fetch_valid) begin
        fail("mem_fetch_valid high during the core reset or its table clear");
      end
    end
    if (core_state == CORE_IDLE) begin
      if (previous_rsp_stalled && (!host_rsp_valid || host_rsp_data != previous_rsp_data)) begin
        fail($sformatf("host_rsp changed while stalled: 0x%010h became valid %0b 0x%010h", previous_rsp_data, host_rsp_valid, host_rsp_data));
      end
      if (previous_fetch_stalled && (!mem_fetch_valid || mem_fetch_data != previous_fetch_data)) begin
        fail($sformatf("mem_fetch changed while stalled: 0x%014h became valid %0b 0x%014h", previous_fetch_data, mem_fetch_valid, mem_fetch_data));
      end
    end
    if (bist_state == BIST_HOLD && host_req_ready) begin
      fail("host_req_ready high during BIST");
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    if (response_fire) begin
      tag = host_rsp_data[39:18];
      op = host_rsp_data[17:16];
      status = host_rsp_data[15:13];
      frame = host_rsp_data[12:0];
      if (trace) begin
        $display("%0d response tag 0x%06h op %0d status %0d frame %0d", cycle, tag, op, status, frame);
      end
      // Nothing is judged before a reset has acted. A response during a
      // reset that answers no outstanding request is left out of the counts,
      // because before the first reset it is only the power-on state.
      response_counted = 1'b1;
      if (core_state != CORE_IDLE) begin
        response_counted = model.is_outstanding(tag);
        if (response_counted) begin
          void'(model.response(tag, op, status, frame, cycle));
        end
      end else begin
        // A status the test itself expects is judged first, so that its
        // failure names the request's role
        if (tag_status_exact.exists(tag) && status != tag_status_exact[tag]) begin
          fail($sformatf("%s answered %s, expected %s", tag_role[tag], status_name(status), status_name(tag_status_exact[tag])));
        end
        message = model.response(tag, op, status, frame, cycle);
        if (message != "") begin
          fail(message);
        end
      end
    end
    if (response_fire && response_counted) begin
      response_count++;
      last_response_cycle = cycle;
      tag_response_cycle[tag] = cycle;
      tag_response_status[tag] = status;
      tag_response_frame[tag] = frame;
      status_count[op][status]++;
      if (tag_accept_cycle.exists(tag)) begin
        latency = int'(cycle - tag_accept_cycle[tag] - 1);
        if (tag_latency_limit.exists(tag)) begin
          if (latency > tag_latency_limit[tag]) begin
            fail($sformatf("tag 0x%06h: response valid %0d cycles after its request, limit %0d", tag, latency, tag_latency_limit[tag]));
          end
        end
        if (tag_latency_exact.exists(tag)) begin
          if (latency != tag_latency_exact[tag]) begin
            fail($sformatf("tag 0x%06h: response valid %0d cycles after its request, specified %0d", tag, latency, tag_latency_exact[tag]));
          end
        end
        // A hit's latency gives its pair, which also narrows an entry whose
        // word the model could not decide
        if (tag_latency_pairs.exists(tag)) begin
          message = model.pair_seen(tag_page[tag], pairs_of_latency(latency));
          if (message != "") begin
            fail($sformatf("tag 0x%06h: %s, %0d cycles", tag, message, latency));
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Fetch
    // ------------------------------------------------------------------------

    fetch_new = mem_fetch_valid && !previous_fetch_stalled;
    if (fetch_new) begin
      current_fetch_id = 0;
      last_fetch_word = mem_fetch_data;
      if (trace) begin
        $display("%0d fetch frame %0d epoch %0d page 0x%010h", cycle, mem_fetch_data[55:43], mem_fetch_data[42:40], mem_fetch_data[39:0]);
      end
      // Fetches are counted, like they are judged, only outside a reset
      if (core_state == CORE_IDLE) begin
        fetch_count++;
        message = model.fetch_seen(mem_fetch_data[55:43], mem_fetch_data[42:40], mem_fetch_data[39:0], cycle, fetch_id);
        if (message != "") begin
          fail(message);
        end
        current_fetch_id = fetch_id;
      end
    end
    if (fetch_fire && core_state == CORE_IDLE) begin
      if (current_fetch_id != 0) begin
        model.fetch_taken(current_fetch_id, cycle);
      end
      fill.due = cycle + rand_range(fill_delay_min, fill_delay_max);
      fill.frame = mem_fetch_data[55:43];
      fill.epoch = mem_fetch_data[42:40];
      fill.forced = 1'b0;
      if (fill_hold) begin
        held_fills.push_back(fill);
      end else begin
        fill_queue.push_back(fill);
      end
    end

    // ------------------------------------------------------------------------
    // Fill credit sampled at this edge
    // ------------------------------------------------------------------------

    if (mem_fill_valid) begin
      if (trace) begin
        $display("%0d fill frame %0d epoch %0d", cycle, mem_fill_frame, mem_fill_epoch);
      end
      // The engine ignores a fill during a reset, and gets none during BIST
      if (core_state == CORE_IDLE && bist_state == BIST_IDLE) begin
        void'(model.fill_sent(mem_fill_frame, mem_fill_epoch, cycle));
      end
    end

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    if (host_req_valid && !host_req_ready) begin
      stall_count++;
    end
    if (request_fire) begin
      accept_count++;
      tag_accept_cycle[present_tag] = cycle;
      if (trace) begin
        $display("%0d request tag 0x%06h op %0d page 0x%010h", cycle, present_tag, present_op, present_page);
      end
      if (core_state != CORE_IDLE) begin
        if (cycle <= core_assert_cycle + RESET_GRACE) begin
          model.accept_discarded(present_tag, present_op, present_page, cycle);
        end else begin
          fail("request accepted while rst_n is asserted");
        end
      end else begin
        message = model.accept(present_tag, present_op, present_page, cycle);
        if (message != "") begin
          fail(message);
        end
      end
      if (present_from_queue) begin
        void'(request_queue.pop_front());
      end else if (traffic_profile == PROFILE_WORKLOAD || traffic_profile == PROFILE_CHURN) begin
        next_shard = (next_shard + 1) % SHARD_COUNT;
      end else if (traffic_profile == PROFILE_BUILD) begin
        build_taken(present_tag, present_op, present_page);
      end else if (traffic_profile == PROFILE_RATE) begin
        rate_taken(present_op, present_page);
      end
      present_valid = 1'b0;
    end
    if (track_parked && model.parked_count() > peak_parked) begin
      peak_parked = model.parked_count();
    end

    // ------------------------------------------------------------------------
    // Core reset requested by the test
    // ------------------------------------------------------------------------

    if (!rst_n && core_state == CORE_IDLE) begin
      core_state = CORE_ASSERTED;
      core_assert_cycle = cycle;
      core_reset_count++;
      first_access_seen = 1'b0;
      model.release_outstanding(1'b0);
      model.core_reset(core_reset_together);
      bist_state = BIST_IDLE;
    end

    if (core_reset_driving) begin
      if (cycle - core_drive_cycle >= RESET_CLK_CYCLES && ring_cycle - core_drive_ring_cycle >= RESET_RING_CYCLES) begin
        rst_n <= 1'b1;
        core_reset_driving = 1'b0;
      end
    end else if (core_reset_request && cycle >= core_reset_at) begin
      rst_n <= 1'b0;
      core_reset_request = 1'b0;
      core_reset_driving = 1'b1;
      core_drive_cycle = cycle;
      core_drive_ring_cycle = ring_cycle;
    end

    // ------------------------------------------------------------------------
    // Next fill credit
    // ------------------------------------------------------------------------

    mem_fill_valid <= 1'b0;
    pick = -1;
    for (int i = 0; i < fill_queue.size(); i++) begin
      if (fill_queue[i].due <= cycle + 1 && (fill_queue[i].forced || (!fill_pause && core_state == CORE_IDLE && bist_state == BIST_IDLE))) begin
        if (pick < 0 || fill_queue[i].due < fill_queue[pick].due) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      mem_fill_valid <= 1'b1;
      mem_fill_frame <= fill_queue[pick].frame;
      mem_fill_epoch <= fill_queue[pick].epoch;
      fill_queue.delete(pick);
    end else if (bogus_fill_permille > 0 && !fill_pause && core_state == CORE_IDLE && bist_state == BIST_IDLE && chance(bogus_fill_permille)) begin
      // Fill of an old epoch, or of a frame outside the pool
      mem_fill_valid <= 1'b1;
      if (chance(500)) begin
        mem_fill_frame <= 13'(rand_below(64));
        mem_fill_epoch <= model.epoch - 3'(rand_range(1, 7));
      end else begin
        mem_fill_frame <= 13'(FRAME_COUNT + rand_below(8192 - FRAME_COUNT));
        mem_fill_epoch <= model.epoch;
      end
    end

    // ------------------------------------------------------------------------
    // Next request
    // ------------------------------------------------------------------------

    if (present_valid && !present_from_queue) begin
      present_valid = 1'b0;
    end
    if (!present_valid) begin
      if (request_queue.size() > 0 && request_queue[0].not_before <= cycle + 1) begin
        present_valid = 1'b1;
        present_from_queue = 1'b1;
        present_op = request_queue[0].op;
        present_page = request_queue[0].page;
        present_tag = request_queue[0].tag;
      end else if (request_queue.size() == 0 && traffic_on && chance(offer_permille)) begin
        if (generate_request(present_op, present_page)) begin
          present_valid = 1'b1;
          present_from_queue = 1'b0;
          present_tag = new_tag();
        end
      end
    end
    host_req_valid <= present_valid;
    host_req_data <= {present_op, present_tag, present_page};

    // ------------------------------------------------------------------------
    // Ready policies
    // ------------------------------------------------------------------------

    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
      host_rsp_ready <= 1'b0;
    end else begin
      host_rsp_ready <= chance(rsp_ready_permille);
    end
    if (fetch_stall_left > 0) begin
      fetch_stall_left--;
      mem_fetch_ready <= 1'b0;
    end else begin
      mem_fetch_ready <= chance(fetch_ready_permille);
    end

    previous_rsp_stalled = host_rsp_valid && !host_rsp_ready;
    previous_rsp_data = host_rsp_data;
    previous_fetch_stalled = mem_fetch_valid && !mem_fetch_ready;
    previous_fetch_data = mem_fetch_data;
    if (core_state != CORE_IDLE) begin
      previous_rsp_stalled = 1'b0;
      previous_fetch_stalled = 1'b0;
    end

    model.tick(cycle);

    // Progress: a request that does not wait for a fill is answered in time
    if (cycle % 512 == 0 && core_state == CORE_IDLE) begin
      oldest = model.oldest_active(tag);
      if (oldest >= 0 && cycle - oldest > PROGRESS_LIMIT) begin
        fail($sformatf("tag 0x%06h op %0d page 0x%010h accepted at cycle %0d is not answered after %0d cycles; last response at cycle %0d",
                       tag, model.outstanding[tag].op, model.outstanding[tag].page, oldest, PROGRESS_LIMIT, last_response_cycle));
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    end
  end

  // ==========================================================================
  // Ring clock process: one word in flight at a time
  // ==========================================================================

  bit          ring_command_pending;
  logic [31:0] ring_command_word;
  bit          ring_result_ready;
  logic [31:0] ring_result_word;
  bit          ring_result_lost;
  longint      ring_command_cycle;
  longint      ring_command_clk_cycle;

  bit          ring_in_flight;
  longint      ring_due;
  logic [31:0] ring_flight_word;

  bit          ring_reset_request;
  longint      ring_reset_at;
  bit          ring_reset_probe;
  bit          ring_probe_waiting;
  longint      ring_probe_cycle;
  logic [31:0] ring_reset_probe_word;
  bit          ring_early_word;
  bit          ring_early_pending;
  bit          ring_reset_active;
  bit          ring_reset_done;
  longint      ring_assert_cycle;
  longint      ring_assert_clk_cycle;
  longint      ring_release_cycle;
  longint      ring_reset_count;

  // Reads sent in every ring_clk cycle, from a list in turn
  typedef struct {
    logic [31:0] word;
    logic [31:0] reply;
    longint      due;
    longint      clk_cycle;
  } ring_read_t;

  bit          ring_stream_on;
  logic [31:0] ring_stream_words[$];
  int          ring_stream_next;
  ring_read_t  ring_stream_sent[$];
  ring_read_t  ring_stream_replies[$];

  function automatic logic [31:0] ring_expected(logic [31:0] word);
    ring_word_t command;
    command = word;
    if (command.reply) begin
      return word;
    end
    if (command.hop >= RING_NODES) begin
      command.hop = command.hop - 6'(RING_NODES);
      return command;
    end
    command.hop = '0;
    command.reply = 1'b1;
    return command;
  endfunction

  function automatic void ring_present(logic [31:0] word);
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    ring_in_flight = 1'b1;
    ring_result_ready = 1'b0;
    ring_flight_word = word;
    ring_due = ring_cycle + RING_NODES + 1;
    ring_command_cycle = ring_cycle;
    ring_command_clk_cycle = cycle;
  endfunction

  always @(posedge ring_clk) begin
    ring_word_t command;
    logic [31:0] expected;
    ring_read_t read;
    bit in_grace;

    ring_cycle = ring_cycle + 1;
    in_grace = ring_reset_active && ring_cycle <= ring_assert_cycle + RING_RESET_GRACE;

    // Output word
    if (ring_reset_active && !in_grace && ring_out_valid) begin
      fail("ring_out_valid high while ring_rst_n is asserted");
    end
    if (ring_out_valid && !ring_reset_active && ring_stream_sent.size() > 0 && ring_cycle == ring_stream_sent[0].due) begin
      read = ring_stream_sent.pop_front();
      expected = ring_expected(read.word);
      if (ring_out_data[31:16] != expected[31:16]) begin
        fail($sformatf("ring reply to 0x%08h is 0x%08h, expected 0x%04hxxxx", read.word, ring_out_data, expected[31:16]));
      end
      read.reply = ring_out_data;
      read.clk_cycle = cycle;
      ring_stream_replies.push_back(read);
    end else if (ring_out_valid && !ring_reset_active) begin
      if (ring_in_flight && ring_cycle == ring_due) begin
        expected = ring_expected(ring_flight_word);
        command = ring_flight_word;
        if (command.reply || command.hop >= RING_NODES) begin
          if (ring_out_data != expected) begin
            fail($sformatf("ring word 0x%08h left as 0x%08h, expected 0x%08h", ring_flight_word, ring_out_data, expected));
          end
        end else begin
          if (ring_out_data[31:16] != expected[31:16]) begin
            fail($sformatf("ring reply to 0x%08h is 0x%08h, expected 0x%04hxxxx", ring_flight_word, ring_out_data, expected[31:16]));
          end
          if (command.write && ring_out_data[15:0] > 16'd1) begin
            fail($sformatf("ring write reply carries 0x%04h, expected 0 or 1", ring_out_data[15:0]));
          end
        end
        ring_result_word = ring_out_data;
        ring_result_lost = 1'b0;
        ring_result_ready = 1'b1;
        ring_in_flight = 1'b0;
      end else begin
        fail($sformatf("unexpected ring word 0x%08h at ring_out", ring_out_data));
      end
    end else if (ring_in_flight && ring_cycle >= ring_due) begin
      fail($sformatf("ring word 0x%08h did not leave ring_out %0d ring_clk cycles after it entered", ring_flight_word, RING_NODES));
    end else if (ring_stream_sent.size() > 0 && ring_cycle >= ring_stream_sent[0].due) begin
      fail($sformatf("ring word 0x%08h did not leave ring_out %0d ring_clk cycles after it entered", ring_stream_sent[0].word, RING_NODES));
    end

    ring_in_valid <= 1'b0;

    // Ring reset at its minimum length, optionally followed at once by a word
    if (ring_reset_active) begin
      if (ring_cycle - ring_assert_cycle >= RESET_RING_CYCLES && cycle - ring_assert_clk_cycle >= RESET_CLK_CYCLES) begin
        ring_rst_n <= 1'b1;
        ring_reset_active = 1'b0;
        ring_release_cycle = ring_cycle;
        if (ring_reset_probe) begin
          ring_probe_waiting = 1'b1;
          ring_probe_cycle = ring_cycle + RING_RESET_SYNC_CYCLES;
          ring_reset_probe = 1'b0;
          ring_early_pending = ring_early_word;
          ring_early_word = 1'b0;
        end else begin
          ring_reset_done = 1'b1;
        end
      end
    end else if (ring_probe_waiting && ring_early_pending && ring_cycle + 1 == ring_probe_cycle) begin
      // This word is sampled on the synchroniser's release edge, one cycle
      // early, so every node must ignore it. A word left at ring_out fails.
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_reset_probe_word;
      ring_early_pending = 1'b0;
    end else if (ring_probe_waiting && ring_cycle >= ring_probe_cycle) begin
      // The reset ends when its synchroniser releases, so the probe goes in the first cycle after that
      ring_present(ring_reset_probe_word);
      ring_probe_waiting = 1'b0;
      ring_reset_done = 1'b1;
    end else if (ring_reset_request && ring_cycle >= ring_reset_at) begin
      ring_rst_n <= 1'b0;
      ring_reset_request = 1'b0;
      ring_reset_active = 1'b1;
      ring_assert_cycle = ring_cycle;
      ring_assert_clk_cycle = cycle;
      ring_reset_count++;
      // The reset clears every node, so a word in flight is gone
      if (ring_in_flight) begin
        ring_result_word = '0;
        ring_result_lost = 1'b1;
        ring_result_ready = 1'b1;
        ring_in_flight = 1'b0;
      end
    end

    // Next command
    if (!ring_reset_active && !ring_probe_waiting && !ring_in_flight && ring_command_pending && !(ring_reset_request && ring_cycle + 1 >= ring_reset_at)) begin
      ring_present(ring_command_word);
      ring_command_pending = 1'b0;
    end else if (ring_stream_on && !ring_reset_active && !ring_probe_waiting && !ring_in_flight && !ring_command_pending) begin
      read.word = ring_stream_words[ring_stream_next % ring_stream_words.size()];
      read.reply = '0;
      read.due = ring_cycle + RING_NODES + 1;
      read.clk_cycle = 0;
      ring_in_valid <= 1'b1;
      ring_in_data <= read.word;
      ring_stream_sent.push_back(read);
      ring_stream_next++;
    end
  end

  // ==========================================================================
  // Probes into the design
  // ==========================================================================

  // Counts for the conflict run's report. They never decide a pass or a
  // fail, and they are built only with PHT_BENCH_PROBES defined, because
  // sign-off runs this bench on netlists and forbids references into the
  // design.
  localparam int ENTRY_BITS = $clog2(OPS_IN_FLIGHT);

  typedef struct {
    longint cycles;
    longint ready_low;
    longint issue_held;
    longint held_side;
    longint held_queue;
    longint held_lane;
    longint held_limit;
    longint held_waiter;
    int     busy_most[SHARD_COUNT];
    int     pending_most[SHARD_COUNT];
    longint allocations[SHARD_COUNT][OPS_IN_FLIGHT];
    longint reads[SHARD_COUNT];
    longint speculative[SHARD_COUNT];
    longint writebacks[SHARD_COUNT];
    longint queue_waits[SHARD_COUNT];
  } probe_counts_t;

  probe_counts_t probe_counts;

  function automatic void probe_clear();
    probe_counts = '{default: 0};
  endfunction

`ifdef PHT_BENCH_PROBES

  logic [OPS_IN_FLIGHT-1:0] probe_busy        [SHARD_COUNT];
  logic [OPS_IN_FLIGHT-1:0] probe_pending     [SHARD_COUNT];
  logic                     probe_allocate    [SHARD_COUNT];
  logic [ENTRY_BITS-1:0]    probe_free_index  [SHARD_COUNT];
  logic                     probe_writeback   [SHARD_COUNT];
  logic                     probe_read        [SHARD_COUNT];
  logic                     probe_speculative [SHARD_COUNT];
  logic                     probe_queue_wait  [SHARD_COUNT];

`define PHT_SHARD_PROBES(k) \
  assign probe_busy[k]        = dut.u_shard``k.u_latch_table.busy; \
  assign probe_pending[k]     = dut.u_shard``k.u_latch_table.pending; \
  assign probe_allocate[k]    = dut.u_shard``k.u_latch_table.allocate; \
  assign probe_free_index[k]  = dut.u_shard``k.u_latch_table.free_index; \
  assign probe_writeback[k]   = dut.u_shard``k.u_schedule.writeback_issue; \
  assign probe_read[k]        = dut.u_shard``k.u_schedule.next_valid && dut.u_shard``k.u_schedule.next_ce != '0; \
  assign probe_speculative[k] = dut.u_shard``k.u_schedule.next_valid && dut.u_shard``k.u_schedule.next_speculative; \
  assign probe_queue_wait[k]  = dut.u_shard``k.u_schedule.queue_head.valid && !dut.u_shard``k.u_schedule.queue_pop;

  `PHT_SHARD_PROBES(0)
  `PHT_SHARD_PROBES(1)
  `PHT_SHARD_PROBES(2)
  `PHT_SHARD_PROBES(3)

`undef PHT_SHARD_PROBES

  logic probe_issue_held;
  logic probe_side_waiting;
  logic probe_queue_ok;
  logic probe_lane_ok;
  logic probe_limit_ok;
  logic probe_waiter_ok;

  assign probe_issue_held   = dut.u_issue.next_present && !dut.u_issue.next_go;
  assign probe_side_waiting = dut.u_issue.side_waiting[dut.u_issue.next_shard];
  assign probe_queue_ok     = dut.u_issue.queue_ok;
  assign probe_lane_ok      = dut.u_issue.space_ok;
  assign probe_limit_ok     = dut.u_issue.frames_ok;
  assign probe_waiter_ok    = dut.u_issue.waiter_ok;

  localparam bit PROBES_BUILT = 1'b1;

  // Sampled before the edge's updates, like the ports
  always @(posedge clk) begin
    int in_use;
    probe_counts.cycles++;
    if (!host_req_ready) begin
      probe_counts.ready_low++;
    end
    if (probe_issue_held) begin
      probe_counts.issue_held++;
      probe_counts.held_side   += longint'(probe_side_waiting);
      probe_counts.held_queue  += longint'(!probe_queue_ok);
      probe_counts.held_lane   += longint'(!probe_lane_ok);
      probe_counts.held_limit  += longint'(!probe_limit_ok);
      probe_counts.held_waiter += longint'(!probe_waiter_ok);
    end
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      in_use = $countones(probe_busy[shard]);
      if (in_use > probe_counts.busy_most[shard]) begin
        probe_counts.busy_most[shard] = in_use;
      end
      in_use = $countones(probe_pending[shard]);
      if (in_use > probe_counts.pending_most[shard]) begin
        probe_counts.pending_most[shard] = in_use;
      end
      if (probe_allocate[shard]) begin
        probe_counts.allocations[shard][probe_free_index[shard]]++;
      end
      probe_counts.reads[shard]       += longint'(probe_read[shard]);
      probe_counts.speculative[shard] += longint'(probe_speculative[shard]);
      probe_counts.writebacks[shard]  += longint'(probe_writeback[shard]);
      probe_counts.queue_waits[shard] += longint'(probe_queue_wait[shard]);
    end
  end

`else

  localparam bit PROBES_BUILT = 1'b0;

`endif

  function automatic void probe_report(string name, int shard);
    string text;
    if (!PROBES_BUILT) begin
      $display("%s: no probe counts (bench built without PHT_BENCH_PROBES)", name);
      return;
    end
    $display("%s: host_req_ready low in %0d of %0d cycles; issue held in %0d: side message %0d, input-queue credit %0d, lane reservation %0d, outstanding limit %0d, waiter words %0d",
             name, probe_counts.ready_low, probe_counts.cycles, probe_counts.issue_held, probe_counts.held_side,
             probe_counts.held_queue, probe_counts.held_lane, probe_counts.held_limit, probe_counts.held_waiter);
    $display("%s: shard %0d latch table at most %0d entries busy and %0d write-backs pending; read cycles %0d (%0d speculative), write-back cycles %0d, input queue head waiting %0d",
             name, shard, probe_counts.busy_most[shard], probe_counts.pending_most[shard], probe_counts.reads[shard],
             probe_counts.speculative[shard], probe_counts.writebacks[shard], probe_counts.queue_waits[shard]);
    text = "";
    for (int entry = 0; entry < OPS_IN_FLIGHT; entry++) begin
      text = {text, $sformatf(" %0d", probe_counts.allocations[shard][entry])};
    end
    $display("%s: shard %0d allocations by latch entry 0 to %0d:%s", name, shard, OPS_IN_FLIGHT - 1, text);
  endfunction

  // ==========================================================================
  // Test thread helpers
  // ==========================================================================

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [21:0] send(logic [1:0] op, logic [39:0] page, longint not_before);
    request_t request;
    request.op = op;
    request.page = page;
    request.tag = new_tag();
    request.not_before = not_before;
    request_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic wait_answered(logic [21:0] tag, int limit);
    int waited;
    waited = 0;
    while (!tag_response_cycle.exists(tag)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tag 0x%06h not answered within %0d cycles", tag, limit));
      end
    end
  endtask

  task automatic wait_queue_empty(int limit);
    int waited;
    waited = 0;
    while (request_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests still queued after %0d cycles (host_req_ready held low)", request_queue.size(), limit));
      end
    end
  endtask

  // Every request answered that must be answered
  task automatic drain(int limit);
    int waited;
    logic [21:0] first_tag;
    waited = 0;
    traffic_on = 1'b0;
    wait_queue_empty(limit);
    @(negedge clk);
    while (model.unanswered_required(first_tag) > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests unanswered after %0d cycles, first tag 0x%06h page 0x%010h op %0d accepted at cycle %0d",
                       model.unanswered_required(first_tag), limit, first_tag, model.outstanding[first_tag].page,
                       model.outstanding[first_tag].op, model.outstanding[first_tag].accept_cycle));
      end
    end
  endtask

  task automatic release_held_fills(int spacing);
    longint due;
    int index;
    fill_t fill;
    due = cycle + 2;
    while (held_fills.size() > 0) begin
      index = rand_below(held_fills.size());
      fill = held_fills[index];
      held_fills.delete(index);
      fill.due = due;
      fill_queue.push_back(fill);
      due = due + spacing;
    end
  endtask

  // Held fill of one frame, sent at an exact cycle
  task automatic release_fill_at(logic [12:0] frame, longint due);
    for (int i = 0; i < held_fills.size(); i++) begin
      if (held_fills[i].frame == frame) begin
        held_fills[i].due = due;
        held_fills[i].forced = 1'b1;
        fill_queue.push_back(held_fills[i]);
        held_fills.delete(i);
        return;
      end
    end
    fail($sformatf("no held fill for frame %0d", frame));
  endtask

  // Miss on a page, and wait until its fetch has been taken
  task automatic miss_and_wait(logic [39:0] page, output logic [21:0] tag, output logic [12:0] frame);
    int waited;
    tag = send(OP_LOOKUP, page, 0);
    waited = 0;
    while (!model.fetch_taken_for(page, frame)) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("no fetch taken for the miss on page 0x%010h", page));
      end
    end
  endtask

  function automatic void set_quiet_ports();
    rsp_ready_permille = 1000;
    fetch_ready_permille = 1000;
    fill_delay_min = 64;
    fill_delay_max = 64;
    fill_hold = 1'b0;
    fill_pause = 1'b0;
    bogus_fill_permille = 0;
  endfunction

  // ==========================================================================
  // Ring access
  // ==========================================================================

  function automatic logic [31:0] ring_command(int node, bit write, logic [7:0] address, logic [15:0] data);
    ring_word_t command;
    command.hop = 6'(node);
    command.reply = 1'b0;
    command.write = write;
    command.address = address;
    command.data = data;
    return command;
  endfunction

  task automatic ring_transfer(logic [31:0] word, output logic [31:0] result, output bit lost);
    int waited;
    waited = 0;
    while (ring_command_pending || ring_in_flight || ring_reset_active || ring_reset_request) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("ring busy for 2000 cycles");
      end
    end
    ring_result_ready = 1'b0;
    ring_command_word = word;
    ring_command_pending = 1'b1;
    waited = 0;
    while (!ring_result_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no ring reply to 0x%08h", word));
      end
    end
    result = ring_result_word;
    lost = ring_result_lost;
  endtask

  task automatic ring_read(int node, logic [7:0] address, output logic [15:0] data);
    logic [31:0] result;
    bit lost;
    ring_transfer(ring_command(node, 1'b0, address, '0), result, lost);
    if (lost) begin
      fail($sformatf("ring read of node %0d address 0x%02h lost", node, address));
    end
    data = result[15:0];
  endtask

  task automatic ring_write(int node, logic [7:0] address, logic [15:0] data, output bit accepted);
    logic [31:0] result;
    bit lost;
    ring_transfer(ring_command(node, 1'b1, address, data), result, lost);
    accepted = !lost && result[0];
  endtask

  // A write is dropped while an earlier one still crosses; try again
  task automatic ring_write_retry(int node, logic [7:0] address, logic [15:0] data);
    bit accepted;
    for (int attempt = 0; attempt < 8; attempt++) begin
      ring_write(node, address, data, accepted);
      if (accepted) begin
        return;
      end
      idle(40);
    end
    fail($sformatf("ring write to node %0d address 0x%02h dropped eight times", node, address));
  endtask

  task automatic check_register(int node, logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] data;
    ring_read(node, address, data);
    if (data != expected) begin
      fail($sformatf("%s: node %0d register 0x%02h reads 0x%04h, expected 0x%04h", what, node, address, data, expected));
    end
  endtask

  // Reads in every ring_clk cycle. No other ring access may run meanwhile.
  task automatic ring_stream_start(logic [31:0] words[$]);
    ring_stream_words = words;
    ring_stream_next = 0;
    ring_stream_replies.delete();
    ring_stream_on = 1'b1;
  endtask

  task automatic ring_stream_stop();
    int waited;
    ring_stream_on = 1'b0;
    waited = 0;
    while (ring_stream_sent.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail("ring reads sent in every cycle still in flight 400 cycles after the last");
      end
    end
  endtask

  // Clear FILL_DROPS and the model's count together
  task automatic clear_fill_drops();
    ring_write_retry(NODE_HUB, REG_FILL_DROPS, 16'h0000);
    idle(30);
    model.fill_drops = 0;
    check_register(NODE_HUB, REG_FILL_DROPS, 16'h0000, "FILL_DROPS after a clear");
  endtask

  task automatic check_fill_drops(string what);
    idle(40);
    check_register(NODE_HUB, REG_FILL_DROPS, 16'(model.fill_drops), what);
  endtask

  task automatic check_epoch(string what);
    check_register(NODE_HUB, REG_EPOCH, 16'(model.epoch), what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic apply_core_reset(bit with_ring, longint at_cycle);
    int waited;
    core_reset_together = with_ring;
    core_reset_at = at_cycle;
    core_reset_request = 1'b1;
    if (with_ring) begin
      ring_reset_at = 0;
      ring_reset_done = 1'b0;
      ring_reset_request = 1'b1;
    end
    waited = 0;
    while (!core_reset_driving) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail("the core reset did not start");
      end
    end
  endtask

  // Fills every few cycles through the core reset and its table clear, of
  // frames outside the pool and of pool frames in both epochs. Each would
  // count in FILL_DROPS if it were taken.
  task automatic fills_during_reset();
    int sent;
    sent = 0;
    while (core_state == CORE_IDLE || cycle <= core_assert_cycle + RESET_GRACE) begin
      @(negedge clk);
    end
    while (core_state != CORE_IDLE) begin
      if (core_state == CORE_ASSERTED || cycle - core_release_cycle < TABLE_CLEAR_CYCLES - 16) begin
        case (sent % 3)
          0:       schedule_fill(13'(FRAME_COUNT + 16 + sent % 64), model.epoch, cycle + 1, 1'b1);
          1:       schedule_fill(13'(sent % 64), model.epoch, cycle + 1, 1'b1);
          default: schedule_fill(13'(sent % 64), model.epoch - 3'd1, cycle + 1, 1'b1);
        endcase
        sent++;
      end
      idle(7);
    end
    $display("resets: %0d fills sent during the core reset and its table clear", sent);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_reset_driving || core_reset_request || core_state != CORE_IDLE) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("core reset did not complete");
      end
    end
  endtask

  task automatic apply_ring_reset(longint at_ring_cycle, bit probe, logic [31:0] probe_word);
    ring_reset_at = at_ring_cycle;
    ring_reset_probe = probe;
    ring_reset_probe_word = probe_word;
    ring_reset_done = 1'b0;
    ring_reset_request = 1'b1;
  endtask

  task automatic wait_ring_reset_done();
    int waited;
    waited = 0;
    while (!ring_reset_done) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("the ring reset did not complete");
      end
    end
  endtask

  // Word sent in the first ring_clk cycle after a ring reset, with its reply
  task automatic check_ring_probe(string what);
    logic [15:0] expected;
    int waited;
    waited = 0;
    while (ring_in_flight || !ring_result_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: no reply to the ring word sent in the first ring_clk cycle after the reset", what));
      end
    end
    expected = (ring_reset_probe_word[31:26] == 6'(NODE_HUB)) ? 16'h0001 : 16'h0002;
    if (ring_result_lost || ring_result_word[15:0] != expected) begin
      fail($sformatf("%s: NODE_ID read in the first ring_clk cycle after the reset returned 0x%08h, expected data 0x%04h", what, ring_result_word, expected));
    end
  endtask

  task automatic check_first_access(string what);
    if (!first_access_seen) begin
      fail($sformatf("%s: no request taken in the first cycle host_req_ready was high", what));
    end
  endtask

  // ==========================================================================
  // BIST
  // ==========================================================================

  function automatic int node_of_shard(int shard);
    return shard + 1;
  endfunction

  function automatic int expected_fail_bits(int node);
    string text;
    int shard;
    int bank;
    int word;
    text = bist_fault;
    if (text.len() == 0 || node == NODE_HUB) begin
      return 0;
    end
    // u_shardS.u_table_bBwW names one table memory of one shard
    for (int i = 0; i + 20 < text.len(); i++) begin
      if (text.substr(i, i + 6) == "u_shard" && text.substr(i + 8, i + 16) == ".u_table_") begin
        shard = text.getc(i + 7) - "0";
        bank = text.getc(i + 18) - "0";
        word = text.getc(i + 20) - "0";
        if (node == node_of_shard(shard)) begin
          return 1 << (4 * bank + word);
        end
      end
    end
    return 0;
  endfunction

  // Full BIST of the engine: hub first, shards once test hold reads 1
  task automatic run_bist(bit with_shards, output longint first_start_cycle);
    bit accepted;

    fill_pause = 1'b1;
    first_start_cycle = cycle;
    ring_write(NODE_HUB, REG_BIST_CTRL, 16'h0001, accepted);
    first_start_cycle = ring_command_clk_cycle;
    check(accepted, "BIST start at the hub was dropped");
    traffic_on = 1'b0;
    model.release_parked();
    bist_drain_cycle = cycle;
    bist_state = BIST_DRAIN;
    finish_bist(with_shards, first_start_cycle);
  endtask

  // Test hold, shard starts, polls and the return of host_req_ready
  task automatic finish_bist(bit with_shards, longint first_start_cycle);
    logic [15:0] status;
    bit accepted;
    bit done[RING_NODES];
    longint done_cycle[RING_NODES];
    longint poll_cycle;
    int waited;
    logic [21:0] first_tag;

    // Test hold: every request in the shards answered or parked
    waited = 0;
    status = '0;
    while (!status[13]) begin
      ring_read(NODE_HUB, REG_BIST_STATUS, status);
      waited++;
      if (cycle - first_start_cycle > 8000) begin
        fail("test hold did not read 1 within 8,000 cycles of the BIST start");
      end
    end
    idle(20);
    if (model.unanswered_active(first_tag) > 0) begin
      fail($sformatf("test hold set with %0d requests neither answered nor parked, first tag 0x%06h", model.unanswered_active(first_tag), first_tag));
    end
    check(bist_state == BIST_HOLD, "test hold reads 1 while host_req_ready is high");

    if (with_shards) begin
      check_register(node_of_shard(0), REG_BIST_STATUS, 16'h2000, "shard 0 BIST_STATUS in test hold before its start");
      for (int shard = 0; shard < SHARD_COUNT; shard++) begin
        ring_write(node_of_shard(shard), REG_BIST_CTRL, 16'h0001, accepted);
        check(accepted, $sformatf("BIST start at shard %0d was dropped", shard));
        check(cycle - first_start_cycle < SHARD_START_WINDOW, "shard BIST started too late");
      end
    end

    // Poll every node until its test is done
    for (int node = 0; node < RING_NODES; node++) begin
      done[node] = 1'b0;
      done_cycle[node] = 0;
    end
    while (!done[0] || (with_shards && (!done[1] || !done[2] || !done[3] || !done[4]))) begin
      for (int node = 0; node < RING_NODES; node++) begin
        if (!done[node] && (node == NODE_HUB || with_shards)) begin
          poll_cycle = cycle;
          ring_read(node, REG_BIST_STATUS, status);
          if (status[14] && !status[15]) begin
            done[node] = 1'b1;
            done_cycle[node] = poll_cycle;
            if (status[7:0] != 8'(expected_fail_bits(node))) begin
              fail($sformatf("node %0d BIST fail bits 0x%02h, expected 0x%02h", node, status[7:0], expected_fail_bits(node)));
            end
          end
        end
      end
      if (cycle - first_start_cycle > BIST_LIMIT_CYCLES + 400) begin
        fail($sformatf("BIST not done at every node within %0d cycles of the first start", BIST_LIMIT_CYCLES));
      end
      idle(60);
    end
    for (int node = 0; node < RING_NODES; node++) begin
      if (done[node]) begin
        $display("BIST node %0d done, seen %0d cycles after the first start", node, done_cycle[node] - first_start_cycle);
        // A read copy is at most 3 ring_clk cycles old and the read takes
        // six ring_clk cycles, hence the margin.
        if (done_cycle[node] - first_start_cycle > BIST_LIMIT_CYCLES + 60) begin
          fail($sformatf("node %0d BIST done later than %0d cycles after the first start", node, BIST_LIMIT_CYCLES));
        end
      end
    end

    // Ready again after the core reset sequence that ends BIST
    waited = 0;
    while (bist_state != BIST_IDLE) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("host_req_ready did not rise after BIST");
      end
    end
    check(cycle - first_start_cycle <= BIST_LIMIT_CYCLES + READY_AFTER_RESET + 400, "host_req_ready rose late after BIST");
    fill_pause = 1'b0;
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic start_engine();
    int waited;
    waited = 0;
    while (core_state != CORE_IDLE || ring_reset_active) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("the engine did not leave the first reset");
      end
    end
    check_register(NODE_HUB, REG_NODE_ID, 16'h0001, "hub NODE_ID");
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      check_register(node_of_shard(shard), REG_NODE_ID, 16'h0002, $sformatf("shard %0d NODE_ID", shard));
    end
    check_epoch("EPOCH after both resets");
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  localparam int WORKLOAD_WARM_UP = 2000;
  localparam int WORKLOAD_WINDOW  = 5000;

  function automatic void set_workload_traffic();
    traffic_profile = PROFILE_WORKLOAD;
    offer_permille = 1000;
    weight_miss = 100;
    weight_insert = 50;
    weight_delete = 100;
    weight_unpin = 400;
    weight_lookup = 350;
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      shard_allowed[shard] = 1'b1;
    end
  endfunction

  // Responses per 1,000 cycles in a window after the warm-up
  task automatic workload_window(output longint figure, output longint window_responses, output longint window_accepts);
    longint window_start;
    longint accepts_start;
    traffic_on = 1'b1;
    idle(WORKLOAD_WARM_UP);
    window_start = response_count;
    accepts_start = accept_count;
    idle(WORKLOAD_WINDOW);
    window_responses = response_count - window_start;
    window_accepts = accept_count - accepts_start;
    traffic_on = 1'b0;
    drain(3000);
    figure = 1000 * window_responses / WORKLOAD_WINDOW;
  endtask

  task automatic test_workload();
    longint window_responses;
    longint window_accepts;
    longint figure;

    set_quiet_ports();
    set_workload_traffic();
    clear_fill_drops();

    // Steady state after 2,000 cycles of traffic
    begin_case("sustained traffic at one request per cycle");
    workload_window(figure, window_responses, window_accepts);
    check_fill_drops("FILL_DROPS after the workload");

    $display("workload: %0d requests, %0d responses in a window of %0d cycles, %0d misses, peak %0d fetches outstanding, %0d stall cycles",
             accept_count, window_responses, WORKLOAD_WINDOW, fetch_count, model.fetches_open_peak, stall_count);
    $display("FIGURE ops_per_kcycle %0d", figure);
    if (figure < 1000) begin
      fail($sformatf("workload throughput %0d responses per 1,000 cycles, required 1000", figure));
    end
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic measure_hit(logic [39:0] page, int pair, string what);
    logic [21:0] tag;
    int latency;
    idle(30);
    tag = send(OP_LOOKUP, page, 0);
    if (pair == 0 || pair == OVERFLOW_PAIR) begin
      tag_latency_exact[tag] = HIT_LATENCY_HOME;
    end else begin
      tag_latency_limit[tag] = HIT_LATENCY_LIMIT;
    end
    wait_answered(tag, 200);
    latency = int'(tag_response_cycle[tag] - tag_accept_cycle[tag] - 1);
    $display("latency: %s, pair %0d, %0d cycles", what, pair, latency);
    void'(send(OP_UNPIN, page, 0));
    idle(30);
  endtask

  // One burst sent twice to a drained shard must be answered in the same
  // cycles both times. It opens with an unpin of an absent page, whose latch
  // entry is freed at the update stage while later requests hold theirs, so
  // an entry counted free but never released reorders the write-backs.
  task automatic repeated_burst(int shard);
    logic [39:0] pages[$];
    logic [39:0] absent;
    logic [21:0] tags[2][$];
    longint start[2];
    longint offset[2];

    for (int i = 0; i < 16; i++) begin
      pages.push_back(fresh_page_with_home(shard, 30 + 9 * i, 20 + 7 * i));
      void'(send(OP_INSERT, pages[i], 0));
    end
    drain(1000);
    absent = fresh_page(shard);

    for (int round = 0; round < 2; round++) begin
      idle(20);
      start[round] = cycle + 4;
      tags[round].push_back(send(OP_UNPIN, absent, start[round]));
      foreach (pages[i]) begin
        tags[round].push_back(send(OP_UNPIN, pages[i], start[round] + 1 + i));
      end
      foreach (pages[i]) begin
        tags[round].push_back(send(OP_LOOKUP, pages[i], start[round] + 1 + pages.size() + i));
      end
      drain(1000);
    end

    foreach (tags[0][i]) begin
      offset[0] = tag_response_cycle[tags[0][i]] - start[0];
      offset[1] = tag_response_cycle[tags[1][i]] - start[1];
      check(offset[0] == offset[1], $sformatf("request %0d of a repeated burst to shard %0d answered %0d cycles after the start, the first time %0d",
                                              i, shard, offset[1], offset[0]));
    end

    foreach (pages[i]) begin
      void'(send(OP_UNPIN, pages[i], 0));
      void'(send(OP_DELETE, pages[i], 0));
    end
    drain(1000);
  endtask

  task automatic test_latency();
    logic [39:0] pages[$];
    logic [21:0] tag;
    int bucket0;
    int bucket1;

    set_quiet_ports();
    begin_case("one burst twice to a drained shard");
    repeated_burst(0);

    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      bucket0 = 16 + 40 * shard;
      bucket1 = 200 - 30 * shard;
      pages.delete();

      // Home pair full, second pair full, one page in the third pair
      begin_case($sformatf("lone hit latency in shard %0d", shard));
      for (int i = 0; i < 2 * PAIR_WORDS + 1; i++) begin
        pages.push_back(fresh_page_with_home(shard, bucket0, bucket1));
        tag = send(OP_INSERT, pages[i], 0);
        wait_answered(tag, 200);
        check(tag_response_status[tag] == ST_OK, $sformatf("latency setup insert %0d returned status %0d", i, tag_response_status[tag]));
      end
      check(model.pair_of(pages[0]) == 0 && model.pair_of(pages[PAIR_WORDS]) == 1 && model.pair_of(pages[2 * PAIR_WORDS]) == 2,
            "latency setup did not reach the third pair");

      measure_hit(pages[0], 0, $sformatf("shard %0d bank 0", shard));
      measure_hit(pages[1], 0, $sformatf("shard %0d bank 1", shard));
      measure_hit(pages[PAIR_WORDS], 1, $sformatf("shard %0d", shard));
      measure_hit(pages[2 * PAIR_WORDS], 2, $sformatf("shard %0d", shard));
    end
    drain(500);
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic final_sweep();
    logic [39:0] pages[$];
    int pin;
    pages.delete();
    foreach (model.pages[page]) begin
      pages.push_back(page);
    end
    foreach (pages[i]) begin
      pin = model.pin_of(pages[i]);
      for (int unpin = 0; unpin < pin; unpin++) begin
        void'(send(OP_UNPIN, pages[i], 0));
      end
      void'(send(OP_UNPIN, pages[i], 0));
      void'(send(OP_DELETE, pages[i], 0));
      void'(send(OP_DELETE, pages[i], 0));
    end
    drain(20000);
    check(model.live_count == 0, $sformatf("%0d entries left after the final sweep", model.live_count));
  endtask

  task automatic test_random();
    logic [15:0] data;
    set_quiet_ports();
    traffic_profile = PROFILE_RANDOM;
    weight_lookup = 30;
    weight_unpin = 35;
    weight_insert = 10;
    weight_delete = 25;
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      shard_allowed[shard] = 1'b1;
    end
    build_pool(24);
    clear_fill_drops();
    bogus_fill_permille = 3;
    traffic_on = 1'b1;

    // Phases of offered load and backpressure
    begin_case("random mixed operations with backpressure");
    for (int phase = 0; phase < 12; phase++) begin
      offer_permille = rand_range(300, 1000);
      rsp_ready_permille = (phase % 3 == 0) ? 1000 : rand_range(300, 1000);
      fetch_ready_permille = rand_range(200, 1000);
      fill_delay_min = rand_range(1, 40);
      fill_delay_max = fill_delay_min + rand_range(0, (phase % 4 == 1) ? 900 : 300);
      for (int step = 0; step < 10; step++) begin
        if (chance(150)) begin
          rsp_stall_left = rand_range(20, 120);
        end
        if (chance(150)) begin
          fetch_stall_left = rand_range(20, 120);
        end
        idle(100);
      end
      ring_read(NODE_HUB, REG_EPOCH, data);
      check(data == 16'(model.epoch), "EPOCH changed during traffic");
    end

    traffic_on = 1'b0;
    bogus_fill_permille = 0;
    rsp_ready_permille = 1000;
    fetch_ready_permille = 1000;
    drain(5000);
    check_fill_drops("FILL_DROPS after random traffic with stray fills");
    $display("random: %0d requests, %0d fetches, peak %0d fetches outstanding, statuses lookup %0d/%0d/%0d/%0d unpin %0d/%0d/%0d insert %0d/%0d delete %0d/%0d/%0d",
             accept_count, fetch_count, model.fetches_open_peak,
             status_count[OP_LOOKUP][ST_OK], status_count[OP_LOOKUP][ST_PIN_LIMIT], status_count[OP_LOOKUP][ST_FULL], status_count[OP_LOOKUP][ST_NO_FRAME],
             status_count[OP_UNPIN][ST_OK], status_count[OP_UNPIN][ST_NOT_FOUND], status_count[OP_UNPIN][ST_PIN_ZERO],
             status_count[OP_INSERT][ST_OK], status_count[OP_INSERT][ST_EXISTS],
             status_count[OP_DELETE][ST_OK], status_count[OP_DELETE][ST_NOT_FOUND], status_count[OP_DELETE][ST_PINNED]);
    final_sweep();
  endtask

  // ==========================================================================
  // Test: collide
  // ==========================================================================

  // Two lookups of one absent page, a given number of cycles apart
  task automatic double_miss(logic [39:0] page, int spacing);
    logic [21:0] first;
    logic [21:0] second;
    longint start;
    longint fetches_before;
    start = cycle + 4;
    fetches_before = fetch_count;
    first = send(OP_LOOKUP, page, start);
    second = send(OP_LOOKUP, page, start + spacing);
    wait_answered(first, 400);
    wait_answered(second, 400);
    check(tag_response_frame[first] == tag_response_frame[second], "two lookups of one absent page got different frames");
    check(fetch_count - fetches_before == 1, $sformatf("two lookups of one absent page sent %0d fetches", fetch_count - fetches_before));
    check(model.pin_of(page) == 2, "pin count after two lookups of one absent page");
  endtask

  task automatic lookup_all(logic [39:0] pages[$]);
    logic [21:0] tags[$];
    foreach (pages[i]) begin
      tags.push_back(send(OP_LOOKUP, pages[i], 0));
    end
    foreach (tags[i]) begin
      wait_answered(tags[i], 400);
      check(tag_response_status[tags[i]] == ST_OK, $sformatf("entry of page 0x%010h lost", pages[i]));
    end
  endtask

  // Back-to-back requests to one shard that each write another word, so
  // that write-backs queue. Twenty of the pages share one home pair.
  task automatic write_back_burst(int shard);
    logic [39:0] crowd[$];
    logic [39:0] spread[$];
    logic [39:0] live[$];
    logic [39:0] gone[$];
    logic [39:0] fresh[$];
    int bucket0;
    int bucket1;

    bucket0 = 12 + 61 * shard;
    bucket1 = 99 + 37 * shard;
    for (int i = 0; i < 20; i++) begin
      crowd.push_back(fresh_page_with_home(shard, bucket0, bucket1));
    end
    for (int i = 0; i < 16; i++) begin
      spread.push_back(fresh_page_with_home(shard, bucket0 + 8 + 9 * i, bucket1 + 120 + 7 * i));
    end
    for (int i = 0; i < 20; i++) begin
      live.push_back(crowd[i]);
      if (i < 16) begin
        live.push_back(spread[i]);
      end
    end

    // Insert, pin and unpin every page
    foreach (live[i]) begin
      void'(send(OP_INSERT, live[i], 0));
    end
    foreach (live[i]) begin
      void'(send(OP_LOOKUP, live[i], 0));
    end
    foreach (live[i]) begin
      void'(send(OP_UNPIN, live[i], 0));
    end
    foreach (live[i]) begin
      void'(send(OP_UNPIN, live[i], 0));
    end

    // Delete every third page, and fill the freed words of the crowded pair
    for (int i = 0; i < live.size(); i += 3) begin
      void'(send(OP_DELETE, live[i], 0));
      gone.push_back(live[i]);
    end
    for (int i = 0; i < 8; i++) begin
      crowd.push_back(fresh_page_with_home(shard, bucket0, bucket1));
      void'(send(OP_INSERT, crowd[crowd.size() - 1], 0));
      live.push_back(crowd[crowd.size() - 1]);
    end
    foreach (live[i]) begin
      void'(send(OP_LOOKUP, live[i], 0));
    end
    foreach (gone[i]) begin
      void'(send(OP_UNPIN, gone[i], 0));
      void'(send(OP_DELETE, gone[i], 0));
    end
    foreach (live[i]) begin
      void'(send(OP_UNPIN, live[i], 0));
    end
    drain(3000);

    // Every word read again, back to back and then spaced apart
    live.delete();
    foreach (crowd[i]) begin
      if (model.is_mapped(crowd[i])) begin
        live.push_back(crowd[i]);
      end
    end
    foreach (spread[i]) begin
      if (model.is_mapped(spread[i])) begin
        live.push_back(spread[i]);
      end
    end
    check(live.size() >= 24, $sformatf("only %0d pages left after the write-back burst in shard %0d", live.size(), shard));
    lookup_all(live);

    // Inserts with reads of absent pages of the same pairs between them,
    // then each page deleted and used again at once
    fresh.delete();
    for (int i = 0; i < 32; i++) begin
      fresh.push_back(fresh_page_with_home(shard, bucket0 + 8 + 9 * (i % 16), bucket1 + 120 + 7 * (i % 16)));
      void'(send(OP_INSERT, fresh[i], 0));
      void'(send(OP_UNPIN, fresh_page_with_home(shard, bucket0 + 8 + 9 * (i % 16), bucket1 + 120 + 7 * (i % 16)), 0));
    end
    foreach (fresh[i]) begin
      void'(send(OP_UNPIN, fresh[i], 0));
      void'(send(OP_DELETE, fresh[i], 0));
      void'(send(OP_UNPIN, fresh[i], 0));
      void'(send(OP_INSERT, fresh[i], 0));
      void'(send(OP_UNPIN, fresh[i], 0));
      void'(send(OP_UNPIN, fresh[i], 0));
      void'(send(OP_DELETE, fresh[i], 0));
      void'(send(OP_UNPIN, fresh[i], 0));
    end
    drain(3000);
    idle(20);
    foreach (live[i]) begin
      void'(send(OP_UNPIN, live[i], cycle + 4 + 3 * i));
    end
    drain(1000);
    foreach (live[i]) begin
      void'(send(OP_DELETE, live[i], 0));
    end
    drain(1000);
  endtask

  task automatic insert_serial(logic [39:0] page);
    logic [21:0] tag;
    tag = send(OP_INSERT, page, 0);
    wait_answered(tag, 300);
  endtask

  // Home pair 0 and 255 fills bank 0 bucket 0 word 0 first and bank 1
  // bucket 255 word 3 last, the positions that a latch entry never written
  // holds after a start of all zeros or all ones. Unpins of these two words
  // go between back-to-back unpins of other words, which queue write-backs
  // up to the forced limit. A lost update shows when every page is unpinned
  // once more and must answer PIN_ZERO.
  task automatic corner_word_burst(int shard);
    logic [39:0] corner[$];
    logic [39:0] others[$];
    longint start;

    for (int i = 0; i < PAIR_WORDS; i++) begin
      corner.push_back(fresh_page_with_home(shard, 0, 255));
      insert_serial(corner[i]);
    end
    check(model.pair_of(corner[0]) == 0 && model.pages[corner[0]].bank == 0 && model.pages[corner[0]].word == 0 &&
          model.pair_of(corner[PAIR_WORDS - 1]) == 0 && model.pages[corner[PAIR_WORDS - 1]].bank == 1 &&
          model.pages[corner[PAIR_WORDS - 1]].word == 3,
          $sformatf("corner pages of shard %0d not in the first and last words", shard));
    for (int i = 0; i < 24; i++) begin
      others.push_back(fresh_page_with_home(shard, 40 + 3 * i, 90 + 5 * i));
      void'(send(OP_INSERT, others[i], 0));
    end
    drain(1000);

    start = cycle + 4;
    foreach (others[i]) begin
      void'(send(OP_UNPIN, others[i], start + 2 * i));
      void'(send(OP_UNPIN, corner[(i % 2 == 0) ? 0 : PAIR_WORDS - 1], start + 2 * i + 1));
    end
    drain(1000);

    foreach (others[i]) begin
      void'(send(OP_UNPIN, others[i], 0));
    end
    foreach (corner[i]) begin
      void'(send(OP_UNPIN, corner[i], 0));
      void'(send(OP_UNPIN, corner[i], 0));
      void'(send(OP_DELETE, corner[i], 0));
    end
    foreach (others[i]) begin
      void'(send(OP_DELETE, others[i], 0));
    end
    drain(1000);
  endtask

  // Bursts to one shard that read words with a write-back pending. An unpin
  // of a page never seen writes nothing, so these fill the gaps and keep the
  // shard reading in every cycle, which defers the write-backs. Ballast pages
  // pinned or unpinned ahead of a burst leave their own write-backs pending,
  // so the burst's updates take other latch entries.
  localparam int BALLAST_PAGES = 15;

  logic [39:0] ballast[SHARD_COUNT][$];
  logic [1:0]  burst_ops[$];
  logic [39:0] burst_pages[$];

  function automatic void burst_step(logic [1:0] op, logic [39:0] page, int gap);
    for (int i = 1; i < gap; i++) begin
      burst_ops.push_back(OP_UNPIN);
      burst_pages.push_back('0);
    end
    burst_ops.push_back(op);
    burst_pages.push_back(page);
  endfunction

  function automatic void burst_padding(int count);
    for (int i = 0; i < count; i++) begin
      burst_ops.push_back(OP_UNPIN);
      burst_pages.push_back('0);
    end
  endfunction

  // Returns the cycle at which the first step is due
  function automatic longint send_burst(int shard, int depth);
    longint start;
    logic [39:0] page;
    start = cycle + 4;
    for (int i = 0; i < depth; i++) begin
      page = ballast[shard][i];
      void'(send(model.pin_of(page) > 0 ? OP_UNPIN : OP_LOOKUP, page, start + i));
    end
    foreach (burst_ops[i]) begin
      page = (burst_pages[i] == '0) ? fresh_page(shard) : burst_pages[i];
      void'(send(burst_ops[i], page, start + depth + i));
    end
    burst_ops.delete();
    burst_pages.delete();
    return start + depth;
  endfunction

  task automatic make_ballast();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      ballast[shard].delete();
      for (int i = 0; i < BALLAST_PAGES; i++) begin
        ballast[shard].push_back(fresh_page_with_home(shard, 130 + 9 * i, 3 + 11 * i));
        void'(send(OP_INSERT, ballast[shard][i], 0));
      end
    end
    drain(1000);
  endtask

  // Every request answered except lookups parked on a held fill
  task automatic settle(int limit);
    logic [21:0] first_tag;
    int waited;
    wait_queue_empty(limit);
    waited = 0;
    while (model.unanswered_active(first_tag) > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests unanswered after %0d cycles, first tag 0x%06h", model.unanswered_active(first_tag), limit, first_tag));
      end
    end
  endtask

  // Page placed in the next free word of a home pair, by insert or miss
  task automatic place_in_pair(int shard, int bucket0, int bucket1, int index, bit by_miss, output logic [39:0] page, output logic [12:0] frame);
    logic [21:0] tag;
    page = fresh_page_with_home(shard, bucket0, bucket1);
    if (by_miss) begin
      miss_and_wait(page, tag, frame);
      settle(400);
    end else begin
      insert_serial(page);
      frame = 13'(model.frame_of(page));
    end
    check(model.pair_of(page) == 0 && model.pages[page].bank == index % 2 && model.pages[page].word == index / 2,
          $sformatf("page 0x%010h not placed in bank %0d word %0d of its home pair", page, index % 2, index / 2));
  endtask

  // Valid page at pin 1: unpin to 0, unpin, delete, insert again and delete,
  // each step a given number of cycles after the one before. A page in the
  // last free word of its pair cannot come back to it, so it is deleted
  // only in the last burst.
  task automatic valid_word_bursts(logic [39:0] page, int shard, bit last_word);
    int gap;
    for (int depth = 0; depth <= BALLAST_PAGES; depth++) begin
      gap = 2 + depth % 5;
      burst_step(OP_UNPIN, page, 1);
      burst_step(OP_UNPIN, page, gap);
      if (!last_word || depth == BALLAST_PAGES) begin
        burst_step(OP_DELETE, page, gap);
        burst_step(OP_INSERT, page, gap);
        burst_step(OP_DELETE, page, gap);
      end else begin
        burst_step(OP_LOOKUP, page, gap);
        burst_step(OP_DELETE, page, gap);
      end
      burst_padding(4);
      void'(send_burst(shard, depth));
      settle(400);
      check(model.pin_of(page) == 1, $sformatf("page 0x%010h not back at pin 1 after the burst with steps %0d cycles apart", page, gap));
    end
  endtask

  // Pending page at pin 1: unpin to 0, unpin and delete; then pin again
  // and insert
  task automatic pending_word_bursts(logic [39:0] page, int shard, int depth);
    for (int gap = 2; gap <= 6; gap++) begin
      burst_step(OP_UNPIN, page, 1);
      burst_step(OP_UNPIN, page, gap);
      burst_step(OP_DELETE, page, gap);
      burst_padding(4);
      void'(send_burst(shard, (depth + gap - 2) % (BALLAST_PAGES + 1)));
      settle(400);
      burst_step(OP_LOOKUP, page, 1);
      burst_step(OP_INSERT, page, gap);
      burst_step(OP_UNPIN, page, gap);
      burst_step(OP_LOOKUP, page, gap);
      burst_padding(4);
      void'(send_burst(shard, (depth + gap + 3) % (BALLAST_PAGES + 1)));
      settle(400);
    end
  endtask

  // Lookups of a pending page three cycles apart, with its fill credit sent
  // at a given offset from the first, so that the fill completion meets a
  // pinned copy of the word waiting for write-back. Every pin is then
  // removed and the page deleted, which needs the entry valid.
  task automatic fill_under_lookups(logic [39:0] page, logic [12:0] frame, int shard, int depth, int offset);
    longint first;
    int pin;
    for (int i = 0; i < 6; i++) begin
      burst_step(OP_LOOKUP, page, (i == 0) ? 1 : 3);
    end
    burst_padding(12);
    first = send_burst(shard, depth);
    release_fill_at(frame, first + offset);
    drain(600);
    pin = model.pin_of(page);
    for (int i = 0; i < pin; i++) begin
      void'(send(OP_UNPIN, page, 0));
    end
    void'(send(OP_DELETE, page, 0));
    drain(600);
    check(!model.is_mapped(page), $sformatf("page 0x%010h not deleted after its fill and %0d unpins", page, pin));
  endtask

  task automatic test_collide();
    logic [39:0] pages[$];
    logic [39:0] home[$];
    logic [39:0] page;
    logic [39:0] neighbour;
    logic [21:0] first;
    logic [21:0] second;
    logic [39:0] bucket_pages[3];
    logic [12:0] frame;
    longint start;
    longint stalls_before;
    longint first_accept;
    longint last_accept;
    int bucket0;
    int bucket1;
    int shard;

    set_quiet_ports();

    // Two lookups of one absent page, one to eight cycles apart
    begin_case("two lookups of one absent page");
    for (int spacing = 1; spacing <= 8; spacing++) begin
      page = fresh_page(spacing % SHARD_COUNT);
      double_miss(page, spacing);
      pages.push_back(page);
    end
    lookup_all(pages);

    // Inserts homed at neighbouring pairs with both candidates full
    begin_case("inserts homed at neighbouring pairs with full candidates");
    for (int trial = 0; trial < 2; trial++) begin
      shard = 1 + 2 * trial;
      bucket0 = 60 + 30 * trial;
      bucket1 = 140 - 50 * trial;
      home.delete();
      for (int i = 0; i < PAIR_WORDS; i++) begin
        home.push_back(fresh_page_with_home(shard, bucket0, bucket1));
        insert_serial(home[i]);
      end

      // Miss that probes into the next pair, twice in adjacent cycles
      page = fresh_page_with_home(shard, bucket0, bucket1);
      double_miss(page, 1);
      home.push_back(page);
      check(model.pair_of(page) == 1, "miss on a full home pair did not reach the next pair");

      // Insert into the next pair next to an insert homed there
      start = cycle + 4;
      page = fresh_page_with_home(shard, bucket0, bucket1);
      neighbour = fresh_page_with_home(shard, bucket0 + 1, bucket1 + 1);
      first = send(OP_INSERT, page, start);
      second = send(OP_INSERT, neighbour, start + 1);
      wait_answered(first, 300);
      wait_answered(second, 300);
      check(tag_response_status[first] == ST_OK && tag_response_status[second] == ST_OK, "neighbouring inserts failed");
      check(tag_response_frame[first] != tag_response_frame[second], "neighbouring inserts got one frame");
      home.push_back(page);
      home.push_back(neighbour);

      // Same in the other order
      start = cycle + 4;
      neighbour = fresh_page_with_home(shard, bucket0 + 1, bucket1 + 1);
      page = fresh_page_with_home(shard, bucket0, bucket1);
      first = send(OP_INSERT, neighbour, start);
      second = send(OP_INSERT, page, start + 1);
      wait_answered(first, 300);
      wait_answered(second, 300);
      home.push_back(page);
      home.push_back(neighbour);

      lookup_all(home);
    end

    // Pages of one bucket, one to four cycles apart
    begin_case("pages of one bucket one to four cycles apart");
    for (int spacing = 1; spacing <= 4; spacing++) begin
      shard = spacing % SHARD_COUNT;
      bucket0 = 100 + 7 * spacing;
      bucket1 = 30 + 11 * spacing;
      for (int i = 0; i < 3; i++) begin
        // The third page shares only the bank 0 bucket
        bucket_pages[i] = fresh_page_with_home(shard, bucket0, (i == 2) ? bucket1 + 50 : bucket1);
      end
      start = cycle + 4;
      void'(send(OP_INSERT, bucket_pages[0], start));
      void'(send(OP_INSERT, bucket_pages[1], start + spacing));
      void'(send(OP_INSERT, bucket_pages[2], start + 2 * spacing));
      void'(send(OP_LOOKUP, bucket_pages[0], start + 3 * spacing));
      void'(send(OP_LOOKUP, bucket_pages[1], start + 4 * spacing));
      void'(send(OP_LOOKUP, bucket_pages[2], start + 5 * spacing));
      void'(send(OP_UNPIN, bucket_pages[1], start + 6 * spacing));
      void'(send(OP_DELETE, bucket_pages[2], start + 7 * spacing));
      void'(send(OP_UNPIN, bucket_pages[2], start + 8 * spacing));
      void'(send(OP_UNPIN, bucket_pages[2], start + 9 * spacing));
      void'(send(OP_DELETE, bucket_pages[2], start + 10 * spacing));
      void'(send(OP_LOOKUP, bucket_pages[1], start + 11 * spacing));
      void'(send(OP_INSERT, bucket_pages[2], start + 12 * spacing));
      void'(send(OP_LOOKUP, bucket_pages[0], start + 13 * spacing));
      drain(500);
      home.delete();
      for (int i = 0; i < 3; i++) begin
        home.push_back(bucket_pages[i]);
      end
      lookup_all(home);
    end

    // Two inserts into one bucket in adjacent cycles, the last free word
    // of the home pair taken by the first
    begin_case("two inserts into one bucket in adjacent cycles");
    for (int trial = 0; trial < 4; trial++) begin
      shard = trial;
      bucket0 = 200 + 9 * trial;
      bucket1 = 80 + 13 * trial;
      home.delete();
      for (int i = 0; i < PAIR_WORDS - 1; i++) begin
        home.push_back(fresh_page_with_home(shard, bucket0, bucket1));
        insert_serial(home[i]);
      end
      start = cycle + 4;
      page = fresh_page_with_home(shard, bucket0, bucket1);
      neighbour = fresh_page_with_home(shard, bucket0, bucket1);
      first = send(OP_INSERT, page, start);
      second = send(OP_INSERT, neighbour, start + 1);
      wait_answered(first, 300);
      wait_answered(second, 300);
      check(tag_response_frame[first] != tag_response_frame[second], "adjacent inserts into one bucket got one frame");
      home.push_back(page);
      home.push_back(neighbour);
      lookup_all(home);
    end

    // Write-backs queued in each shard while its pages are read again
    begin_case("write-back burst on a crowded pair in each shard");
    for (int burst_shard = 0; burst_shard < SHARD_COUNT; burst_shard++) begin
      write_back_burst(burst_shard);
    end

    begin_case("first and last word positions in a write-back burst");
    corner_word_burst(0);

    // Updates of a valid page read again while their write-backs wait
    begin_case("unpin, delete and insert over a pending write-back in every word");
    make_ballast();
    for (shard = 0; shard < SHARD_COUNT; shard++) begin
      for (int i = 0; i < PAIR_WORDS; i++) begin
        place_in_pair(shard, 20 + 13 * shard, 200 + 11 * shard, i, 1'b0, page, frame);
        valid_word_bursts(page, shard, i == PAIR_WORDS - 1);
      end
    end
    drain(1000);

    // Alternating lookup-and-pin and unpin of one page, one per cycle
    begin_case("alternating lookup-and-pin and unpin of one page");
    page = fresh_page(2);
    insert_serial(page);
    idle(20);
    start = cycle + 4;
    for (int i = 0; i < 1000; i++) begin
      void'(send((i % 2 == 0) ? OP_LOOKUP : OP_UNPIN, page, start + i));
    end
    wait_for_accepts(1000, start, first_accept, last_accept, stalls_before);
    $display("collide: 1,000 alternating requests taken in %0d cycles, host_req_ready low in %0d of them", last_accept - first_accept + 1, stalls_before);
    check(stalls_before == 0, "host_req_ready fell during alternating lookup and unpin of one page");
    check(last_accept - first_accept + 1 <= 1010, "alternating lookup and unpin did not run at one request per cycle");
    drain(500);
    check(model.pin_of(page) == 1, "pin count after alternating lookup and unpin");
    first = send(OP_UNPIN, page, 0);
    second = send(OP_UNPIN, page, 0);
    wait_answered(second, 200);
    check(tag_response_status[first] == ST_OK && tag_response_status[second] == ST_PIN_ZERO, "final pin count after alternating lookup and unpin");
    drain(500);
  endtask

  // Requests accepted from the queue: cycles of the first and last, and
  // cycles in which host_req_ready held one back
  task automatic wait_for_accepts(int count, longint start, output longint first_accept, output longint last_accept, output longint stalls);
    longint stalls_at_start;
    longint accepted_at_start;
    int waited;
    accepted_at_start = accept_count;
    stalls_at_start = stall_count;
    first_accept = -1;
    waited = 0;
    while (accept_count - accepted_at_start < count) begin
      @(negedge clk);
      if (first_accept < 0 && accept_count > accepted_at_start) begin
        first_accept = cycle;
      end
      waited++;
      if (waited > 4 * count + 100) begin
        fail("requests not accepted");
      end
    end
    last_accept = cycle;
    stalls = stall_count - stalls_at_start;
  endtask

  // ==========================================================================
  // Test: fill race
  // ==========================================================================

  task automatic test_fill_race();
    logic [39:0] page;
    logic [21:0] tag;
    logic [21:0] tags[$];
    logic [12:0] frame;
    longint fill_cycle;
    bit offset_seen[int];
    int offset;
    int bucket0;
    int bucket1;
    logic [39:0] burn[$];

    set_quiet_ports();
    fill_hold = 1'b1;

    // One lookup per offset from its fill credit
    begin_case("lookup of a pending page at each offset from its fill");
    for (int delta = -8; delta <= 8; delta++) begin
      page = fresh_page((delta + 8) % SHARD_COUNT);
      miss_and_wait(page, tag, frame);
      idle(20);
      fill_cycle = cycle + 30;
      release_fill_at(frame, fill_cycle);
      tag = send(OP_LOOKUP, page, fill_cycle + delta);
      wait_answered(tag, 400);
      offset = int'(tag_accept_cycle[tag] - fill_cycle);
      offset_seen[offset] = 1'b1;
      drain(400);
      check(model.pin_of(page) == 2, "pin count after a lookup near the fill");
      tags.delete();
      tags.push_back(send(OP_UNPIN, page, 0));
      tags.push_back(send(OP_UNPIN, page, 0));
      tags.push_back(send(OP_UNPIN, page, 0));
      tags.push_back(send(OP_DELETE, page, 0));
      drain(400);
    end
    for (int delta = -8; delta <= 8; delta++) begin
      check(offset_seen.exists(delta), $sformatf("no lookup was taken %0d cycles from its fill credit", delta));
    end

    // A lookup in every cycle from 8 before to 8 after the fill credit
    begin_case("lookups of a pending page in every cycle around its fill");
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      page = fresh_page(shard);
      miss_and_wait(page, tag, frame);
      idle(20);
      fill_cycle = cycle + 30;
      release_fill_at(frame, fill_cycle);
      for (int delta = -8; delta <= 8; delta++) begin
        void'(send(OP_LOOKUP, page, fill_cycle + delta));
      end
      drain(400);
      check(model.pin_of(page) == 18, "pin count after lookups around the fill");
      for (int i = 0; i < 18; i++) begin
        void'(send(OP_UNPIN, page, 0));
      end
      tag = send(OP_UNPIN, page, 0);
      drain(400);
      check(tag_response_status[tag] == ST_PIN_ZERO, "pin count was not 18 after lookups around the fill");
      tag = send(OP_DELETE, page, 0);
      drain(400);
      check(tag_response_status[tag] == ST_OK, "entry not valid after lookups around the fill");
    end

    // Pending pages in every word, updated and read again while their
    // write-backs wait, then filled under a run of lookups. A deleted word
    // takes the next miss of its pair again while the pair has an empty
    // word. The last word of a pair has none left, so each of its pages
    // gets a new pair.
    begin_case("unpin, delete and pin of a pending page over a pending write-back");

    // Frames below 4,096 used up first, so that the frames of the misses
    // below have bit 12 set
    burn.delete();
    for (int i = 0; i < 32 * SHARD_COUNT; i++) begin
      burn.push_back(fresh_page_with_home(i % SHARD_COUNT, 140 + 3 * (i / SHARD_COUNT), 20 + 3 * (i / SHARD_COUNT)));
    end
    while (model.frames_used_count < 4096) begin
      foreach (burn[i]) begin
        void'(send(OP_INSERT, burn[i], 0));
      end
      foreach (burn[i]) begin
        void'(send(OP_UNPIN, burn[i], 0));
        void'(send(OP_DELETE, burn[i], 0));
      end
      drain(2000);
    end
    make_ballast();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      for (int i = 0; i < PAIR_WORDS; i++) begin
        for (int depth = 0; depth <= BALLAST_PAGES; depth++) begin
          bucket0 = 24 + 15 * shard;
          bucket1 = 210 + 9 * shard;
          if (i == PAIR_WORDS - 1 && depth > 0) begin
            bucket0 = bucket0 + 3 * depth;
            bucket1 = bucket1 - 3 * depth;
            for (int word = 0; word < i; word++) begin
              place_in_pair(shard, bucket0, bucket1, word, 1'b0, page, frame);
            end
          end
          place_in_pair(shard, bucket0, bucket1, i, 1'b1, page, frame);
          if (depth % 4 == 0) begin
            pending_word_bursts(page, shard, depth);
          end
          fill_under_lookups(page, frame, shard, depth, (depth + i + 3 * shard) % 16);
        end
        if (i < PAIR_WORDS - 1) begin
          place_in_pair(shard, 24 + 15 * shard, 210 + 9 * shard, i, 1'b0, page, frame);
        end
      end
    end

    // Lookup just before the fill credit, then unpins racing the fill
    begin_case("lookup just before the fill, then unpins");
    for (int delta = -4; delta <= 0; delta++) begin
      for (int variant = 0; variant < 2; variant++) begin
        page = fresh_page((delta + 4 + variant) % SHARD_COUNT);
        miss_and_wait(page, tag, frame);
        idle(20);
        fill_cycle = cycle + 30;
        release_fill_at(frame, fill_cycle);
        void'(send(OP_LOOKUP, page, fill_cycle + delta));
        if (variant == 0) begin
          void'(send(OP_UNPIN, page, fill_cycle + delta + 1));
          void'(send(OP_UNPIN, page, fill_cycle + delta + 2));
          drain(400);
          check(model.pin_of(page) == 0, "pin count after the unpins");
          tag = send(OP_UNPIN, page, 0);
          drain(400);
          check(tag_response_status[tag] == ST_PIN_ZERO, "pin count not zero after unpins that raced the fill");
        end else begin
          drain(400);
          for (int i = 0; i < 2; i++) begin
            tag = send(OP_UNPIN, page, 0);
            drain(400);
            check(tag_response_status[tag] == ST_OK, "pin lost when a lookup raced the fill");
          end
        end
        tag = send(OP_DELETE, page, 0);
        drain(400);
        check(tag_response_status[tag] == ST_OK, $sformatf("entry not valid after a lookup %0d cycles before its fill", -delta));
      end
    end

    begin_case("fill credit repeated after the fill of its fetch");
    repeated_fills();
  endtask

  // A second fill credit of a frame whose fetch is already filled has no
  // outstanding fetch, so it is dropped and counted, while the first one's
  // waiters are still being released.
  task automatic repeated_fills();
    int repeat_offsets[8] = '{1, 2, 3, 4, 6, 9, 20, 200};
    logic [39:0] page;
    logic [21:0] tag;
    logic [12:0] frame;
    longint fill_cycle;

    fill_hold = 1'b1;
    clear_fill_drops();
    foreach (repeat_offsets[k]) begin
      page = fresh_page(k % SHARD_COUNT);
      miss_and_wait(page, tag, frame);
      for (int i = 0; i < 3; i++) begin
        void'(send(OP_LOOKUP, page, 0));
      end
      wait_queue_empty(200);
      idle(20);
      fill_cycle = cycle + 10;
      release_fill_at(frame, fill_cycle);
      schedule_fill(frame, model.epoch, fill_cycle + repeat_offsets[k], 1'b1);
      drain(600);
      idle(repeat_offsets[k]);
      check(model.pin_of(page) == 4 && model.is_valid(page), $sformatf("page not valid at pin 4 after a fill credit repeated %0d cycles later", repeat_offsets[k]));
      for (int i = 0; i < 4; i++) begin
        void'(send(OP_UNPIN, page, 0));
      end
      tag = send(OP_DELETE, page, 0);
      drain(400);
      check(tag_response_status[tag] == ST_OK, $sformatf("delete after a fill credit repeated %0d cycles later", repeat_offsets[k]));
    end
    check_fill_drops("FILL_DROPS after fill credits repeated for filled fetches");
    fill_hold = 1'b0;
  endtask

  // ==========================================================================
  // Test: cold start
  // ==========================================================================

  // Misses that wait for a frame in the high latch entries of one shard.
  // Twelve unpins of different words at one per cycle leave their
  // write-backs pending in the lowest entries, and three misses right
  // behind them take the entries above, 12 to 14 when nothing else is in
  // flight. With every miss slot held by a withheld fill the hub grants no
  // frame, so the misses wait and later replay from their entries.
  localparam int WAIT_SHARD   = 3;
  localparam int WAIT_UNPINS  = 12;
  localparam int WAIT_MISSES  = 3;

  task automatic waits_in_high_entries();
    logic [39:0] pinned[$];
    logic [21:0] tags[$];
    longint start;
    int waited;

    begin_case("misses waiting for a frame behind twelve pending write-backs");
    for (int i = 0; i < WAIT_UNPINS; i++) begin
      pinned.push_back(fresh_page(WAIT_SHARD));
      void'(send(OP_INSERT, pinned[i], 0));
      void'(send(OP_LOOKUP, pinned[i], 0));
    end
    drain(1000);

    // Every miss slot taken, which also empties every stock
    fill_hold = 1'b1;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      void'(send(OP_LOOKUP, fresh_page(i % SHARD_COUNT), 0));
    end
    waited = 0;
    while (model.fetches_open < MISS_SLOTS) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d of %0d miss slots taken with the fills withheld", model.fetches_open, MISS_SLOTS));
      end
    end
    idle(50);

    // Unpins and misses back to back
    start = cycle + 4;
    foreach (pinned[i]) begin
      void'(send(OP_UNPIN, pinned[i], start + i));
    end
    for (int i = 0; i < WAIT_MISSES; i++) begin
      tags.push_back(send(OP_LOOKUP, fresh_page(WAIT_SHARD), start + WAIT_UNPINS + i));
    end
    idle(300);
    foreach (tags[i]) begin
      check(!tag_response_cycle.exists(tags[i]) && model.fetch_of(model.outstanding[tags[i]].page) == 0,
            "a miss with every miss slot taken got a frame");
    end

    // Fills returned, and the waiting misses served from their entries
    fill_hold = 1'b0;
    release_held_fills(3);
    drain(4000);
    foreach (tags[i]) begin
      check(tag_response_status[tags[i]] == ST_OK, "miss that waited for a frame not answered OK");
    end
  endtask

  task automatic test_cold_start();
    logic [39:0] pages[$];
    logic [21:0] unpins[$];
    int answered;
    logic [39:0] twins[2];
    logic [21:0] tags[$];
    logic [21:0] tag;
    logic [12:0] frames[2];
    int index;
    logic [39:0] page;
    longint start;
    longint stalls;
    longint first_accept;
    longint last_accept;
    int free_before;
    int rounds;

    set_quiet_ports();
    fill_hold = 1'b1;

    // Cold start: 48 distinct misses with every fill withheld
    begin_case("cold start with 48 misses and fills withheld");
    for (int i = 0; i < 48; i++) begin
      tags.push_back(send(OP_LOOKUP, fill_page(i), 0));
    end
    for (int i = 0; i < 4; i++) begin
      tags.push_back(send(OP_INSERT, fresh_page(i), 0));
    end
    idle(600);
    check(model.fetches_open == MISS_SLOTS, $sformatf("%0d fetches outstanding with fills withheld, expected %0d", model.fetches_open, MISS_SLOTS));

    // Other requests while misses wait; the specification bounds their
    // latency only by the return of the fills
    unpins.delete();
    for (int i = 0; i < 16; i++) begin
      unpins.push_back(send(OP_UNPIN, fresh_page(i % SHARD_COUNT), 0));
    end
    idle(400);
    answered = 0;
    foreach (unpins[i]) begin
      if (tag_response_cycle.exists(unpins[i])) begin
        answered++;
      end
    end
    $display("cold start: %0d of 16 unpins answered while every fill was withheld", answered);
    fill_hold = 1'b0;
    fill_delay_min = 20;
    fill_delay_max = 200;
    release_held_fills(3);
    drain(4000);
    foreach (tags[i]) begin
      check(tag_response_status[tags[i]] == ST_OK, "cold start request not answered OK");
    end
    foreach (unpins[i]) begin
      check(tag_response_status[unpins[i]] == ST_NOT_FOUND, "unpin of an absent page while misses wait");
    end
    check(fetch_count == 48, $sformatf("%0d fetches for 48 distinct misses", fetch_count));

    // 600 lookups of two pending pages with slow fills
    begin_case("600 lookups of two pending pages with slow fills");
    fill_hold = 1'b1;
    twins[0] = fill_page(48);
    twins[1] = fill_page(49);
    miss_and_wait(twins[0], tag, frames[0]);
    miss_and_wait(twins[1], tag, frames[1]);
    peak_parked = 0;
    track_parked = 1'b1;
    start = cycle + 2;
    for (int i = 0; i < 600; i++) begin
      void'(send(OP_LOOKUP, twins[i % 2], 0));
    end
    release_fill_at(frames[0], start + 900);
    release_fill_at(frames[1], start + 1500);
    drain(4000);
    track_parked = 1'b0;
    $display("cold start: peak of %0d parked lookups on two pending pages, waiter memories hold %0d", peak_parked, WAITER_WORDS);
    fill_hold = 1'b0;
    fill_delay_min = 64;
    fill_delay_max = 64;
    for (int twin = 0; twin < 2; twin++) begin
      check(model.pin_of(twins[twin]) == 301, "pin count after 300 parked lookups");
      for (int i = 0; i < 301; i++) begin
        void'(send(OP_UNPIN, twins[twin], 0));
      end
      tag = send(OP_UNPIN, twins[twin], 0);
      drain(2000);
      check(tag_response_status[tag] == ST_PIN_ZERO, "pin count of a page with 300 parked lookups");
    end

    waits_in_high_entries();

    // Frame exhaustion
    begin_case("frame exhaustion");
    index = 50;
    while (model.live_count + model.unresolved_count < FRAME_COUNT) begin
      if (request_queue.size() < 32) begin
        void'(send(OP_INSERT, fill_page(index), 0));
        index++;
      end
      @(negedge clk);
      if (index > 9000) begin
        fail("frame exhaustion needed more than 9,000 pages");
      end
    end
    drain(4000);
    check(model.live_count == FRAME_COUNT, $sformatf("%0d entries held after exhaustion, expected %0d", model.live_count, FRAME_COUNT));
    $display("cold start: %0d frames held, %0d inserts FULL", model.live_count, status_count[OP_INSERT][ST_FULL]);

    // Misses with no frame left in the engine
    tags.delete();
    for (int i = 0; i < 20; i++) begin
      tags.push_back(send(OP_LOOKUP, fresh_page(i % SHARD_COUNT), 0));
    end
    drain(2000);
    foreach (tags[i]) begin
      check(tag_response_status[tags[i]] == ST_NO_FRAME || tag_response_status[tags[i]] == ST_FULL, "miss with no frame left was not refused");
    end

    // A miss right behind the delete that frees the only frame must wait for
    // that frame, not get NO_FRAME (counterexample of the pipeline model)
    begin_case("miss one cycle behind the delete of the only free frame");
    page = fill_page(55);
    if (model.pin_of(page) == 1) begin
      void'(send(OP_UNPIN, page, 0));
      drain(500);
      tags.delete();
      tags.push_back(send(OP_DELETE, page, 0));
      tags.push_back(send(OP_LOOKUP, fresh_page(int'(hash_shard(page))), 0));
      drain(2000);
      check(tag_response_status[tags[0]] == ST_OK, "delete of the only page to free a frame was refused");
      check(tag_response_status[tags[1]] == ST_OK, "miss behind the delete of the only free frame got no frame");
    end else begin
      fail("hold-back case: page 55 of the fill is not at pin 1");
    end

    // Deletes are not blocked, and freed frames serve new misses
    pages.delete();
    for (int i = 60; i < 160; i++) begin
      pages.push_back(fill_page(i));
    end
    foreach (pages[i]) begin
      if (model.pin_of(pages[i]) == 1) begin
        void'(send(OP_UNPIN, pages[i], 0));
        void'(send(OP_DELETE, pages[i], 0));
      end
    end
    drain(2000);
    check(model.live_count < FRAME_COUNT - 90, "deletes after frame exhaustion did not free frames");
    tags.delete();
    for (int i = 0; i < 20; i++) begin
      tags.push_back(send(OP_LOOKUP, fresh_page(i % SHARD_COUNT), 0));
    end
    drain(3000);
    foreach (tags[i]) begin
      check(tag_response_status[tags[i]] == ST_OK || tag_response_status[tags[i]] == ST_FULL, "miss after deletes was not served");
    end

    // Returned frames pass through the free-frame memory and every one is
    // handed out again before NO_FRAME
    begin_case("every returned frame reused");
    for (int i = 160; i < 420; i++) begin
      page = fill_page(i);
      if (model.pin_of(page) == 1 && model.is_valid(page)) begin
        void'(send(OP_UNPIN, page, 0));
        void'(send(OP_DELETE, page, 0));
      end
    end
    drain(3000);
    free_before = FRAME_COUNT - model.live_count;
    check(free_before > 200, $sformatf("only %0d frames returned before the reuse", free_before));
    rounds = 0;
    while (model.live_count < FRAME_COUNT) begin
      for (int i = 0; i < 16; i++) begin
        void'(send(OP_INSERT, fresh_page(i % SHARD_COUNT), 0));
      end
      drain(2000);
      rounds++;
      if (rounds > free_before / 16 + 12) begin
        fail($sformatf("%0d of %0d returned frames handed out again, then no more", free_before - (FRAME_COUNT - model.live_count), free_before));
      end
    end
    tag = send(OP_INSERT, fresh_page(1), 0);
    wait_answered(tag, 400);
    check(tag_response_status[tag] == ST_NO_FRAME, "insert after every returned frame was reused was not refused with NO_FRAME");
    $display("cold start: %0d returned frames reused in %0d rounds of 16 inserts", free_before, rounds);
    $display("cold start: %0d fetches in all", fetch_count);
  endtask

  // ==========================================================================
  // Miss slots and waiter lists
  // ==========================================================================

  localparam int SLOT_PARKS = 6;

  // Lookup of an absent page at a given cycle, until its fetch is taken
  task automatic miss_from(logic [39:0] page, longint not_before, output logic [21:0] tag, output logic [12:0] frame);
    int waited;
    tag = send(OP_LOOKUP, page, not_before);
    waited = 0;
    while (!model.fetch_taken_for(page, frame)) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        fail($sformatf("no fetch taken for the miss on page 0x%010h", page));
      end
    end
  endtask

  // Held fill sent alone. Every request parked on its page must then be
  // answered, one response per cycle.
  task automatic release_alone(logic [12:0] frame, logic [21:0] tags[$], string what);
    longint first_response;
    longint last_response;
    release_fill_at(frame, cycle + 4);
    foreach (tags[i]) begin
      wait_answered(tags[i], 400);
    end
    first_response = tag_response_cycle[tags[0]];
    last_response = first_response;
    foreach (tags[i]) begin
      if (tag_response_cycle[tags[i]] < first_response) begin
        first_response = tag_response_cycle[tags[i]];
      end
      if (tag_response_cycle[tags[i]] > last_response) begin
        last_response = tag_response_cycle[tags[i]];
      end
    end
    check(last_response - first_response == tags.size() - 1,
          $sformatf("%s: %0d parked requests released over %0d cycles", what, tags.size(), last_response - first_response + 1));
    idle(8);
  endtask

  // Misses fill the slots in order, each followed at once by lookups of its
  // page, so that the parks reach the hub in consecutive cycles
  task automatic parks_in_every_slot();
    logic [39:0] page;
    logic [21:0] tag;
    logic [12:0] frames[MISS_SLOTS];
    logic [21:0] tags[MISS_SLOTS][$];

    fill_hold = 1'b1;
    for (int slot = 0; slot < MISS_SLOTS; slot++) begin
      page = fresh_page(slot % SHARD_COUNT);
      miss_and_wait(page, tag, frames[slot]);
      tags[slot].push_back(tag);
      for (int i = 0; i < SLOT_PARKS; i++) begin
        tags[slot].push_back(send(OP_LOOKUP, page, 0));
      end
      settle(400);
    end
    check(model.fetches_open == MISS_SLOTS, $sformatf("%0d fetches outstanding, expected one in every miss slot", model.fetches_open));
    for (int slot = 0; slot < MISS_SLOTS; slot++) begin
      release_alone(frames[slot], tags[slot], $sformatf("miss %0d", slot));
    end
    fill_hold = 1'b0;
  endtask

  // A miss reaches the hub one cycle after a park on another page of its
  // shard, and one more lookup parks on it. A pending anchor page in each
  // shard takes the parks. The anchors hold the lowest slots, or the four
  // above them when misses released first leave those slots free.
  // The second park on an anchor takes a word of waiter memory A in the
  // cycle before the miss, so the miss puts its first waiter in memory B.
  task automatic miss_behind_park(bit anchors_above);
    logic [39:0] anchor[SHARD_COUNT];
    logic [12:0] anchor_frames[SHARD_COUNT];
    logic [21:0] anchor_tags[SHARD_COUNT][$];
    logic [39:0] page;
    logic [21:0] tag;
    logic [21:0] filler_tags[SHARD_COUNT][$];
    logic [12:0] filler_frames[SHARD_COUNT];
    logic [12:0] frames[MISS_SLOTS];
    logic [21:0] tags[MISS_SLOTS][$];
    longint start;
    int misses;
    int shard;

    fill_hold = 1'b1;
    if (anchors_above) begin
      for (shard = 0; shard < SHARD_COUNT; shard++) begin
        miss_and_wait(fresh_page(shard), tag, filler_frames[shard]);
        filler_tags[shard].push_back(tag);
        settle(400);
      end
    end
    for (shard = 0; shard < SHARD_COUNT; shard++) begin
      anchor[shard] = fresh_page(shard);
      miss_and_wait(anchor[shard], tag, anchor_frames[shard]);
      anchor_tags[shard].push_back(tag);
      settle(400);
    end
    if (anchors_above) begin
      for (shard = 0; shard < SHARD_COUNT; shard++) begin
        release_alone(filler_frames[shard], filler_tags[shard], $sformatf("miss below the anchors in shard %0d", shard));
      end
    end

    misses = anchors_above ? SHARD_COUNT : MISS_SLOTS - SHARD_COUNT;
    for (int i = 0; i < misses; i++) begin
      shard = i % SHARD_COUNT;
      anchor_tags[shard].push_back(send(OP_LOOKUP, anchor[shard], 0));
      settle(400);
      page = fresh_page(shard);
      start = cycle + 4;
      anchor_tags[shard].push_back(send(OP_LOOKUP, anchor[shard], start));
      miss_from(page, start + 1, tag, frames[i]);
      tags[i].push_back(tag);
      tags[i].push_back(send(OP_LOOKUP, page, 0));
      settle(400);
    end
    check(model.fetches_open == misses + SHARD_COUNT, $sformatf("%0d fetches outstanding, expected %0d", model.fetches_open, misses + SHARD_COUNT));
    for (int i = 0; i < misses; i++) begin
      release_alone(frames[i], tags[i], $sformatf("miss %0d behind a park", i));
    end
    for (shard = 0; shard < SHARD_COUNT; shard++) begin
      release_alone(anchor_frames[shard], anchor_tags[shard], $sformatf("anchor page of shard %0d", shard));
    end
    fill_hold = 1'b0;
  endtask

  // Pages placed from one home pair until every overflow word of the shard
  // holds one of them
  localparam int OVERFLOW_FRAME_ROUNDS = 24;

  task automatic fill_overflow_words(int shard, int bucket0, int bucket1, output logic [39:0] held[OVERFLOW_WORDS],
                                    output logic [39:0] later[PROBE_PAIRS]);
    logic [39:0] page;
    int placed;
    int inserts;
    placed = 0;
    inserts = 0;
    while (placed < OVERFLOW_WORDS && inserts < 3 * PAIR_WORDS + OVERFLOW_WORDS + 8) begin
      page = fresh_page_with_home(shard, bucket0, bucket1);
      insert_serial(page);
      inserts++;
      if (model.pair_of(page) == OVERFLOW_PAIR) begin
        held[model.pages[page].word] = page;
        placed++;
      end else if (model.pair_of(page) >= 0) begin
        later[model.pair_of(page)] = page;
      end
    end
    check(placed == OVERFLOW_WORDS, $sformatf("%0d inserts from one home pair took %0d overflow words of shard %0d", inserts, placed, shard));
  endtask

  // Each entry of an overflow word is looked up, then removed and replaced
  // by a new page in the same word, until frame bits 3 to 0 have been read
  // back both set and clear
  task automatic overflow_word_frames(int shard, int word, int bucket0, int bucket1, inout logic [39:0] held[OVERFLOW_WORDS]);
    logic [39:0] page;
    logic [21:0] tag;
    logic [3:0]  seen_set;
    logic [3:0]  seen_clear;
    seen_set = '0;
    seen_clear = '0;
    for (int round = 0; round < OVERFLOW_FRAME_ROUNDS; round++) begin
      page = held[word];
      tag = send(OP_LOOKUP, page, 0);
      wait_answered(tag, 300);
      check(tag_response_status[tag] == ST_OK && tag_response_frame[tag] == 13'(model.frame_of(page)),
            $sformatf("lookup of page 0x%010h in overflow word %0d of shard %0d", page, word, shard));
      seen_set |= tag_response_frame[tag][3:0];
      seen_clear |= ~tag_response_frame[tag][3:0];
      if (seen_set == 4'hF && seen_clear == 4'hF) begin
        break;
      end
      repeat (model.pin_of(page)) begin
        void'(send(OP_UNPIN, page, 0));
      end
      void'(send(OP_DELETE, page, 0));
      drain(400);
      page = fresh_page_with_home(shard, bucket0, bucket1);
      insert_serial(page);
      check(model.pair_of(page) == OVERFLOW_PAIR && model.pages[page].word == word,
            $sformatf("new page 0x%010h did not take the emptied overflow word %0d of shard %0d", page, word, shard));
      held[word] = page;
    end
    check(seen_set == 4'hF && seen_clear == 4'hF,
          $sformatf("overflow word %0d of shard %0d read frame bits 3 to 0 set %b and clear %b", word, shard, seen_set, seen_clear));
  endtask

  // ==========================================================================
  // Test: pin limit
  // ==========================================================================

  // Earlier cases leave random pages whose words depend on the RTL's
  // timing, so the home pair is taken from the model at the time of use.
  // Both buckets are stepped together from the pair given.
  task automatic empty_home_pair(int shard, int bucket0, int bucket1, output int home0, output int home1);
    for (int step = 0; step < 256; step++) begin
      home0 = (bucket0 + step) % 256;
      home1 = (bucket1 + step) % 256;
      if (model.bucket_empty(shard, 0, home0) && model.bucket_empty(shard, 1, home1)) begin
        if (step > 0) begin
          $display("pin limit: home pair %0d/%0d of shard %0d is in use, %0d/%0d taken instead", bucket0, bucket1, shard, home0, home1);
        end
        return;
      end
    end
    fail($sformatf("no home pair of shard %0d has both buckets empty", shard));
  endtask

  task automatic test_pin_limit();
    logic [39:0] page;
    logic [21:0] tag;
    logic [21:0] tags[$];
    logic [12:0] frame;
    longint fill_cycle;
    longint first_response;
    longint last_response;
    logic [39:0] pending_pages[$];
    logic [12:0] pending_frames[$];
    logic [39:0] hit_pages[$];
    logic [39:0] limit_pages[$];
    logic [21:0] parked_tags[$];
    int parks;
    int hits;
    bit word_seen[SHARD_COUNT][2][4];
    logic [39:0] overflow_held[OVERFLOW_WORDS];
    logic [39:0] pair_pages[SHARD_COUNT][PROBE_PAIRS];
    int full_before;
    int home0;
    int home1;

    set_quiet_ports();

    // 511 pins, then PIN_LIMIT
    begin_case("511 pins, then PIN_LIMIT and PINNED");
    page = fresh_page(1);
    insert_serial(page);
    for (int i = 0; i < 510; i++) begin
      void'(send(OP_LOOKUP, page, 0));
    end
    drain(2000);
    check(model.pin_of(page) == 511, "pin count after 511 pins");
    tag = send(OP_LOOKUP, page, 0);
    wait_answered(tag, 200);
    check(tag_response_status[tag] == ST_PIN_LIMIT, "lookup-and-pin at pin 511 was not refused");
    tag = send(OP_DELETE, page, 0);
    wait_answered(tag, 200);
    check(tag_response_status[tag] == ST_PINNED, "delete of a pinned page was not refused");
    for (int i = 0; i < 511; i++) begin
      void'(send(OP_UNPIN, page, 0));
    end
    drain(2000);
    tag = send(OP_UNPIN, page, 0);
    wait_answered(tag, 200);
    check(tag_response_status[tag] == ST_PIN_ZERO, "pin count after 511 unpins");
    tag = send(OP_DELETE, page, 0);
    wait_answered(tag, 200);
    check(tag_response_status[tag] == ST_OK, "delete after all unpins");

    // A miss with 64 parked waiters
    begin_case("miss with 64 parked waiters");
    fill_hold = 1'b1;
    page = fresh_page(3);
    miss_and_wait(page, tag, frame);
    tags.delete();
    tags.push_back(tag);
    for (int i = 0; i < 64; i++) begin
      tags.push_back(send(OP_LOOKUP, page, 0));
    end
    wait_queue_empty(400);
    idle(40);
    foreach (tags[i]) begin
      check(!tag_response_cycle.exists(tags[i]), "parked lookup answered before the fill");
    end
    fill_cycle = cycle + 5;
    release_fill_at(frame, fill_cycle);
    drain(400);
    first_response = tag_response_cycle[tags[0]];
    last_response = first_response;
    foreach (tags[i]) begin
      if (tag_response_cycle[tags[i]] < first_response) begin
        first_response = tag_response_cycle[tags[i]];
      end
      if (tag_response_cycle[tags[i]] > last_response) begin
        last_response = tag_response_cycle[tags[i]];
      end
    end
    $display("pin limit: 65 parked requests released in %0d cycles, the first %0d cycles after the fill", last_response - first_response + 1, first_response - fill_cycle);
    check(last_response - first_response == 64, "65 parked requests were not released at one response per cycle");

    // Pin limit on a pending page
    begin_case("pin limit on a pending page");
    page = fresh_page(0);
    miss_and_wait(page, tag, frame);
    release_fill_at(frame, cycle + 3000);
    for (int i = 0; i < 511; i++) begin
      void'(send(OP_LOOKUP, page, 0));
    end
    drain(6000);
    check(model.pin_of(page) == 511, "pin count of a pending page after 511 pins");

    // Parks spread over eight misses at once, released while lookups and
    // unpins of valid pages keep the response lanes busy
    begin_case("parks on eight misses released under response backpressure");
    hit_pages.delete();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      hit_pages.push_back(fresh_page(shard));
      insert_serial(hit_pages[shard]);
    end
    for (int variant = 0; variant < 2; variant++) begin
      pending_pages.delete();
      pending_frames.delete();
      for (int i = 0; i < 8; i++) begin
        page = fresh_page(i % SHARD_COUNT);
        miss_and_wait(page, tag, frame);
        pending_pages.push_back(page);
        pending_frames.push_back(frame);
      end
      parked_tags.delete();
      parks = (variant == 0) ? 24 : 8;
      hits = (variant == 0) ? 240 : 4000;
      for (int round = 0; round < parks; round++) begin
        foreach (pending_pages[i]) begin
          parked_tags.push_back(send(OP_LOOKUP, pending_pages[i], 0));
        end
      end
      wait_queue_empty(1000);
      idle(40);
      foreach (pending_pages[i]) begin
        check(model.pin_of(pending_pages[i]) == parks + 1, "pin count of a pending page with parked lookups");
      end
      rsp_ready_permille = (variant == 0) ? 1000 : 500;
      fill_cycle = cycle + 20;
      foreach (pending_frames[i]) begin
        release_fill_at(pending_frames[i], fill_cycle + 2 * i);
      end
      for (int i = 0; i < hits; i++) begin
        void'(send((i % 8 < 4) ? OP_LOOKUP : OP_UNPIN, hit_pages[i % SHARD_COUNT], fill_cycle - 10));
      end

      // Releases must not wait for a pause in the hit traffic
      if (variant == 1) begin
        wait_queue_empty(4 * hits);
        foreach (parked_tags[i]) begin
          check(tag_response_cycle.exists(parked_tags[i]), $sformatf("parked tag 0x%06h not released during %0d hits after its fill", parked_tags[i], hits));
        end
      end
      drain(3000);
      rsp_ready_permille = 1000;
      foreach (pending_pages[i]) begin
        check(model.pin_of(pending_pages[i]) == parks + 1 && model.is_valid(pending_pages[i]), "pin count after the release of parked lookups");
      end
    end
    fill_hold = 1'b0;

    begin_case("parked lookups released from every miss slot");
    parks_in_every_slot();
    drain(1000);

    begin_case("miss right behind a park, then one more lookup, in every miss slot");
    miss_behind_park(1'b0);
    miss_behind_park(1'b1);
    drain(1000);

    // Pin count 511 in every word position of every shard, read back to
    // back and spaced apart
    begin_case("PIN_LIMIT in every word of every shard");
    limit_pages.delete();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      empty_home_pair(shard, 40 + 50 * shard, 170 - 20 * shard, home0, home1);
      for (int i = 0; i < PAIR_WORDS; i++) begin
        page = fresh_page_with_home(shard, home0, home1);
        insert_serial(page);
        check(model.pair_of(page) == 0, "PIN_LIMIT setup insert left its home pair");
        word_seen[shard][model.pages[page].bank][model.pages[page].word] = 1'b1;
        limit_pages.push_back(page);
      end
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 4; word++) begin
          check(word_seen[shard][bank][word], $sformatf("PIN_LIMIT setup left bank %0d word %0d of shard %0d empty", bank, word, shard));
        end
      end
    end
    for (int round = 0; round < 510; round++) begin
      foreach (limit_pages[i]) begin
        void'(send(OP_LOOKUP, limit_pages[i], 0));
      end
    end
    drain(20000);
    foreach (limit_pages[i]) begin
      check(model.pin_of(limit_pages[i]) == 511, "pin count after 511 pins in every word");
    end
    foreach (limit_pages[i]) begin
      void'(send(OP_LOOKUP, limit_pages[i], 0));
    end
    drain(2000);
    idle(40);
    foreach (limit_pages[i]) begin
      void'(send(OP_LOOKUP, limit_pages[i], cycle + 4 + 8 * i));
    end
    drain(2000);
    foreach (limit_pages[i]) begin
      void'(send(OP_UNPIN, limit_pages[i], 0));
      void'(send(OP_LOOKUP, limit_pages[i], 0));
      void'(send(OP_LOOKUP, limit_pages[i], 0));
    end
    drain(2000);

    // Pin 511 waiting for write-back when the next lookup-and-pin reads it
    begin_case("PIN_LIMIT over a pending write-back in every word");
    make_ballast();
    foreach (limit_pages[i]) begin
      for (int depth = 0; depth <= BALLAST_PAGES; depth++) begin
        burst_step(OP_UNPIN, limit_pages[i], 1);
        burst_step(OP_LOOKUP, limit_pages[i], 1);
        burst_step(OP_LOOKUP, limit_pages[i], 2 + depth % 5);
        burst_step(OP_LOOKUP, limit_pages[i], 2 + (depth + 2) % 5);
        burst_padding(4);
        void'(send_burst(int'(hash_shard(limit_pages[i])), depth));
        settle(400);
      end
    end
    drain(1000);

    // Frames and PIN_LIMIT in the overflow words of every shard
    begin_case("frames and PIN_LIMIT in every overflow word");
    limit_pages.delete();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      fill_overflow_words(shard, 200 - 30 * shard, 100 + 25 * shard, overflow_held, pair_pages[shard]);
      for (int word = 0; word < OVERFLOW_WORDS; word++) begin
        overflow_word_frames(shard, word, 200 - 30 * shard, 100 + 25 * shard, overflow_held);
        limit_pages.push_back(overflow_held[word]);
      end
    end
    foreach (limit_pages[i]) begin
      repeat (511 - model.pin_of(limit_pages[i])) begin
        void'(send(OP_LOOKUP, limit_pages[i], 0));
      end
    end
    drain(20000);
    tags.delete();
    foreach (limit_pages[i]) begin
      check(model.pin_of(limit_pages[i]) == 511 && model.pair_of(limit_pages[i]) == OVERFLOW_PAIR,
            "pin count after 511 pins in an overflow word");
      tags.push_back(send(OP_LOOKUP, limit_pages[i], 0));
    end
    drain(2000);
    foreach (tags[i]) begin
      check(tag_response_status[tags[i]] == ST_PIN_LIMIT, $sformatf("lookup at pin 511 in overflow word %0d of shard %0d was not refused", i % OVERFLOW_WORDS, i / OVERFLOW_WORDS));
    end

    // Each operation is followed by others for its shard, so that its next
    // passes are not speculative but taken from its registered result. With
    // the three pairs and the overflow words full the insert gets FULL.
    begin_case("second and third passes behind a busy cycle in every shard");
    full_before = status_count[OP_INSERT][ST_FULL];
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      for (int pair = 1; pair < PROBE_PAIRS; pair++) begin
        burst_step(OP_LOOKUP, pair_pages[shard][pair], 1);
        burst_padding(8);
      end
      burst_step(OP_INSERT, fresh_page_with_home(shard, 200 - 30 * shard, 100 + 25 * shard), 1);
      burst_padding(8);
      void'(send_burst(shard, 0));
      settle(400);
      for (int pair = 1; pair < PROBE_PAIRS; pair++) begin
        check(model.pin_of(pair_pages[shard][pair]) == 2 && model.pair_of(pair_pages[shard][pair]) == pair,
              $sformatf("lookup of a page in pair %0d of shard %0d behind a busy cycle", pair, shard));
      end
    end
    drain(1000);
    check(status_count[OP_INSERT][ST_FULL] == full_before + SHARD_COUNT,
          $sformatf("%0d FULL for %0d inserts behind a busy cycle into three full pairs", status_count[OP_INSERT][ST_FULL] - full_before, SHARD_COUNT));
    $display("pin limit: PIN_LIMIT %0d times, the last %0d in overflow words", status_count[OP_LOOKUP][ST_PIN_LIMIT], limit_pages.size());
  endtask

  // ==========================================================================
  // Test: fill table
  // ==========================================================================

  task automatic test_fill_table();
    logic [39:0] by_shard[SHARD_COUNT][$];
    logic [39:0] page;
    logic [21:0] tag;
    int pair_count[PROBE_PAIRS + 1];
    longint due;
    int remaining;

    set_quiet_ports();

    // 6,144 distinct pages
    begin_case("6,144 inserts of distinct pages");
    for (int i = 0; i < FRAME_COUNT; i++) begin
      while (request_queue.size() > 64) begin
        @(negedge clk);
      end
      void'(send(OP_INSERT, fill_page(i), 0));
    end
    drain(4000);
    check(status_count[OP_INSERT][ST_OK] == FRAME_COUNT,
          $sformatf("%0d of %0d inserts OK, %0d FULL, %0d NO_FRAME", status_count[OP_INSERT][ST_OK], FRAME_COUNT,
                    status_count[OP_INSERT][ST_FULL], status_count[OP_INSERT][ST_NO_FRAME]));
    tag = send(OP_INSERT, fresh_page(0), 0);
    wait_answered(tag, 400);
    check(tag_response_status[tag] == ST_NO_FRAME, "insert beyond 6,144 frames was not refused with NO_FRAME");

    // Every page looked up without contention: requests three cycles apart,
    // in turn over the shards
    begin_case("lookup of every page of a full table");
    for (int i = 0; i < FRAME_COUNT; i++) begin
      by_shard[hash_shard(fill_page(i))].push_back(fill_page(i));
    end
    for (int pair = 0; pair <= PROBE_PAIRS; pair++) begin
      pair_count[pair] = 0;
    end
    idle(100);
    due = cycle + 4;
    remaining = FRAME_COUNT;
    while (remaining > 0) begin
      for (int shard = 0; shard < SHARD_COUNT; shard++) begin
        if (by_shard[shard].size() > 0) begin
          page = by_shard[shard].pop_front();
          tag = send(OP_LOOKUP, page, due);
          tag_latency_limit[tag] = HIT_LATENCY_LIMIT;
          check(model.pair_of(page) >= 0, $sformatf("page 0x%010h has no entry before its lookup", page));
          pair_count[model.pair_of(page)]++;
          due = due + 3;
          remaining--;
        end
      end
      while (request_queue.size() > 32) begin
        @(negedge clk);
      end
    end
    drain(2000);
    $display("fill table: lookups by placement pair %0d / %0d / %0d and %0d in overflow words, all hits within %0d cycles",
             pair_count[0], pair_count[1], pair_count[2], pair_count[OVERFLOW_PAIR], HIT_LATENCY_LIMIT);
  endtask

  // ==========================================================================
  // Test: fill random
  // ==========================================================================

  // Inserts two cycles apart, so that the grants keep every stock filled
  // and no insert waits for a frame. Lookups take slots three cycles apart
  // in turn over the shards, and a shard with no page left leaves its slot
  // empty. A lookup then meets no other operation in its shard, and no two
  // responses meet at the merge.
  localparam int FILL_INSERT_SPACING = 2;
  localparam int FILL_LOOKUP_SPACING = 3;

  // Lookup of every page without contention. Each hit must come at the
  // latency of a pair that its entry may be in: 9 cycles in the home pair
  // or an overflow word, 10 in the second pair and 11 in the third.
  task automatic hit_sweep(logic [39:0] pages[$]);
    logic [39:0] by_shard[SHARD_COUNT][$];
    logic [39:0] page;
    logic [21:0] tag;
    longint      due;
    int          remaining;
    foreach (pages[i]) begin
      by_shard[hash_shard(pages[i])].push_back(pages[i]);
    end
    idle(100);
    due = cycle + 4;
    remaining = pages.size();
    while (remaining > 0) begin
      for (int shard = 0; shard < SHARD_COUNT; shard++) begin
        if (by_shard[shard].size() > 0) begin
          page = by_shard[shard].pop_front();
          check(model.pair_choices(page) != 0, $sformatf("page 0x%010h has no entry before its lookup", page));
          tag = send(OP_LOOKUP, page, due);
          tag_latency_pairs[tag] = model.pair_choices(page);
          tag_page[tag] = page;
          remaining--;
        end
        due = due + FILL_LOOKUP_SPACING;
      end
      while (request_queue.size() > 32) begin
        @(negedge clk);
      end
    end
    drain(2000);
  endtask

  task automatic test_fill_random();
    logic [39:0] pages[$];
    logic [21:0] tags[$];
    logic [39:0] page;
    bit          seen[logic [39:0]];
    longint unsigned page_state;
    longint      due;
    int          pair_count[PROBE_PAIRS + 1];
    int          overflow_count[SHARD_COUNT];
    int          refused;

    set_quiet_ports();

    // Distinct uniformly random page IDs of the seed
    begin_case("6,144 inserts of distinct random pages");
    page_state = 64'hF111_0000 + longint'(seed) * 64'h1_0000_0001;
    while (pages.size() < FRAME_COUNT) begin
      page = 40'(splitmix(page_state));
      if (!seen.exists(page)) begin
        seen[page] = 1'b1;
        page_issued[page] = 1'b1;
        pages.push_back(page);
      end
    end
    due = cycle + 4;
    foreach (pages[i]) begin
      while (request_queue.size() > 64) begin
        @(negedge clk);
      end
      if (due < cycle + 2) begin
        due = cycle + 2;
      end
      tags.push_back(send(OP_INSERT, pages[i], due));
      due = due + FILL_INSERT_SPACING;
    end
    drain(4000);
    refused = 0;
    foreach (tags[i]) begin
      if (tag_response_status[tags[i]] != ST_OK) begin
        if (refused == 0) begin
          $display("fill random: first refused insert is number %0d, page 0x%010h, status %0d", i, pages[i], tag_response_status[tags[i]]);
        end
        refused++;
      end
    end
    for (int pair = 0; pair <= PROBE_PAIRS; pair++) begin
      pair_count[pair] = 0;
    end
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      overflow_count[shard] = model.overflow_in_use(shard);
    end
    foreach (pages[i]) begin
      if (model.is_mapped(pages[i])) begin
        pair_count[model.pair_of(pages[i])]++;
      end
    end
    $display("fill random: seed %0d, %0d inserts OK, %0d FULL, %0d NO_FRAME; entries by pair %0d / %0d / %0d, %0d in overflow words (%0d / %0d / %0d / %0d by shard)",
             seed, FRAME_COUNT - refused, status_count[OP_INSERT][ST_FULL], status_count[OP_INSERT][ST_NO_FRAME],
             pair_count[0], pair_count[1], pair_count[2], pair_count[OVERFLOW_PAIR],
             overflow_count[0], overflow_count[1], overflow_count[2], overflow_count[3]);
    $display("FIGURE fill_random_overflow_entries %0d", pair_count[OVERFLOW_PAIR]);
    check(refused == 0, $sformatf("%0d of %0d inserts refused (%0d FULL, %0d NO_FRAME)", refused, FRAME_COUNT,
                                  status_count[OP_INSERT][ST_FULL], status_count[OP_INSERT][ST_NO_FRAME]));
    check(pair_count[OVERFLOW_PAIR] > 0, $sformatf("seed %0d placed no page in an overflow word, so the fill does not test them", seed));

    // Every hit at its latency
    begin_case("lookup of every page without contention");
    hit_sweep(pages);
    $display("fill random: %0d hits, each at 9 cycles in its home pair or an overflow word, 10 in the second pair and 11 in the third",
             FRAME_COUNT);
  endtask

  // ==========================================================================
  // Test: churn
  // ==========================================================================

  // Entries per shard during the churn: below the frames of the engine,
  // and high enough that most buckets fill up now and then
  localparam int CHURN_ENTRIES  = 1400;
  localparam int CHURN_REPORT   = 8192;
  localparam int CHURN_CYCLES   = 600000;

  // Window of the churn figure, and how far past its length it may run to
  // end with as many requests outstanding as at its start
  localparam int CHURN_WINDOW   = 5000;
  localparam int CHURN_SLACK    = 5000;

  function automatic string empty_word_text();
    string text;
    text = "";
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      text = {text, $sformatf("%s%0d", (shard == 0) ? "" : " / ", model.empty_words(shard))};
    end
    return text;
  endfunction

  function automatic int empty_word_total();
    int total;
    total = 0;
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      total += model.empty_words(shard);
    end
    return total;
  endfunction

  // Entries by pair. An entry that may be in more than one pair is counted
  // apart, as undecided.
  function automatic string pair_text();
    int count[PROBE_PAIRS + 2];
    int choices;
    count = '{default: 0};
    foreach (model.pages[page]) begin
      choices = model.pair_choices(page);
      if ($countones(choices) == 1) begin
        count[$clog2(choices)]++;
      end else begin
        count[PROBE_PAIRS + 1]++;
      end
    end
    return $sformatf("%0d / %0d / %0d, %0d in overflow words, %0d undecided", count[0], count[1], count[2], count[OVERFLOW_PAIR], count[PROBE_PAIRS + 1]);
  endfunction

  // Responses per 1,000 cycles in a window that starts after the warm-up
  // and ends, at least CHURN_WINDOW cycles later, with as many requests
  // outstanding as at its start. The misses that wait for their fills at
  // either edge then cancel out.
  task automatic steady_window(output longint figure, output longint window_responses, output longint window_accepts,
                               output longint window_cycles, output longint window_stalls, output longint open_requests);
    longint start_cycle;
    longint start_responses;
    longint start_accepts;
    int     waited;
    traffic_on = 1'b1;
    idle(WORKLOAD_WARM_UP);
    start_cycle = cycle;
    start_responses = response_count;
    start_accepts = accept_count;
    window_stalls = stall_count;
    open_requests = accept_count - response_count;
    idle(CHURN_WINDOW);
    waited = 0;
    while (accept_count - response_count != open_requests) begin
      idle(1);
      waited++;
      if (waited > CHURN_SLACK) begin
        fail($sformatf("%0d requests outstanding %0d cycles after the window's length, %0d at its start",
                       accept_count - response_count, waited, open_requests));
      end
    end
    window_cycles = cycle - start_cycle;
    window_responses = response_count - start_responses;
    window_accepts = accept_count - start_accepts;
    window_stalls = stall_count - window_stalls;
    traffic_on = 1'b0;
    drain(3000);
    figure = 1000 * window_responses / window_cycles;
  endtask

  task automatic test_churn();
    logic [39:0] pages[$];
    longint start_cycle;
    longint start_accepts;
    longint churn_ops;
    longint churn_cycles;
    longint window_responses;
    longint window_accepts;
    longint window_cycles;
    longint window_stalls;
    longint open_requests;
    longint figure;

    set_quiet_ports();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      shard_allowed[shard] = 1'b1;
    end
    traffic_profile = PROFILE_CHURN;
    churn_target = CHURN_ENTRIES;
    offer_permille = 1000;

    // Inserts and deletes until no bucket word is empty
    begin_case("inserts and deletes until no empty word is left");
    start_cycle = cycle;
    start_accepts = accept_count;
    traffic_on = 1'b1;
    while (empty_word_total() > 0) begin
      idle(256);
      if ((cycle - start_cycle) % CHURN_REPORT < 256) begin
        $display("churn: cycle %0d, %0d operations, %0d entries, empty words by shard %s, entries by pair %s, %0d groups of undecided entries with %0d rows at most, %0d cut to one row",
                 cycle - start_cycle, accept_count - start_accepts, model.live_count, empty_word_text(), pair_text(),
                 model.groups.num(), model.largest_group(), model.guesses);
      end
      if (cycle - start_cycle > CHURN_CYCLES) begin
        fail($sformatf("%0d empty words left after %0d cycles of churn (%s by shard)", empty_word_total(), CHURN_CYCLES, empty_word_text()));
      end
    end
    churn_ops = accept_count - start_accepts;
    churn_cycles = cycle - start_cycle;
    traffic_on = 1'b0;
    drain(3000);
    $display("churn: no empty word left after %0d operations in %0d cycles (%0d inserts OK, %0d FULL, %0d deletes OK)",
             churn_ops, churn_cycles, status_count[OP_INSERT][ST_OK], status_count[OP_INSERT][ST_FULL], status_count[OP_DELETE][ST_OK]);
    $display("churn: entries by pair after the churn %s", pair_text());
    $display("FIGURE churn_operations %0d", churn_ops);
    $display("FIGURE churn_cycles %0d", churn_cycles);

    // Every entry hit once where the placement rule put it, then unpinned
    begin_case("lookup of every entry of the churned table without contention");
    foreach (model.pages[page]) begin
      pages.push_back(page);
    end
    hit_sweep(pages);
    foreach (pages[i]) begin
      void'(send(OP_UNPIN, pages[i], 0));
    end
    drain(pages.size() + 3000);
    $display("churn: %0d entries hit at the latency of their pair, entries by pair %s", pages.size(), pair_text());

    // Workload on the churned table, where every miss and insert searches
    // all three pairs
    begin_case("workload on a table without empty words");
    set_workload_traffic();
    probe_clear();
    steady_window(figure, window_responses, window_accepts, window_cycles, window_stalls, open_requests);
    probe_report("churn workload, warm-up, window and drain", 0);
    $display("churn: %0d responses and %0d requests in a window of %0d cycles with %0d requests outstanding at both ends, host_req_ready low in %0d of them, entries by pair %s",
             window_responses, window_accepts, window_cycles, open_requests, window_stalls, pair_text());
    $display("FIGURE churn_ops_per_kcycle %0d", figure);
    if (figure < 1000) begin
      fail($sformatf("throughput on the churned table %0d responses per 1,000 cycles, required 1000", figure));
    end
  endtask

  // ==========================================================================
  // Test: churn rate
  // ==========================================================================

  localparam int RATE_FILL_ENTRIES = 1250;
  localparam int RATE_EMPTY_LEFT   = 16;
  localparam int RATE_WINDOW       = 10000;
  localparam int RATE_FILL_MIN     = 20;
  localparam int RATE_FILL_MAX     = 200;
  localparam int RATE_BUILD_LIMIT  = 150000;
  localparam int RATE_PAGE_TRIES   = 100000;

  // Steps of one shard while the table is built
  typedef enum int {
    BUILD_FILL,
    BUILD_UNPIN,
    BUILD_DELETE,
    BUILD_INSERT,
    BUILD_DONE
  } build_step_e;

  build_step_e build_step[SHARD_COUNT];
  bit          build_open[SHARD_COUNT];
  logic [21:0] build_tag[SHARD_COUNT];
  int          build_inserts[SHARD_COUNT];
  int          build_rounds[SHARD_COUNT];
  int          build_empty[SHARD_COUNT];
  logic [39:0] build_victim[SHARD_COUNT];
  bit          build_offered_empty;
  logic [39:0] rate_pages[SHARD_COUNT][$];
  logic [39:0] rate_pins[$];
  int          rate_offered_pin;

  // Word with no entry over it in the model
  function automatic bit word_empty(int shard, int bank, int bucket, int word);
    spot_t spot;
    spot = '{shard, 0, bank, bucket, word};
    return model.word_state[shard][bank][bucket][word] == WORD_EMPTY && !model.word_entries.exists(model.word_key(spot));
  endfunction

  function automatic bit bucket_has_empty(int shard, int bank, int bucket);
    for (int word = 0; word < 4; word++) begin
      if (word_empty(shard, bank, bucket, word)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit empty_in_reach(logic [39:0] page);
    int shard;
    shard = int'(hash_shard(page));
    for (int pair = 0; pair < PROBE_PAIRS; pair++) begin
      if (bucket_has_empty(shard, 0, (int'(hash_bucket0(page)) + pair) % 256)
          || bucket_has_empty(shard, 1, (int'(hash_bucket1(page)) + pair) % 256)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // New page of a shard whose entry goes into a bucket that still has an
  // empty word. Only exact placements are asked for here, so the model's
  // first free word is the word that the insert will take.
  function automatic logic [39:0] churn_page(int shard);
    logic [39:0] page;
    spot_t       spot;
    int          index;
    for (int attempt = 0; attempt < RATE_PAGE_TRIES; attempt++) begin
      page = shard_page(shard);
      if (page_issued.exists(page) || model.is_mapped(page) || model.is_busy(page) || !empty_in_reach(page)) begin
        continue;
      end
      index = model.first_free_word(page);
      if (index < 0 || index >= OVERFLOW_BASE) begin
        continue;
      end
      spot = model.region[index];
      if (bucket_has_empty(shard, spot.bank, spot.bucket)) begin
        build_offered_empty = word_empty(shard, spot.bank, spot.bucket, spot.word);
        page_issued[page] = 1'b1;
        return page;
      end
    end
    fail($sformatf("no page of shard %0d found in %0d tries whose entry lands in a bucket with an empty word", shard, RATE_PAGE_TRIES));
    return page;
  endfunction

  // Next request of the first shard in turn that has none in flight
  function automatic bit build_request(output logic [1:0] op, output logic [39:0] page);
    int shard;
    op = OP_INSERT;
    page = '0;
    for (int turn = 0; turn < SHARD_COUNT; turn++) begin
      shard = (next_shard + turn) % SHARD_COUNT;
      if (build_open[shard] && !tag_response_cycle.exists(build_tag[shard])) begin
        continue;
      end
      if (build_step[shard] == BUILD_FILL && build_inserts[shard] == RATE_FILL_ENTRIES) begin
        build_empty[shard] = model.empty_words(shard);
        build_step[shard] = BUILD_UNPIN;
      end
      if (build_step[shard] == BUILD_UNPIN && build_empty[shard] <= RATE_EMPTY_LEFT) begin
        build_step[shard] = BUILD_DONE;
      end
      case (build_step[shard])
        BUILD_FILL: begin
          page = fresh_page(shard);
          return 1'b1;
        end
        BUILD_UNPIN: begin
          op = OP_UNPIN;
          if (pick_live(shard, 1'b0, page)) begin
            return 1'b1;
          end
        end
        BUILD_DELETE: begin
          op = OP_DELETE;
          page = build_victim[shard];
          return 1'b1;
        end
        BUILD_INSERT: begin
          page = churn_page(shard);
          return 1'b1;
        end
        default: ;
      endcase
    end
    return 1'b0;
  endfunction

  // Request of the build taken at host_req
  function automatic void build_taken(logic [21:0] tag, logic [1:0] op, logic [39:0] page);
    int shard;
    shard = int'(hash_shard(page));
    build_open[shard] = 1'b1;
    build_tag[shard] = tag;
    tag_status_exact[tag] = ST_OK;
    tag_role[tag] = $sformatf("%s of page 0x%010h in shard %0d while the table is built", op_text(op), page, shard);
    next_shard = (shard + 1) % SHARD_COUNT;
    case (build_step[shard])
      BUILD_FILL: begin
        build_inserts[shard]++;
      end
      BUILD_UNPIN: begin
        build_victim[shard] = page;
        build_step[shard] = BUILD_DELETE;
      end
      BUILD_DELETE: begin
        build_step[shard] = BUILD_INSERT;
      end
      BUILD_INSERT: begin
        build_rounds[shard]++;
        if (build_offered_empty) begin
          build_empty[shard]--;
        end
        build_step[shard] = BUILD_UNPIN;
      end
      default: ;
    endcase
  endfunction

  function automatic bit build_finished();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      if (build_step[shard] != BUILD_DONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Random entry of the built table, dropped from the list once deleted
  function automatic bit rate_entry(int shard, output logic [39:0] page);
    int index;
    int last;
    page = '0;
    while (rate_pages[shard].size() > 0) begin
      index = rand_below(rate_pages[shard].size());
      page = rate_pages[shard][index];
      if (model.is_mapped(page)) begin
        return !model.is_busy(page) && model.pin_of(page) < int'(PIN_MAX);
      end
      last = rate_pages[shard].size() - 1;
      rate_pages[shard][index] = rate_pages[shard][last];
      void'(rate_pages[shard].pop_back());
    end
    return 1'b0;
  endfunction

  // Pin held by the bench, one list item for each lookup-and-pin or insert
  // taken. An item whose pin the engine did not grant (FULL, or an entry
  // deleted since) is dropped when it is drawn.
  function automatic bit rate_pin(output logic [39:0] page);
    int index;
    int last;
    page = '0;
    for (int attempt = 0; attempt < 8 && rate_pins.size() > 0; attempt++) begin
      index = rand_below(rate_pins.size());
      page = rate_pins[index];
      if (model.is_busy(page)) begin
        continue;
      end
      if (model.pin_of(page) > 0) begin
        rate_offered_pin = index;
        return 1'b1;
      end
      last = rate_pins.size() - 1;
      rate_pins[index] = rate_pins[last];
      void'(rate_pins.pop_back());
    end
    return 1'b0;
  endfunction

  function automatic void rate_taken(logic [1:0] op, logic [39:0] page);
    int last;
    if (op == OP_LOOKUP || op == OP_INSERT) begin
      rate_pins.push_back(page);
    end else if (op == OP_UNPIN && rate_offered_pin >= 0) begin
      last = rate_pins.size() - 1;
      rate_pins[rate_offered_pin] = rate_pins[last];
      void'(rate_pins.pop_back());
    end
  endfunction

  // Workload mix over uniformly random shards. Lookups go to entries of the
  // built table, unpins to pins that the bench holds and deletes to entries
  // at pin 0, so every one of them is answered OK. Until the first pins are
  // taken an unpin becomes a lookup.
  function automatic bit rate_request(output logic [1:0] op, output logic [39:0] page);
    int shard;
    int draw;
    shard = rand_below(SHARD_COUNT);
    rate_offered_pin = -1;
    draw = rand_below(weight_lookup + weight_unpin + weight_miss + weight_insert + weight_delete);
    if (draw < weight_lookup + weight_unpin) begin
      op = OP_UNPIN;
      if (draw >= weight_lookup && rate_pin(page)) begin
        return 1'b1;
      end
      op = OP_LOOKUP;
      if (rate_entry(shard, page)) begin
        return 1'b1;
      end
    end else if (draw < weight_lookup + weight_unpin + weight_miss) begin
      op = OP_LOOKUP;
      page = fresh_page(shard);
      return 1'b1;
    end else if (draw >= weight_lookup + weight_unpin + weight_miss + weight_insert) begin
      op = OP_DELETE;
      if (pick_live(shard, 1'b1, page)) begin
        return 1'b1;
      end
    end
    op = OP_INSERT;
    page = fresh_page(shard);
    return 1'b1;
  endfunction

  task automatic test_churn_rate();
    longint start_cycle;
    longint build_cycles;
    longint start_responses;
    longint offered;
    longint taken;
    longint ready_low;
    longint streaks;
    longint longest;
    longint streak;
    longint window_responses;
    logic [21:0] tag;
    int     most;
    string  rounds_text;

    set_quiet_ports();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      build_step[shard] = BUILD_FILL;
      build_open[shard] = 1'b0;
      build_tag[shard] = '0;
      build_inserts[shard] = 0;
      build_rounds[shard] = 0;
      build_empty[shard] = 0;
      build_victim[shard] = '0;
      rate_pages[shard].delete();
    end
    build_offered_empty = 1'b0;

    // Fill, then unpin, delete and insert until the empty words are used up
    begin_case("fill and churn with one request in flight per shard");
    traffic_profile = PROFILE_BUILD;
    offer_permille = 1000;
    start_cycle = cycle;
    traffic_on = 1'b1;
    while (!build_finished()) begin
      idle(1);
      if (cycle - start_cycle > RATE_BUILD_LIMIT) begin
        fail($sformatf("table not built after %0d cycles, empty words by shard %s", RATE_BUILD_LIMIT, empty_word_text()));
      end
    end
    build_cycles = cycle - start_cycle;
    drain(1000);
    rounds_text = $sformatf("%0d", build_rounds[0]);
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      if (shard > 0) begin
        rounds_text = {rounds_text, $sformatf(" / %0d", build_rounds[shard])};
      end
      check(model.empty_words(shard) == build_empty[shard],
            $sformatf("shard %0d has %0d empty words in the model, %0d counted by the bench", shard, model.empty_words(shard), build_empty[shard]));
    end
    check(model.undecided_placements == 0, $sformatf("%0d entries placed undecided with one request in flight per shard", model.undecided_placements));
    $display("churn rate: table built in %0d cycles, %0d entries, %s rounds of unpin, delete and insert by shard, empty words by shard %s, entries by pair %s",
             build_cycles, model.live_count, rounds_text, empty_word_text(), pair_text());

    // Every pin count back to 0
    begin_case("unpin of every entry");
    most = 0;
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      rate_pages[shard] = model.live_pages[shard];
      if (rate_pages[shard].size() > most) begin
        most = rate_pages[shard].size();
      end
    end
    for (int i = 0; i < most; i++) begin
      for (int shard = 0; shard < SHARD_COUNT; shard++) begin
        if (i < rate_pages[shard].size()) begin
          tag = send(OP_UNPIN, rate_pages[shard][i], 0);
          tag_status_exact[tag] = ST_OK;
          tag_role[tag] = $sformatf("unpin of page 0x%010h of the built table", rate_pages[shard][i]);
        end
      end
    end
    drain(most * SHARD_COUNT + 1000);

    // One request offered in every cycle, counted after the warm-up
    begin_case("random traffic at one request per cycle on the churned table");
    set_workload_traffic();
    traffic_profile = PROFILE_RATE;
    rate_pins.delete();
    rate_offered_pin = -1;
    fill_delay_min = RATE_FILL_MIN;
    fill_delay_max = RATE_FILL_MAX;
    traffic_on = 1'b1;
    idle(WORKLOAD_WARM_UP);
    probe_clear();
    start_responses = response_count;
    offered = 0;
    taken = 0;
    ready_low = 0;
    streaks = 0;
    longest = 0;
    streak = 0;
    for (int i = 0; i < RATE_WINDOW; i++) begin
      offered += longint'(host_req_valid);
      taken += longint'(host_req_valid && host_req_ready);
      if (host_req_ready) begin
        streak = 0;
      end else begin
        ready_low++;
        streak++;
        if (streak == 1) begin
          streaks++;
        end
        if (streak > longest) begin
          longest = streak;
        end
      end
      idle(1);
    end
    window_responses = response_count - start_responses;
    for (int shard = 0; shard < (PROBES_BUILT ? SHARD_COUNT : 1); shard++) begin
      probe_report("churn rate window", shard);
    end
    traffic_on = 1'b0;
    drain(5000);

    $display("churn rate: %0d requests taken and %0d responses in %0d cycles, a request offered in %0d of them, host_req_ready low in %0d cycles in %0d streaks of up to %s, entries by pair %s",
             taken, window_responses, RATE_WINDOW, offered, ready_low, streaks, cycles_text(longest), pair_text());
    $display("FIGURE churn_rate_requests %0d", taken);
    $display("FIGURE churn_rate_ready_low %0d", ready_low);
    $display("FIGURE churn_rate_stall_streaks %0d", streaks);
    $display("FIGURE churn_rate_longest_stall %0d", longest);
    check(offered == RATE_WINDOW, $sformatf("a request offered in only %0d of %0d cycles", offered, RATE_WINDOW));
    check(taken == RATE_WINDOW, $sformatf("%0d requests taken in %0d cycles with one offered in every cycle (interface specification, section 3.8), host_req_ready low in %0d cycles in %0d streaks of up to %s",
                                          taken, RATE_WINDOW, ready_low, streaks, cycles_text(longest)));
  endtask

  // ==========================================================================
  // Test: conflict
  // ==========================================================================

  localparam int CONFLICT_SHARD    = 1;
  localparam int CONFLICT_REQUESTS = 2048;
  localparam int CONFLICT_RUN      = 64;
  localparam int CONFLICT_PIN_RUN  = 256;

  // Pages of each shard: two full pairs, and four entries in one bank 0
  // bucket. Pages homed on the first pair's bank 1 bucket, which is full,
  // and on an empty bank 0 bucket all go to bank 0.
  logic [39:0] conflict_pair[SHARD_COUNT][2][$];
  logic [39:0] conflict_bucket[SHARD_COUNT][$];

  logic [1:0]  conflict_ops[$];
  logic [39:0] conflict_pages[$];

  task automatic conflict_setup(int shard);
    int bucket0[2] = '{70, 110};
    int bucket1[2] = '{150, 190};
    for (int pair = 0; pair < 2; pair++) begin
      conflict_pair[shard][pair].delete();
      for (int i = 0; i < PAIR_WORDS; i++) begin
        conflict_pair[shard][pair].push_back(fresh_page_with_home(shard, bucket0[pair], bucket1[pair]));
        insert_serial(conflict_pair[shard][pair][i]);
        check(model.pair_of(conflict_pair[shard][pair][i]) == 0, "conflict setup page left its home pair");
      end
    end
    conflict_bucket[shard].delete();
    for (int i = 0; i < 4; i++) begin
      conflict_bucket[shard].push_back(fresh_page_with_home(shard, 90, bucket1[0]));
      insert_serial(conflict_bucket[shard][i]);
      check(model.pair_of(conflict_bucket[shard][i]) == 0 && model.pages[conflict_bucket[shard][i]].bank == 0
            && model.pages[conflict_bucket[shard][i]].word == i, "conflict setup page not placed in its bank 0 bucket");
    end
  endtask

  // Pages in turn with pin and unpin alternating, and each page pinned and
  // unpinned on its own turns, so every page stays at pin 0, 1 or 2
  function automatic logic [1:0] alternate(int index, int size);
    return ((index + index / size) % 2 == 0) ? OP_LOOKUP : OP_UNPIN;
  endfunction

  function automatic void conflict_rotation(logic [39:0] pages[$], int count);
    for (int i = 0; i < count; i++) begin
      conflict_ops.push_back(alternate(i, pages.size()));
      conflict_pages.push_back(pages[i % pages.size()]);
    end
  endfunction

  // Requests are offered at one per cycle, and the figure comes from the
  // spacing of the first and last responses
  task automatic conflict_case(string name, int shard);
    logic [21:0] tags[$];
    longint start;
    longint first_accept;
    longint last_accept;
    longint stalls;
    longint first_response;
    longint last_response;
    longint figure;

    begin_case($sformatf("conflict %s", name));
    drain(1000);
    idle(20);
    start = cycle + 4;
    foreach (conflict_ops[i]) begin
      tags.push_back(send(conflict_ops[i], conflict_pages[i], start));
    end
    probe_clear();
    wait_for_accepts(tags.size(), start, first_accept, last_accept, stalls);
    drain(3000);

    first_response = -1;
    last_response = -1;
    foreach (tags[i]) begin
      check(tag_response_cycle.exists(tags[i]), $sformatf("conflict %s: tag 0x%06h not answered", name, tags[i]));
      if (first_response < 0 || tag_response_cycle[tags[i]] < first_response) begin
        first_response = tag_response_cycle[tags[i]];
      end
      if (tag_response_cycle[tags[i]] > last_response) begin
        last_response = tag_response_cycle[tags[i]];
      end
    end
    figure = 1000 * longint'(tags.size() - 1) / (last_response - first_response);
    $display("%s: %0d requests taken in %0d cycles with host_req_ready low in %0d of them, answered in %0d cycles",
             name, tags.size(), last_accept - first_accept + 1, stalls, last_response - first_response + 1);
    probe_report(name, shard);
    $display("FIGURE conflict_%s_ops_per_kcycle %0d", name, figure);
    conflict_ops.delete();
    conflict_pages.delete();
  endtask

  task automatic test_conflict();
    logic [39:0] pages[$];
    logic [39:0] spread[SHARD_COUNT][$];
    int shard;
    int index;

    set_quiet_ports();
    begin_case("conflict pages placed");
    for (shard = 0; shard < SHARD_COUNT; shard++) begin
      conflict_setup(shard);
    end
    drain(1000);
    shard = CONFLICT_SHARD;

    // Runs of pin and unpin on one entry at a time, over the four entries
    // of one bucket
    for (int i = 0; i < CONFLICT_REQUESTS; i++) begin
      conflict_ops.push_back((i % 2 == 0) ? OP_LOOKUP : OP_UNPIN);
      conflict_pages.push_back(conflict_bucket[shard][(i / CONFLICT_RUN) % 4]);
    end
    conflict_case("one_entry", shard);

    // Pins and then unpins of one entry
    for (int i = 0; i < CONFLICT_REQUESTS; i++) begin
      conflict_ops.push_back(((i / CONFLICT_PIN_RUN) % 2 == 0) ? OP_LOOKUP : OP_UNPIN);
      conflict_pages.push_back(conflict_bucket[shard][0]);
    end
    conflict_case("one_entry_pin_runs", shard);

    // The four entries of one bucket in turn
    conflict_rotation(conflict_bucket[shard], CONFLICT_REQUESTS);
    conflict_case("one_bucket", shard);

    // The eight words of one pair in turn, then the same in runs of eight
    // pins and eight unpins
    conflict_rotation(conflict_pair[shard][0], CONFLICT_REQUESTS);
    conflict_case("one_pair", shard);
    for (int i = 0; i < CONFLICT_REQUESTS; i++) begin
      conflict_ops.push_back(((i / PAIR_WORDS) % 2 == 0) ? OP_LOOKUP : OP_UNPIN);
      conflict_pages.push_back(conflict_pair[shard][0][i % PAIR_WORDS]);
    end
    conflict_case("one_pair_pin_runs", shard);

    // The sixteen words of two pairs in turn, more than the latch table
    // can hold as pending write-backs
    pages.delete();
    for (int i = 0; i < PAIR_WORDS; i++) begin
      pages.push_back(conflict_pair[shard][0][i]);
      pages.push_back(conflict_pair[shard][1][i]);
    end
    conflict_rotation(pages, CONFLICT_REQUESTS);
    conflict_case("two_pairs", shard);

    // Each of these over the four shards in turn
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int k = 0; k < SHARD_COUNT; k++) begin
        spread[k].delete();
        case (pattern)
          0: spread[k] = conflict_bucket[k];
          1: spread[k] = conflict_pair[k][0];
          default: begin
            for (int i = 0; i < PAIR_WORDS; i++) begin
              spread[k].push_back(conflict_pair[k][0][i]);
              spread[k].push_back(conflict_pair[k][1][i]);
            end
          end
        endcase
      end
      for (int i = 0; i < CONFLICT_REQUESTS; i++) begin
        shard = i % SHARD_COUNT;
        index = i / SHARD_COUNT;
        conflict_ops.push_back(alternate(index, spread[shard].size()));
        conflict_pages.push_back(spread[shard][index % spread[shard].size()]);
      end
      case (pattern)
        0:       conflict_case("four_shards_one_bucket", CONFLICT_SHARD);
        1:       conflict_case("four_shards_one_pair", CONFLICT_SHARD);
        default: conflict_case("four_shards_two_pairs", CONFLICT_SHARD);
      endcase
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  function automatic void set_reset_traffic();
    traffic_profile = PROFILE_RANDOM;
    weight_lookup = 40;
    weight_unpin = 30;
    weight_insert = 10;
    weight_delete = 20;
    offer_permille = 1000;
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      shard_allowed[shard] = 1'b1;
    end
  endfunction

  task automatic test_resets();
    logic [15:0] data;
    logic [15:0] drops_before;
    logic [39:0] page;
    logic [21:0] tag;
    logic [12:0] frame;
    logic [2:0] epoch_before;
    longint responses_before;
    longint first_start;
    longint target;
    bit accepted;
    int old_fills;
    int waited;
    logic [31:0] probe;
    logic [31:0] ring_word;
    bit ring_lost;

    set_quiet_ports();
    set_reset_traffic();
    build_pool(40);
    probe = ring_command(NODE_HUB, 1'b0, REG_NODE_ID, '0);

    // rst_n alone in mid-traffic with fetches outstanding
    begin_case("rst_n alone in mid-traffic with fetches outstanding");
    clear_fill_drops();
    schedule_fill(13'(FRAME_COUNT + 1), model.epoch, cycle + 2, 1'b1);
    schedule_fill(13'(FRAME_COUNT + 2), model.epoch, cycle + 4, 1'b1);
    idle(40);
    ring_read(NODE_HUB, REG_FILL_DROPS, drops_before);
    check(drops_before == 16'd2, $sformatf("FILL_DROPS reads %0d after two fills of frames outside the pool, expected 2", drops_before));
    fill_delay_min = 1000;
    fill_delay_max = 1000;
    traffic_on = 1'b1;
    idle(600);
    check(model.fetches_open >= 4, $sformatf("only %0d fetches outstanding before the core reset", model.fetches_open));
    fill_pause = 1'b1;
    epoch_before = model.epoch;
    apply_core_reset(1'b0, cycle + 1);
    traffic_on = 1'b0;
    fork
      fills_during_reset();
    join_none

    // A fill during the reset is ignored, and a miss waits at the port for
    // the first cycle host_req_ready is high
    schedule_fill(13'd0, epoch_before, core_drive_cycle + 16, 1'b1);
    idle(RESET_GRACE + 2);
    fill_hold = 1'b1;
    page = fresh_page(2);
    tag = send(OP_LOOKUP, page, 0);
    wait_core_ready();
    check_first_access("rst_n alone");
    check(first_access_tag == tag, "first request after rst_n");
    check(model.epoch == epoch_before + 3'd1, "model epoch");
    ring_read(NODE_HUB, REG_FILL_DROPS, data);
    check(data == drops_before || data == 16'd0, $sformatf("FILL_DROPS reads %0d after a fill sent during rst_n, expected it ignored", data));
    model.fill_drops = int'(data);
    check_epoch("EPOCH after rst_n alone");

    // The new miss starts again from frame 0 in the next epoch
    waited = 0;
    while (!model.fetch_taken_for(page, frame)) begin
      @(negedge clk);
      waited++;
      check(waited < 500, "no fetch for the first miss after rst_n");
    end
    check(int'(frame) < SHARD_COUNT * STOCK_DEPTH, $sformatf("first miss after rst_n got frame %0d, frames restart from 0", frame));
    check(last_fetch_word[42:40] == epoch_before + 3'd1, "fetch epoch after rst_n");

    // Fills of fetches from before the reset, and one of the old epoch for
    // the new miss's frame, are dropped and counted, and release nothing
    old_fills = fill_queue.size();
    schedule_fill(frame, epoch_before, cycle + 2, 1'b1);
    fill_pause = 1'b0;
    idle(400);
    check(!tag_response_cycle.exists(tag), "a fill of the old epoch released a new miss");
    release_fill_at(frame, cycle + 2);
    wait_answered(tag, 200);
    fill_hold = 1'b0;
    fill_delay_min = 64;
    fill_delay_max = 64;
    drain(1000);
    $display("resets: %0d fills of fetches from before rst_n returned", old_fills);
    check_fill_drops("FILL_DROPS after fills of the old epoch");

    // ring_rst_n alone in mid-traffic: lookups and fills go on
    begin_case("ring_rst_n alone in mid-traffic");
    traffic_on = 1'b1;
    idle(400);
    responses_before = response_count;
    apply_ring_reset(0, 1'b1, probe);
    wait_ring_reset_done();
    check(response_count - responses_before >= 10, "responses stopped during ring_rst_n");
    check_ring_probe("ring_rst_n alone");
    check_epoch("EPOCH after ring_rst_n alone");

    // NODE_ID of each node read in the first cycle after the ring reset,
    // behind a word sent one cycle too early
    begin_case("ring_rst_n with a read of each node at its release");
    for (int node = 0; node < RING_NODES; node++) begin
      ring_early_word = 1'b1;
      apply_ring_reset(0, 1'b1, ring_command(node, 1'b0, REG_NODE_ID, '0));
      wait_ring_reset_done();
      check_ring_probe($sformatf("ring_rst_n with node %0d read at the release", node));
    end
    ring_reset_probe_word = probe;

    // Words not for any node pass unchanged, or with the hop count reduced
    ring_transfer(32'h0000_0000 | (32'd7 << 26) | (32'd1 << 24) | (32'(REG_BIST_CTRL) << 16) | 32'h0001, ring_word, ring_lost);
    check(!ring_lost, "command for a node beyond the engine lost");
    ring_transfer((32'd3 << 26) | (32'd1 << 25) | (32'(REG_EPOCH) << 16) | 32'h1234, ring_word, ring_lost);
    check(!ring_lost, "reply word lost on its way through the engine");
    check_register(NODE_HUB, REG_BIST_STATUS, 16'h0000, "BIST_STATUS after words that pass every node");
    check_register(NODE_HUB, REG_BIST_STATUS, 16'h0000, "BIST_STATUS after ring_rst_n");
    idle(300);

    // Both resets together at their minimum lengths
    begin_case("both resets together");
    fill_pause = 1'b1;
    ring_reset_probe = 1'b1;
    ring_reset_probe_word = probe;
    apply_core_reset(1'b1, cycle + 1);
    wait_ring_reset_done();
    check_ring_probe("both resets");
    wait_core_ready();
    check_first_access("both resets");
    fill_pause = 1'b0;
    wait_answered(first_access_tag, 2000);
    check(model.epoch == 3'd1, "model epoch after both resets");
    check_epoch("EPOCH after both resets together");
    idle(300);
    traffic_on = 1'b0;
    drain(3000);

    // No second BIST run after either reset alone
    begin_case("no second BIST start after either reset alone");
    fill_pause = 1'b1;
    run_bist(1'b0, first_start);
    fill_pause = 1'b0;
    clear_fill_drops();
    ring_read(NODE_HUB, REG_BIST_STATUS, data);
    check(data[14] && !data[15], "hub BIST not done");
    traffic_on = 1'b1;
    idle(200);
    fill_pause = 1'b1;
    apply_core_reset(1'b0, cycle + 1);
    wait_core_ready();
    check_first_access("rst_n alone after BIST");
    fill_pause = 1'b0;
    wait_answered(first_access_tag, 2000);
    for (int check_index = 0; check_index < 4; check_index++) begin
      idle(500);
      ring_read(NODE_HUB, REG_BIST_STATUS, data);
      check(!data[15] && data[14], $sformatf("BIST_STATUS 0x%04h after rst_n alone: a second BIST run started or done was lost", data));
    end
    apply_ring_reset(0, 1'b1, probe);
    wait_ring_reset_done();
    check_ring_probe("ring_rst_n alone after BIST");
    for (int check_index = 0; check_index < 4; check_index++) begin
      idle(500);
      ring_read(NODE_HUB, REG_BIST_STATUS, data);
      check(data == 16'h0000, $sformatf("BIST_STATUS 0x%04h after ring_rst_n alone: a second BIST run started", data));
    end
    check(bist_state == BIST_IDLE && bist_count == 1, "a second BIST run held the engine");
    traffic_on = 1'b0;
    drain(3000);

    // A core reset in each cycle of a ring write's crossing
    begin_case("rst_n in each cycle of a ring write's crossing");
    for (int offset = 0; offset < 30; offset++) begin
      schedule_fill(13'(FRAME_COUNT + 3), model.epoch, cycle + 2, 1'b1);
      schedule_fill(13'(FRAME_COUNT + 4), model.epoch, cycle + 4, 1'b1);
      idle(40);
      ring_read(NODE_HUB, REG_FILL_DROPS, drops_before);
      check(drops_before != 16'd0, "FILL_DROPS did not count fills of frames outside the pool");
      fork
        ring_write(NODE_HUB, REG_FILL_DROPS, 16'h0000, accepted);
        begin
          wait (ring_command_pending == 1'b0 && ring_in_flight);
          apply_core_reset(1'b0, ring_command_clk_cycle + offset);
        end
      join
      wait_core_ready();
      ring_read(NODE_HUB, REG_FILL_DROPS, data);
      check(data == 16'd0 || data == drops_before, $sformatf("FILL_DROPS 0x%04h after a clear cut by rst_n %0d cycles in, expected 0 or 0x%04h", data, offset, drops_before));
      clear_fill_drops();
    end

    // A ring reset in each ring_clk cycle of a ring write's crossing
    begin_case("ring_rst_n in each cycle of a ring write's crossing");
    for (int offset = 1; offset <= 8; offset++) begin
      schedule_fill(13'(FRAME_COUNT + 5), model.epoch, cycle + 2, 1'b1);
      idle(40);
      ring_read(NODE_HUB, REG_FILL_DROPS, drops_before);
      fork
        ring_write(NODE_HUB, REG_FILL_DROPS, 16'h0000, accepted);
        begin
          wait (ring_command_pending == 1'b0 && ring_in_flight);
          target = ring_command_cycle + offset;
          apply_ring_reset(target, 1'b1, probe);
        end
      join
      wait_ring_reset_done();
      check_ring_probe($sformatf("ring_rst_n %0d ring_clk cycles into a write", offset));
      ring_read(NODE_HUB, REG_FILL_DROPS, data);
      check(data == 16'd0 || data == drops_before, $sformatf("FILL_DROPS 0x%04h after a clear cut by ring_rst_n %0d cycles in, expected 0 or 0x%04h", data, offset, drops_before));
      clear_fill_drops();
    end

    begin_case("BIST start at the hub written during the table clear");
    bist_start_in_table_clear();

    begin_case("traffic, rst_n and ring_rst_n with test_mode high");
    resets_in_test_mode(probe);
    $display("resets: %0d core resets, %0d ring resets", core_reset_count, ring_reset_count);
  endtask

  // Insert, pin, unpin and delete, and a miss, in every shard
  task automatic operation_round(string what);
    logic [39:0] page;
    logic [21:0] tags[$];
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      page = fresh_page(shard);
      tags.push_back(send(OP_INSERT, page, 0));
      tags.push_back(send(OP_LOOKUP, page, 0));
      tags.push_back(send(OP_UNPIN, page, 0));
      tags.push_back(send(OP_UNPIN, page, 0));
      tags.push_back(send(OP_DELETE, page, 0));
      tags.push_back(send(OP_LOOKUP, fresh_page(shard), 0));
    end
    drain(2000);
    foreach (tags[i]) begin
      check(tag_response_cycle.exists(tags[i]), $sformatf("%s: tag 0x%06h not answered", what, tags[i]));
    end
  endtask

  // The write lands while the hub waits for the shards' credits, and the
  // start must be kept until the engine runs. host_req_ready rises for the
  // cycle that the hub spends in its run state, then falls for BIST.
  task automatic bist_start_in_table_clear();
    bit accepted;
    int waited;
    longint first_start;
    longint runs_before;

    traffic_on = 1'b0;
    drain(3000);
    runs_before = bist_count;
    fill_pause = 1'b1;
    apply_core_reset(1'b0, cycle + 1);
    waited = 0;
    while (core_state != CORE_CLEARING) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail("rst_n was not released");
      end
    end
    idle(10);
    ring_write(NODE_HUB, REG_BIST_CTRL, 16'h0001, accepted);
    first_start = ring_command_clk_cycle;
    check(accepted, "BIST start at the hub during the table clear: reply data not 1");
    check(core_state == CORE_CLEARING && cycle + 30 < core_release_cycle + TABLE_CLEAR_CYCLES,
          "BIST start at the hub did not land during the table clear");
    model.release_parked();
    wait_core_ready();
    bist_drain_cycle = cycle;
    bist_state = BIST_DRAIN;
    finish_bist(1'b0, first_start);
    check(bist_count == runs_before + 1, "BIST start written during the table clear did not run");
    check_epoch("EPOCH after rst_n and a BIST run started during its table clear");
    operation_round("after BIST started during the table clear");
  endtask

  // test_mode takes both resets straight from the pins. The engine must
  // run as usual with it high, since scan capture uses that state.
  task automatic resets_in_test_mode(logic [31:0] probe);
    logic [39:0] page;
    logic [21:0] tag;
    logic [12:0] frame;

    fill_pause = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    idle(4);
    operation_round("test_mode high");

    fill_pause = 1'b1;
    apply_core_reset(1'b0, cycle + 1);
    wait_core_ready();
    fill_pause = 1'b0;
    check_epoch("EPOCH after rst_n with test_mode high");
    fill_hold = 1'b1;
    page = fresh_page(3);
    miss_and_wait(page, tag, frame);
    check(int'(frame) < SHARD_COUNT * STOCK_DEPTH, $sformatf("first miss after rst_n with test_mode high got frame %0d, frames restart from 0", frame));
    release_fill_at(frame, cycle + 5);
    wait_answered(tag, 300);
    fill_hold = 1'b0;
    operation_round("after rst_n with test_mode high");

    apply_ring_reset(0, 1'b1, probe);
    wait_ring_reset_done();
    check_ring_probe("ring_rst_n with test_mode high");
    check_register(NODE_HUB, REG_BIST_STATUS, 16'h0000, "BIST_STATUS after ring_rst_n with test_mode high");

    @(negedge clk);
    test_mode = 1'b0;
    idle(4);
    operation_round("test_mode low again");
  endtask

  // ==========================================================================
  // Test: MBIST
  // ==========================================================================

  task automatic test_mbist();
    logic [15:0] data;
    logic [39:0] kept;
    logic [39:0] page;
    logic [21:0] tag;
    logic [12:0] frame;
    logic [2:0] epoch_before;
    longint first_start;
    longint responses_before;
    bit accepted;
    bit found;

    set_quiet_ports();
    set_reset_traffic();
    offer_permille = 700;
    fill_delay_min = 100;
    fill_delay_max = 100;
    // The faulty memory also corrupts functional reads, so its shard gets
    // no traffic in that run.
    if (test_name == "mbist_fault") begin
      check(bist_fault.len() > 0 && expected_fail_bits(node_of_shard(2)) != 0, "the mbist_fault run needs +bist_fault=u_shard2.u_table_bBwW");
      shard_allowed[2] = 1'b0;
    end
    build_pool(40);
    clear_fill_drops();
    epoch_before = model.epoch;
    traffic_on = 1'b1;
    idle(500);

    // A shard outside test hold drops its start
    begin_case("shard BIST start outside test hold");
    responses_before = response_count;
    ring_write(node_of_shard(1), REG_BIST_CTRL, 16'h0001, accepted);
    check(accepted, "BIST start at shard 1 outside test hold: reply data not 1");
    for (int i = 0; i < 3; i++) begin
      idle(60);
      ring_read(node_of_shard(1), REG_BIST_STATUS, data);
      check(!data[15] && !data[14], $sformatf("shard 1 BIST_STATUS 0x%04h: started outside test hold", data));
    end
    check(response_count - responses_before > 50, $sformatf("%0d responses during a shard BIST start outside test hold, the last at cycle %0d", response_count - responses_before, last_response_cycle));
    idle(1000);

    // Page known before BIST, to look up after it
    begin_case("BIST in mid-traffic");
    found = 1'b0;
    kept = '0;
    for (int shard = 0; shard < SHARD_COUNT && !found; shard++) begin
      for (int i = 0; i < model.live_pages[shard].size(); i++) begin
        page = model.live_pages[shard][i];
        if (!found && model.is_valid(page) && !model.is_busy(page)) begin
          kept = page;
          found = 1'b1;
        end
      end
    end
    check(found, "no valid page before BIST");
    check(model.fetches_open > 0 || model.parked_count() > 0, "no miss outstanding when BIST starts");

    run_bist(1'b1, first_start);
    traffic_on = 1'b0;
    check(model.epoch == epoch_before + 3'd1, "model epoch after BIST");
    check_epoch("EPOCH after BIST");

    // The engine restarts empty
    begin_case("engine restarts empty after BIST");
    fill_hold = 1'b1;
    miss_and_wait(kept, tag, frame);
    check(int'(frame) < SHARD_COUNT * STOCK_DEPTH, $sformatf("first miss after BIST got frame %0d, frames restart from 0", frame));
    check(last_fetch_word[42:40] == model.epoch, "fetch epoch after BIST");
    release_fill_at(frame, cycle + 10);
    wait_answered(tag, 300);
    fill_hold = 1'b0;

    // Fills of fetches sent before BIST are dropped
    drain(2000);
    check_fill_drops("FILL_DROPS after fills of fetches from before BIST");
    ring_read(NODE_HUB, REG_BIST_STATUS, data);
    check(data[14] && data[7:0] == 8'h00, "hub BIST_STATUS not kept after the run");

    traffic_on = 1'b1;
    idle(1000);
    drain(3000);
  endtask

  // ==========================================================================
  // Test: page order
  // ==========================================================================

  localparam int ORDER_SHARD  = 2;
  localparam int ORDER_ROUNDS = 4;

  // Sixteen pages of one home pair, the first eight in it and the rest in
  // the second pair, each at pin 2
  task automatic order_setup(int bucket0, int bucket1, output logic [39:0] pages[$]);
    pages.delete();
    for (int i = 0; i < 2 * PAIR_WORDS; i++) begin
      pages.push_back(fresh_page_with_home(ORDER_SHARD, bucket0, bucket1));
      insert_serial(pages[i]);
      check(model.pair_of(pages[i]) == i / PAIR_WORDS,
            $sformatf("page %0d of home pair %0d/%0d placed in pair %0d, expected %0d", i, bucket0, bucket1, model.pair_of(pages[i]), i / PAIR_WORDS));
    end
    foreach (pages[i]) begin
      void'(send(OP_LOOKUP, pages[i], 0));
    end
    drain(1000);
  endtask

  // Unpin, unpin, unpin and delete of each page in the order given, one
  // request per cycle. From pin 2 the answers in acceptance order must be
  // OK, OK, PIN_ZERO and OK.
  task automatic order_burst(logic [39:0] order[$]);
    logic [2:0]  expected[4] = '{ST_OK, ST_OK, ST_PIN_ZERO, ST_OK};
    string       step_name[4] = '{"first unpin", "second unpin", "third unpin", "delete"};
    logic [21:0] tags[$];
    logic [21:0] tag;
    longint      start;

    start = cycle + 4;
    foreach (order[i]) begin
      for (int step = 0; step < 4; step++) begin
        tag = send((step == 3) ? OP_DELETE : OP_UNPIN, order[i], start + 4 * i + step);
        tag_status_exact[tag] = expected[step];
        tag_role[tag] = $sformatf("%s of page 0x%010h (pair %0d, pin 2 before the burst)", step_name[step], order[i], model.pair_of(order[i]));
        tags.push_back(tag);
      end
    end
    drain(2000);
    foreach (tags[i]) begin
      check(tag_response_status[tags[i]] == expected[i % 4],
            $sformatf("%s answered %s, expected %s", tag_role[tags[i]], status_name(tag_response_status[tags[i]]), status_name(expected[i % 4])));
    end
    foreach (order[i]) begin
      check(!model.is_mapped(order[i]), $sformatf("page 0x%010h still mapped after its delete", order[i]));
    end
  endtask

  task automatic test_page_order();
    logic [39:0] pages[$];
    logic [39:0] order[$];

    set_quiet_ports();
    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      order_setup(30 + 40 * round, 200 - 35 * round, pages);
      order.delete();
      case (round)
        0: begin
          begin_case("unpins and deletes one per cycle, home-pair pages first");
          order = pages;
        end
        1: begin
          begin_case("unpins and deletes one per cycle, home-pair and second-pair pages in turn");
          for (int i = 0; i < PAIR_WORDS; i++) begin
            order.push_back(pages[i]);
            order.push_back(pages[PAIR_WORDS + i]);
          end
        end
        2: begin
          begin_case("unpins and deletes one per cycle, second-pair and home-pair pages in turn");
          for (int i = 0; i < PAIR_WORDS; i++) begin
            order.push_back(pages[PAIR_WORDS + i]);
            order.push_back(pages[i]);
          end
        end
        default: begin
          begin_case("unpins and deletes one per cycle, second-pair pages first");
          for (int i = 2 * PAIR_WORDS - 1; i >= 0; i--) begin
            order.push_back(pages[i]);
          end
        end
      endcase
      order_burst(order);
    end
  endtask

  // ==========================================================================
  // Test: page chains
  // ==========================================================================

  localparam int CHAIN_SITES        = 2;
  localparam int CHAIN_ROUNDS       = 30;
  localparam int CHAIN_DEPTH_MAX    = 13;
  localparam int CHAIN_ANSWER_LIMIT = 800;

  typedef struct {
    logic [1:0]  op;
    logic [39:0] page;
    int          offset;
    bit          exact;
    logic [2:0]  status;
    string       role;
  } chain_step_t;

  chain_step_t chain_steps[$];
  int          chain_offset;
  int          chain_touched[$];
  int          ballast_next[SHARD_COUNT];
  int          ballast_pin[SHARD_COUNT][BALLAST_PAGES];

  // Home pairs of the test, by site number
  localparam int SITE_COUNT = SHARD_COUNT * CHAIN_SITES;

  logic [39:0] site_pages[SITE_COUNT][$];
  int          site_bucket0[SITE_COUNT];
  int          site_bucket1[SITE_COUNT];

  // The chain's page as its requests leave it in acceptance order
  bit          chain_mapped;
  bit          chain_missed;
  int          chain_pin;
  int          chain_behind;
  int          chain_followers;

  function automatic int chain_gap();
    int draw;
    draw = rand_below(100);
    if (draw < 40) begin
      return 0;
    end
    if (draw < 65) begin
      return 1;
    end
    return (draw < 85) ? 2 : 3;
  endfunction

  function automatic string op_text(logic [1:0] op);
    case (op)
      OP_LOOKUP: return "lookup-and-pin";
      OP_UNPIN:  return "unpin";
      OP_INSERT: return "insert";
      default:   return "delete";
    endcase
  endfunction

  function automatic void chain_push(logic [1:0] op, logic [39:0] page, bit exact, logic [2:0] status, string role);
    chain_step_t step;
    step.op = op;
    step.page = page;
    step.offset = chain_offset;
    step.exact = exact;
    step.status = status;
    step.role = role;
    chain_steps.push_back(step);
    chain_offset++;
  endfunction

  // Pin or unpin of a ballast page, which leaves a write-back pending. A
  // page already touched in the burst is taken again at times, so that its
  // update cancels the older write-back and frees a latch entry in the
  // middle of the table.
  function automatic void chain_ballast(int shard, bit again);
    int index;
    if (again && chain_touched.size() > 0) begin
      index = chain_touched[rand_below(chain_touched.size())];
    end else begin
      index = ballast_next[shard];
      ballast_next[shard] = (index + 1) % BALLAST_PAGES;
      chain_touched.push_back(index);
    end
    if (ballast_pin[shard][index] > 0) begin
      chain_push(OP_UNPIN, ballast[shard][index], 1'b0, ST_OK, "");
      ballast_pin[shard][index]--;
    end else begin
      chain_push(OP_LOOKUP, ballast[shard][index], 1'b0, ST_OK, "");
      ballast_pin[shard][index]++;
    end
  endfunction

  // Host cycles between two requests of the chain. Most carry a request to
  // the same shard: an unpin of a page never seen, which writes nothing and
  // frees its latch entry at the update stage, or a ballast write.
  function automatic void chain_spacing(int shard, int gap);
    int draw;
    for (int i = 0; i < gap; i++) begin
      draw = rand_below(100);
      if (draw < 30) begin
        chain_push(OP_UNPIN, fresh_page(shard), 1'b1, ST_NOT_FOUND, "unpin of a page never seen");
      end else if (draw < 60) begin
        chain_ballast(shard, chance(400));
      end else if (draw < 75) begin
        chain_ballast((shard + 1 + rand_below(SHARD_COUNT - 1)) % SHARD_COUNT, 1'b0);
      end else begin
        chain_offset++;
      end
    end
  endfunction

  // Ballast writes back to back ahead of the chain, so that its requests
  // take latch entries up to the last ones
  function automatic void chain_start(int shard, int depth);
    chain_steps.delete();
    chain_touched.delete();
    chain_offset = 0;
    chain_behind = -1;
    for (int i = 0; i < depth; i++) begin
      chain_ballast(shard, 1'b0);
    end
  endfunction

  task automatic chain_send();
    logic [21:0] tag;
    longint      start;
    start = cycle + 4;
    foreach (chain_steps[i]) begin
      tag = send(chain_steps[i].op, chain_steps[i].page, start + chain_steps[i].offset);
      if (chain_steps[i].exact) begin
        tag_status_exact[tag] = chain_steps[i].status;
        tag_role[tag] = chain_steps[i].role;
      end
    end
    drain(CHAIN_ANSWER_LIMIT);
  endtask

  // Next request on the chain's page, with its status in acceptance order.
  // The chain waits for the answer once chain_followers requests follow an
  // insert or a miss of the page. Two followers let the second be deferred
  // behind the first in the cycle in which the new entry is placed, in a
  // pair that it has already read, which a lost hit by page shows.
  task automatic chain_request(int shard, logic [1:0] op, logic [39:0] page, string what, bit spaced);
    logic [2:0] status;
    bit         allocation;
    if (spaced) begin
      chain_spacing(shard, chain_gap());
    end
    status = ST_OK;
    allocation = 1'b0;
    case (op)
      OP_LOOKUP: begin
        allocation = !chain_mapped;
        chain_missed = chain_missed || allocation;
        chain_mapped = 1'b1;
        chain_pin++;
      end
      OP_UNPIN: begin
        if (!chain_mapped) begin
          status = ST_NOT_FOUND;
        end else if (chain_pin == 0) begin
          status = ST_PIN_ZERO;
        end else begin
          chain_pin--;
        end
      end
      OP_INSERT: begin
        if (chain_mapped) begin
          status = ST_EXISTS;
        end else begin
          allocation = 1'b1;
          chain_mapped = 1'b1;
          chain_pin = 1;
        end
      end
      default: begin
        if (!chain_mapped) begin
          status = ST_NOT_FOUND;
        end else if (chain_pin > 0) begin
          status = ST_PINNED;
        end else begin
          chain_mapped = 1'b0;
        end
      end
    endcase
    chain_push(op, page, 1'b1, status, $sformatf("%s, step %0d of a chain on page 0x%010h in shard %0d", what, chain_steps.size(), page, shard));

    if (allocation) begin
      chain_behind = 0;
    end else if (chain_behind >= 0) begin
      chain_behind++;
    end
    // Rest of the chain after the answer
    if (chain_behind >= chain_followers) begin
      chain_send();
      chain_missed = 1'b0;
      chain_start(shard, rand_below(CHAIN_DEPTH_MAX + 1));
    end
  endtask

  // Only lookups go behind a miss until its fetch; no lookup of an absent
  // page, which would be another miss
  function automatic logic [1:0] chain_next_op();
    int draw;
    draw = rand_below(100);
    if (chain_missed) begin
      return OP_LOOKUP;
    end
    if (!chain_mapped) begin
      return (draw < 60) ? OP_INSERT : (draw < 80) ? OP_UNPIN : OP_DELETE;
    end
    if (draw < 30 && chain_pin < 4) begin
      return OP_LOOKUP;
    end
    return (draw < 70) ? OP_UNPIN : OP_DELETE;
  endfunction

  // Pairs below the last pair full, the last pair half full, and deleted
  // words left in the home pair and, with three pairs, in pair 1
  task automatic chain_site_setup(int site, int shard, int bucket0, int bucket1, int last_pair);
    logic [39:0] page;
    int          count;
    site_bucket0[site] = bucket0;
    site_bucket1[site] = bucket1;
    site_pages[site].delete();
    count = last_pair * PAIR_WORDS + PAIR_WORDS / 2;
    for (int i = 0; i < count; i++) begin
      page = fresh_page_with_home(shard, bucket0, bucket1);
      insert_serial(page);
      check(model.pair_of(page) == i / PAIR_WORDS,
            $sformatf("page %0d of home pair %0d/%0d of shard %0d placed in pair %0d, expected %0d", i, bucket0, bucket1, shard, model.pair_of(page), i / PAIR_WORDS));
      site_pages[site].push_back(page);
    end
    race_free(site_pages[site][1]);
    race_free(site_pages[site][6]);
    if (last_pair == 2) begin
      race_free(site_pages[site][PAIR_WORDS + 3]);
    end
  endtask

  // Mapped page of a site, one beyond the home pair when asked
  function automatic bit chain_pick(int site, bit far, output logic [39:0] page);
    logic [39:0] choices[$];
    foreach (site_pages[site][i]) begin
      page = site_pages[site][i];
      if (model.is_valid(page) && !model.is_busy(page) && (!far || model.pair_of(page) > 0)) begin
        choices.push_back(page);
      end
    end
    page = '0;
    if (choices.size() == 0) begin
      return 1'b0;
    end
    page = choices[rand_below(choices.size())];
    return 1'b1;
  endfunction

  // One chain at a site: a page of the site, or a new page behind a racing
  // insert of another page of its home pair
  task automatic chain_round(int site, int shard);
    logic [39:0] page;
    logic [39:0] racer;
    logic [39:0] added[$];
    logic [1:0]  op;
    int          kind;
    int          length;

    chain_start(shard, rand_below(CHAIN_DEPTH_MAX + 1));
    chain_missed = 1'b0;
    kind = rand_below(100);
    if (kind < 25 && !chain_pick(site, chance(700), page)) begin
      kind = 100;
    end

    // Page of the site
    if (kind < 25) begin
      chain_mapped = 1'b1;
      chain_pin = model.pin_of(page);
      op = chain_next_op();
      chain_request(shard, op, page, op_text(op), 1'b0);
    end else begin
      // Miss or insert of a new page
      page = fresh_page_with_home(shard, site_bucket0[site], site_bucket1[site]);
      added.push_back(page);
      if (kind >= 40 || chance(700)) begin
        racer = fresh_page_with_home(shard, site_bucket0[site], site_bucket1[site]);
        added.push_back(racer);
        chain_push(OP_INSERT, racer, 1'b1, ST_OK, $sformatf("racing insert of page 0x%010h in shard %0d", racer, shard));
      end
      chain_mapped = 1'b0;
      chain_pin = 0;
      op = (kind < 40) ? OP_LOOKUP : OP_INSERT;
      chain_request(shard, op, page, $sformatf("%s of a new page", op_text(op)), added.size() > 1);
    end

    length = rand_range(2, 5);
    for (int i = 0; i < length; i++) begin
      if (kind >= 40 && i == 1 && chance(300)) begin
        racer = fresh_page_with_home(shard, site_bucket0[site], site_bucket1[site]);
        added.push_back(racer);
        chain_spacing(shard, chain_gap());
        chain_push(OP_INSERT, racer, 1'b1, ST_OK, $sformatf("second racing insert of page 0x%010h in shard %0d", racer, shard));
      end
      op = chain_next_op();
      chain_request(shard, op, page, op_text(op), 1'b1);
    end
    chain_send();

    // New pages leave again, so that the site keeps its deleted words
    chain_remove(added);
  endtask

  task automatic chain_remove(logic [39:0] pages[$]);
    foreach (pages[i]) begin
      if (model.is_mapped(pages[i])) begin
        repeat (model.pin_of(pages[i])) begin
          void'(send(OP_UNPIN, pages[i], 0));
        end
        void'(send(OP_DELETE, pages[i], 0));
      end
    end
    drain(CHAIN_ANSWER_LIMIT);
  endtask

  // Racing inserts of two new pages of a home pair back to back, and an
  // unpin or a delete of the second page one or two cycles behind it. The
  // first insert takes the deleted word that both keep, so the second one
  // searches again from its home pair while the request behind it reaches
  // its last pass. The requests take latch entries from depth up.
  task automatic race_in_entries(int site, int shard, int depth, int apart);
    logic [39:0] pages[$];
    logic [1:0]  op;
    idle(OPS_IN_FLIGHT);
    pages.push_back(fresh_page_with_home(shard, site_bucket0[site], site_bucket1[site]));
    pages.push_back(fresh_page_with_home(shard, site_bucket0[site], site_bucket1[site]));
    chain_start(shard, depth);
    chain_push(OP_INSERT, pages[1], 1'b1, ST_OK, $sformatf("racing insert of page 0x%010h in shard %0d, depth %0d", pages[1], shard, depth));
    chain_mapped = 1'b0;
    chain_missed = 1'b0;
    chain_pin = 0;
    chain_request(shard, OP_INSERT, pages[0], $sformatf("insert behind a racing insert, depth %0d", depth), 1'b0);
    if (apart == 2) begin
      chain_push(OP_UNPIN, fresh_page(shard), 1'b1, ST_NOT_FOUND, "unpin of a page never seen");
    end
    op = chance(500) ? OP_UNPIN : OP_DELETE;
    chain_request(shard, op, pages[0], $sformatf("%s %s behind the insert, depth %0d", op_text(op), cycles_text(apart), depth), 1'b0);
    chain_send();
    chain_remove(pages);
  endtask

  // Two requests on a page beyond the home pair, the younger one in a lower
  // latch entry than the older. Ballast writes hold the entries below
  // depth, and an unpin of a page never seen takes entry depth and frees it
  // at its update stage, just before the younger request is taken. The
  // requests lie one or two cycles apart.
  task automatic entry_order_pair(int site, int shard, int depth, int apart);
    logic [39:0] page;
    logic [1:0]  op;
    if (!chain_pick(site, 1'b1, page)) begin
      return;
    end
    idle(OPS_IN_FLIGHT);
    chain_start(shard, depth);
    chain_push(OP_UNPIN, fresh_page(shard), 1'b1, ST_NOT_FOUND, "unpin of a page never seen");
    for (int i = 0; i < 3 - apart; i++) begin
      chain_ballast(shard, 1'b0);
    end
    chain_mapped = 1'b1;
    chain_missed = 1'b0;
    chain_pin = model.pin_of(page);
    op = chain_next_op();
    chain_request(shard, op, page, $sformatf("older %s, depth %0d", op_text(op), depth), 1'b0);
    if (apart == 2) begin
      chain_ballast(shard, 1'b0);
    end
    op = chain_next_op();
    chain_request(shard, op, page, $sformatf("younger %s, %s behind, depth %0d", op_text(op), cycles_text(apart), depth), 1'b0);
    chain_send();
  endtask

  task automatic test_page_chains();
    // Requests that follow a new entry before its answer
    if (!$value$plusargs("chain_followers=%d", chain_followers)) begin
      chain_followers = 2;
    end
    set_quiet_ports();

    begin_case("ballast pages and home pairs with deleted words in every shard");
    make_ballast();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      for (int index = 0; index < BALLAST_PAGES; index++) begin
        ballast_pin[shard][index] = 1;
      end
      ballast_next[shard] = 0;
      for (int number = 0; number < CHAIN_SITES; number++) begin
        chain_site_setup(shard * CHAIN_SITES + number, shard, 16 + 48 * number + 11 * shard, 170 + 40 * number + 7 * shard, 2 - number);
      end
    end

    begin_case("racing inserts and a request one or two cycles behind, in every latch entry of every shard");
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      for (int depth = 0; depth <= CHAIN_DEPTH_MAX; depth++) begin
        for (int apart = 1; apart <= 2; apart++) begin
          for (int number = 0; number < CHAIN_SITES; number++) begin
            race_in_entries(shard * CHAIN_SITES + number, shard, depth, apart);
          end
        end
      end
    end

    begin_case("two requests on one page, the younger in a lower latch entry, in every shard");
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      for (int depth = 0; depth <= CHAIN_DEPTH_MAX; depth++) begin
        for (int apart = 1; apart <= 2; apart++) begin
          entry_order_pair(shard * CHAIN_SITES + depth % CHAIN_SITES, shard, depth, apart);
        end
      end
    end

    begin_case($sformatf("chains of requests on one page in every shard, spacings of 0 to 3 cycles, %0d behind a new entry", chain_followers));
    for (int round = 0; round < CHAIN_ROUNDS; round++) begin
      for (int shard = 0; shard < SHARD_COUNT; shard++) begin
        for (int number = 0; number < CHAIN_SITES; number++) begin
          chain_round(shard * CHAIN_SITES + number, shard);
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: recall loop
  // ==========================================================================

  // The freed frame reaches the requesting shard through the free pool and
  // a grant within some tens of cycles, and a miss then adds its fetch and
  // the bench's 64-cycle fill, so 2,000 cycles is a wide bound.
  localparam int RECALL_ROUNDS       = 300;
  localparam int RECALL_ANSWER_LIMIT = 2000;

  // Request counted from its acceptance
  task automatic bounded_request(logic [1:0] op, logic [39:0] page, longint not_before, string what, output logic [21:0] tag);
    int waited;
    tag = send(op, page, not_before);
    wait_queue_empty(RECALL_ANSWER_LIMIT);
    waited = 0;
    while (!tag_response_cycle.exists(tag)) begin
      @(negedge clk);
      waited++;
      if (waited > RECALL_ANSWER_LIMIT) begin
        fail($sformatf("%s not answered within %0d cycles", what, RECALL_ANSWER_LIMIT));
      end
    end
  endtask

  task automatic test_recall_loop();
    logic [39:0] page;
    logic [39:0] victim;
    logic [21:0] tag;
    logic [21:0] delete_tag;
    logic [15:0] data;
    logic [1:0]  op;
    logic [2:0]  status;
    string       what;
    longint      start;
    longint      first_start;
    int          gap;
    int          shard;
    int          served;
    int          refused;
    int          refills;

    set_quiet_ports();

    begin_case("6,144 inserts of distinct pages");
    for (int i = 0; i < FRAME_COUNT; i++) begin
      while (request_queue.size() > 64) begin
        @(negedge clk);
      end
      void'(send(OP_INSERT, fill_page(i), 0));
    end
    drain(4000);
    check(model.live_count == FRAME_COUNT, $sformatf("%0d of %0d inserts took a frame", model.live_count, FRAME_COUNT));

    begin_case("a delete frees the only free frame, then a miss or an insert in any shard waits for it");
    served = 0;
    refused = 0;
    for (int round = 0; round < RECALL_ROUNDS; round++) begin
      do begin
        victim = fill_page(rand_below(FRAME_COUNT));
      end while (!model.is_valid(victim) || model.pin_of(victim) != 1 || model.is_busy(victim));
      start = cycle + 4;
      void'(send(OP_UNPIN, victim, start));
      delete_tag = send(OP_DELETE, victim, start + 1);
      tag_status_exact[delete_tag] = ST_OK;
      tag_role[delete_tag] = $sformatf("round %0d: delete of page 0x%010h at pin 0", round, victim);

      gap = rand_range(1, 40);
      shard = rand_below(SHARD_COUNT);
      op = OP_INSERT;
      what = "insert";
      if (chance(500)) begin
        op = OP_LOOKUP;
        what = "lookup-and-pin";
      end
      // Half the requests are on pages whose search covers all three pairs,
      // because a replay that makes three passes is the one that a recall
      // to its own shard can overtake.
      page = fresh_page(shard);
      if (chance(500)) begin
        for (int attempt = 0; attempt < 400 && model.search_pair(page) != PROBE_PAIRS - 1; attempt++) begin
          page = fresh_page(shard);
        end
      end
      bounded_request(op, page, start + 1 + gap,
                      $sformatf("round %0d: %s of new page 0x%010h in shard %0d, offered %s after the delete of the only free frame,",
                                round, what, page, shard, cycles_text(gap)), tag);
      wait_answered(delete_tag, RECALL_ANSWER_LIMIT);
      status = tag_response_status[tag];
      check(status == ST_OK || status == ST_NO_FRAME || status == ST_FULL,
            $sformatf("round %0d: request on a new page answered %s", round, status_name(status)));
      if (status == ST_OK) begin
        served++;
      end else begin
        refused++;
      end

      // A refused request leaves the frame free, and an insert takes it
      refills = 0;
      while (model.live_count + model.unresolved_count < FRAME_COUNT) begin
        check(refills < 8, $sformatf("round %0d: eight inserts did not take the one free frame", round));
        page = fresh_page(rand_below(SHARD_COUNT));
        bounded_request(OP_INSERT, page, 0, $sformatf("round %0d: insert of new page 0x%010h into the one free frame", round, page), tag);
        refills++;
      end
    end
    drain(RECALL_ANSWER_LIMIT);
    $display("recall loop: %0d rounds, %0d requests served from the one free frame, %0d refused", RECALL_ROUNDS, served, refused);

    begin_case("hub BIST start after the rounds");
    run_bist(1'b0, first_start);
    ring_read(NODE_HUB, REG_BIST_STATUS, data);
    check(data == 16'h4000, $sformatf("hub BIST_STATUS 0x%04h after the run, expected 0x4000", data));
  endtask

  // ==========================================================================
  // Test: ring reset during BIST
  // ==========================================================================

  // After the waiter memories' test (2,560 cycles), long before the end of
  // the free-frame memory's (20,480 cycles)
  localparam int RING_RESET_IN_TEST = 6000;

  task automatic test_ring_reset_bist();
    logic [15:0] status;
    logic [31:0] probe;
    longint      first_start;
    longint      hold_seen;
    longint      limit;
    bit          accepted;

    set_quiet_ports();
    probe = ring_command(NODE_HUB, 1'b0, REG_NODE_ID, '0);
    operation_round("before BIST");

    begin_case("ring_rst_n alone during the hub's BIST test");
    fill_pause = 1'b1;
    ring_write(NODE_HUB, REG_BIST_CTRL, 16'h0001, accepted);
    first_start = ring_command_clk_cycle;
    check(accepted, "BIST start at the hub was dropped");
    model.release_parked();
    bist_drain_cycle = cycle;
    bist_state = BIST_DRAIN;
    status = '0;
    while (!status[13]) begin
      ring_read(NODE_HUB, REG_BIST_STATUS, status);
      if (cycle - first_start > 8000) begin
        fail("test hold did not read 1 within 8,000 cycles of the BIST start");
      end
    end
    hold_seen = cycle;
    idle(RING_RESET_IN_TEST);
    check_register(NODE_HUB, REG_BIST_STATUS, 16'hA000, "hub BIST_STATUS before the ring reset");
    apply_ring_reset(0, 1'b1, probe);
    wait_ring_reset_done();
    check_ring_probe("ring_rst_n during the hub's BIST test");

    // On an idle engine the hub's test starts a few cycles after
    // host_req_ready falls and lasts 20,480 cycles, and the core reset
    // sequence then raises host_req_ready within 300 cycles, so 20,880
    // cycles after the fall is a safe bound.
    limit = HUB_BIST_CYCLES + READY_AFTER_RESET + 100;
    while (bist_state != BIST_IDLE) begin
      @(negedge clk);
      if (cycle - bist_hold_cycle > limit) begin
        ring_read(NODE_HUB, REG_BIST_STATUS, status);
        fail($sformatf("host_req_ready still low %0d cycles after it fell for BIST, with a ring reset %0d cycles after test hold was read, and hub BIST_STATUS reads 0x%04h",
                       cycle - bist_hold_cycle, RING_RESET_IN_TEST, status));
      end
    end
    $display("ring reset bist: host_req_ready rose %0d cycles after it fell for BIST, %0d cycles after test hold was read",
             cycle - bist_hold_cycle, cycle - hold_seen);
    fill_pause = 1'b0;
    ring_read(NODE_HUB, REG_BIST_STATUS, status);
    check(!status[15] && !status[13], $sformatf("hub BIST_STATUS 0x%04h after the run: still running or in test hold", status));
    check_epoch("EPOCH after a BIST run cut by a ring reset");
    operation_round("after a BIST run cut by a ring reset");
  endtask

  // ==========================================================================
  // Test: miss slots
  // ==========================================================================

  // The misses are offered one per cycle, and each shows its fetch some
  // tens of cycles after it is taken, so 2,000 cycles later every slot that
  // can be used is in use.
  localparam int SLOT_MISSES = 40;
  localparam int SLOT_WAIT   = 2000;

  // Misses to one shard, or to random shards for a shard below 0
  task automatic slots_case(int shard, string what);
    logic [21:0] tags[$];
    longint      start;
    longint      fetches_before;

    fill_hold = 1'b1;
    fetches_before = fetch_count;
    start = cycle + 4;
    for (int i = 0; i < SLOT_MISSES; i++) begin
      tags.push_back(send(OP_LOOKUP, fresh_page((shard < 0) ? rand_below(SHARD_COUNT) : shard), start + i));
    end
    idle(SLOT_WAIT);
    $display("miss slots: %0d misses %s, %0d fetches outstanding after %0d cycles with every fill withheld",
             SLOT_MISSES, what, model.fetches_open, SLOT_WAIT);
    check(model.fetches_open == MISS_SLOTS && fetch_count - fetches_before == MISS_SLOTS,
          $sformatf("%0d fetches outstanding %0d cycles after %0d misses %s with every fill withheld, expected %0d",
                    fetch_count - fetches_before, SLOT_WAIT, SLOT_MISSES, what, MISS_SLOTS));

    fill_hold = 1'b0;
    release_held_fills(3);
    drain(4000);
    foreach (tags[i]) begin
      check(tag_response_status[tags[i]] == ST_OK, $sformatf("miss %0d of %0d %s answered %s", i, SLOT_MISSES, what, status_name(tag_response_status[tags[i]])));
    end
    check(fetch_count - fetches_before == SLOT_MISSES, $sformatf("%0d fetches for %0d misses %s", fetch_count - fetches_before, SLOT_MISSES, what));
  endtask

  task automatic test_miss_slots();
    set_quiet_ports();
    begin_case("40 misses to one shard, one per cycle, with every fill withheld");
    slots_case(1, "to shard 1");
    begin_case("40 misses to random shards, one per cycle, with every fill withheld");
    slots_case(-1, "to random shards");
  endtask

  // ==========================================================================
  // Test: frame wait
  // ==========================================================================

  localparam int FRAME_WAIT_SHARD    = 2;
  localparam int FRAME_WAIT_LATE     = 16;
  localparam int FRAME_WAIT_SETTLE   = 50;
  localparam int FRAME_WAIT_GAP      = 100;
  localparam int FRAME_WAIT_FILL_MIN = 20;
  localparam int FRAME_WAIT_FILL_MAX = 200;

  // After the last withheld fill the late misses still need a frame grant,
  // a fetch and a fill at most 200 cycles later, a few hundred cycles in
  // all. 2,000 cycles is a wide bound that still ends the test before the
  // bench's progress check (PROGRESS_LIMIT) would.
  localparam int FRAME_WAIT_LIMIT    = 2000;

  function automatic bit frame_listed(logic [12:0] frames[$], logic [12:0] frame);
    foreach (frames[i]) begin
      if (frames[i] == frame) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit early_fill_queued(logic [12:0] frames[$]);
    foreach (fill_queue[i]) begin
      if (frame_listed(frames, fill_queue[i].frame)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_frame_wait();
    logic [21:0] tags[$];
    logic [21:0] unpin_tag;
    logic [12:0] early_frames[$];
    logic [39:0] page;
    logic [15:0] drops;
    longint      fetches_before;
    longint      start;
    longint      late_start;
    longint      fill_start;
    longint      last_fill;
    longint      last_response;
    int          waited;
    int          answered;
    int          early_answered;
    int          late_answered;
    int          total;
    string       unpin_text;

    set_quiet_ports();
    fill_hold = 1'b1;
    fetches_before = fetch_count;
    total = MISS_SLOTS + FRAME_WAIT_LATE + 1;

    // Early misses
    begin_case($sformatf("%0d misses to shard %0d, one per cycle, with every fill withheld", MISS_SLOTS, FRAME_WAIT_SHARD));
    start = cycle + 4;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      page = fresh_page(FRAME_WAIT_SHARD);
      tags.push_back(send(OP_LOOKUP, page, start + i));
      tag_status_exact[tags[i]] = ST_OK;
      tag_role[tags[i]] = $sformatf("early miss %0d on page 0x%010h", i, page);
    end
    waited = 0;
    while (held_fills.size() < MISS_SLOTS) begin
      idle(1);
      waited++;
      if (waited > SLOT_WAIT) begin
        fail($sformatf("%0d of %0d fetches taken %0d cycles after the first miss", held_fills.size(), MISS_SLOTS, SLOT_WAIT));
      end
    end

    // Late misses, which find no frame, and the unpin behind them
    begin_case($sformatf("%0d further misses and an unpin of an absent page in shard %0d with every miss slot in use",
                         FRAME_WAIT_LATE, FRAME_WAIT_SHARD));
    late_start = cycle + FRAME_WAIT_SETTLE;
    for (int i = 0; i < FRAME_WAIT_LATE; i++) begin
      page = fresh_page(FRAME_WAIT_SHARD);
      tags.push_back(send(OP_LOOKUP, page, late_start + i));
      tag_status_exact[tags[MISS_SLOTS + i]] = ST_OK;
      tag_role[tags[MISS_SLOTS + i]] = $sformatf("late miss %0d on page 0x%010h", i, page);
    end
    page = fresh_page(FRAME_WAIT_SHARD);
    unpin_tag = send(OP_UNPIN, page, late_start + FRAME_WAIT_LATE);
    tags.push_back(unpin_tag);
    tag_status_exact[unpin_tag] = ST_NOT_FOUND;
    tag_role[unpin_tag] = $sformatf("unpin of absent page 0x%010h", page);

    fill_start = late_start + FRAME_WAIT_LATE + 1 + FRAME_WAIT_GAP;
    while (cycle < fill_start) begin
      idle(1);
    end
    check(fetch_count - fetches_before == MISS_SLOTS && held_fills.size() == MISS_SLOTS,
          $sformatf("%0d fetches seen and %0d taken with %0d misses in one shard and every fill withheld, expected %0d",
                    fetch_count - fetches_before, held_fills.size(), total - 1, MISS_SLOTS));

    // Withheld fills released
    begin_case("the withheld fills, then a fill 20 to 200 cycles after every later fetch");
    fill_delay_min = FRAME_WAIT_FILL_MIN;
    fill_delay_max = FRAME_WAIT_FILL_MAX;
    fill_hold = 1'b0;
    foreach (held_fills[i]) begin
      early_frames.push_back(held_fills[i].frame);
      held_fills[i].due = cycle + rand_range(FRAME_WAIT_FILL_MIN, FRAME_WAIT_FILL_MAX);
      fill_queue.push_back(held_fills[i]);
    end
    held_fills.delete();
    waited = 0;
    while (early_fill_queued(early_frames)) begin
      idle(1);
      waited++;
      if (waited > 4 * FRAME_WAIT_FILL_MAX) begin
        fail($sformatf("withheld fills still queued %0d cycles after their release", waited));
      end
    end
    last_fill = cycle + 1;

    // Answers or time-out
    answered = 0;
    while (answered < total && cycle - last_fill <= FRAME_WAIT_LIMIT) begin
      idle(1);
      answered = 0;
      foreach (tags[i]) begin
        answered += int'(tag_response_cycle.exists(tags[i]));
      end
    end
    early_answered = 0;
    late_answered = 0;
    last_response = 0;
    foreach (tags[i]) begin
      if (tag_response_cycle.exists(tags[i])) begin
        if (i < MISS_SLOTS) begin
          early_answered++;
        end else if (i < MISS_SLOTS + FRAME_WAIT_LATE) begin
          late_answered++;
        end
        if (tag_response_cycle[tags[i]] > last_response) begin
          last_response = tag_response_cycle[tags[i]];
        end
      end
    end
    unpin_text = tag_response_cycle.exists(unpin_tag) ? "answered" : "not answered";
    $display("frame wait: %0d of %0d requests answered (%0d early misses, %0d late misses, unpin %s), last fill at cycle %0d, last response at cycle %0d, %0d fetches",
             answered, total, early_answered, late_answered, unpin_text, last_fill, last_response, fetch_count - fetches_before);
    $display("FIGURE frame_wait_answered %0d", answered);
    $display("FIGURE frame_wait_last_response %0d", last_response);
    if (answered < total) begin
      ring_read(NODE_HUB, REG_FILL_DROPS, drops);
      fail($sformatf("%0d of %0d requests answered %0d cycles after the last of %0d fills (FILL_DROPS reads %0d), %0d of the early misses, %0d of the late ones, unpin %s",
                     answered, total, FRAME_WAIT_LIMIT, MISS_SLOTS, drops, early_answered, late_answered, unpin_text));
    end
    check(fetch_count - fetches_before == MISS_SLOTS + FRAME_WAIT_LATE,
          $sformatf("%0d fetches for %0d misses", fetch_count - fetches_before, MISS_SLOTS + FRAME_WAIT_LATE));
    check_fill_drops("FILL_DROPS after the fills");
    drain(4000);
  endtask

  // ==========================================================================
  // Test: frame flood
  // ==========================================================================

  localparam int FLOOD_WINDOW   = 3000;
  localparam int FLOOD_FILL_MIN = 300;
  localparam int FLOOD_FILL_MAX = 900;

  // Every fill comes at most 900 cycles after its fetch and releases at
  // least its own miss, so 2,000 cycles without a response while requests
  // wait can only be a hang.
  localparam int FLOOD_SILENCE  = 2000;

  longint flood_responses;
  int     flood_silent;
  int     flood_longest;

  // One cycle, and the count of cycles without a response while requests wait
  task automatic flood_step();
    logic [21:0] first_tag;
    int          waiting;
    idle(1);
    waiting = model.unanswered_required(first_tag);
    if (response_count != flood_responses) begin
      flood_responses = response_count;
      flood_silent = 0;
    end else if (waiting > 0 || host_req_valid) begin
      flood_silent++;
      if (flood_silent > flood_longest) begin
        flood_longest = flood_silent;
      end
    end
    if (flood_silent > FLOOD_SILENCE) begin
      $display("FIGURE frame_flood_responses %0d", response_count);
      $display("FIGURE frame_flood_last_response %0d", last_response_cycle);
      fail($sformatf("no response for %0d cycles with %0d requests waiting and host_req_ready %0b, %0d requests taken and %0d answered, %0d fetches outstanding, last response at cycle %0d",
                     FLOOD_SILENCE, waiting, host_req_ready, accept_count, response_count, model.fetches_open, last_response_cycle));
    end
  endtask

  task automatic test_frame_flood();
    logic [21:0] first_tag;

    set_quiet_ports();
    set_workload_traffic();
    weight_miss = 300;
    weight_insert = 100;
    weight_delete = 100;
    weight_unpin = 300;
    weight_lookup = 200;
    fill_delay_min = FLOOD_FILL_MIN;
    fill_delay_max = FLOOD_FILL_MAX;
    flood_responses = response_count;
    flood_silent = 0;
    flood_longest = 0;

    begin_case("requests in every cycle, many of them misses, with fills 300 to 900 cycles after their fetches");
    traffic_on = 1'b1;
    repeat (FLOOD_WINDOW) begin
      flood_step();
    end
    traffic_on = 1'b0;

    begin_case("every request answered after the traffic");
    while (request_queue.size() > 0 || model.unanswered_required(first_tag) > 0) begin
      flood_step();
    end
    $display("frame flood: %0d requests, %0d responses, %0d fetches, peak %0d fetches outstanding, %0d stall cycles, longest wait for a response %0d cycles",
             accept_count, response_count, fetch_count, model.fetches_open_peak, stall_count, flood_longest);
    $display("FIGURE frame_flood_responses %0d", response_count);
    $display("FIGURE frame_flood_longest_silence %0d", flood_longest);
  endtask

  // ==========================================================================
  // Test: hot page
  // ==========================================================================

  localparam int HOT_REQUESTS = 500;
  localparam int HOT_RUN      = 16;

  // Requests offered one per cycle must be taken in as many consecutive
  // cycles, and each is answered within the 12-cycle hit bound, the fixed
  // start-up of the pipeline (9 cycles in the home pair alone).
  task automatic hot_run(logic [1:0] ops[$], logic [39:0] pages[$], string what);
    logic [21:0] tags[$];
    longint      start;
    longint      first_accept;
    longint      last_accept;
    longint      stalls;
    longint      last_response;

    idle(20);
    start = cycle + 4;
    foreach (ops[i]) begin
      tags.push_back(send(ops[i], pages[i], start + i));
      tag_latency_limit[tags[i]] = HIT_LATENCY_LIMIT;
    end
    wait_for_accepts(ops.size(), start, first_accept, last_accept, stalls);
    drain(1000);
    last_response = 0;
    foreach (tags[i]) begin
      if (tag_response_cycle[tags[i]] > last_response) begin
        last_response = tag_response_cycle[tags[i]];
      end
    end
    $display("hot page: %s, %0d requests taken in %0d cycles with host_req_ready low in %0d of them, the last answered %0d cycles after the first was taken",
             what, ops.size(), last_accept - first_accept + 1, stalls, last_response - first_accept);
    check(stalls == 0 && last_accept - first_accept + 1 == ops.size(),
          $sformatf("%s: %0d requests offered one per cycle taken in %0d cycles, host_req_ready low in %0d of them, expected %0d cycles",
                    what, ops.size(), last_accept - first_accept + 1, stalls, ops.size()));
  endtask

  task automatic test_hot_page();
    logic [39:0] page;
    logic [39:0] pair_pages[$];
    logic [1:0]  ops[$];
    logic [39:0] pages[$];

    set_quiet_ports();

    begin_case("500 lookup-and-pins of one page, one per cycle");
    page = fresh_page(2);
    insert_serial(page);
    for (int i = 0; i < HOT_REQUESTS; i++) begin
      ops.push_back(OP_LOOKUP);
      pages.push_back(page);
    end
    hot_run(ops, pages, "lookup-and-pin of one page");
    check(model.pin_of(page) == HOT_REQUESTS + 1, $sformatf("pin count %0d after %0d lookup-and-pins", model.pin_of(page), HOT_REQUESTS));

    begin_case("lookup-and-pins of the eight pages of one pair in turn, one per cycle");
    for (int i = 0; i < PAIR_WORDS; i++) begin
      pair_pages.push_back(fresh_page_with_home(1, 77, 161));
      insert_serial(pair_pages[i]);
    end
    ops.delete();
    pages.delete();
    for (int i = 0; i < HOT_REQUESTS - HOT_REQUESTS % PAIR_WORDS; i++) begin
      ops.push_back(OP_LOOKUP);
      pages.push_back(pair_pages[i % PAIR_WORDS]);
    end
    hot_run(ops, pages, "lookup-and-pin of eight pages of one pair");

    begin_case("runs of 16 lookup-and-pins and 16 unpins of one page, one per cycle");
    page = fresh_page(3);
    insert_serial(page);
    ops.delete();
    pages.delete();
    for (int i = 0; i < 32 * HOT_RUN; i++) begin
      ops.push_back(((i / HOT_RUN) % 2 == 0) ? OP_LOOKUP : OP_UNPIN);
      pages.push_back(page);
    end
    hot_run(ops, pages, "runs of lookup-and-pin and unpin of one page");
    check(model.pin_of(page) == 1, $sformatf("pin count %0d after equal runs of lookup-and-pin and unpin", model.pin_of(page)));
  endtask

  // ==========================================================================
  // Test: insert race
  // ==========================================================================

  function automatic string pair_of_latency_text(int latency);
    case (latency)
      HIT_LATENCY_HOME:     return "home pair or an overflow word";
      HIT_LATENCY_HOME + 1: return "pair 1";
      HIT_LATENCY_HOME + 2: return "pair 2";
      default:              return "no pair";
    endcase
  endfunction

  task automatic race_free(logic [39:0] page);
    repeat (model.pin_of(page)) begin
      void'(send(OP_UNPIN, page, 0));
    end
    void'(send(OP_DELETE, page, 0));
    drain(500);
    check(!model.is_mapped(page), $sformatf("page 0x%010h still mapped after its delete", page));
  endtask

  // Pages of one home pair placed one at a time: pairs 0 and 1 full, then
  // pair 2 and the overflow words full or pair 2 half full. One entry of
  // pair 0 and one of pair 1 are then deleted.
  task automatic race_setup(int shard, int bucket0, int bucket1, bit overflow_full);
    logic [39:0] pages[$];
    int          count;
    int          expected_pair;

    count = overflow_full ? PROBE_PAIRS * PAIR_WORDS + OVERFLOW_WORDS : 2 * PAIR_WORDS + PAIR_WORDS / 2;
    for (int i = 0; i < count; i++) begin
      pages.push_back(fresh_page_with_home(shard, bucket0, bucket1));
      insert_serial(pages[i]);
      expected_pair = (i < PROBE_PAIRS * PAIR_WORDS) ? i / PAIR_WORDS : OVERFLOW_PAIR;
      check(model.pair_of(pages[i]) == expected_pair,
            $sformatf("insert %0d of home pair %0d/%0d of shard %0d placed in pair %0d, expected %0d", i, bucket0, bucket1, shard, model.pair_of(pages[i]), expected_pair));
    end
    race_free(pages[0]);
    race_free(pages[PAIR_WORDS]);
  endtask

  // Lookup with no other traffic
  task automatic lone_hit(logic [39:0] page, output int latency);
    logic [21:0] tag;
    idle(30);
    tag = send(OP_LOOKUP, page, 0);
    tag_latency_pairs[tag] = model.pair_choices(page);
    tag_page[tag] = page;
    wait_answered(tag, 200);
    latency = int'(tag_response_cycle[tag] - tag_accept_cycle[tag] - 1);
  endtask

  // Inserts A and B of new pages of the home pair, a given number of
  // cycles apart. A takes the deleted word of pair 0, and B, which passed
  // it too, must take the deleted word of pair 1.
  task automatic race_trial(int shard, int bucket0, int bucket1, int spacing, string setup);
    logic [39:0] first_page;
    logic [39:0] second_page;
    logic [21:0] first;
    logic [21:0] second;
    longint      start;
    int          latency;

    first_page = fresh_page_with_home(shard, bucket0, bucket1);
    second_page = fresh_page_with_home(shard, bucket0, bucket1);
    start = cycle + 4;
    first = send(OP_INSERT, first_page, start);
    second = send(OP_INSERT, second_page, start + spacing);
    tag_status_exact[first] = ST_OK;
    tag_role[first] = $sformatf("insert A into home pair %0d/%0d of shard %0d (%s)", bucket0, bucket1, shard, setup);
    tag_status_exact[second] = ST_OK;
    tag_role[second] = $sformatf("insert B, %s after insert A into home pair %0d/%0d of shard %0d (%s), with a deleted word left in pair 1",
                                 cycles_text(spacing), bucket0, bucket1, shard, setup);
    drain(500);

    lone_hit(first_page, latency);
    check(latency == HIT_LATENCY_HOME, $sformatf("insert A, %s ahead of insert B (%s), hit after %0d cycles (%s), expected %0d (the deleted word of its home pair)",
                                                 cycles_text(spacing), setup, latency, pair_of_latency_text(latency), HIT_LATENCY_HOME));
    lone_hit(second_page, latency);
    check(latency == HIT_LATENCY_HOME + 1, $sformatf("insert B, %s after insert A (%s), hit after %0d cycles (%s), expected %0d (pair 1, the first pair it searched that still had a free word)",
                                                     cycles_text(spacing), setup, latency, pair_of_latency_text(latency), HIT_LATENCY_HOME + 1));
    $display("insert race: %s, inserts %s apart, A in the home pair and B in pair 1", setup, cycles_text(spacing));
    race_free(first_page);
    race_free(second_page);
  endtask

  task automatic test_insert_race();
    set_quiet_ports();

    begin_case("two inserts 1 and 2 cycles apart, deleted words in pairs 0 and 1, pair 2 and the overflow words full");
    race_setup(1, 60, 120, 1'b1);
    race_trial(1, 60, 120, 1, "pair 2 and the overflow words full");
    race_trial(1, 60, 120, 2, "pair 2 and the overflow words full");

    begin_case("two inserts 1 and 2 cycles apart, deleted words in pairs 0 and 1, empty words in pair 2");
    race_setup(3, 140, 30, 1'b0);
    race_trial(3, 140, 30, 1, "empty words in pair 2");
    race_trial(3, 140, 30, 2, "empty words in pair 2");
  endtask

  // ==========================================================================
  // Test: ring copies
  // ==========================================================================

  localparam int COPY_DROPS = 7;

  // The reads run from 100 cycles before rst_n falls to 200 cycles after
  // host_req_ready rises, five times the 8 ring_clk cycles (40 cycles) by
  // which a copy can lag, so the new values are read well before the end.
  task automatic reads_through_core_reset(logic [31:0] words[$], string what);
    longint ready_cycle;
    ring_stream_start(words);
    idle(100);
    apply_core_reset(1'b0, cycle + 1);
    wait_core_ready();
    ready_cycle = cycle;
    idle(200);
    ring_stream_stop();
    check(ring_stream_replies.size() > 0 && ring_stream_replies[0].clk_cycle < core_drive_cycle
          && ring_stream_replies[ring_stream_replies.size() - 1].clk_cycle > ready_cycle,
          $sformatf("%s: the ring reads did not run from before rst_n fell to after host_req_ready rose", what));
  endtask

  task automatic test_ring_copies();
    logic [31:0] words[$];
    logic [15:0] data;
    logic [15:0] drops;
    logic [15:0] epoch_before;
    logic [15:0] epoch_after;
    logic [15:0] last_epoch;
    longint      first_start;
    longint      offset;
    longint      first_new_epoch;
    int          reads[2];
    int          node;

    set_quiet_ports();

    begin_case("FILL_DROPS and EPOCH read in every ring_clk cycle through rst_n alone");
    clear_fill_drops();
    for (int i = 0; i < COPY_DROPS; i++) begin
      schedule_fill(13'(i), model.epoch + 3'd1, cycle + 2 + 4 * i, 1'b1);
    end
    idle(4 * COPY_DROPS);
    check_fill_drops("FILL_DROPS after fills of a wrong epoch");
    check(model.fill_drops == COPY_DROPS, $sformatf("%0d fills dropped, expected %0d", model.fill_drops, COPY_DROPS));
    check_epoch("EPOCH before rst_n");
    drops = 16'(model.fill_drops);
    epoch_before = 16'(model.epoch);
    words.push_back(ring_command(NODE_HUB, 1'b0, REG_FILL_DROPS, '0));
    words.push_back(ring_command(NODE_HUB, 1'b0, REG_EPOCH, '0));
    reads_through_core_reset(words, "FILL_DROPS and EPOCH");
    epoch_after = 16'(model.epoch);

    reads = '{0, 0};
    last_epoch = '0;
    first_new_epoch = -1;
    foreach (ring_stream_replies[i]) begin
      data = ring_stream_replies[i].reply[15:0];
      offset = ring_stream_replies[i].clk_cycle - core_drive_cycle;
      if (ring_stream_replies[i].word[23:16] == REG_FILL_DROPS) begin
        reads[0]++;
        check(data == drops, $sformatf("FILL_DROPS read 0x%04h in the reply %0d cycles after rst_n fell, expected 0x%04h (the last copy)", data, offset, drops));
      end else begin
        reads[1]++;
        check(data == epoch_before || data == epoch_after,
              $sformatf("EPOCH read 0x%04h in the reply %0d cycles after rst_n fell, expected 0x%04h (the last copy) or 0x%04h", data, offset, epoch_before, epoch_after));
        if (data == epoch_after && first_new_epoch < 0) begin
          first_new_epoch = ring_stream_replies[i].clk_cycle - core_release_cycle;
        end
        last_epoch = data;
      end
    end
    $display("ring copies: %0d reads of FILL_DROPS and %0d of EPOCH through rst_n, EPOCH read %0d from %0d cycles after the release",
             reads[0], reads[1], epoch_after, first_new_epoch);
    check(last_epoch == epoch_after, $sformatf("EPOCH still read 0x%04h 200 cycles after host_req_ready rose, expected 0x%04h", last_epoch, epoch_after));

    begin_case("BIST_STATUS of every node read in every ring_clk cycle through rst_n alone after a BIST run");
    run_bist(1'b1, first_start);
    for (node = 0; node < RING_NODES; node++) begin
      check_register(node, REG_BIST_STATUS, 16'h4000, "BIST_STATUS after the BIST run");
    end
    words.delete();
    for (node = 0; node < RING_NODES; node++) begin
      words.push_back(ring_command(node, 1'b0, REG_BIST_STATUS, '0));
    end
    reads_through_core_reset(words, "BIST_STATUS");
    foreach (ring_stream_replies[i]) begin
      node = int'(ring_stream_replies[i].word[31:26]);
      data = ring_stream_replies[i].reply[15:0];
      offset = ring_stream_replies[i].clk_cycle - core_drive_cycle;
      check(data == 16'h4000, $sformatf("node %0d BIST_STATUS read 0x%04h in the reply %0d cycles after rst_n fell, expected 0x4000 (done)", node, data, offset));
    end
    $display("ring copies: %0d reads of BIST_STATUS over the five nodes through rst_n, every one 0x4000", ring_stream_replies.size());
    for (node = 0; node < RING_NODES; node++) begin
      check_register(node, REG_BIST_STATUS, 16'h4000, "BIST_STATUS after rst_n alone");
    end
  endtask

  // ==========================================================================
  // Start of every test
  // ==========================================================================

  function automatic void set_test(string name);
    test_name = name;
    rng_state = 64'h5EED_0000_0000 + longint'(seed) * 64'h100 + longint'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = rng_state * 31 + longint'(test_name.getc(i));
    end

    case (test_name)
      "resets":          watchdog_cycles = 120000;
      "fill_race":       watchdog_cycles = 150000;
      "pin_limit":       watchdog_cycles = 100000;
      "churn":           watchdog_cycles = 800000;
      "churn_rate":      watchdog_cycles = 200000;
      "mbist":           watchdog_cycles = 60000;
      "mbist_fault":     watchdog_cycles = 60000;
      "page_order":      watchdog_cycles = 30000;
      "page_chains":     watchdog_cycles = 100000;
      "recall_loop":     watchdog_cycles = 200000;
      "ring_reset_bist": watchdog_cycles = 60000;
      "miss_slots":      watchdog_cycles = 30000;
      "frame_wait":      watchdog_cycles = 30000;
      "frame_flood":     watchdog_cycles = 60000;
      "hot_page":        watchdog_cycles = 30000;
      "insert_race":     watchdog_cycles = 30000;
      "ring_copies":     watchdog_cycles = 60000;
      default:           watchdog_cycles = 60000;
    endcase
  endfunction

  // Bench state and inputs as at time 0, with both resets asserted. Every
  // variable is set here, since gate-level runs start them random.
  function automatic void reset_bench();
    model = new();
    model.trace = trace;
    model.last_pair_rule = placement_rule == "last";
    cycle = 0;
    ring_cycle = 0;
    finished = 1'b0;
    current_case = "";
    tag_index = 0;
    next_shard = 0;
    present_valid = 1'b0;
    present_from_queue = 1'b0;
    present_op = '0;
    present_page = '0;
    present_tag = '0;
    response_count = 0;
    last_response_cycle = 0;
    accept_count = 0;
    stall_count = 0;
    fetch_count = 0;
    peak_parked = 0;
    track_parked = 1'b0;
    last_fetch_word = '0;
    previous_rsp_stalled = 1'b0;
    previous_rsp_data = '0;
    previous_fetch_stalled = 1'b0;
    previous_fetch_data = '0;
    current_fetch_id = 0;
    first_access_seen = 1'b0;
    first_access_tag = '0;
    core_release_cycle = 0;
    core_reset_at = 0;
    bist_drain_cycle = 0;
    bist_hold_cycle = 0;
    bist_count = 0;
    ring_command_word = '0;
    ring_command_cycle = 0;
    ring_command_clk_cycle = 0;
    ring_result_ready = 1'b0;
    ring_result_word = '0;
    ring_result_lost = 1'b0;
    ring_due = 0;
    ring_flight_word = '0;
    ring_reset_at = 0;
    ring_reset_probe_word = '0;
    ring_early_word = 1'b0;
    ring_early_pending = 1'b0;
    ring_reset_done = 1'b0;
    ring_release_cycle = 0;
    ring_stream_on = 1'b0;
    ring_stream_next = 0;
    weight_miss = 0;
    weight_insert = 0;
    weight_lookup = 0;
    weight_unpin = 0;
    weight_delete = 0;
    churn_target = 0;
    for (int op_index = 0; op_index < 4; op_index++) begin
      for (int status_index = 0; status_index < 8; status_index++) begin
        status_count[op_index][status_index] = 0;
      end
    end
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      shard_allowed[shard] = 1'b1;
    end
    set_quiet_ports();
    traffic_on = 1'b0;
    traffic_profile = PROFILE_RANDOM;
    offer_permille = 0;
    rsp_stall_left = 0;
    fetch_stall_left = 0;

    // Lists and maps left by an earlier test
    request_queue.delete();
    fill_queue.delete();
    held_fills.delete();
    page_issued.delete();
    fill_pages.delete();
    fill_page_seen.delete();
    tag_accept_cycle.delete();
    tag_response_cycle.delete();
    tag_response_status.delete();
    tag_response_frame.delete();
    tag_latency_limit.delete();
    tag_latency_exact.delete();
    tag_latency_pairs.delete();
    tag_page.delete();
    tag_status_exact.delete();
    tag_role.delete();
    ring_stream_words.delete();
    ring_stream_sent.delete();
    ring_stream_replies.delete();
    burst_ops.delete();
    burst_pages.delete();
    conflict_ops.delete();
    conflict_pages.delete();
    for (int shard = 0; shard < SHARD_COUNT; shard++) begin
      pool[shard].delete();
      ballast[shard].delete();
      conflict_bucket[shard].delete();
      conflict_pair[shard][0].delete();
      conflict_pair[shard][1].delete();
      rate_pages[shard].delete();
    end
    probe_clear();

    // Inputs, with both resets applied from the start
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    host_req_valid = 1'b0;
    host_req_data = '0;
    host_rsp_ready = 1'b1;
    mem_fetch_ready = 1'b1;
    mem_fill_valid = 1'b0;
    mem_fill_frame = '0;
    mem_fill_epoch = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_state = CORE_ASSERTED;
    core_assert_cycle = 0;
    core_reset_driving = 1'b1;
    core_drive_cycle = 0;
    core_drive_ring_cycle = 0;
    core_reset_together = 1'b1;
    core_reset_request = 1'b0;
    core_reset_count = 1;
    model.core_reset(1'b1);
    bist_state = BIST_IDLE;
    ring_reset_active = 1'b1;
    ring_assert_cycle = 0;
    ring_assert_clk_cycle = 0;
    ring_reset_request = 1'b0;
    ring_reset_probe = 1'b0;
    ring_probe_waiting = 1'b0;
    ring_reset_count = 1;
    ring_command_pending = 1'b0;
    ring_in_flight = 1'b0;
  endfunction

  task automatic stop_clocks();
    clocks_on = 1'b0;
    wait (clk_stopped && ring_clk_stopped);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":        test_workload();
      "latency":         test_latency();
      "random":          test_random();
      "collide":         test_collide();
      "fill_race":       test_fill_race();
      "cold_start":      test_cold_start();
      "pin_limit":       test_pin_limit();
      "fill_table":      test_fill_table();
      "conflict":        test_conflict();
      "churn":           test_churn();
      "churn_rate":      test_churn_rate();
      "fill_random":     test_fill_random();
      "resets":          test_resets();
      "mbist":           test_mbist();
      "mbist_fault":     test_mbist();
      "page_order":      test_page_order();
      "page_chains":     test_page_chains();
      "recall_loop":     test_recall_loop();
      "ring_reset_bist": test_ring_reset_bist();
      "miss_slots":      test_miss_slots();
      "frame_wait":      test_frame_wait();
      "frame_flood":     test_frame_flood();
      "hot_page":        test_hot_page();
      "insert_race":     test_insert_race();
      "ring_copies":     test_ring_copies();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test_list;
    string tests[$];
    int    name_start;

    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("bist_fault=%s", bist_fault)) begin
      bist_fault = "";
    end
    // +placement=last: new entries in the last pair searched, the rule of
    // the RTL before the first-free placement
    if (!$value$plusargs("placement=%s", placement_rule)) begin
      placement_rule = "first";
    end

    // +test=A,B,C runs A, B and C in turn
    name_start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        tests.push_back(test_list.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    // Each test starts from both resets at their minimum lengths, as at time 0
    foreach (tests[index]) begin
      if (index > 0) begin
        stop_clocks();
      end
      set_test(tests[index]);
      reset_bench();
      $display("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, seed, period_ns, 2.0 * RING_HALF_PERIOD_NS);
      clocks_on = 1'b1;

      begin_case("both resets from the start");
      start_engine();
      run_test();
      begin_case("every request answered at the end");
      drain(4000);
      check(request_queue.size() == 0, "requests left in the queue");

      $display("%s: %0d requests, %0d responses, %0d fetches, %0d cycles", test_name, accept_count, response_count, fetch_count, cycle);
      $display("%s: placement rule %s, %0d new-entry searches judged, %0d answered otherwise than the last-pair rule would, %0d entries placed undecided, %0d misses placed by free word alone, %0d searches past the model's limits, %0d groups of undecided entries cut to one choice",
               test_name, placement_rule, model.placements, model.rule_differences, model.undecided_placements, model.loose_placements, model.unsure_searches, model.guesses);
      $display("FIGURE cycles %0d", cycle);
    end
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  end

endmodule
