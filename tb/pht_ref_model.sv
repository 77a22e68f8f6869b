// ===========================================================================
// pht_ref_model.sv : reference model of the engine at its ports
// ===========================================================================

package pht_ref_model;

  import pht_pkg::*;

  // Slack on frame order checks: shard stocks, miss slots and operations
  // in flight hold frames that the ports have not shown yet.
  localparam int FRAME_ORDER_SLACK = SHARD_COUNT * STOCK_DEPTH + MISS_SLOTS + SHARD_COUNT * OPS_IN_FLIGHT;

  // Table word states, as in the table word
  localparam int WORD_EMPTY   = int'(ENTRY_EMPTY);
  localparam int WORD_VALID   = int'(ENTRY_VALID);
  localparam int WORD_PENDING = int'(ENTRY_PENDING);
  localparam int WORD_DELETED = int'(ENTRY_DELETED);

  // Overflow words of a shard, and the placement pair reported for them.
  // Only a package whose word position carries the overflow bit above bank,
  // bucket and word belongs to an RTL with overflow words. Without it the
  // model has none, so that the same bench runs on the RTL before them.
  localparam int OVERFLOW_SLOTS = 4;
  localparam int OVERFLOW_COUNT = ($bits(position_t) > 1 + 8 + 2) ? OVERFLOW_SLOTS : 0;
  localparam int OVERFLOW_PAIR  = PROBE_PAIRS;

  typedef enum int {
    VIEW_ANSWERED,
    VIEW_MISS,
    VIEW_ANY
  } view_e;

  typedef enum int {
    PAGE_VALID,
    PAGE_PENDING,
    PAGE_FILLING
  } page_state_e;

  typedef enum int {
    EXPECT_FIXED,
    EXPECT_PARKED,
    EXPECT_ALLOCATION,
    EXPECT_QUEUED,
    EXPECT_DELETE_RACE
  } expect_kind_e;

  // Word position: a bank, bucket and word, or an overflow word (pair
  // OVERFLOW_PAIR, bank 0, bucket 0, word i)
  typedef struct {
    int shard;
    int pair;
    int bank;
    int bucket;
    int word;
  } spot_t;

  // Mapped page
  typedef struct {
    page_state_e state;
    logic [12:0] frame;
    int          pin;
    longint      fetch_id;
    bit          busy;
    int          shard;
    int          bank;
    int          bucket;
    int          word;
    int          pair;
  } page_t;

  // Request that takes effect after an allocation on its page
  typedef struct {
    logic [21:0] tag;
    logic [1:0]  op;
    longint      accept_cycle;
  } queued_t;

  // Miss or insert whose outcome is not known yet
  typedef struct {
    logic [21:0] tag;
    logic [1:0]  op;
    longint      accept_cycle;
    queued_t     queued[$];
  } allocation_t;

  // Outcome expected for one tag
  typedef struct {
    expect_kind_e kind;
    logic [1:0]   op;
    logic [39:0]  page;
    logic [2:0]   status;
    logic [12:0]  frame;
    longint       fetch_id;
    longint       accept_cycle;
    int           pair;
    bit           may_discard;
    bit           unchecked;
    bit           frees_frame;
    spot_t        spot;
    int           generation;
  } expect_t;

  // Fetch seen at mem_fetch
  typedef struct {
    logic [39:0] page;
    logic [12:0] frame;
    logic [2:0]  epoch;
    longint      seen_cycle;
    bit          taken;
    longint      taken_cycle;
    longint      fill_cycle;
  } fetch_t;

  class engine_model;

    // Engine state
    page_t       pages[logic [39:0]];
    allocation_t allocations[logic [39:0]];
    expect_t     outstanding[logic [21:0]];
    bit          discarded[logic [21:0]];
    fetch_t      fetches[longint];
    longint      fetch_by_frame[int];
    longint      next_fetch_id;

    // Frames
    bit          frame_held[FRAME_COUNT];
    bit          frame_used[FRAME_COUNT];
    int          frames_used_count;
    int          last_new_frame;

    // Table words as placed by the search rules. Once a delete of its entry
    // is taken, a word holds that delete's cycle in its freed field until a
    // new entry takes it, and -1 otherwise.
    int          word_state[SHARD_COUNT][2][256][4];
    logic [39:0] word_page[SHARD_COUNT][2][256][4];
    longint      word_freed[SHARD_COUNT][2][256][4];
    int          overflow_state[SHARD_COUNT][OVERFLOW_SLOTS];
    logic [39:0] overflow_page[SHARD_COUNT][OVERFLOW_SLOTS];
    longint      overflow_freed[SHARD_COUNT][OVERFLOW_SLOTS];
    int          generation;

    // Counters
    logic [2:0]  epoch;
    int          fill_drops;
    int          live_count;
    int          unresolved_count;
    int          deletes_in_flight;
    int          fetches_open;
    int          fetches_open_peak;
    longint      last_pool_empty_cycle;
    longint      responses;
    longint      accepted;

    // Live pages of each shard, for the stimulus
    logic [39:0] live_pages[SHARD_COUNT][$];

    function new();
      epoch = 3'd0;
      generation = 0;
      fill_drops = 0;
      next_fetch_id = 1;
      responses = 0;
      accepted = 0;
      fetches_open_peak = 0;
      clear_engine();
    endfunction

    // ======================================================================
    // Resets
    // ======================================================================

    function void clear_engine();
      pages.delete();
      allocations.delete();
      fetch_by_frame.delete();
      for (int frame = 0; frame < FRAME_COUNT; frame++) begin
        frame_held[frame] = 1'b0;
        frame_used[frame] = 1'b0;
      end
      frames_used_count = 0;
      last_new_frame = -1;
      for (int shard = 0; shard < SHARD_COUNT; shard++) begin
        live_pages[shard].delete();
        for (int bank = 0; bank < 2; bank++) begin
          for (int bucket = 0; bucket < 256; bucket++) begin
            for (int word = 0; word < 4; word++) begin
              word_state[shard][bank][bucket][word] = WORD_EMPTY;
              word_page[shard][bank][bucket][word] = '0;
              word_freed[shard][bank][bucket][word] = -1;
            end
          end
        end
        for (int word = 0; word < OVERFLOW_SLOTS; word++) begin
          overflow_state[shard][word] = WORD_EMPTY;
          overflow_page[shard][word] = '0;
          overflow_freed[shard][word] = -1;
        end
      end
      generation++;
      live_count = 0;
      unresolved_count = 0;
      deletes_in_flight = 0;
      fetches_open = 0;
      last_pool_empty_cycle = -1;
    endfunction

    // Core reset or BIST run: the table is erased and the epoch moves on.
    // After both resets together the epoch restarts at 1.
    function void core_reset(bit both_resets);
      clear_engine();
      if (both_resets) begin
        epoch = 3'd1;
      end else begin
        epoch = epoch + 3'd1;
      end
    endfunction

    // Requests still outstanding may be answered for a short time or never
    function void release_outstanding(bit content_checked);
      foreach (outstanding[tag]) begin
        outstanding[tag].may_discard = 1'b1;
        if (!content_checked) begin
          outstanding[tag].unchecked = 1'b1;
        end
      end
    endfunction

    // Requests that have not been answered by now never will be
    function void discard_outstanding();
      foreach (outstanding[tag]) begin
        discarded[tag] = 1'b1;
      end
      outstanding.delete();
    endfunction

    // Parked requests may be discarded by a BIST run
    function void release_parked();
      foreach (outstanding[tag]) begin
        if (is_parked(outstanding[tag])) begin
          outstanding[tag].may_discard = 1'b1;
        end
      end
    endfunction

    function bit is_parked(expect_t expected);
      if (expected.kind == EXPECT_PARKED || expected.kind == EXPECT_QUEUED) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Tags that must be answered, parked ones excluded
    function int unanswered_active(output logic [21:0] first_tag);
      int count;
      count = 0;
      first_tag = '0;
      foreach (outstanding[tag]) begin
        if (!is_parked(outstanding[tag]) && !outstanding[tag].may_discard) begin
          if (count == 0) begin
            first_tag = tag;
          end
          count++;
        end
      end
      return count;
    endfunction

    function int unanswered_required(output logic [21:0] first_tag);
      int count;
      count = 0;
      first_tag = '0;
      foreach (outstanding[tag]) begin
        if (!outstanding[tag].may_discard) begin
          if (count == 0) begin
            first_tag = tag;
          end
          count++;
        end
      end
      return count;
    endfunction

    // Oldest request that is neither parked nor free to be discarded
    function longint oldest_active(output logic [21:0] oldest_tag);
      longint oldest;
      oldest = -1;
      oldest_tag = '0;
      foreach (outstanding[tag]) begin
        if (!is_parked(outstanding[tag]) && !outstanding[tag].may_discard) begin
          if (oldest < 0 || outstanding[tag].accept_cycle < oldest) begin
            oldest = outstanding[tag].accept_cycle;
            oldest_tag = tag;
          end
        end
      end
      return oldest;
    endfunction

    function int parked_count();
      int count;
      count = 0;
      foreach (outstanding[tag]) begin
        if (is_parked(outstanding[tag])) begin
          count++;
        end
      end
      return count;
    endfunction

    // ======================================================================
    // Table placement
    // ======================================================================

    function int bucket_of(int bank, logic [39:0] page, int pair);
      if (bank == 0) begin
        return (int'(hash_bucket0(page)) + pair) % 256;
      end
      return (int'(hash_bucket1(page)) + pair) % 256;
    endfunction

    function bit pair_has_empty(int shard, logic [39:0] page, int pair);
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 4; word++) begin
          if (word_state[shard][bank][bucket_of(bank, page, pair)][word] == WORD_EMPTY) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function bit is_live(int state);
      return state == WORD_VALID || state == WORD_PENDING;
    endfunction

    // Responses of one shard leave in the order in which their operations
    // took effect, so an insert, placed at its response, sees exactly the
    // deletes answered before it. A miss is placed when its fetch appears,
    // which can be after later responses, so for a miss a word is free when
    // the delete that frees it was taken before the miss. VIEW_ANY counts
    // every word with a delete taken as free.
    function bit is_free(int state, longint freed, view_e view, longint accept_cycle);
      case (view)
        VIEW_ANSWERED: return !is_live(state);
        VIEW_MISS: begin
          if (freed >= 0) begin
            return freed < accept_cycle;
          end
          return state == WORD_EMPTY;
        end
        default: return !is_live(state) || freed >= 0;
      endcase
    endfunction

    function int free_words(int shard, int bank, int bucket, view_e view, longint accept_cycle);
      int count;
      count = 0;
      for (int word = 0; word < 4; word++) begin
        if (is_free(word_state[shard][bank][bucket][word], word_freed[shard][bank][bucket][word], view, accept_cycle)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Last pair searched for an absent page
    function int search_pair(logic [39:0] page);
      int shard;
      shard = int'(hash_shard(page));
      for (int pair = 0; pair < PROBE_PAIRS - 1; pair++) begin
        if (pair_has_empty(shard, page, pair)) begin
          return pair;
        end
      end
      return PROBE_PAIRS - 1;
    endfunction

    // New entry: in the last pair searched, the bucket with more free words,
    // bank 0 on a tie, at its lowest free word, or the lowest empty overflow
    // word when that pair has none. Word -1 means FULL.
    function spot_t find_spot(logic [39:0] page, view_e view, longint accept_cycle);
      spot_t spot;
      int free0;
      int free1;
      spot.shard = int'(hash_shard(page));
      spot.pair = search_pair(page);
      spot.word = -1;
      free0 = free_words(spot.shard, 0, bucket_of(0, page, spot.pair), view, accept_cycle);
      free1 = free_words(spot.shard, 1, bucket_of(1, page, spot.pair), view, accept_cycle);
      if (free0 > 0 || free1 > 0) begin
        spot.bank = (free0 >= free1) ? 0 : 1;
        spot.bucket = bucket_of(spot.bank, page, spot.pair);
        for (int word = 3; word >= 0; word--) begin
          if (is_free(word_state[spot.shard][spot.bank][spot.bucket][word], word_freed[spot.shard][spot.bank][spot.bucket][word], view, accept_cycle)) begin
            spot.word = word;
          end
        end
        return spot;
      end
      spot.pair = OVERFLOW_PAIR;
      spot.bank = 0;
      spot.bucket = 0;
      for (int word = OVERFLOW_COUNT - 1; word >= 0; word--) begin
        if (is_free(overflow_state[spot.shard][word], overflow_freed[spot.shard][word], view, accept_cycle)) begin
          spot.word = word;
        end
      end
      return spot;
    endfunction

    function bit would_be_full(logic [39:0] page);
      spot_t spot;
      spot = find_spot(page, VIEW_ANSWERED, 0);
      return spot.word < 0;
    endfunction

    function void occupy(spot_t spot, logic [39:0] page, int state);
      if (spot.pair == OVERFLOW_PAIR) begin
        overflow_state[spot.shard][spot.word] = state;
        overflow_page[spot.shard][spot.word] = page;
        overflow_freed[spot.shard][spot.word] = -1;
      end else begin
        word_state[spot.shard][spot.bank][spot.bucket][spot.word] = state;
        word_page[spot.shard][spot.bank][spot.bucket][spot.word] = page;
        word_freed[spot.shard][spot.bank][spot.bucket][spot.word] = -1;
      end
    endfunction

    function spot_t spot_of(page_t entry);
      spot_t spot;
      spot.shard = entry.shard;
      spot.pair = entry.pair;
      spot.bank = entry.bank;
      spot.bucket = entry.bucket;
      spot.word = entry.word;
      return spot;
    endfunction

    // A delete taken: the word stays live until the delete is answered
    function void start_free(spot_t spot, longint accept_cycle);
      if (spot.pair == OVERFLOW_PAIR) begin
        overflow_freed[spot.shard][spot.word] = accept_cycle;
      end else begin
        word_freed[spot.shard][spot.bank][spot.bucket][spot.word] = accept_cycle;
      end
    endfunction

    // A delete answered. A miss placed meanwhile may have taken the word,
    // and a reset may have cleared it, so only the deleted page's own word
    // changes. A bucket word becomes deleted and an overflow word empty.
    function void finish_free(spot_t spot, logic [39:0] page, int from_generation);
      if (from_generation != generation) begin
        return;
      end
      if (spot.pair == OVERFLOW_PAIR) begin
        if (is_live(overflow_state[spot.shard][spot.word]) && overflow_page[spot.shard][spot.word] == page) begin
          overflow_state[spot.shard][spot.word] = WORD_EMPTY;
        end
      end else begin
        if (is_live(word_state[spot.shard][spot.bank][spot.bucket][spot.word]) && word_page[spot.shard][spot.bank][spot.bucket][spot.word] == page) begin
          word_state[spot.shard][spot.bank][spot.bucket][spot.word] = WORD_DELETED;
        end
      end
    endfunction

    function void set_word_state(page_t entry, logic [39:0] page, int state);
      spot_t spot;
      spot = spot_of(entry);
      if (spot.pair == OVERFLOW_PAIR) begin
        if (overflow_page[spot.shard][spot.word] == page && is_live(overflow_state[spot.shard][spot.word])) begin
          overflow_state[spot.shard][spot.word] = state;
        end
      end else if (word_page[spot.shard][spot.bank][spot.bucket][spot.word] == page && is_live(word_state[spot.shard][spot.bank][spot.bucket][spot.word])) begin
        word_state[spot.shard][spot.bank][spot.bucket][spot.word] = state;
      end
    endfunction

    // Empty bucket words of a shard, overflow words left out
    function int empty_words(int shard);
      int count;
      count = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int bucket = 0; bucket < 256; bucket++) begin
          for (int word = 0; word < 4; word++) begin
            if (word_state[shard][bank][bucket][word] == WORD_EMPTY) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    function int overflow_in_use(int shard);
      int count;
      count = 0;
      for (int word = 0; word < OVERFLOW_COUNT; word++) begin
        if (is_live(overflow_state[shard][word])) begin
          count++;
        end
      end
      return count;
    endfunction

    // Pair in which a mapped page is found
    function int pair_of(logic [39:0] page);
      if (pages.exists(page)) begin
        return pages[page].pair;
      end
      return -1;
    endfunction

    // ======================================================================
    // Live page lists
    // ======================================================================

    function void list_add(logic [39:0] page);
      live_pages[hash_shard(page)].push_back(page);
    endfunction

    function void list_remove(logic [39:0] page);
      int shard;
      shard = int'(hash_shard(page));
      for (int i = 0; i < live_pages[shard].size(); i++) begin
        if (live_pages[shard][i] == page) begin
          live_pages[shard][i] = live_pages[shard][live_pages[shard].size() - 1];
          void'(live_pages[shard].pop_back());
          return;
        end
      end
    endfunction

    // ======================================================================
    // Frames
    // ======================================================================

    function string take_frame(logic [12:0] frame, logic [39:0] page);
      if (frame >= FRAME_COUNT) begin
        return $sformatf("frame %0d is outside the pool", frame);
      end
      if (frame_held[frame]) begin
        return $sformatf("frame %0d is already held by another entry", frame);
      end
      if (frame_used[frame]) begin
        if (frames_used_count < FRAME_COUNT - FRAME_ORDER_SLACK) begin
          return $sformatf("frame %0d handed out again after %0d of %0d frames were used", frame, frames_used_count, FRAME_COUNT);
        end
      end else begin
        if (int'(frame) >= frames_used_count + FRAME_ORDER_SLACK) begin
          return $sformatf("frame %0d is out of the increasing order (%0d frames used)", frame, frames_used_count);
        end
        frame_used[frame] = 1'b1;
        frames_used_count++;
      end
      frame_held[frame] = 1'b1;
      last_new_frame = int'(frame);
      return "";
    endfunction

    function void free_frame(logic [12:0] frame);
      if (frame < FRAME_COUNT) begin
        frame_held[frame] = 1'b0;
      end
    endfunction

    function int frames_held();
      return live_count;
    endfunction

    // ======================================================================
    // Cycle bookkeeping
    // ======================================================================

    // NO_FRAME is legal only while every frame may be held; one unresolved
    // allocation is left out because it is the one being answered.
    function void tick(longint cycle);
      int possible;
      possible = live_count + deletes_in_flight + unresolved_count;
      if (unresolved_count > 0) begin
        possible = possible - 1;
      end
      if (possible >= FRAME_COUNT) begin
        last_pool_empty_cycle = cycle;
      end
    endfunction

    // ======================================================================
    // Request accepted at host_req
    // ======================================================================

    function string accept(logic [21:0] tag, logic [1:0] op, logic [39:0] page, longint cycle);
      accepted++;
      if (outstanding.exists(tag)) begin
        return $sformatf("bench reused tag 0x%06h while it is outstanding", tag);
      end
      return evaluate(tag, op, page, cycle);
    endfunction

    // Outcome of a request at the moment it takes effect
    function string evaluate(logic [21:0] tag, logic [1:0] op, logic [39:0] page, longint cycle);
      expect_t expected;
      queued_t queued;
      expected.kind = EXPECT_FIXED;
      expected.op = op;
      expected.page = page;
      expected.status = ST_OK;
      expected.frame = '0;
      expected.fetch_id = 0;
      expected.accept_cycle = cycle;
      expected.pair = -1;
      expected.may_discard = 1'b0;
      expected.unchecked = 1'b0;
      expected.frees_frame = 1'b0;
      expected.spot = '{default: -1};
      expected.generation = generation;

      // Requests on one page take effect in order, so one behind an
      // unresolved miss or insert is judged once that one is known.
      if (allocations.exists(page)) begin
        if (allocations[page].op == OP_LOOKUP && op != OP_LOOKUP) begin
          return $sformatf("bench issued op %0d on page 0x%010h while a miss on it has sent no fetch", op, page);
        end
        queued.tag = tag;
        queued.op = op;
        queued.accept_cycle = cycle;
        allocations[page].queued.push_back(queued);
        expected.kind = EXPECT_QUEUED;
        outstanding[tag] = expected;
        return "";
      end

      if (pages.exists(page)) begin
        if (pages[page].busy) begin
          return $sformatf("bench issued op %0d on page 0x%010h while a delete race is unresolved", op, page);
        end
      end

      case (op)
        OP_LOOKUP: begin
          if (pages.exists(page)) begin
            expected.frame = pages[page].frame;
            expected.pair = pages[page].pair;
            if (pages[page].pin >= int'(PIN_MAX)) begin
              expected.status = ST_PIN_LIMIT;
            end else begin
              pages[page].pin++;
              if (pages[page].state != PAGE_VALID) begin
                expected.kind = EXPECT_PARKED;
                expected.fetch_id = pages[page].fetch_id;
              end
            end
          end else begin
            start_allocation(tag, op, page, cycle);
            expected.kind = EXPECT_ALLOCATION;
          end
        end

        OP_UNPIN: begin
          if (pages.exists(page)) begin
            expected.frame = pages[page].frame;
            if (pages[page].pin > 0) begin
              pages[page].pin--;
            end else begin
              expected.status = ST_PIN_ZERO;
            end
          end else begin
            expected.status = ST_NOT_FOUND;
          end
        end

        OP_INSERT: begin
          if (pages.exists(page)) begin
            expected.status = ST_EXISTS;
            expected.frame = pages[page].frame;
          end else begin
            start_allocation(tag, op, page, cycle);
            expected.kind = EXPECT_ALLOCATION;
          end
        end

        default: begin
          if (pages.exists(page)) begin
            expected.frame = pages[page].frame;
            if (pages[page].pin > 0) begin
              expected.status = ST_PINNED;
            end else if (pages[page].state == PAGE_VALID) begin
              expected.frees_frame = 1'b1;
              expected.spot = spot_of(pages[page]);
              start_free(expected.spot, cycle);
              remove_page(page);
              deletes_in_flight++;
            end else begin
              // A pending entry at pin 0 meets its fill in either order
              expected.kind = EXPECT_DELETE_RACE;
              expected.fetch_id = pages[page].fetch_id;
              pages[page].busy = 1'b1;
            end
          end else begin
            expected.status = ST_NOT_FOUND;
          end
        end
      endcase

      outstanding[tag] = expected;
      return "";
    endfunction

    function void start_allocation(logic [21:0] tag, logic [1:0] op, logic [39:0] page, longint cycle);
      allocation_t allocation;
      allocation.tag = tag;
      allocation.op = op;
      allocation.accept_cycle = cycle;
      allocation.queued.delete();
      allocations[page] = allocation;
      unresolved_count++;
    endfunction

    function void remove_page(logic [39:0] page);
      free_frame(pages[page].frame);
      list_remove(page);
      pages.delete(page);
      live_count--;
    endfunction

    // A miss falls back to every word with a delete taken, because it may
    // have waited for a frame past such a delete.
    function string add_page(logic [39:0] page, logic [12:0] frame, page_state_e state, int pin, longint fetch_id, bit by_miss, longint accept_cycle);
      page_t entry;
      spot_t spot;
      string message;
      message = take_frame(frame, page);
      if (message != "") begin
        return message;
      end
      spot = find_spot(page, by_miss ? VIEW_MISS : VIEW_ANSWERED, accept_cycle);
      if (spot.word < 0 && by_miss) begin
        spot = find_spot(page, VIEW_ANY, accept_cycle);
      end
      if (spot.word < 0) begin
        return $sformatf("page 0x%010h got an entry although its last searched pair (pair %0d) and the overflow words have no free word", page, search_pair(page));
      end
      occupy(spot, page, (state == PAGE_PENDING) ? WORD_PENDING : WORD_VALID);
      entry.state = state;
      entry.frame = frame;
      entry.pin = pin;
      entry.fetch_id = fetch_id;
      entry.busy = 1'b0;
      entry.shard = spot.shard;
      entry.pair = spot.pair;
      entry.bank = spot.bank;
      entry.bucket = spot.bucket;
      entry.word = spot.word;
      pages[page] = entry;
      list_add(page);
      live_count++;
      return "";
    endfunction

    // ======================================================================
    // Request accepted while the engine was being reset
    // ======================================================================

    function void accept_discarded(logic [21:0] tag, logic [1:0] op, logic [39:0] page, longint cycle);
      expect_t expected;
      expected.kind = EXPECT_FIXED;
      expected.op = op;
      expected.page = page;
      expected.status = ST_OK;
      expected.frame = '0;
      expected.fetch_id = 0;
      expected.accept_cycle = cycle;
      expected.pair = -1;
      expected.may_discard = 1'b1;
      expected.unchecked = 1'b1;
      expected.frees_frame = 1'b0;
      expected.spot = '{default: -1};
      expected.generation = generation;
      outstanding[tag] = expected;
    endfunction

    // ======================================================================
    // Fetch and fill
    // ======================================================================

    function string fetch_seen(logic [12:0] frame, logic [2:0] fetch_epoch, logic [39:0] page, longint cycle, output longint fetch_id);
      fetch_t fetch;
      allocation_t allocation;
      string message;
      logic [21:0] tag;
      fetch_id = 0;
      if (fetch_epoch != epoch) begin
        return $sformatf("fetch of page 0x%010h carries epoch %0d, engine epoch is %0d", page, fetch_epoch, epoch);
      end
      if (pages.exists(page)) begin
        return $sformatf("second fetch of page 0x%010h (frame %0d), which already has an entry", page, frame);
      end
      if (!allocations.exists(page)) begin
        return $sformatf("fetch of page 0x%010h that no lookup missed", page);
      end
      if (allocations[page].op != OP_LOOKUP) begin
        return $sformatf("fetch of page 0x%010h that is being inserted", page);
      end
      if (fetches_open >= MISS_SLOTS) begin
        return $sformatf("fetch of page 0x%010h exceeds %0d outstanding misses", page, MISS_SLOTS);
      end

      fetch.page = page;
      fetch.frame = frame;
      fetch.epoch = fetch_epoch;
      fetch.seen_cycle = cycle;
      fetch.taken = 1'b0;
      fetch.taken_cycle = -1;
      fetch.fill_cycle = -1;
      fetch_id = next_fetch_id;
      next_fetch_id++;
      fetches[fetch_id] = fetch;
      fetch_by_frame[int'(frame)] = fetch_id;
      fetches_open++;
      if (fetches_open > fetches_open_peak) begin
        fetches_open_peak = fetches_open;
      end

      // The miss waits for this fill, and so does every lookup behind it
      allocation = allocations[page];
      allocations.delete(page);
      unresolved_count--;
      message = add_page(page, frame, PAGE_PENDING, 1, fetch_id, 1'b1, allocation.accept_cycle);
      if (message != "") begin
        return message;
      end
      tag = allocation.tag;
      if (outstanding.exists(tag)) begin
        outstanding[tag].kind = EXPECT_PARKED;
        outstanding[tag].frame = frame;
        outstanding[tag].fetch_id = fetch_id;
      end
      return replay(allocation, page);
    endfunction

    function string replay(allocation_t allocation, logic [39:0] page);
      string message;
      foreach (allocation.queued[i]) begin
        outstanding.delete(allocation.queued[i].tag);
        message = evaluate(allocation.queued[i].tag, allocation.queued[i].op, page, allocation.queued[i].accept_cycle);
        if (message != "") begin
          return message;
        end
      end
      return "";
    endfunction

    function void fetch_taken(longint fetch_id, longint cycle);
      if (fetches.exists(fetch_id)) begin
        fetches[fetch_id].taken = 1'b1;
        fetches[fetch_id].taken_cycle = cycle;
      end
    endfunction

    // Returns 1 when the engine must drop the fill and count it
    function bit fill_sent(logic [12:0] frame, logic [2:0] fill_epoch, longint cycle);
      longint fetch_id;
      logic [39:0] page;
      if (fill_epoch == epoch && fetch_by_frame.exists(int'(frame))) begin
        fetch_id = fetch_by_frame[int'(frame)];
        if (fetches[fetch_id].taken && fetches[fetch_id].fill_cycle < 0) begin
          fetches[fetch_id].fill_cycle = cycle;
          fetch_by_frame.delete(int'(frame));
          fetches_open--;
          page = fetches[fetch_id].page;
          if (pages.exists(page)) begin
            if (pages[page].fetch_id == fetch_id && pages[page].state == PAGE_PENDING) begin
              pages[page].state = PAGE_FILLING;
              set_word_state(pages[page], page, WORD_VALID);
            end
          end
          return 1'b0;
        end
      end
      if (fill_drops < 16'hFFFF) begin
        fill_drops++;
      end
      return 1'b1;
    endfunction

    function bit fill_done(longint fetch_id, longint cycle);
      if (!fetches.exists(fetch_id)) begin
        return 1'b0;
      end
      return fetches[fetch_id].fill_cycle >= 0 && fetches[fetch_id].fill_cycle < cycle;
    endfunction

    // Outstanding fetch of a page in the current epoch
    function longint fetch_of(logic [39:0] page);
      if (!pages.exists(page)) begin
        return 0;
      end
      if (pages[page].state == PAGE_VALID) begin
        return 0;
      end
      return pages[page].fetch_id;
    endfunction

    function bit fetch_taken_for(logic [39:0] page, output logic [12:0] frame);
      longint fetch_id;
      frame = '0;
      fetch_id = fetch_of(page);
      if (fetch_id == 0) begin
        return 1'b0;
      end
      frame = fetches[fetch_id].frame;
      return fetches[fetch_id].taken;
    endfunction

    // ======================================================================
    // Response seen at host_rsp
    // ======================================================================

    function string response(logic [21:0] tag, logic [1:0] op, logic [2:0] status, logic [12:0] frame, longint cycle);
      expect_t expected;
      string message;
      string request;
      responses++;
      if (!outstanding.exists(tag)) begin
        if (discarded.exists(tag)) begin
          return $sformatf("response to tag 0x%06h, which a reset or BIST run discarded", tag);
        end
        return $sformatf("response to tag 0x%06h, which has no request outstanding (never sent or already answered)", tag);
      end
      expected = outstanding[tag];
      outstanding.delete(tag);
      request = $sformatf("tag 0x%06h op %0d page 0x%010h accepted at cycle %0d", tag, expected.op, expected.page, expected.accept_cycle);

      if (op != expected.op) begin
        return $sformatf("%s: response op %0d", request, op);
      end
      if (expected.unchecked) begin
        return "";
      end

      case (expected.kind)
        EXPECT_FIXED: begin
          if (expected.frees_frame) begin
            deletes_in_flight--;
            finish_free(expected.spot, expected.page, expected.generation);
          end
          if (status != expected.status || frame != expected.frame) begin
            return $sformatf("%s: expected status %0d frame %0d, got status %0d frame %0d", request, expected.status, expected.frame, status, frame);
          end
        end

        EXPECT_PARKED, EXPECT_QUEUED: begin
          if (expected.kind == EXPECT_QUEUED) begin
            return $sformatf("%s: answered (status %0d frame %0d) before the miss or insert ahead of it on its page was resolved", request, status, frame);
          end
          if (status != ST_OK || frame != expected.frame) begin
            return $sformatf("%s: expected status 0 frame %0d after the fill, got status %0d frame %0d", request, expected.frame, status, frame);
          end
          if (!fill_done(expected.fetch_id, cycle)) begin
            return $sformatf("%s: answered OK with frame %0d before the fill of that frame", request, frame);
          end
          if (pages.exists(expected.page)) begin
            if (pages[expected.page].fetch_id == expected.fetch_id && pages[expected.page].state == PAGE_FILLING) begin
              pages[expected.page].state = PAGE_VALID;
            end
          end
        end

        EXPECT_ALLOCATION: begin
          message = resolve_allocation(expected, status, frame, cycle);
          if (message != "") begin
            return $sformatf("%s: %s", request, message);
          end
        end

        default: begin
          pages[expected.page].busy = 1'b0;
          if (status == ST_OK && frame == expected.frame) begin
            if (!fill_done(expected.fetch_id, cycle)) begin
              return $sformatf("%s: delete of a pending entry returned OK before its fill", request);
            end
            expected.spot = spot_of(pages[expected.page]);
            start_free(expected.spot, expected.accept_cycle);
            finish_free(expected.spot, expected.page, generation);
            remove_page(expected.page);
          end else if (!(status == ST_PINNED && frame == expected.frame)) begin
            return $sformatf("%s: expected OK or PINNED with frame %0d, got status %0d frame %0d", request, expected.frame, status, frame);
          end
        end
      endcase
      return "";
    endfunction

    function string resolve_allocation(expect_t expected, logic [2:0] status, logic [12:0] frame, longint cycle);
      logic [39:0] page;
      string message;
      allocation_t allocation;
      page = expected.page;
      if (!allocations.exists(page)) begin
        return "allocation record lost";
      end
      allocation = allocations[page];
      if (status == ST_OK && expected.op == OP_INSERT) begin
        allocations.delete(page);
        unresolved_count--;
        message = add_page(page, frame, PAGE_VALID, 1, 0, 1'b0, allocation.accept_cycle);
        if (message != "") begin
          return message;
        end
        return replay(allocation, page);
      end
      if (status == ST_OK) begin
        return $sformatf("miss answered OK (frame %0d) before its fetch appeared", frame);
      end
      if (frame != '0) begin
        message = $sformatf("status %0d must carry frame 0, got %0d", status, frame);
      end else if (status == ST_FULL) begin
        if (!would_be_full(page)) begin
          message = $sformatf("FULL, but the last searched pair (pair %0d) or an overflow word is free", search_pair(page));
        end
      end else if (status == ST_NO_FRAME) begin
        if (last_pool_empty_cycle < expected.accept_cycle) begin
          message = $sformatf("NO_FRAME while frames were free (%0d held, %0d deletes in flight)", live_count, deletes_in_flight);
        end
      end else begin
        message = $sformatf("unexpected status %0d for a page without an entry", status);
      end
      allocations.delete(page);
      unresolved_count--;
      if (message != "") begin
        return message;
      end
      return replay(allocation, page);
    endfunction

    // ======================================================================
    // Queries for the stimulus
    // ======================================================================

    function bit is_mapped(logic [39:0] page);
      return pages.exists(page);
    endfunction

    function bit is_busy(logic [39:0] page);
      if (allocations.exists(page)) begin
        return 1'b1;
      end
      if (pages.exists(page)) begin
        return pages[page].busy;
      end
      return 1'b0;
    endfunction

    function int pin_of(logic [39:0] page);
      if (pages.exists(page)) begin
        return pages[page].pin;
      end
      return -1;
    endfunction

    function int frame_of(logic [39:0] page);
      if (pages.exists(page)) begin
        return int'(pages[page].frame);
      end
      return -1;
    endfunction

    function bit is_valid(logic [39:0] page);
      if (!pages.exists(page)) begin
        return 1'b0;
      end
      return pages[page].state == PAGE_VALID;
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    function bit is_outstanding(logic [21:0] tag);
      return outstanding.exists(tag);
    endfunction

  endclass

endpackage
