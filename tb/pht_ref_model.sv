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

  // Words of one search: three pairs of eight words, then the overflow words
  localparam int PAIR_SIZE      = 8;
  localparam int OVERFLOW_BASE  = PROBE_PAIRS * PAIR_SIZE;
  localparam int REGION_SIZE    = OVERFLOW_BASE + OVERFLOW_SLOTS;

  // Search outcomes besides a word of the region
  localparam int OUTCOME_FULL   = -1;
  localparam int OUTCOME_NONE   = -2;

  // Events of a shard that stay open to a search, other operations that can
  // reach the update stage between two passes, and limits on the worlds and
  // pending deletes tried
  localparam int HISTORY_DEPTH  = 64;
  localparam int PASS_GAP       = 2;
  localparam int HYPOTHESIS_LIMIT = 256;
  localparam int PENDING_LIMIT  = 2;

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

  // Mapped page. Its word is the first that its entry may hold, and the
  // entry is -1 once folded into the word arrays.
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
    int          entry;
  } page_t;

  // Request that takes effect after an allocation on its page
  typedef struct {
    logic [21:0] tag;
    logic [1:0]  op;
    longint      accept_cycle;
    longint      accept_event;
  } queued_t;

  // Miss or insert whose outcome is not known yet
  typedef struct {
    logic [21:0] tag;
    logic [1:0]  op;
    longint      accept_cycle;
    longint      accept_event;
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
    bit           quick;
    spot_t        spot;
    int           entry;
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

  // Entry over the word arrays: a new entry, or the delete of an entry
  // already folded into them. An entry whose word the ports cannot tell
  // keeps every word that the placement rule allows, and holds exactly one.
  class table_entry;
    int          id;
    logic [39:0] page;
    int          shard;
    int          state;
    bit          delete_only;
    longint      placed;
    longint      freed;
    spot_t       spots[$];
  endclass

  typedef int int_list_t[$];

  // Undecided entries and the joint choices of their words still allowed:
  // row r holds the word key of entry j at r x (entries) + j
  class entry_group;
    int ids[$];
    int choices[$];
  endclass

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

    // Table words as the oldest entries left them
    int          word_state[SHARD_COUNT][2][256][4];
    logic [39:0] word_page[SHARD_COUNT][2][256][4];
    int          overflow_state[SHARD_COUNT][OVERFLOW_SLOTS];
    logic [39:0] overflow_page[SHARD_COUNT][OVERFLOW_SLOTS];
    int          generation;

    // Entries over the word arrays, by id, by word (oldest first) and by
    // shard in event order
    table_entry  entries[int];
    int          word_entries[int][$];
    int          layered[SHARD_COUNT][$];
    int          next_entry;
    entry_group  groups[int];
    int          group_of[int];
    int          next_group;

    // Events of each shard, the last one of each page, and deletes taken
    // but not answered
    longint      events[SHARD_COUNT];
    longint      event_accept[SHARD_COUNT][$];
    bit          event_quick[SHARD_COUNT][$];
    longint      page_event[logic [39:0]];
    logic [39:0] deleting[SHARD_COUNT][$];

    // Placements printed with the bench's trace, and the rule before the
    // first-free one for the RTL that still has it
    bit          trace;
    bit          last_pair_rule;

    // Placement counts for the run's report
    int          placements;
    int          rule_differences;
    int          undecided_placements;
    int          loose_placements;
    int          unsure_searches;
    int          guesses;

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
      next_entry = 0;
      placements = 0;
      last_pair_rule = 1'b0;
      rule_differences = 0;
      undecided_placements = 0;
      loose_placements = 0;
      unsure_searches = 0;
      guesses = 0;
      next_group = 0;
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
            end
          end
        end
        for (int word = 0; word < OVERFLOW_SLOTS; word++) begin
          overflow_state[shard][word] = WORD_EMPTY;
          overflow_page[shard][word] = '0;
        end
        layered[shard].delete();
        deleting[shard].delete();
        event_accept[shard].delete();
        event_quick[shard].delete();
        events[shard] = 0;
      end
      entries.delete();
      word_entries.delete();
      groups.delete();
      group_of.delete();
      page_event.delete();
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
    // Table words
    // ======================================================================

    function int bucket_of(int bank, logic [39:0] page, int pair);
      if (bank == 0) begin
        return (int'(hash_bucket0(page)) + pair) % 256;
      end
      return (int'(hash_bucket1(page)) + pair) % 256;
    endfunction

    function bit is_live(int state);
      return state == WORD_VALID || state == WORD_PENDING;
    endfunction

    function bit is_overflow(spot_t spot);
      return spot.pair == OVERFLOW_PAIR;
    endfunction

    // A delete leaves a bucket word deleted and an overflow word empty
    function int freed_state(spot_t spot);
      return is_overflow(spot) ? WORD_EMPTY : WORD_DELETED;
    endfunction

    function int word_key(spot_t spot);
      if (is_overflow(spot)) begin
        return spot.shard * 4096 + 2048 + spot.word;
      end
      return spot.shard * 4096 + spot.bank * 1024 + spot.bucket * 4 + spot.word;
    endfunction

    function int array_state(spot_t spot, output logic [39:0] page);
      if (is_overflow(spot)) begin
        page = overflow_page[spot.shard][spot.word];
        return overflow_state[spot.shard][spot.word];
      end
      page = word_page[spot.shard][spot.bank][spot.bucket][spot.word];
      return word_state[spot.shard][spot.bank][spot.bucket][spot.word];
    endfunction

    function void set_array(spot_t spot, logic [39:0] page, int state);
      if (is_overflow(spot)) begin
        overflow_state[spot.shard][spot.word] = state;
        overflow_page[spot.shard][spot.word] = page;
      end else begin
        word_state[spot.shard][spot.bank][spot.bucket][spot.word] = state;
        word_page[spot.shard][spot.bank][spot.bucket][spot.word] = page;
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

    function void set_page_spot(logic [39:0] page, spot_t spot);
      if (pages.exists(page)) begin
        pages[page].shard = spot.shard;
        pages[page].pair = spot.pair;
        pages[page].bank = spot.bank;
        pages[page].bucket = spot.bucket;
        pages[page].word = spot.word;
      end
    endfunction

    // ======================================================================
    // Entries over the word arrays
    // ======================================================================

    // Each new entry and each delete is an event of its shard, numbered in
    // the order of the shard's update stage. It lies over the word arrays
    // until no search can miss it any more, and is then folded into them.
    // A quick event is one of an operation that made a single pass without
    // waiting for a frame.

    function void event_seen(int shard, logic [39:0] page, longint accept_cycle, bit quick);
      events[shard]++;
      page_event[page] = events[shard];
      event_accept[shard].push_back(accept_cycle);
      event_quick[shard].push_back(quick);
      if (event_accept[shard].size() > HISTORY_DEPTH) begin
        void'(event_accept[shard].pop_front());
        void'(event_quick[shard].pop_front());
      end
      fold(shard);
    endfunction

    function table_entry new_entry(logic [39:0] page, int shard, int state, bit delete_only, spot_t spots[$]);
      table_entry entry;
      entry = new();
      entry.id = next_entry;
      next_entry++;
      entry.page = page;
      entry.shard = shard;
      entry.state = state;
      entry.delete_only = delete_only;
      entry.placed = events[shard] + 1;
      entry.freed = -1;
      entry.spots = spots;
      entries[entry.id] = entry;
      foreach (spots[i]) begin
        word_entries[word_key(spots[i])].push_back(entry.id);
      end
      layered[shard].push_back(entry.id);
      return entry;
    endfunction

    function void drop_from_word(int id, int key);
      if (!word_entries.exists(key)) begin
        return;
      end
      for (int i = 0; i < word_entries[key].size(); i++) begin
        if (word_entries[key][i] == id) begin
          word_entries[key].delete(i);
          break;
        end
      end
      if (word_entries[key].size() == 0) begin
        word_entries.delete(key);
      end
    endfunction

    function void drop_entry(table_entry entry);
      foreach (entry.spots[i]) begin
        drop_from_word(entry.id, word_key(entry.spots[i]));
      end
      entries.delete(entry.id);
    endfunction

    // An entry is folded once no search can miss its events, and once it has
    // one word and nothing older lies at that word. A live entry whose delete
    // is under way waits for it.
    function bit foldable(table_entry entry, longint floor);
      int key;
      if (entry.spots.size() != 1 || entry.placed > floor || entry.freed > floor) begin
        return 1'b0;
      end
      if (entry.freed < 0 && !entry.delete_only && deleting_page(entry.shard, entry.page) >= 0) begin
        return 1'b0;
      end
      key = word_key(entry.spots[0]);
      return word_entries.exists(key) && word_entries[key][0] == entry.id;
    endfunction

    function void fold(int shard);
      longint floor;
      table_entry entry;
      int id;
      floor = events[shard] - HISTORY_DEPTH;
      for (int i = 0; i < layered[shard].size(); i++) begin
        id = layered[shard][i];
        if (!entries.exists(id)) begin
          layered[shard].delete(i);
          i--;
          continue;
        end
        entry = entries[id];
        if (entry.placed > floor) begin
          break;
        end
        if (foldable(entry, floor)) begin
          if (entry.delete_only || entry.freed >= 0) begin
            set_array(entry.spots[0], entry.page, freed_state(entry.spots[0]));
          end else begin
            set_array(entry.spots[0], entry.page, entry.state);
            if (pages.exists(entry.page) && pages[entry.page].entry == id) begin
              pages[entry.page].entry = -1;
            end
          end
          drop_entry(entry);
          layered[shard].delete(i);
          i--;
        end else if (forgettable(entry, floor)) begin
          forget(entry);
          layered[shard].delete(i);
          i--;
        end
      end
    endfunction

    // A deleted entry that was never decided can be forgotten once no
    // search can miss its delete and each of its words shows the same state
    // with it or without it
    function bit forgettable(table_entry entry, longint floor);
      logic [39:0] page;
      int key;
      if (entry.spots.size() < 2 || entry.freed < 0 || entry.freed > floor) begin
        return 1'b0;
      end
      foreach (entry.spots[i]) begin
        key = word_key(entry.spots[i]);
        if (word_entries[key][0] != entry.id || array_state(entry.spots[i], page) != freed_state(entry.spots[i])) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int deleting_page(int shard, logic [39:0] page);
      foreach (deleting[shard][i]) begin
        if (deleting[shard][i] == page) begin
          return i;
        end
      end
      return -1;
    endfunction

    // ======================================================================
    // Undecided entries
    // ======================================================================

    // Entries whose words the ports could not tell apart are kept in groups,
    // each with the list of its joint choices that every answer since has
    // allowed. A choice is the key of the word that an entry holds.

    function bit listed_in(int values[$], int value);
      foreach (values[i]) begin
        if (values[i] == value) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit listed_in_bits(bit values[$]);
      foreach (values[i]) begin
        if (values[i]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int_list_t distinct_values(int values[$]);
      int_list_t result;
      foreach (values[i]) begin
        if (!listed_in(result, values[i])) begin
          result.push_back(values[i]);
        end
      end
      return result;
    endfunction

    function int largest_group();
      int rows;
      rows = 0;
      foreach (groups[id]) begin
        if (group_rows(groups[id]) > rows) begin
          rows = group_rows(groups[id]);
        end
      end
      return rows;
    endfunction

    function int group_width(entry_group group);
      return group.ids.size();
    endfunction

    function int group_rows(entry_group group);
      return (group.ids.size() == 0) ? 0 : group.choices.size() / group.ids.size();
    endfunction

    function spot_t spot_of_key(table_entry entry, int key);
      foreach (entry.spots[i]) begin
        if (word_key(entry.spots[i]) == key) begin
          return entry.spots[i];
        end
      end
      return entry.spots[0];
    endfunction

    // One group from several: every row of one with every row of the others
    function int merge_groups(int ids[$]);
      entry_group merged;
      entry_group other;
      int rows;
      int choices[$];
      merged = groups[ids[0]];
      for (int n = 1; n < ids.size(); n++) begin
        other = groups[ids[n]];
        choices.delete();
        rows = 0;
        for (int a = 0; a < group_rows(merged); a++) begin
          for (int b = 0; b < group_rows(other); b++) begin
            for (int j = 0; j < group_width(merged); j++) begin
              choices.push_back(merged.choices[a * group_width(merged) + j]);
            end
            for (int j = 0; j < group_width(other); j++) begin
              choices.push_back(other.choices[b * group_width(other) + j]);
            end
            rows++;
          end
        end
        foreach (other.ids[j]) begin
          merged.ids.push_back(other.ids[j]);
          group_of[other.ids[j]] = ids[0];
        end
        merged.choices = choices;
        groups.delete(ids[n]);
      end
      return ids[0];
    endfunction

    // Keeps the rows marked, then decides every entry that has one choice
    // left, forgets deleted entries that no longer matter and drops
    // repeated rows
    function void keep_rows(int group_id, bit keep[$]);
      entry_group group;
      int choices[$];
      int width;
      group = groups[group_id];
      width = group_width(group);
      for (int row = 0; row < keep.size(); row++) begin
        if (keep[row]) begin
          for (int j = 0; j < width; j++) begin
            choices.push_back(group.choices[row * width + j]);
          end
        end
      end
      group.choices = choices;
      settle_group(group_id);
    endfunction

    function void settle_group(int group_id);
      entry_group group;
      table_entry entry;
      bit used[int];
      bit keep[$];
      string seen[string];
      string row_text;
      int choices[$];
      int ids[$];
      int width;
      int rows;
      group = groups[group_id];
      width = group_width(group);
      rows = group_rows(group);

      // Words that each entry still holds in some row
      for (int j = 0; j < width; j++) begin
        entry = entries[group.ids[j]];
        used.delete();
        keep.delete();
        for (int row = 0; row < rows; row++) begin
          used[group.choices[row * width + j]] = 1'b1;
        end
        foreach (entry.spots[i]) begin
          keep.push_back(used.exists(word_key(entry.spots[i])));
        end
        narrow(entry, keep);
      end

      // Columns of entries with more than one word left, rows without repeats
      for (int j = 0; j < width; j++) begin
        entry = entries[group.ids[j]];
        if (entry.spots.size() > 1) begin
          ids.push_back(j);
        end else begin
          group_of.delete(entry.id);
        end
      end
      for (int row = 0; row < rows; row++) begin
        row_text = "";
        foreach (ids[n]) begin
          row_text = {row_text, $sformatf("%0d,", group.choices[row * width + ids[n]])};
        end
        if (!seen.exists(row_text)) begin
          seen[row_text] = 1'b1;
          foreach (ids[n]) begin
            choices.push_back(group.choices[row * width + ids[n]]);
          end
        end
      end
      group.choices = choices;
      choices.delete();
      foreach (ids[n]) begin
        choices.push_back(group.ids[ids[n]]);
      end
      group.ids = choices;
      if (group.ids.size() == 0) begin
        groups.delete(group_id);
      end
    endfunction

    // An entry keeps the words that some row still holds
    function void narrow(table_entry entry, bit keep[$]);
      spot_t kept[$];
      foreach (entry.spots[i]) begin
        if (keep[i]) begin
          kept.push_back(entry.spots[i]);
        end else begin
          drop_from_word(entry.id, word_key(entry.spots[i]));
        end
      end
      entry.spots = kept;
      if (!entry.delete_only && pages.exists(entry.page) && pages[entry.page].entry == entry.id) begin
        set_page_spot(entry.page, kept[0]);
      end
    endfunction

    function void forget(table_entry entry);
      entry_group group;
      bit keep[$];
      int column;
      int width;
      int group_id;
      int choices[$];
      if (group_of.exists(entry.id)) begin
        group_id = group_of[entry.id];
        group = groups[group_id];
        width = group_width(group);
        column = 0;
        foreach (group.ids[j]) begin
          if (group.ids[j] == entry.id) begin
            column = j;
          end
        end
        for (int row = 0; row < group_rows(group); row++) begin
          for (int j = 0; j < width; j++) begin
            if (j != column) begin
              choices.push_back(group.choices[row * width + j]);
            end
          end
        end
        group.ids.delete(column);
        group.choices = choices;
        group_of.delete(entry.id);
        if (group.ids.size() == 0) begin
          groups.delete(group_id);
        end else begin
          settle_group(group_id);
        end
      end
      drop_entry(entry);
    endfunction

    // Rows of the group whose entry lies in one of the given pairs
    function bit keep_pairs(table_entry entry, int pairs);
      entry_group group;
      bit keep[$];
      int column;
      int width;
      int group_id;
      spot_t spot;
      group_id = group_of[entry.id];
      group = groups[group_id];
      width = group_width(group);
      foreach (group.ids[j]) begin
        if (group.ids[j] == entry.id) begin
          column = j;
        end
      end
      for (int row = 0; row < group_rows(group); row++) begin
        spot = spot_of_key(entry, group.choices[row * width + column]);
        keep.push_back(((1 << spot.pair) & pairs) != 0);
      end
      if (!listed_in_bits(keep)) begin
        return 1'b0;
      end
      keep_rows(group_id, keep);
      return 1'b1;
    endfunction

    // ======================================================================
    // Search of one operation
    // ======================================================================

    // The ports show when an operation was answered, not when each of its
    // passes read the table. A search is therefore tried with every set of
    // events that its passes can have missed, and every joint choice of the
    // undecided entries in its words, and an answer is accepted when one of
    // them gives it. A pass misses only the latest events of its shard: two
    // other operations can reach the update stage between two passes,
    // because the next pass is latched in the cycle after its read. It sees
    // every event of an operation taken before its own that made a single
    // pass, since that one read and was updated before its first read.

    // Words of the search: pair p at p x 8 + bank x 4 + word, then the
    // overflow words
    spot_t       region[REGION_SIZE];
    int          region_keys[REGION_SIZE];
    int          region_shard;

    // Group of undecided entries of the search, and one world's choices
    int          world_group;
    int          choice_of[int];

    // Deletes taken and not answered, with the pass from which each is seen
    logic [39:0] pending_pages[$];
    int          pending_from[$];

    function void set_region(logic [39:0] page);
      region_shard = int'(hash_shard(page));
      for (int pair = 0; pair < PROBE_PAIRS; pair++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int word = 0; word < 4; word++) begin
            region[pair * PAIR_SIZE + bank * 4 + word] = '{region_shard, pair, bank, bucket_of(bank, page, pair), word};
          end
        end
      end
      for (int word = 0; word < OVERFLOW_SLOTS; word++) begin
        region[OVERFLOW_BASE + word] = '{region_shard, OVERFLOW_PAIR, 0, 0, word};
      end
      foreach (region[i]) begin
        region_keys[i] = word_key(region[i]);
      end
    endfunction

    function bit pending_seen(logic [39:0] page, int pass);
      foreach (pending_pages[i]) begin
        if (pending_pages[i] == page && pending_from[i] <= pass) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A word as a pass sees it: the newest entry of this world over it
    // whose event the pass has seen, else the word arrays
    function int seen_state(int index, longint horizon, int pass, output logic [39:0] page);
      table_entry entry;
      int key;
      int state;
      key = region_keys[index];
      if (word_entries.exists(key)) begin
        for (int i = word_entries[key].size() - 1; i >= 0; i--) begin
          entry = entries[word_entries[key][i]];
          if (entry.placed > horizon || (entry.spots.size() > 1 && choice_of[entry.id] != key)) begin
            continue;
          end
          page = entry.page;
          if (entry.delete_only || (entry.freed >= 0 && entry.freed <= horizon) || pending_seen(entry.page, pass)) begin
            return freed_state(region[index]);
          end
          return entry.state;
        end
      end
      state = array_state(region[index], page);
      if (is_live(state) && pending_seen(page, pass)) begin
        return freed_state(region[index]);
      end
      return state;
    endfunction

    // Lowest free word of the bucket with more free words, bank 0 on a tie
    function int rule_choice(int pair, longint horizon, int pass);
      logic [39:0] page;
      int free_count[2];
      int bank;
      for (int b = 0; b < 2; b++) begin
        free_count[b] = 0;
        for (int word = 0; word < 4; word++) begin
          if (!is_live(seen_state(pair * PAIR_SIZE + b * 4 + word, horizon, pass, page))) begin
            free_count[b]++;
          end
        end
      end
      if (free_count[0] == 0 && free_count[1] == 0) begin
        return -1;
      end
      bank = (free_count[1] > free_count[0]) ? 1 : 0;
      for (int word = 0; word < 4; word++) begin
        if (!is_live(seen_state(pair * PAIR_SIZE + bank * 4 + word, horizon, pass, page))) begin
          return pair * PAIR_SIZE + bank * 4 + word;
        end
      end
      return -1;
    endfunction

    function int overflow_choice(longint horizon, int pass);
      logic [39:0] page;
      for (int word = 0; word < OVERFLOW_COUNT; word++) begin
        if (seen_state(OVERFLOW_BASE + word, horizon, pass, page) == WORD_EMPTY) begin
          return OVERFLOW_BASE + word;
        end
      end
      return -1;
    endfunction

    // A new entry of this world written at the word after one pass and by
    // another
    function bit written_between(int index, longint after, longint upto);
      table_entry entry;
      int key;
      key = region_keys[index];
      if (!word_entries.exists(key)) begin
        return 1'b0;
      end
      foreach (word_entries[key][i]) begin
        entry = entries[word_entries[key][i]];
        if (!entry.delete_only && entry.placed > after && entry.placed <= upto
            && (entry.spots.size() == 1 || choice_of[entry.id] == key)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // One search with the events seen by each pass: the region index of the
    // new entry, OUTCOME_FULL, or OUTCOME_NONE when the passes made do not
    // fit the horizons given, or a pass sees the page itself. A search whose
    // kept word is written before its last pass gives OUTCOME_NONE, because
    // the operation then searches again from its home pair without a kept
    // word. That search is one of those tried with later horizons.
    function int search_once(logic [39:0] page, longint horizon[PROBE_PAIRS], int last_pass);
      logic [39:0] seen_page;
      int state;
      int kept;
      int kept_pass;
      bit has_empty;
      kept = -1;
      kept_pass = -1;
      for (int pass = 0; pass < PROBE_PAIRS; pass++) begin
        has_empty = 1'b0;
        for (int word = 0; word < PAIR_SIZE; word++) begin
          state = seen_state(pass * PAIR_SIZE + word, horizon[pass], pass, seen_page);
          if (is_live(state) && seen_page == page) begin
            return OUTCOME_NONE;
          end
          if (state == WORD_EMPTY) begin
            has_empty = 1'b1;
          end
        end
        for (int word = 0; word < OVERFLOW_COUNT; word++) begin
          state = seen_state(OVERFLOW_BASE + word, horizon[pass], pass, seen_page);
          if (is_live(state) && seen_page == page) begin
            return OUTCOME_NONE;
          end
        end
        if (kept < 0 || last_pair_rule) begin
          kept = rule_choice(pass, horizon[pass], pass);
          kept_pass = pass;
        end
        if (has_empty || pass == PROBE_PAIRS - 1) begin
          if (pass != last_pass) begin
            return OUTCOME_NONE;
          end
          break;
        end
      end
      if (kept >= 0 && kept_pass < last_pass && written_between(kept, horizon[kept_pass], horizon[last_pass])) begin
        return OUTCOME_NONE;
      end
      if (kept < 0) begin
        kept = overflow_choice(horizon[last_pass], last_pass);
      end
      return (kept < 0) ? OUTCOME_FULL : kept;
    endfunction

    // Same search under the rule before the first-free one: the free word
    // of the last pair searched, with every event seen
    function int last_pair_outcome(logic [39:0] page, longint horizon);
      logic [39:0] seen_page;
      int last;
      int choice;
      last = PROBE_PAIRS - 1;
      for (int pass = 0; pass < PROBE_PAIRS - 1; pass++) begin
        for (int word = 0; word < PAIR_SIZE; word++) begin
          if (seen_state(pass * PAIR_SIZE + word, horizon, PROBE_PAIRS, seen_page) == WORD_EMPTY) begin
            last = pass;
          end
        end
        if (last == pass) begin
          break;
        end
      end
      choice = rule_choice(last, horizon, PROBE_PAIRS);
      if (choice < 0) begin
        choice = overflow_choice(horizon, PROBE_PAIRS);
      end
      return (choice < 0) ? OUTCOME_FULL : choice;
    endfunction

    // Group of the undecided entries in the region's words, merged into one
    // when there are several. Returns its rows, or 1 with no group. Groups
    // that would merge past the limit are cut down to their first row.
    function int collect_world();
      int group_ids[$];
      bit listed[int];
      int id;
      int rows;
      world_group = -1;
      foreach (region_keys[i]) begin
        if (word_entries.exists(region_keys[i])) begin
          foreach (word_entries[region_keys[i]][j]) begin
            id = word_entries[region_keys[i]][j];
            if (group_of.exists(id) && !listed.exists(group_of[id])) begin
              listed[group_of[id]] = 1'b1;
              group_ids.push_back(group_of[id]);
            end
          end
        end
      end
      if (group_ids.size() == 0) begin
        return 1;
      end
      rows = 1;
      foreach (group_ids[n]) begin
        rows = rows * group_rows(groups[group_ids[n]]);
      end
      while (rows > HYPOTHESIS_LIMIT && group_ids.size() > 1) begin
        rows = rows / group_rows(groups[group_ids[group_ids.size() - 1]]);
        guess_row(group_ids[group_ids.size() - 1]);
        void'(group_ids.pop_back());
      end
      world_group = merge_groups(group_ids);
      return group_rows(groups[world_group]);
    endfunction

    // A group that the model cannot follow further keeps its first row
    function void guess_row(int group_id);
      bit keep[$];
      for (int row = 0; row < group_rows(groups[group_id]); row++) begin
        keep.push_back(row == 0);
      end
      guesses++;
      keep_rows(group_id, keep);
    endfunction

    // World number n: one row of the group. A world is dropped when one of
    // its entries in the region would have been placed over a live word.
    function bit set_world(int number);
      logic [39:0] page;
      entry_group group;
      table_entry entry;
      int index;
      if (world_group < 0) begin
        return 1'b1;
      end
      group = groups[world_group];
      foreach (group.ids[j]) begin
        choice_of[group.ids[j]] = group.choices[number * group_width(group) + j];
      end
      foreach (group.ids[j]) begin
        entry = entries[group.ids[j]];
        index = key_index(choice_of[entry.id]);
        if (index < 0 || entry.placed - 1 <= events[region_shard] - HISTORY_DEPTH) begin
          continue;
        end
        if (is_live(seen_state(index, entry.placed - 1, -1, page))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int key_index(int key);
      foreach (region_keys[i]) begin
        if (region_keys[i] == key) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Newest event that a search of an operation taken at accept_cycle
    // cannot have missed: one of an operation taken before it, which made
    // a single pass and so reached the update stage before its first read
    function longint settled_event(int shard, longint accept_cycle);
      longint first;
      first = events[shard] - event_accept[shard].size() + 1;
      for (int i = event_accept[shard].size() - 1; i >= 0; i--) begin
        if (event_quick[shard][i] && event_accept[shard][i] < accept_cycle) begin
          return first + i;
        end
      end
      return first - 1;
    endfunction

    // Every outcome allowed for a new entry of this page, given its answer,
    // as world and region index pairs. An insert is judged at its response,
    // so every event before it was seen by its last pass. A miss is judged
    // when its fetch appears, so its last pass may also have missed the
    // events since it was taken, and deletes taken but not yet answered,
    // and it is only given words that no later entry of the model holds.
    function string allowed_outcomes(logic [39:0] page, bit by_miss, longint accept_cycle, longint accept_event, bit has_entry,
                                     output int kept_worlds[$], output int kept_outcomes[$]);
      longint horizon[PROBE_PAIRS];
      longint last_low;
      longint last_high;
      longint early_limit;
      logic [39:0] seen_page;
      int worlds;
      int outcome;
      int start_count;
      int rest;
      int legacy;
      int gap_limit;
      bit matched[string];
      bit recent;
      table_entry entry;

      kept_worlds.delete();
      kept_outcomes.delete();
      set_region(page);
      pending_pages.delete();
      pending_from.delete();
      worlds = collect_world();

      // Pending deletes of words of the region, none seen yet
      if (by_miss) begin
        foreach (deleting[region_shard][i]) begin
          for (int index = 0; index < REGION_SIZE; index++) begin
            if (region_holds(index, deleting[region_shard][i])) begin
              pending_pages.push_back(deleting[region_shard][i]);
              break;
            end
          end
        end
        if (pending_pages.size() > PENDING_LIMIT) begin
          unsure_searches++;
          return "";
        end
        foreach (pending_pages[i]) begin
          pending_from.push_back(PROBE_PAIRS + 1);
        end
      end

      // Events that a pass may have missed
      early_limit = events[region_shard] - HISTORY_DEPTH + PROBE_PAIRS * PASS_GAP;
      if (accept_event > early_limit) begin
        early_limit = accept_event;
      end
      if (settled_event(region_shard, accept_cycle) > early_limit) begin
        early_limit = settled_event(region_shard, accept_cycle);
      end
      if (page_event.exists(page) && page_event[page] > early_limit) begin
        early_limit = page_event[page];
      end
      last_high = events[region_shard];
      recent = pending_pages.size() > 0;
      foreach (region_keys[i]) begin
        if (word_entries.exists(region_keys[i])) begin
          foreach (word_entries[region_keys[i]][j]) begin
            entry = entries[word_entries[region_keys[i]][j]];
            if (entry.placed > early_limit || entry.freed > early_limit) begin
              recent = 1'b1;
            end
          end
        end
      end
      last_low = (by_miss && recent) ? early_limit : last_high;
      gap_limit = recent ? PASS_GAP : 0;
      start_count = 1;
      foreach (pending_pages[i]) begin
        start_count = start_count * (PROBE_PAIRS + 1);
      end
      legacy = OUTCOME_NONE;

      for (int world = 0; world < worlds; world++) begin
        if (!set_world(world)) begin
          continue;
        end
        if (legacy == OUTCOME_NONE) begin
          legacy = last_pair_outcome(page, last_high);
        end
        for (longint last_horizon = last_low; last_horizon <= last_high; last_horizon++) begin
          for (int late = 0; late <= gap_limit; late++) begin
            for (int early = 0; early <= gap_limit; early++) begin
              for (int last_pass = 0; last_pass < PROBE_PAIRS; last_pass++) begin
                if ((last_pass < 1 && late > 0) || (last_pass < 2 && early > 0)) begin
                  continue;
                end
                for (int pass = PROBE_PAIRS - 1; pass >= 0; pass--) begin
                  if (pass >= last_pass) begin
                    horizon[pass] = last_horizon;
                  end else if (pass == last_pass - 1) begin
                    horizon[pass] = last_horizon - late;
                  end else begin
                    horizon[pass] = horizon[pass + 1] - early;
                  end
                end
                if (horizon[0] < early_limit) begin
                  continue;
                end
                for (int starts = 0; starts < start_count; starts++) begin
                  pending_from.delete();
                  rest = starts;
                  foreach (pending_pages[i]) begin
                    pending_from.push_back(rest % (PROBE_PAIRS + 1));
                    rest = rest / (PROBE_PAIRS + 1);
                  end
                  outcome = search_once(page, horizon, last_pass);
                  if (outcome == OUTCOME_NONE || (has_entry != (outcome != OUTCOME_FULL))) begin
                    continue;
                  end
                  // A miss's word must be free in the model now
                  if (by_miss && outcome != OUTCOME_FULL && is_live(seen_state(outcome, last_high, PROBE_PAIRS - 1, seen_page))) begin
                    continue;
                  end
                  if (!matched.exists($sformatf("%0d,%0d", world, outcome))) begin
                    matched[$sformatf("%0d,%0d", world, outcome)] = 1'b1;
                    kept_worlds.push_back(world);
                    kept_outcomes.push_back(outcome);
                  end
                end
              end
            end
          end
        end
      end

      placements++;
      if (legacy != OUTCOME_NONE && !listed_in(kept_outcomes, legacy)) begin
        rule_differences++;
      end
      if (kept_outcomes.size() == 0) begin
        return refusal_text(page, has_entry, legacy);
      end
      return "";
    endfunction

    // Page live at a word of the region, with every event seen
    function bit region_holds(int index, logic [39:0] page);
      logic [39:0] seen_page;
      table_entry entry;
      int key;
      key = region_keys[index];
      if (word_entries.exists(key)) begin
        foreach (word_entries[key][i]) begin
          entry = entries[word_entries[key][i]];
          if (entry.page == page && !entry.delete_only && entry.freed < 0) begin
            return 1'b1;
          end
        end
      end
      return is_live(array_state(region[index], seen_page)) && seen_page == page;
    endfunction

    function string refusal_text(logic [39:0] page, bit has_entry, int legacy);
      string where;
      if (legacy == OUTCOME_NONE) begin
        where = "no answer either, since no world of the undecided entries fits";
      end else if (legacy == OUTCOME_FULL) begin
        where = "FULL";
      end else if (legacy >= OVERFLOW_BASE) begin
        where = $sformatf("overflow word %0d", legacy - OVERFLOW_BASE);
      end else begin
        where = $sformatf("pair %0d bank %0d word %0d", region[legacy].pair, region[legacy].bank, region[legacy].word);
      end
      if (has_entry) begin
        return $sformatf("page 0x%010h got an entry, but every search of its three pairs that the placement rule allows ends FULL (the last-pair rule gives %s)", page, where);
      end
      return $sformatf("FULL, but every search of the three pairs that the placement rule allows finds a free word (the last-pair rule gives %s)", where);
    endfunction

    // First free word of a miss's pairs in search order, or its lowest empty
    // overflow word, in the first world, for a miss that no search allows
    function int first_free_word(logic [39:0] page);
      int index;
      set_region(page);
      pending_pages.delete();
      pending_from.delete();
      void'(collect_world());
      void'(set_world(0));
      for (int pair = 0; pair < PROBE_PAIRS; pair++) begin
        index = rule_choice(pair, events[region_shard], PROBE_PAIRS);
        if (index >= 0) begin
          return index;
        end
      end
      return overflow_choice(events[region_shard], PROBE_PAIRS);
    endfunction

    // New entry: placed among its allowed words, or FULL. Returns an error
    // text when the answer is one that the rules do not allow. The entry
    // joins the group of the undecided entries around it, one row for each
    // world and word that allow it.
    function string place(logic [39:0] page, int state, bit by_miss, longint accept_cycle, longint accept_event, output table_entry placed);
      int kept_worlds[$];
      int kept_outcomes[$];
      int distinct[$];
      spot_t spots[$];
      entry_group group;
      int choices[$];
      bit keep[$];
      string message;
      int index;
      placed = null;
      message = allowed_outcomes(page, by_miss, accept_cycle, accept_event, 1'b1, kept_worlds, kept_outcomes);
      if (message != "" && !by_miss) begin
        return message;
      end
      if (kept_outcomes.size() == 0) begin
        // A miss that no search allows, or a search past the model's limits
        if (message != "") begin
          loose_placements++;
        end
        index = first_free_word(page);
        if (index < 0) begin
          return $sformatf("page 0x%010h got an entry although no word of its pairs is free", page);
        end
        kept_outcomes.push_back(index);
        kept_worlds.push_back(-1);
      end

      // Rows past the limit are given up, keeping the first word allowed
      distinct = distinct_values(kept_outcomes);
      if (distinct.size() > 1 && world_group >= 0 && kept_outcomes.size() > HYPOTHESIS_LIMIT) begin
        guesses++;
        for (int i = kept_outcomes.size() - 1; i >= 0; i--) begin
          if (kept_outcomes[i] != kept_outcomes[0]) begin
            kept_outcomes.delete(i);
            kept_worlds.delete(i);
          end
        end
        distinct = distinct_values(kept_outcomes);
      end

      foreach (distinct[i]) begin
        spots.push_back(region[distinct[i]]);
      end
      placed = new_entry(page, region_shard, state, 1'b0, spots);
      if (trace) begin
        $display("model: page 0x%010h placed as entry %0d of shard %0d at event %0d in%s", page, placed.id, region_shard, placed.placed, spots_text(spots));
      end

      // Rows of the group that allow the answer, and the new entry's column
      if (world_group >= 0 && kept_worlds[0] >= 0) begin
        group = groups[world_group];
        if (distinct.size() == 1) begin
          for (int row = 0; row < group_rows(group); row++) begin
            keep.push_back(listed_in(kept_worlds, row));
          end
          keep_rows(world_group, keep);
        end else begin
          foreach (kept_worlds[i]) begin
            for (int j = 0; j < group_width(group); j++) begin
              choices.push_back(group.choices[kept_worlds[i] * group_width(group) + j]);
            end
            choices.push_back(region_keys[kept_outcomes[i]]);
          end
          group.ids.push_back(placed.id);
          group.choices = choices;
          group_of[placed.id] = world_group;
          settle_group(world_group);
        end
      end else if (distinct.size() > 1) begin
        group = new();
        group.ids.push_back(placed.id);
        foreach (distinct[i]) begin
          group.choices.push_back(region_keys[distinct[i]]);
        end
        groups[next_group] = group;
        group_of[placed.id] = next_group;
        next_group++;
      end
      if (placed.spots.size() > 1) begin
        undecided_placements++;
      end
      return "";
    endfunction

    function string spots_text(spot_t spots[$]);
      string text;
      text = "";
      foreach (spots[i]) begin
        if (is_overflow(spots[i])) begin
          text = {text, $sformatf(" overflow word %0d", spots[i].word)};
        end else begin
          text = {text, $sformatf(" pair %0d bank %0d bucket %0d word %0d", spots[i].pair, spots[i].bank, spots[i].bucket, spots[i].word)};
        end
      end
      return text;
    endfunction

    // FULL: the group keeps the rows that allow it
    function string check_full(logic [39:0] page, longint accept_cycle, longint accept_event);
      int kept_worlds[$];
      int kept_outcomes[$];
      bit keep[$];
      string message;
      message = allowed_outcomes(page, 1'b0, accept_cycle, accept_event, 1'b0, kept_worlds, kept_outcomes);
      if (message == "" && world_group >= 0 && kept_worlds.size() > 0) begin
        for (int row = 0; row < group_rows(groups[world_group]); row++) begin
          keep.push_back(listed_in(kept_worlds, row));
        end
        keep_rows(world_group, keep);
      end
      return message;
    endfunction

    // ======================================================================
    // Deletes
    // ======================================================================

    // A delete taken: the word stays live until the delete is answered
    function void start_free(int shard, logic [39:0] page);
      deleting[shard].push_back(page);
    endfunction

    // A delete answered, before its event is counted. A reset may have
    // cleared the table meanwhile.
    function void finish_free(int shard, logic [39:0] page, int entry_id, spot_t spot, int from_generation);
      spot_t spots[$];
      table_entry entry;
      int index;
      if (from_generation != generation) begin
        return;
      end
      index = deleting_page(shard, page);
      if (index >= 0) begin
        deleting[shard].delete(index);
      end
      if (trace) begin
        $display("model: page 0x%010h deleted at event %0d of shard %0d, entry %0d", page, events[shard] + 1, shard, entry_id);
      end
      if (entry_id >= 0 && entries.exists(entry_id)) begin
        entries[entry_id].freed = events[shard] + 1;
      end else begin
        spots.push_back(spot);
        entry = new_entry(page, shard, freed_state(spot), 1'b1, spots);
      end
    endfunction

    function void set_word_state(logic [39:0] page, int state);
      logic [39:0] seen_page;
      spot_t spot;
      if (!pages.exists(page)) begin
        return;
      end
      if (pages[page].entry >= 0) begin
        entries[pages[page].entry].state = state;
        return;
      end
      spot = spot_of(pages[page]);
      if (is_live(array_state(spot, seen_page)) && seen_page == page) begin
        set_array(spot, page, state);
      end
    endfunction

    // ======================================================================
    // Table queries
    // ======================================================================

    // Empty bucket words of a shard, overflow words left out. A word that
    // an undecided entry may hold counts as empty.
    function int empty_words(int shard);
      spot_t spot;
      int count;
      int key;
      bit taken;
      count = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int bucket = 0; bucket < 256; bucket++) begin
          for (int word = 0; word < 4; word++) begin
            if (word_state[shard][bank][bucket][word] != WORD_EMPTY) begin
              continue;
            end
            spot = '{shard, 0, bank, bucket, word};
            key = word_key(spot);
            taken = 1'b0;
            if (word_entries.exists(key)) begin
              foreach (word_entries[key][i]) begin
                if (entries[word_entries[key][i]].spots.size() == 1) begin
                  taken = 1'b1;
                end
              end
            end
            if (!taken) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    // Bucket whose four words are empty, with no entry of the model over
    // any of them
    function bit bucket_empty(int shard, int bank, int bucket);
      spot_t spot;
      for (int word = 0; word < 4; word++) begin
        spot = '{shard, 0, bank, bucket, word};
        if (word_state[shard][bank][bucket][word] != WORD_EMPTY || word_entries.exists(word_key(spot))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int overflow_in_use(int shard);
      int count;
      count = 0;
      foreach (pages[page]) begin
        if (pages[page].shard == shard && pages[page].pair == OVERFLOW_PAIR && !is_undecided(page)) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit is_undecided(logic [39:0] page);
      if (!pages.exists(page) || pages[page].entry < 0) begin
        return 1'b0;
      end
      return entries[pages[page].entry].spots.size() > 1;
    endfunction

    // Pair in which a mapped page is found, the first allowed one for an
    // undecided entry
    function int pair_of(logic [39:0] page);
      if (pages.exists(page)) begin
        return pages[page].pair;
      end
      return -1;
    endfunction

    // Pairs that a mapped page may be in, one bit each, the overflow words
    // as pair OVERFLOW_PAIR
    function int pair_choices(logic [39:0] page);
      int choices;
      if (!pages.exists(page)) begin
        return 0;
      end
      if (pages[page].entry < 0) begin
        return 1 << pages[page].pair;
      end
      choices = 0;
      foreach (entries[pages[page].entry].spots[i]) begin
        choices = choices | (1 << entries[pages[page].entry].spots[i].pair);
      end
      return choices;
    endfunction

    // The pairs shown by a hit's latency narrow an undecided entry
    function string pair_seen(logic [39:0] page, int choices);
      table_entry entry;
      if (!pages.exists(page) || (pair_choices(page) & choices) == 0) begin
        return $sformatf("page 0x%010h hit in pairs 0x%0h, but its entry may only be in pairs 0x%0h", page, choices, pair_choices(page));
      end
      if (!is_undecided(page)) begin
        return "";
      end
      entry = entries[pages[page].entry];
      if (!keep_pairs(entry, choices)) begin
        return $sformatf("page 0x%010h hit in pairs 0x%0h, which no joint choice of the undecided entries around it allows", page, choices);
      end
      return "";
    endfunction

    // Last pair searched for an absent page, with every event seen
    function int search_pair(logic [39:0] page);
      logic [39:0] seen_page;
      set_region(page);
      pending_pages.delete();
      pending_from.delete();
      void'(collect_world());
      void'(set_world(0));
      for (int pair = 0; pair < PROBE_PAIRS - 1; pair++) begin
        for (int word = 0; word < PAIR_SIZE; word++) begin
          if (seen_state(pair * PAIR_SIZE + word, events[region_shard], PROBE_PAIRS, seen_page) == WORD_EMPTY) begin
            return pair;
          end
        end
      end
      return PROBE_PAIRS - 1;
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
      return evaluate(tag, op, page, cycle, events[hash_shard(page)]);
    endfunction

    // Outcome of a request at the moment it takes effect. Every event of its
    // shard up to accept_event was answered before the request was taken.
    function string evaluate(logic [21:0] tag, logic [1:0] op, logic [39:0] page, longint cycle, longint accept_event);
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
      expected.entry = -1;
      expected.quick = 1'b0;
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
        queued.accept_event = accept_event;
        allocations[page].queued.push_back(queued);
        expected.kind = EXPECT_QUEUED;
        outstanding[tag] = expected;
        return "";
      end

      if (pages.exists(page)) begin
        if (pages[page].busy) begin
          return $sformatf("bench issued op %0d on page 0x%010h while a delete race is unresolved", op, page);
        end
        // A hit in the home pair or an overflow word makes a single pass
        expected.quick = (pair_choices(page) & ~((1 << 0) | (1 << OVERFLOW_PAIR))) == 0;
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
            start_allocation(tag, op, page, cycle, accept_event);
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
            start_allocation(tag, op, page, cycle, accept_event);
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
              expected.entry = pages[page].entry;
              start_free(pages[page].shard, page);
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

    function void start_allocation(logic [21:0] tag, logic [1:0] op, logic [39:0] page, longint cycle, longint accept_event);
      allocation_t allocation;
      allocation.tag = tag;
      allocation.op = op;
      allocation.accept_cycle = cycle;
      allocation.accept_event = accept_event;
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

    // New entry as an event of its shard
    function string add_page(logic [39:0] page, logic [12:0] frame, page_state_e state, int pin, longint fetch_id, bit by_miss, longint accept_cycle, longint accept_event);
      page_t entry;
      spot_t spot;
      table_entry placed;
      string message;
      message = take_frame(frame, page);
      if (message != "") begin
        return message;
      end
      message = place(page, (state == PAGE_PENDING) ? WORD_PENDING : WORD_VALID, by_miss, accept_cycle, accept_event, placed);
      if (message != "") begin
        return message;
      end
      spot = placed.spots[0];
      entry.entry = placed.id;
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
      expected.entry = -1;
      expected.quick = 1'b0;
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
      message = add_page(page, frame, PAGE_PENDING, 1, fetch_id, 1'b1, allocation.accept_cycle, allocation.accept_event);
      event_seen(int'(hash_shard(page)), page, allocation.accept_cycle, 1'b0);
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
        message = evaluate(allocation.queued[i].tag, allocation.queued[i].op, page, allocation.queued[i].accept_cycle, allocation.queued[i].accept_event);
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
              set_word_state(page, WORD_VALID);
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
      int shard;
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

      // Every answer that the shard sends in the order of its update stage is
      // an event of that shard. Parked requests are answered by the hub.
      shard = int'(hash_shard(expected.page));
      case (expected.kind)
        EXPECT_FIXED: begin
          if (expected.frees_frame) begin
            deletes_in_flight--;
            finish_free(shard, expected.page, expected.entry, expected.spot, expected.generation);
          end
          event_seen(shard, expected.page, expected.accept_cycle, expected.quick);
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
            finish_free(shard, expected.page, pages[expected.page].entry, spot_of(pages[expected.page]), generation);
            remove_page(expected.page);
          end else if (!(status == ST_PINNED && frame == expected.frame)) begin
            return $sformatf("%s: expected OK or PINNED with frame %0d, got status %0d frame %0d", request, expected.frame, status, frame);
          end
          event_seen(shard, expected.page, expected.accept_cycle, expected.quick);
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
        message = add_page(page, frame, PAGE_VALID, 1, 0, 1'b0, allocation.accept_cycle, allocation.accept_event);
        event_seen(int'(hash_shard(page)), page, allocation.accept_cycle, 1'b0);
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
        message = check_full(page, allocation.accept_cycle, allocation.accept_event);
      end else if (status == ST_NO_FRAME) begin
        if (last_pool_empty_cycle < expected.accept_cycle) begin
          message = $sformatf("NO_FRAME while frames were free (%0d held, %0d deletes in flight)", live_count, deletes_in_flight);
        end
      end else begin
        message = $sformatf("unexpected status %0d for a page without an entry", status);
      end
      allocations.delete(page);
      unresolved_count--;
      event_seen(int'(hash_shard(page)), page, allocation.accept_cycle, 1'b0);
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
