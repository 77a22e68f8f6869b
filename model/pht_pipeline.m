-- ===========================================================================
-- pht_pipeline.m : shard pipeline, latch table, overlays and overflow words
-- ===========================================================================

-- The hub is the environment. The clock rule takes its choice of request
-- and side words for the next cycle, so that every arrival time is covered
-- without states between edges.

const
  -- Table and traffic
  BUCKETS         : 2;
  WORDS           : 1;
  PAIRS           : 2;
  OVERFLOW_WORDS  : 1;
  PAGES           : 3;
  RESIDENTS       : 3;
  FRAMES          : 2;

  -- Shard queues and hub limits. A stock of two frames lets new entries
  -- take effect in consecutive cycles, as after a kept word is dropped.
  ENTRIES         : 3;
  INPUT_DEPTH     : 2;
  SIDE_DEPTH      : 1;
  STOCK_DEPTH     : 2;
  MISS_SLOTS      : 2;
  PIN_MAX         : 2;
  REQUESTS        : 3;
  RECALLS         : 1;

  -- Latch stage and NO_FRAME hold-back
  WRITEBACK_FREE  : 1;
  HOLD_CYCLES     : 2;

  REQUEST_CHOICES : 4 * PAGES;
  SIDE_CHOICES    : 2 + PAGES;

type
  bank_t           : 0..1;
  bucket_t         : 0..BUCKETS-1;
  word_index_t     : 0..WORDS-1;
  overflow_index_t : 0..OVERFLOW_WORDS-1;
  word_field_t     : 0..3;
  page_t           : 1..PAGES+RESIDENTS;
  host_page_t      : 1..PAGES;
  frame_t          : 0..FRAMES+RESIDENTS-1;
  pin_t            : 0..PIN_MAX;
  entry_index_t    : 0..ENTRIES-1;
  tag_t            : 1..REQUESTS;
  pass_t           : 0..PAIRS-1;

  word_state_t  : enum {EMPTY, VALID, PENDING, DELETED};
  op_t          : enum {LOOKUP, UNPIN, INSERT, DELETE, FILL, RECALL};
  status_t      : enum {ST_OK, ST_NOT_FOUND, ST_PIN_LIMIT, ST_PIN_ZERO, ST_PINNED, ST_EXISTS, ST_FULL, ST_NO_FRAME};
  entry_kind_t  : enum {FREE, FLIGHT, WAITING, WRITEBACK};
  slot_state_t  : enum {NO_FETCH, FETCHING, FILL_SENT};
  keep_t        : enum {SEEKING, KEPT, DROPPED};

  word_t : record
    state : word_state_t;
    page  : page_t;
    frame : frame_t;
    pin   : pin_t;
  end;

  -- An overflow word has bank 0, bucket 0 and its index as word
  position_t : record
    overflow : boolean;
    bank     : bank_t;
    bucket   : bucket_t;
    word     : word_field_t;
  end;

  pair_t : array [bank_t] of array [word_index_t] of word_t;

  where_t : record
    present  : boolean;
    position : position_t;
  end;

  -- position is the fill's word, the kept free word, or the write-back word
  entry_t : record
    kind     : entry_kind_t;
    op       : op_t;
    tag      : tag_t;
    page     : host_page_t;
    pass     : pass_t;
    replay   : boolean;
    frame    : frame_t;
    keep     : keep_t;
    position : position_t;
    word     : word_t;
  end;

  request_t : record
    op   : op_t;
    tag  : tag_t;
    page : host_page_t;
  end;

  -- page is the hub's own record of the slot and is not sent
  side_t : record
    op       : op_t;
    frame    : frame_t;
    position : position_t;
    page     : host_page_t;
  end;

  read_register_t : record
    valid : boolean;
    entry : entry_index_t;
  end;

  update_register_t : record
    valid     : boolean;
    entry     : entry_index_t;
    next_pass : boolean;
    found     : boolean;
    place     : boolean;
    keep      : keep_t;
    position  : position_t;
    word      : word_t;
  end;

  write_register_t : record
    valid    : boolean;
    position : position_t;
    word     : word_t;
  end;

  slot_t : record
    state    : slot_state_t;
    frame    : frame_t;
    position : position_t;
    parked   : array [tag_t] of boolean;
  end;

  search_t : record
    keep     : keep_t;
    position : position_t;
  end;

var
  -- shard
  memory        : array [bank_t] of array [bucket_t] of array [word_index_t] of word_t;
  overflow      : array [overflow_index_t] of word_t;
  latch         : array [entry_index_t] of entry_t;
  waiting_order : array [entry_index_t] of entry_index_t;
  waiting_count : 0..ENTRIES;
  input_queue   : array [0..INPUT_DEPTH-1] of request_t;
  input_count   : 0..INPUT_DEPTH;
  side_queue    : array [0..SIDE_DEPTH-1] of side_t;
  side_count    : 0..SIDE_DEPTH;
  stock         : array [0..STOCK_DEPTH-1] of frame_t;
  stock_count   : 0..STOCK_DEPTH;
  read_stage    : read_register_t;
  update_stage  : update_register_t;
  last_write    : write_register_t;
  hold          : 0..HOLD_CYCLES;
  pool_empty    : boolean;

  -- request bus registers, taken by the tap at the next edge
  bus_request   : request_t;
  bus_request_valid : boolean;
  bus_side      : side_t;
  bus_side_valid : boolean;
  bus_grant     : frame_t;
  bus_grant_valid : boolean;

  -- lane register: a frame returned by a delete
  lane_return   : frame_t;
  lane_return_valid : boolean;

  -- hub
  pool          : array [0..FRAMES-1] of frame_t;
  pool_count    : 0..FRAMES;
  input_credit  : 0..INPUT_DEPTH;
  side_credit   : 0..SIDE_DEPTH;
  slot          : array [host_page_t] of slot_t;
  issued        : 0..REQUESTS;
  recalls       : 0..RECALLS;

  -- checker state
  reference          : array [bank_t] of array [bucket_t] of array [word_index_t] of word_t;
  reference_overflow : array [overflow_index_t] of word_t;
  expected_search    : array [entry_index_t] of search_t;
  answered           : array [tag_t] of boolean;
  last_tag           : array [host_page_t] of 0..REQUESTS;

-- ===========================================================================
-- Addresses and words
-- ===========================================================================

-- Pages 1, 2 and 4 share a home pair, and pages 3, 5 and 6 live in the next
function home0(p : page_t) : bucket_t;
begin
  if p = 3 | p = 5 | p = 6 then
    return 1 % BUCKETS;
  end;
  return 0;
end;

function home1(p : page_t) : bucket_t;
begin
  return home0(p);
end;

function pair_bucket(p : page_t; pass : pass_t; b : bank_t) : bucket_t;
begin
  if b = 0 then
    return (home0(p) + pass) % BUCKETS;
  else
    return (home1(p) + pass) % BUCKETS;
  end;
end;

function memory_position(b : bank_t; k : bucket_t; w : word_index_t) : position_t;
var pos : position_t;
begin
  pos.overflow := false;
  pos.bank := b;
  pos.bucket := k;
  pos.word := w;
  return pos;
end;

function overflow_position(i : overflow_index_t) : position_t;
var pos : position_t;
begin
  pos.overflow := true;
  pos.bank := 0;
  pos.bucket := 0;
  pos.word := i;
  return pos;
end;

function same_position(a : position_t; b : position_t) : boolean;
begin
  return a.overflow = b.overflow & a.bank = b.bank & a.bucket = b.bucket & a.word = b.word;
end;

function holds(word : word_t; p : page_t) : boolean;
begin
  if word.state = VALID | word.state = PENDING then
    return word.page = p;
  end;
  return false;
end;

-- Free-word select: bucket with more free words, bank 0 on a tie, lowest word
function free_word(pair : pair_t; p : page_t; pass : pass_t) : where_t;
var free : array [bank_t] of 0..WORDS;
var first : array [bank_t] of word_index_t;
var b : bank_t;
var result : where_t;
begin
  undefine first;
  for bank : bank_t do
    free[bank] := 0;
    for w : word_index_t do
      if pair[bank][w].state = EMPTY | pair[bank][w].state = DELETED then
        if free[bank] = 0 then
          first[bank] := w;
        end;
        free[bank] := free[bank] + 1;
      end;
    end;
  end;

  undefine result;
  result.present := false;
  if free[0] > 0 | free[1] > 0 then
    if free[0] >= free[1] then
      b := 0;
    else
      b := 1;
    end;
    result.present := true;
    result.position := memory_position(b, pair_bucket(p, pass, b), first[b]);
  end;
  return result;
end;

function free_entries() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_index_t do
    if latch[e].kind = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function writeback_at(pos : position_t) : 0..ENTRIES;
begin
  for e : entry_index_t do
    if latch[e].kind = WRITEBACK then
      if same_position(latch[e].position, pos) then
        return e + 1;
      end;
    end;
  end;
  return 0;
end;

-- Table word as the rest of the engine sees it after the last edge
function view(pos : position_t) : word_t;
var found : 0..ENTRIES;
begin
  if pos.overflow then
    return overflow[pos.word];
  end;
  found := writeback_at(pos);
  if found > 0 then
    return latch[found - 1].word;
  end;
  return memory[pos.bank][pos.bucket][pos.word];
end;

function misses_in_use() : 0..PAGES;
var count : 0..PAGES;
begin
  count := 0;
  for p : host_page_t do
    if slot[p].state != NO_FETCH then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_frames() : 0..FRAMES*4;
var count : 0..FRAMES*4;
begin
  count := pool_count + stock_count;
  if bus_grant_valid then
    count := count + 1;
  end;
  if lane_return_valid then
    count := count + 1;
  end;
  return count;
end;

-- ===========================================================================
-- Update stage
-- ===========================================================================

-- Outcome of the operation in the update stage, computed from registers
-- only. The read stage needs it in the same cycle for its overlay.
type
  outcome_t : record
    writes    : boolean;
    position  : position_t;
    word      : word_t;
    status    : status_t;
    waits     : boolean;
    takes     : boolean;
    returns   : boolean;
    frame     : frame_t;
  end;

procedure clear_outcome(var result : outcome_t);
begin
  undefine result;
  result.writes := false;
  result.waits := false;
  result.takes := false;
  result.returns := false;
end;

-- New entry, or wait for a frame
procedure place_entry(var result : outcome_t; entry : entry_t; state : word_state_t);
begin
  if !update_stage.place then
    result.status := ST_FULL;
  elsif stock_count > 0 then
    result.writes := true;
    result.position := update_stage.position;
    result.word.state := state;
    result.word.page := entry.page;
    result.word.frame := stock[0];
    result.word.pin := 1;
    result.takes := true;
    result.status := ST_OK;
  elsif pool_empty & hold = 0 then
    result.status := ST_NO_FRAME;
  else
    result.waits := true;
  end;
end;

procedure update_outcome(var result : outcome_t);
var entry : entry_t;
var word : word_t;
begin
  clear_outcome(result);
  if !update_stage.valid | update_stage.next_pass then
    return;
  end;
  entry := latch[update_stage.entry];

  -- Same-entry forwarding
  if update_stage.found then
    if last_write.valid & same_position(last_write.position, update_stage.position) then
      word := last_write.word;
    else
      word := update_stage.word;
    end;
  end;

  switch entry.op
  case LOOKUP:
    if update_stage.found then
      if word.pin = PIN_MAX then
        result.status := ST_PIN_LIMIT;
      else
        result.writes := true;
        result.position := update_stage.position;
        result.word := word;
        result.word.pin := word.pin + 1;
        result.status := ST_OK;
      end;
    else
      place_entry(result, entry, PENDING);
    end;
  case UNPIN:
    if !update_stage.found then
      result.status := ST_NOT_FOUND;
    elsif word.pin = 0 then
      result.status := ST_PIN_ZERO;
    else
      result.writes := true;
      result.position := update_stage.position;
      result.word := word;
      result.word.pin := word.pin - 1;
      result.status := ST_OK;
    end;
  case INSERT:
    if update_stage.found then
      result.status := ST_EXISTS;
    else
      place_entry(result, entry, VALID);
    end;
  case DELETE:
    if !update_stage.found then
      result.status := ST_NOT_FOUND;
    elsif word.state = PENDING | word.pin > 0 then
      result.status := ST_PINNED;
    else
      -- No search stops at an overflow word, so it is left empty
      result.writes := true;
      result.position := update_stage.position;
      if update_stage.position.overflow then
        result.word.state := EMPTY;
      else
        result.word.state := DELETED;
      end;
      result.returns := true;
      result.frame := word.frame;
      result.status := ST_OK;
    end;
  case FILL:
    assert word.state = PENDING & word.frame = entry.frame "fill completion for a word that is not pending with its frame";
    result.writes := true;
    result.position := update_stage.position;
    result.word := word;
    result.word.state := VALID;
  case RECALL:
    if stock_count > 0 then
      result.takes := true;
      result.frame := stock[0];
    end;
  end;
end;

-- ===========================================================================
-- Read stage
-- ===========================================================================

-- Word seen by the read stage. For a memory word the update stage's result
-- gives page and state only, and pin and frame come from the older source
-- and are put right by forwarding in the update stage. An overflow word is
-- the whole result.
function read_word(pos : position_t; outcome : outcome_t) : word_t;
var word : word_t;
begin
  word := view(pos);
  if outcome.writes then
    if same_position(outcome.position, pos) then
      if pos.overflow then
        word := outcome.word;
      else
        word.state := outcome.word.state;
        if outcome.word.state = DELETED then
          undefine word.page;
        else
          word.page := outcome.word.page;
        end;
      end;
    end;
  end;
  return word;
end;

procedure read_result(var result : update_register_t; outcome : outcome_t);
var entry : entry_t;
var pos : position_t;
var word : word_t;
var seen : pair_t;
var overflow_seen : array [overflow_index_t] of word_t;
var empty : boolean;
var keep : keep_t;
var free : where_t;
begin
  undefine result;
  result.valid := false;
  if !read_stage.valid then
    return;
  end;
  entry := latch[read_stage.entry];
  result.valid := true;
  result.entry := read_stage.entry;
  result.next_pass := false;
  result.found := false;
  result.place := false;

  if entry.op = RECALL then
    return;
  end;

  if entry.op = FILL then
    result.found := true;
    result.position := entry.position;
    result.word := read_word(entry.position, outcome);
    return;
  end;

  -- Compare over the pair and the overflow words
  empty := false;
  for b : bank_t do
    for w : word_index_t do
      pos := memory_position(b, pair_bucket(entry.page, entry.pass, b), w);
      word := read_word(pos, outcome);
      seen[b][w] := word;
      if holds(word, entry.page) & !result.found then
        result.found := true;
        result.position := pos;
        result.word := word;
      end;
      if word.state = EMPTY then
        empty := true;
      end;
    end;
  end;
  for i : overflow_index_t do
    pos := overflow_position(i);
    word := read_word(pos, outcome);
    overflow_seen[i] := word;
    if holds(word, entry.page) & !result.found then
      result.found := true;
      result.position := pos;
      result.word := word;
    end;
  end;

  -- An entry that the update stage places in a pair already passed is
  -- matched here, because a later operation on the page reads no pair again.
  if outcome.writes & !result.found then
    if holds(outcome.word, entry.page) then
      result.found := true;
      result.position := outcome.position;
      result.word := read_word(outcome.position, outcome);
    end;
  end;
  if result.found then
    return;
  end;

  -- Kept free word, dropped when an update writes it
  keep := entry.keep;
  if keep = KEPT & outcome.writes then
    if same_position(outcome.position, entry.position) then
      keep := DROPPED;
    end;
  end;
  free := free_word(seen, entry.page, entry.pass);

  if !empty & entry.pass < PAIRS - 1 then
    result.next_pass := true;
    if keep = KEPT then
      result.position := entry.position;
    elsif keep = SEEKING & free.present then
      keep := KEPT;
      result.position := free.position;
    end;
    result.keep := keep;
    return;
  end;

  -- Placement: kept word, last pair, lowest empty overflow word
  if keep = KEPT then
    result.place := true;
    result.position := entry.position;
  elsif free.present then
    result.place := true;
    result.position := free.position;
  else
    for i : overflow_index_t do
      if overflow_seen[i].state = EMPTY & !result.place then
        result.place := true;
        result.position := overflow_position(i);
      end;
    end;
  end;
end;

-- ===========================================================================
-- Reference table
-- ===========================================================================

function reference_at(pos : position_t) : word_t;
begin
  if pos.overflow then
    return reference_overflow[pos.word];
  end;
  return reference[pos.bank][pos.bucket][pos.word];
end;

function reference_pair(p : page_t; pass : pass_t) : pair_t;
var pair : pair_t;
begin
  for b : bank_t do
    for w : word_index_t do
      pair[b][w] := reference[b][pair_bucket(p, pass, b)][w];
    end;
  end;
  return pair;
end;

function reference_find(p : page_t) : where_t;
var result : where_t;
begin
  undefine result;
  result.present := false;
  for b : bank_t do
    for k : bucket_t do
      for w : word_index_t do
        if holds(reference[b][k][w], p) then
          result.present := true;
          result.position := memory_position(b, k, w);
        end;
      end;
    end;
  end;
  for i : overflow_index_t do
    if holds(reference_overflow[i], p) then
      result.present := true;
      result.position := overflow_position(i);
    end;
  end;
  return result;
end;

-- A write drops every kept position that it hits
procedure reference_write(pos : position_t; word : word_t);
begin
  if pos.overflow then
    reference_overflow[pos.word] := word;
  else
    reference[pos.bank][pos.bucket][pos.word] := word;
  end;
  for e : entry_index_t do
    if !isundefined(expected_search[e].keep) then
      if expected_search[e].keep = KEPT then
        if same_position(expected_search[e].position, pos) then
          expected_search[e].keep := DROPPED;
          undefine expected_search[e].position;
        end;
      end;
    end;
  end;
end;

-- One pass as the reference sees it, after the update of the same cycle
procedure expect_pass(e : entry_index_t; next_pass : boolean);
var entry : entry_t;
var pair : pair_t;
var free : where_t;
var found : where_t;
var empty : boolean;
begin
  entry := latch[e];
  if entry.pass = 0 then
    undefine expected_search[e];
    expected_search[e].keep := SEEKING;
  end;

  pair := reference_pair(entry.page, entry.pass);
  free := free_word(pair, entry.page, entry.pass);
  if expected_search[e].keep = SEEKING & free.present then
    expected_search[e].keep := KEPT;
    expected_search[e].position := free.position;
  end;

  found := reference_find(entry.page);
  if !found.present then
    empty := false;
    for b : bank_t do
      for w : word_index_t do
        if pair[b][w].state = EMPTY then
          empty := true;
        end;
      end;
    end;
    assert next_pass = (!empty & entry.pass < PAIRS - 1) "search of an absent page stopped at a wrong pair";
  end;
end;

-- Word that a new entry takes by the placement rule, if any
function expected_place(e : entry_index_t; entry : entry_t) : where_t;
var result : where_t;
begin
  if expected_search[e].keep = KEPT then
    result.present := true;
    result.position := expected_search[e].position;
    return result;
  end;
  result := free_word(reference_pair(entry.page, entry.pass), entry.page, entry.pass);
  if result.present then
    return result;
  end;
  for i : overflow_index_t do
    if reference_overflow[i].state = EMPTY & !result.present then
      result.present := true;
      result.position := overflow_position(i);
    end;
  end;
  return result;
end;

-- ===========================================================================
-- Hub side of each outcome
-- ===========================================================================

procedure answer(t : tag_t);
begin
  assert !answered[t] "request answered twice";
  answered[t] := true;
end;

-- New entry against the placement rule
procedure expect_new_entry(e : entry_index_t; entry : entry_t; outcome : outcome_t; state : word_state_t);
var place : where_t;
var word : word_t;
begin
  place := expected_place(e, entry);
  if !place.present then
    assert outcome.status = ST_FULL "FULL expected";
  elsif outcome.status = ST_OK then
    assert same_position(outcome.position, place.position) "new entry placed at a wrong word";
    undefine word;
    word.state := state;
    word.page := entry.page;
    word.frame := outcome.word.frame;
    word.pin := 1;
    reference_write(place.position, word);
  else
    assert outcome.status = ST_NO_FRAME "a page that has a free word gave a wrong status";
  end;
end;

-- Expected outcome from the reference table, then the reference update
procedure take_effect(e : entry_index_t; entry : entry_t; outcome : outcome_t);
var p : host_page_t;
var expected : status_t;
var found : where_t;
var word : word_t;
begin
  p := entry.page;
  if !entry.replay then
    assert entry.tag > last_tag[p] "operations on one page took effect out of order";
    last_tag[p] := entry.tag;
  end;
  found := reference_find(p);
  if found.present then
    word := reference_at(found.position);
  end;

  switch entry.op
  case LOOKUP:
    if !found.present then
      expect_new_entry(e, entry, outcome, PENDING);
      if outcome.status = ST_OK then
        assert slot[p].state = NO_FETCH "second fetch for one page";
        slot[p].state := FETCHING;
        slot[p].frame := outcome.word.frame;
        slot[p].position := outcome.position;
        for t : tag_t do
          slot[p].parked[t] := (t = entry.tag);
        end;
      else
        answer(entry.tag);
      end;
    elsif word.pin = PIN_MAX then
      assert outcome.status = ST_PIN_LIMIT "lookup at the pin limit gave a wrong status";
      answer(entry.tag);
    else
      assert outcome.status = ST_OK & outcome.word.frame = word.frame "lookup of an entry gave a wrong result";
      word.pin := word.pin + 1;
      reference_write(found.position, word);
      if word.state = PENDING then
        assert slot[p].state = FETCHING | slot[p].state = FILL_SENT "PARK with no fetch outstanding";
        slot[p].parked[entry.tag] := true;
      else
        answer(entry.tag);
      end;
    end;
  case UNPIN:
    if !found.present then
      expected := ST_NOT_FOUND;
    elsif word.pin = 0 then
      expected := ST_PIN_ZERO;
    else
      expected := ST_OK;
      word.pin := word.pin - 1;
      reference_write(found.position, word);
    end;
    assert outcome.status = expected "unpin gave a wrong status";
    answer(entry.tag);
  case INSERT:
    if !found.present then
      expect_new_entry(e, entry, outcome, VALID);
    else
      assert outcome.status = ST_EXISTS "insert of a present page gave a wrong status";
    end;
    answer(entry.tag);
  case DELETE:
    if !found.present then
      expected := ST_NOT_FOUND;
    elsif word.state = PENDING | word.pin > 0 then
      expected := ST_PINNED;
    else
      expected := ST_OK;
      assert outcome.frame = word.frame "delete returned a wrong frame";
      undefine word;
      if found.position.overflow then
        word.state := EMPTY;
      else
        word.state := DELETED;
      end;
      reference_write(found.position, word);
    end;
    assert outcome.status = expected "delete gave a wrong status";
    answer(entry.tag);
  end;

  if outcome.status = ST_NO_FRAME then
    assert free_frames() = 0 "NO_FRAME while a frame is free";
  end;
end;

-- FILL_ACK releases every parked request of the page
procedure fill_acknowledge(entry : entry_t);
var p : host_page_t;
var found : where_t;
var word : word_t;
begin
  p := entry.page;
  assert slot[p].state = FILL_SENT & slot[p].frame = entry.frame "FILL_ACK with no fill completion outstanding";
  found := reference_find(p);
  assert found.present "fill completion of an absent page";
  word := reference_at(found.position);
  assert word.state = PENDING & same_position(found.position, entry.position) "fill completion of an entry that is not pending";
  word.state := VALID;
  reference_write(found.position, word);
  for t : tag_t do
    if slot[p].parked[t] then
      answer(t);
    end;
  end;
  undefine slot[p];
  slot[p].state := NO_FETCH;
end;

-- ===========================================================================
-- One clock edge
-- ===========================================================================

procedure free_entry(e : entry_index_t);
begin
  undefine latch[e];
  latch[e].kind := FREE;
end;

procedure pop_stock();
begin
  for i := 0 to STOCK_DEPTH-1 do
    if i + 1 < stock_count then
      stock[i] := stock[i+1];
    else
      undefine stock[i];
    end;
  end;
  stock_count := stock_count - 1;
end;

procedure push_pool(f : frame_t);
begin
  pool[pool_count] := f;
  pool_count := pool_count + 1;
end;

function first_free_entry() : entry_index_t;
begin
  for e : entry_index_t do
    if latch[e].kind = FREE then
      return e;
    end;
  end;
  error "no free latch entry";
end;

procedure clock(request_choice : 0..REQUEST_CHOICES; side_choice : 0..SIDE_CHOICES);
var outcome : outcome_t;
var next_update : update_register_t;
var next_read : read_register_t;
var entry : entry_t;
var e : entry_index_t;
var writeback : boolean;
var writeback_entry : entry_index_t;
var pending_writeback : boolean;
var free : 0..ENTRIES;
var source_ready : boolean;
var old : 0..ENTRIES;
var next_pool_empty : boolean;
var p : host_page_t;
var request : request_t;
begin
  -- Stage results from the registers of this cycle
  update_outcome(outcome);
  read_result(next_update, outcome);
  free := free_entries();
  next_pool_empty := pool_count = 0 & stock_count = 0 & !bus_grant_valid;

  -- Latch stage: source or write-back
  next_read.valid := false;
  undefine next_read.entry;
  writeback := false;
  pending_writeback := false;
  undefine writeback_entry;
  for i : entry_index_t do
    if latch[i].kind = WRITEBACK & !pending_writeback then
      pending_writeback := true;
      writeback_entry := i;
    end;
  end;

  if update_stage.valid & update_stage.next_pass then
    -- Next pass: never displaced, so that operations on one page keep order
    e := update_stage.entry;
    next_read.valid := true;
    next_read.entry := e;
    latch[e].pass := latch[e].pass + 1;
    latch[e].keep := update_stage.keep;
    if update_stage.keep = KEPT then
      latch[e].position := update_stage.position;
    else
      undefine latch[e].position;
    end;
  else
    source_ready := (waiting_count > 0 & (stock_count > 0 | pool_empty)) |
                    (side_count > 0 & free >= 1) |
                    (input_count > 0 & free >= 2);
    if pending_writeback & (!source_ready | free < WRITEBACK_FREE) then
      writeback := true;
    elsif waiting_count > 0 & (stock_count > 0 | pool_empty) then
      e := waiting_order[0];
      for i := 0 to ENTRIES-1 do
        if i + 1 < waiting_count then
          waiting_order[i] := waiting_order[i+1];
        else
          undefine waiting_order[i];
        end;
      end;
      waiting_count := waiting_count - 1;
      latch[e].kind := FLIGHT;
      latch[e].pass := 0;
      latch[e].keep := SEEKING;
      latch[e].replay := true;
      next_read.valid := true;
      next_read.entry := e;
    elsif side_count > 0 & free >= 1 then
      e := first_free_entry();
      undefine latch[e];
      latch[e].kind := FLIGHT;
      latch[e].op := side_queue[0].op;
      latch[e].pass := 0;
      latch[e].replay := false;
      if side_queue[0].op = FILL then
        latch[e].frame := side_queue[0].frame;
        latch[e].position := side_queue[0].position;
        latch[e].page := side_queue[0].page;
      end;
      for i := 0 to SIDE_DEPTH-1 do
        if i + 1 < side_count then
          side_queue[i] := side_queue[i+1];
        else
          undefine side_queue[i];
        end;
      end;
      side_count := side_count - 1;
      side_credit := side_credit + 1;
      next_read.valid := true;
      next_read.entry := e;
    elsif input_count > 0 & free >= 2 then
      e := first_free_entry();
      undefine latch[e];
      latch[e].kind := FLIGHT;
      latch[e].op := input_queue[0].op;
      latch[e].tag := input_queue[0].tag;
      latch[e].page := input_queue[0].page;
      latch[e].pass := 0;
      latch[e].keep := SEEKING;
      latch[e].replay := false;
      for i := 0 to INPUT_DEPTH-1 do
        if i + 1 < input_count then
          input_queue[i] := input_queue[i+1];
        else
          undefine input_queue[i];
        end;
      end;
      input_count := input_count - 1;
      input_credit := input_credit + 1;
      next_read.valid := true;
      next_read.entry := e;
    end;
  end;

  -- Write-back issued in this cycle
  if writeback then
    entry := latch[writeback_entry];
    memory[entry.position.bank][entry.position.bucket][entry.position.word] := entry.word;
    free_entry(writeback_entry);
  end;

  -- Update stage: effect, latch entry, lane message
  if update_stage.valid & !update_stage.next_pass then
    e := update_stage.entry;
    entry := latch[e];
    if outcome.waits then
      latch[e].kind := WAITING;
      undefine latch[e].keep;
      undefine latch[e].position;
      waiting_order[waiting_count] := e;
      waiting_count := waiting_count + 1;
    else
      if entry.op = FILL then
        fill_acknowledge(entry);
      elsif entry.op != RECALL then
        take_effect(e, entry, outcome);
      end;
      if !outcome.writes then
        free_entry(e);
      elsif outcome.position.overflow then
        -- Overflow words are written here, with no write-back cycle
        overflow[outcome.position.word] := outcome.word;
        free_entry(e);
      else
        -- The older write-back of the same word is cancelled
        old := writeback_at(outcome.position);
        if old > 0 then
          free_entry(old - 1);
        end;
        undefine latch[e];
        latch[e].kind := WRITEBACK;
        latch[e].position := outcome.position;
        latch[e].word := outcome.word;
      end;
    end;
    undefine expected_search[e];
    if outcome.takes then
      if entry.op = RECALL then
        push_pool(outcome.frame);
      end;
      pop_stock();
    end;
  end;

  -- Reference pass of the operation now in the read stage
  if next_update.valid then
    e := next_update.entry;
    if latch[e].op != FILL & latch[e].op != RECALL & !next_update.found then
      expect_pass(e, next_update.next_pass);
    end;
  end;

  if outcome.writes then
    last_write.valid := true;
    last_write.position := outcome.position;
    last_write.word := outcome.word;
  else
    undefine last_write;
    last_write.valid := false;
  end;

  if outcome.returns then
    hold := HOLD_CYCLES;
  elsif hold > 0 then
    hold := hold - 1;
  end;

  -- Lane register: a returned frame reaches the hub's pool one edge later
  if lane_return_valid then
    push_pool(lane_return);
  end;
  lane_return_valid := outcome.returns;
  if outcome.returns then
    lane_return := outcome.frame;
  else
    undefine lane_return;
  end;

  -- Tap: bus registers into the queues and the stock
  if bus_request_valid then
    input_queue[input_count] := bus_request;
    input_count := input_count + 1;
  end;
  if bus_side_valid then
    side_queue[side_count] := bus_side;
    side_count := side_count + 1;
  end;
  if bus_grant_valid then
    assert stock_count < STOCK_DEPTH "grant into a full stock";
    stock[stock_count] := bus_grant;
    stock_count := stock_count + 1;
  end;

  -- Pipeline registers
  read_stage := next_read;
  update_stage := next_update;
  pool_empty := next_pool_empty;

  -- Hub: next bus registers
  undefine bus_request;
  bus_request_valid := false;
  undefine bus_side;
  bus_side_valid := false;
  undefine bus_grant;
  bus_grant_valid := false;

  if request_choice > 0 then
    switch (request_choice - 1) / PAGES
    case 0: request.op := LOOKUP;
    case 1: request.op := UNPIN;
    case 2: request.op := INSERT;
    case 3: request.op := DELETE;
    end;
    request.page := (request_choice - 1) % PAGES + 1;
    issued := issued + 1;
    request.tag := issued;
    input_credit := input_credit - 1;
    bus_request := request;
    bus_request_valid := true;
  end;

  if side_choice = 1 then
    bus_grant := pool[0];
    bus_grant_valid := true;
    for i := 0 to FRAMES-1 do
      if i + 1 < pool_count then
        pool[i] := pool[i+1];
      else
        undefine pool[i];
      end;
    end;
    pool_count := pool_count - 1;
  elsif side_choice = 2 then
    bus_side.op := RECALL;
    bus_side_valid := true;
    side_credit := side_credit - 1;
    recalls := recalls + 1;
  elsif side_choice > 2 then
    p := side_choice - 2;
    bus_side.op := FILL;
    bus_side.frame := slot[p].frame;
    bus_side.position := slot[p].position;
    bus_side.page := p;
    bus_side_valid := true;
    side_credit := side_credit - 1;
    slot[p].state := FILL_SENT;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

procedure resident(b : bank_t; k : bucket_t; p : page_t);
begin
  memory[b][k][0].state := VALID;
  memory[b][k][0].page := p;
  memory[b][k][0].frame := FRAMES + p - PAGES - 1;
  memory[b][k][0].pin := 0;
end;

startstate
begin
  -- Pages 4 to 6 are never requested. With them the pairs have no empty
  -- word and one deleted word, which pages 1 and 2 keep from their first
  -- pass and page 3 reaches in its last. Page 3 starts in the overflow word
  -- with frame 0, so that a delete frees the word and the frame that a
  -- second new entry needs.
  undefine memory;
  for b : bank_t do
    for k : bucket_t do
      for w : word_index_t do
        memory[b][k][w].state := EMPTY;
      end;
    end;
  end;
  resident(0, 0, 4);
  resident(0, 1, 5);
  resident(1, 1, 6);
  memory[1][0][0].state := DELETED;
  undefine overflow;
  overflow[0].state := VALID;
  overflow[0].page := 3;
  overflow[0].frame := 0;
  overflow[0].pin := 0;
  undefine latch;
  for e : entry_index_t do
    latch[e].kind := FREE;
  end;
  undefine waiting_order;
  waiting_count := 0;
  undefine input_queue;
  input_count := 0;
  undefine side_queue;
  side_count := 0;
  undefine stock;
  stock_count := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine update_stage;
  update_stage.valid := false;
  undefine last_write;
  last_write.valid := false;
  hold := 0;
  pool_empty := false;
  undefine bus_request;
  bus_request_valid := false;
  undefine bus_side;
  bus_side_valid := false;
  undefine bus_grant;
  bus_grant_valid := false;
  undefine lane_return;
  lane_return_valid := false;
  undefine pool;
  for f := 1 to FRAMES-1 do
    pool[f - 1] := f;
  end;
  pool_count := FRAMES - 1;
  input_credit := INPUT_DEPTH;
  side_credit := SIDE_DEPTH;
  undefine slot;
  for p : host_page_t do
    slot[p].state := NO_FETCH;
    last_tag[p] := 0;
  end;
  reference := memory;
  reference_overflow := overflow;
  undefine expected_search;
  issued := 0;
  recalls := 0;
  for t : tag_t do
    answered[t] := false;
  end;
end;

-- ===========================================================================
-- Clock, with the hub's choice of bus words for the next cycle
-- ===========================================================================

ruleset request_choice : 0..REQUEST_CHOICES; side_choice : 0..SIDE_CHOICES do
  rule "clock"
    (request_choice = 0 | (issued < REQUESTS & input_credit > 0)) &
    (side_choice != 1 | (pool_count > 0 & stock_count < STOCK_DEPTH & !bus_grant_valid &
                         misses_in_use() + stock_count < MISS_SLOTS)) &
    (side_choice != 2 | (side_credit > 0 & recalls < RECALLS)) &
    (side_choice <= 2 | (side_credit > 0 & slot[side_choice - 2].state = FETCHING))
  ==>
  begin
    clock(request_choice, side_choice);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

function same_word(a : word_t; b : word_t) : boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = VALID | a.state = PENDING then
    return a.page = b.page & a.frame = b.frame & a.pin = b.pin;
  end;
  return true;
end;

function table_matches() : boolean;
begin
  for b : bank_t do
    for k : bucket_t do
      for w : word_index_t do
        if !same_word(view(memory_position(b, k, w)), reference[b][k][w]) then
          return false;
        end;
      end;
    end;
  end;
  for i : overflow_index_t do
    if !same_word(overflow[i], reference_overflow[i]) then
      return false;
    end;
  end;
  return true;
end;

function entries_of(p : page_t) : 0..8;
var count : 0..8;
begin
  count := 0;
  for b : bank_t do
    for k : bucket_t do
      for w : word_index_t do
        if holds(view(memory_position(b, k, w)), p) then
          count := count + 1;
        end;
      end;
    end;
  end;
  for i : overflow_index_t do
    if holds(overflow[i], p) then
      count := count + 1;
    end;
  end;
  return count;
end;

function fetch_covered(p : host_page_t) : boolean;
var found : where_t;
var word : word_t;
begin
  found := reference_find(p);
  if found.present then
    word := reference_at(found.position);
    if word.state = PENDING then
      return slot[p].state != NO_FETCH;
    end;
  end;
  return true;
end;

function quiet() : boolean;
begin
  for t : tag_t do
    if !answered[t] then
      return false;
    end;
  end;
  for e : entry_index_t do
    if latch[e].kind != FREE then
      return false;
    end;
  end;
  return issued = REQUESTS & input_count = 0 & side_count = 0 & !read_stage.valid &
         !update_stage.valid & !bus_request_valid & !bus_side_valid;
end;

invariant "at most one entry per page"
  forall p : page_t do entries_of(p) <= 1 end;

invariant "table agrees with the reference"
  table_matches();

invariant "a pending entry has its fetch"
  forall p : host_page_t do fetch_covered(p) end;

liveness "every request answered"
  quiet();
