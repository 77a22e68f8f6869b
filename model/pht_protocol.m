-- ===========================================================================
-- pht_protocol.m : miss, park, fill and release messages
-- ===========================================================================

-- One page, homed in shard 0. Shard 1 holds only a frame stock, so that
-- grants and recalls meet the misses of shard 0. Requesters up to LOOKERS
-- pin and then unpin the page, and the last one deletes it.

const
  SHARD_COUNT   : 2;
  LOOKERS       : 3;
  REQUESTERS    : 4;
  FRAME_COUNT   : 1;
  MISS_SLOTS    : 2;
  STOCK_DEPTH   : 1;
  INPUT_DEPTH   : 2;
  SIDE_DEPTH    : 2;
  CHANNEL_DEPTH : 4;
  MEMORY_DEPTH  : 2;
  EPOCH_COUNT   : 4;
  CORE_RESETS   : 2;

type
  shard_t     : 0..SHARD_COUNT-1;
  requester_t : 1..REQUESTERS;
  frame_t     : 0..FRAME_COUNT-1;
  slot_t      : 0..MISS_SLOTS-1;
  epoch_t     : 0..EPOCH_COUNT-1;
  pin_t       : 0..REQUESTERS;

  op_t          : enum {LOOKUP, UNPIN, DELETE};
  status_t      : enum {OK, NOT_FOUND, PIN_ZERO, PINNED, NO_FRAME};
  entry_state_t : enum {ABSENT, PENDING, VALID};
  phase_t       : enum {START, WAIT_PIN, HOLD, WAIT_UNPIN, WAIT_DELETE, DONE};
  lane_kind_t   : enum {RSP, PARK, MISS, FILL_ACK, RECALL_ACK};
  side_kind_t   : enum {GRANT, FILL, RECALL};
  slot_state_t  : enum {SLOT_FREE, FETCH_QUEUED, FETCH_TAKEN, FILLED, FILL_SENT, RELEASING};

  entry_t : record
    state : entry_state_t;
    frame : frame_t;
    pin   : pin_t;
  end;

  request_t : record
    requester : requester_t;
    op        : op_t;
  end;

  lane_t : record
    kind      : lane_kind_t;
    requester : requester_t;
    op        : op_t;
    status    : status_t;
    frame     : frame_t;
    returned  : boolean;
  end;

  side_t : record
    kind  : side_kind_t;
    frame : frame_t;
  end;

  slot_rec : record
    state   : slot_state_t;
    frame   : frame_t;
    waiters : array [requester_t] of boolean;
  end;

  -- stale is a checker field: the fetch was taken before a core reset
  fetch_t : record
    frame : frame_t;
    epoch : epoch_t;
    stale : boolean;
  end;

var
  -- shard 0
  table          : entry_t;
  input_queue    : array [0..INPUT_DEPTH-1] of request_t;
  input_count    : 0..INPUT_DEPTH;
  waiting        : array [0..REQUESTERS-1] of request_t;
  waiting_count  : 0..REQUESTERS;
  recent_free    : boolean;

  -- every shard
  stock          : array [shard_t] of array [0..STOCK_DEPTH-1] of frame_t;
  stock_count    : array [shard_t] of 0..STOCK_DEPTH;
  side_queue     : array [shard_t] of array [0..SIDE_DEPTH-1] of side_t;
  side_count     : array [shard_t] of 0..SIDE_DEPTH;

  -- request bus side field and response lanes, both in order
  bus            : array [shard_t] of array [0..CHANNEL_DEPTH-1] of side_t;
  bus_count      : array [shard_t] of 0..CHANNEL_DEPTH;
  lane           : array [shard_t] of array [0..CHANNEL_DEPTH-1] of lane_t;
  lane_count     : array [shard_t] of 0..CHANNEL_DEPTH;

  -- hub
  epoch          : epoch_t;
  pool           : array [0..FRAME_COUNT-1] of frame_t;
  pool_count     : 0..FRAME_COUNT;
  pool_empty     : boolean;
  stock_view     : array [shard_t] of 0..STOCK_DEPTH;
  recall_pending : array [shard_t] of boolean;
  side_credit    : array [shard_t] of 0..SIDE_DEPTH;
  slot           : array [slot_t] of slot_rec;

  -- memory controller
  memory         : array [0..MEMORY_DEPTH-1] of fetch_t;
  memory_count   : 0..MEMORY_DEPTH;

  -- host side and checker state
  phase          : array [requester_t] of phase_t;
  holding        : array [requester_t] of boolean;
  resets         : 0..CORE_RESETS;

-- ===========================================================================
-- Checker functions
-- ===========================================================================

function holders() : pin_t;
var count : pin_t;
begin
  count := 0;
  for r : requester_t do
    if holding[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function busy_slots() : 0..MISS_SLOTS;
var count : 0..MISS_SLOTS;
begin
  count := 0;
  for s : slot_t do
    if slot[s].state != SLOT_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function fill_waits() : 0..MISS_SLOTS;
var count : 0..MISS_SLOTS;
begin
  count := 0;
  for s : slot_t do
    if slot[s].state != SLOT_FREE & slot[s].state != RELEASING then
      count := count + 1;
    end;
  end;
  return count;
end;

function stock_views() : 0..SHARD_COUNT*STOCK_DEPTH;
var count : 0..SHARD_COUNT*STOCK_DEPTH;
begin
  count := 0;
  for s : shard_t do
    count := count + stock_view[s];
  end;
  return count;
end;

-- Every place where a frame can be, the table included
function frame_copies(f : frame_t) : 0..16;
var count : 0..16;
begin
  count := 0;
  if table.state != ABSENT & table.frame = f then
    count := count + 1;
  end;
  for i := 0 to FRAME_COUNT-1 do
    if i < pool_count & pool[i] = f then
      count := count + 1;
    end;
  end;
  for s : shard_t do
    for i := 0 to STOCK_DEPTH-1 do
      if i < stock_count[s] & stock[s][i] = f then
        count := count + 1;
      end;
    end;
    for i := 0 to CHANNEL_DEPTH-1 do
      if i < bus_count[s] & bus[s][i].kind = GRANT & bus[s][i].frame = f then
        count := count + 1;
      end;
      if i < lane_count[s] then
        if lane[s][i].kind = RECALL_ACK & lane[s][i].returned & lane[s][i].frame = f then
          count := count + 1;
        end;
        if lane[s][i].kind = RSP & lane[s][i].op = DELETE & lane[s][i].status = OK & lane[s][i].frame = f then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function free_frames() : 0..16;
var count : 0..16;
begin
  count := 0;
  for f : frame_t do
    count := count + frame_copies(f);
  end;
  if table.state != ABSENT then
    count := count - 1;
  end;
  return count;
end;

function delete_in_lane() : boolean;
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < lane_count[0] & lane[0][i].kind = RSP & lane[0][i].op = DELETE & lane[0][i].status = OK then
      return true;
    end;
  end;
  return false;
end;

function miss_in_lane() : boolean;
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < lane_count[0] & lane[0][i].kind = MISS then
      return true;
    end;
  end;
  return false;
end;

function fetches_outstanding() : 0..8;
var count : 0..8;
begin
  count := 0;
  for i := 0 to MEMORY_DEPTH-1 do
    if i < memory_count & !memory[i].stale then
      count := count + 1;
    end;
  end;
  for s : slot_t do
    if slot[s].state = FETCH_QUEUED then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet() : boolean;
begin
  for r : requester_t do
    if phase[r] != DONE then
      return false;
    end;
  end;
  for s : shard_t do
    if bus_count[s] != 0 | lane_count[s] != 0 | side_count[s] != 0 then
      return false;
    end;
  end;
  return input_count = 0 & waiting_count = 0 & busy_slots() = 0 & memory_count = 0;
end;

-- ===========================================================================
-- Channels
-- ===========================================================================

procedure send_lane(s : shard_t; kind : lane_kind_t; r : requester_t; op : op_t;
                    status : status_t; has_frame : boolean; f : frame_t; returned : boolean);
var message : lane_t;
begin
  assert lane_count[s] < CHANNEL_DEPTH "lane overflow";
  undefine message;
  message.kind := kind;
  if kind = RSP | kind = PARK | kind = MISS then
    message.requester := r;
  end;
  if kind = RSP then
    message.op := op;
    message.status := status;
  end;
  if has_frame then
    message.frame := f;
  end;
  if kind = RECALL_ACK then
    message.returned := returned;
  end;
  lane[s][lane_count[s]] := message;
  lane_count[s] := lane_count[s] + 1;
end;

procedure pop_lane(s : shard_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    if i + 1 < lane_count[s] then
      lane[s][i] := lane[s][i+1];
    else
      undefine lane[s][i];
    end;
  end;
  undefine lane[s][CHANNEL_DEPTH-1];
  lane_count[s] := lane_count[s] - 1;
end;

procedure send_bus(s : shard_t; kind : side_kind_t; has_frame : boolean; f : frame_t);
begin
  assert bus_count[s] < CHANNEL_DEPTH "bus overflow";
  bus[s][bus_count[s]].kind := kind;
  if has_frame then
    bus[s][bus_count[s]].frame := f;
  end;
  bus_count[s] := bus_count[s] + 1;
end;

procedure pop_bus(s : shard_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    if i + 1 < bus_count[s] then
      bus[s][i] := bus[s][i+1];
    else
      undefine bus[s][i];
    end;
  end;
  undefine bus[s][CHANNEL_DEPTH-1];
  bus_count[s] := bus_count[s] - 1;
end;

procedure pop_stock(s : shard_t);
begin
  for i := 0 to STOCK_DEPTH-1 do
    if i + 1 < stock_count[s] then
      stock[s][i] := stock[s][i+1];
    else
      undefine stock[s][i];
    end;
  end;
  undefine stock[s][STOCK_DEPTH-1];
  stock_count[s] := stock_count[s] - 1;
end;

procedure push_pool(f : frame_t);
begin
  assert pool_count < FRAME_COUNT "free pool overflow";
  pool[pool_count] := f;
  pool_count := pool_count + 1;
end;

-- ===========================================================================
-- Host answers
-- ===========================================================================

procedure answer(r : requester_t; op : op_t; status : status_t; has_frame : boolean; f : frame_t);
begin
  switch op
  case LOOKUP:
    assert phase[r] = WAIT_PIN "lookup answered twice or unasked";
    if status = OK then
      assert has_frame & table.state = VALID & table.frame = f "lookup answered with a frame that is not the valid entry's";
      phase[r] := HOLD;
    else
      assert status = NO_FRAME "lookup answered with an unexpected status";
      phase[r] := DONE;
    end;
  case UNPIN:
    assert phase[r] = WAIT_UNPIN "unpin answered twice or unasked";
    assert status = OK "unpin by a holder refused";
    phase[r] := DONE;
  case DELETE:
    assert phase[r] = WAIT_DELETE "delete answered twice or unasked";
    phase[r] := DONE;
  end;
end;

-- ===========================================================================
-- Shard 0: one operation takes effect
-- ===========================================================================

procedure execute(request : request_t);
var r : requester_t;
var f : frame_t;
begin
  r := request.requester;
  undefine f;
  switch request.op
  case LOOKUP:
    if table.state = ABSENT then
      if stock_count[0] > 0 then
        f := stock[0][0];
        pop_stock(0);
        table.state := PENDING;
        table.frame := f;
        table.pin := 1;
        holding[r] := true;
        send_lane(0, MISS, r, LOOKUP, OK, true, f, false);
      elsif pool_empty & !recent_free then
        assert free_frames() = 0 "NO_FRAME while a frame is free";
        send_lane(0, RSP, r, LOOKUP, NO_FRAME, false, 0, false);
      else
        waiting[waiting_count] := request;
        waiting_count := waiting_count + 1;
      end;
    else
      table.pin := table.pin + 1;
      holding[r] := true;
      if table.state = PENDING then
        send_lane(0, PARK, r, LOOKUP, OK, true, table.frame, false);
      else
        send_lane(0, RSP, r, LOOKUP, OK, true, table.frame, false);
      end;
    end;
  case UNPIN:
    if table.state = ABSENT then
      send_lane(0, RSP, r, UNPIN, NOT_FOUND, false, 0, false);
    elsif table.pin = 0 then
      send_lane(0, RSP, r, UNPIN, PIN_ZERO, true, table.frame, false);
    else
      table.pin := table.pin - 1;
      holding[r] := false;
      send_lane(0, RSP, r, UNPIN, OK, true, table.frame, false);
    end;
  case DELETE:
    if table.state = ABSENT then
      send_lane(0, RSP, r, DELETE, NOT_FOUND, false, 0, false);
    elsif table.state = PENDING | table.pin > 0 then
      send_lane(0, RSP, r, DELETE, PINNED, true, table.frame, false);
    else
      f := table.frame;
      undefine table;
      table.state := ABSENT;
      recent_free := true;
      send_lane(0, RSP, r, DELETE, OK, true, f, false);
    end;
  end;
end;

-- ===========================================================================
-- Start and core reset
-- ===========================================================================

procedure clear_engine();
begin
  undefine table;
  table.state := ABSENT;
  undefine input_queue;
  input_count := 0;
  undefine waiting;
  waiting_count := 0;
  recent_free := false;
  undefine stock;
  undefine side_queue;
  undefine bus;
  undefine lane;
  for s : shard_t do
    stock_count[s] := 0;
    side_count[s] := 0;
    bus_count[s] := 0;
    lane_count[s] := 0;
    stock_view[s] := 0;
    recall_pending[s] := false;
    side_credit[s] := SIDE_DEPTH;
  end;
  for f : frame_t do
    pool[f] := f;
  end;
  pool_count := FRAME_COUNT;
  pool_empty := false;
  undefine slot;
  for s : slot_t do
    slot[s].state := SLOT_FREE;
  end;
  for r : requester_t do
    phase[r] := START;
    holding[r] := false;
  end;
end;

startstate
begin
  clear_engine();
  epoch := 1;
  undefine memory;
  memory_count := 0;
  resets := 0;
end;

-- Requests still parked or in flight are discarded, and the requesters
-- start again. Fetches already taken stay in the memory controller.
rule "core reset"
  resets < CORE_RESETS
==>
begin
  clear_engine();
  epoch := (epoch + 1) % EPOCH_COUNT;
  for i := 0 to MEMORY_DEPTH-1 do
    if i < memory_count then
      memory[i].stale := true;
    end;
  end;
  resets := resets + 1;
end;

-- ===========================================================================
-- Host
-- ===========================================================================

ruleset r : requester_t do
  rule "host issues"
    (phase[r] = START | phase[r] = HOLD) & input_count < INPUT_DEPTH
  ==>
  begin
    input_queue[input_count].requester := r;
    if phase[r] = HOLD then
      input_queue[input_count].op := UNPIN;
      phase[r] := WAIT_UNPIN;
    elsif r <= LOOKERS then
      input_queue[input_count].op := LOOKUP;
      phase[r] := WAIT_PIN;
    else
      input_queue[input_count].op := DELETE;
      phase[r] := WAIT_DELETE;
    end;
    input_count := input_count + 1;
  end;
end;

-- ===========================================================================
-- Shards
-- ===========================================================================

rule "shard 0 executes a host operation"
  input_count > 0
==>
var request : request_t;
begin
  request := input_queue[0];
  for i := 0 to INPUT_DEPTH-2 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i+1];
    else
      undefine input_queue[i];
    end;
  end;
  undefine input_queue[INPUT_DEPTH-1];
  input_count := input_count - 1;
  execute(request);
end;

rule "shard 0 replays a waiting operation"
  waiting_count > 0 & (stock_count[0] > 0 | pool_empty)
==>
var request : request_t;
begin
  request := waiting[0];
  for i := 0 to REQUESTERS-2 do
    if i + 1 < waiting_count then
      waiting[i] := waiting[i+1];
    else
      undefine waiting[i];
    end;
  end;
  undefine waiting[REQUESTERS-1];
  waiting_count := waiting_count - 1;
  execute(request);
end;

ruleset s : shard_t do
  rule "shard taps the bus"
    bus_count[s] > 0
  ==>
  begin
    if bus[s][0].kind = GRANT then
      assert stock_count[s] < STOCK_DEPTH "grant into a full stock";
      stock[s][stock_count[s]] := bus[s][0].frame;
      stock_count[s] := stock_count[s] + 1;
    else
      assert side_count[s] < SIDE_DEPTH "side queue overflow";
      side_queue[s][side_count[s]] := bus[s][0];
      side_count[s] := side_count[s] + 1;
    end;
    pop_bus(s);
  end;

  rule "shard executes a side operation"
    side_count[s] > 0
  ==>
  var message : side_t;
  var f : frame_t;
  begin
    message := side_queue[s][0];
    for i := 0 to SIDE_DEPTH-2 do
      if i + 1 < side_count[s] then
        side_queue[s][i] := side_queue[s][i+1];
      else
        undefine side_queue[s][i];
      end;
    end;
    undefine side_queue[s][SIDE_DEPTH-1];
    side_count[s] := side_count[s] - 1;
    side_credit[s] := side_credit[s] + 1;
    undefine f;
    if message.kind = FILL then
      assert s = 0 & table.state = PENDING & table.frame = message.frame "fill completion for a word that is not pending with its frame";
      table.state := VALID;
      send_lane(s, FILL_ACK, 1, LOOKUP, OK, true, message.frame, false);
    elsif stock_count[s] > 0 then
      f := stock[s][0];
      pop_stock(s);
      send_lane(s, RECALL_ACK, 1, LOOKUP, OK, true, f, true);
    else
      send_lane(s, RECALL_ACK, 1, LOOKUP, OK, false, 0, false);
    end;
  end;
end;

-- ===========================================================================
-- Hub
-- ===========================================================================

ruleset s : shard_t do
  rule "hub takes a lane message"
    lane_count[s] > 0
  ==>
  var message : lane_t;
  var found : boolean;
  begin
    message := lane[s][0];
    pop_lane(s);
    found := false;
    switch message.kind
    case RSP:
      if message.op = DELETE & message.status = OK then
        push_pool(message.frame);
      end;
      answer(message.requester, message.op, message.status, !isundefined(message.frame), message.frame);
    case PARK:
      for i : slot_t do
        if !found & (slot[i].state = FETCH_QUEUED | slot[i].state = FETCH_TAKEN | slot[i].state = FILLED | slot[i].state = FILL_SENT) & slot[i].frame = message.frame then
          assert !slot[i].waiters[message.requester] "requester parked twice";
          slot[i].waiters[message.requester] := true;
          found := true;
        end;
      end;
      assert found "PARK with no miss slot waiting for its fill";
    case MISS:
      assert stock_view[s] > 0 "MISS from a shard with no granted frame";
      stock_view[s] := stock_view[s] - 1;
      for i : slot_t do
        if !found & slot[i].state = SLOT_FREE then
          slot[i].state := FETCH_QUEUED;
          slot[i].frame := message.frame;
          for w : requester_t do
            slot[i].waiters[w] := (w = message.requester);
          end;
          found := true;
        end;
      end;
      assert found "MISS with every miss slot in use";
    case FILL_ACK:
      for i : slot_t do
        if !found & slot[i].state = FILL_SENT & slot[i].frame = message.frame then
          slot[i].state := RELEASING;
          found := true;
        end;
      end;
      assert found "FILL_ACK with no fill completion outstanding";
    case RECALL_ACK:
      assert recall_pending[s] "RECALL_ACK with no recall outstanding";
      recall_pending[s] := false;
      if message.returned then
        stock_view[s] := stock_view[s] - 1;
        push_pool(message.frame);
      end;
    end;
  end;

  -- The stocks never hold more frames than there are free miss slots
  rule "hub grants a frame"
    pool_count > 0 & stock_view[s] < STOCK_DEPTH & busy_slots() + stock_views() < MISS_SLOTS & bus_count[s] < CHANNEL_DEPTH
  ==>
  begin
    send_bus(s, GRANT, true, pool[0]);
    for i := 0 to FRAME_COUNT-1 do
      if i + 1 < pool_count then
        pool[i] := pool[i+1];
      else
        undefine pool[i];
      end;
    end;
    pool_count := pool_count - 1;
    stock_view[s] := stock_view[s] + 1;
  end;

  rule "hub recalls a frame for shard 0"
    s != 0 & pool_count = 0 & waiting_count > 0 & stock_view[s] > 0 & !recall_pending[s] & side_credit[s] > 0 & bus_count[s] < CHANNEL_DEPTH
  ==>
  begin
    send_bus(s, RECALL, false, 0);
    side_credit[s] := side_credit[s] - 1;
    recall_pending[s] := true;
  end;
end;

-- The shard holds NO_FRAME back after its own delete returned a frame,
-- until pool_empty has been recomputed with that frame in the pool.
rule "hub refreshes pool_empty"
  pool_empty != (pool_count = 0 & stock_views() = 0) | (recent_free & !delete_in_lane())
==>
begin
  pool_empty := (pool_count = 0 & stock_views() = 0);
  if !delete_in_lane() then
    recent_free := false;
  end;
end;

ruleset i : slot_t do
  rule "memory controller takes a fetch"
    slot[i].state = FETCH_QUEUED & memory_count < MEMORY_DEPTH
  ==>
  begin
    slot[i].state := FETCH_TAKEN;
    memory[memory_count].frame := slot[i].frame;
    memory[memory_count].epoch := epoch;
    memory[memory_count].stale := false;
    memory_count := memory_count + 1;
  end;

  rule "hub sends a fill completion"
    slot[i].state = FILLED & side_credit[0] > 0 & bus_count[0] < CHANNEL_DEPTH
  ==>
  begin
    send_bus(0, FILL, true, slot[i].frame);
    side_credit[0] := side_credit[0] - 1;
    slot[i].state := FILL_SENT;
  end;

  rule "hub releases a waiter"
    slot[i].state = RELEASING
  ==>
  var released : boolean;
  begin
    released := false;
    for r : requester_t do
      if !released & slot[i].waiters[r] then
        answer(r, LOOKUP, OK, true, slot[i].frame);
        slot[i].waiters[r] := false;
        released := true;
      end;
    end;
    if !released then
      undefine slot[i];
      slot[i].state := SLOT_FREE;
    end;
  end;
end;

ruleset m : 0..MEMORY_DEPTH-1 do
  rule "memory controller returns a fill"
    m < memory_count
  ==>
  var fill : fetch_t;
  var taken : boolean;
  begin
    fill := memory[m];
    for i := 0 to MEMORY_DEPTH-2 do
      if i >= m then
        if i + 1 < memory_count then
          memory[i] := memory[i+1];
        else
          undefine memory[i];
        end;
      end;
    end;
    undefine memory[MEMORY_DEPTH-1];
    memory_count := memory_count - 1;
    taken := false;
    if fill.epoch = epoch then
      for i : slot_t do
        if !taken & slot[i].state = FETCH_TAKEN & slot[i].frame = fill.frame then
          assert !fill.stale "fill of an earlier epoch accepted";
          slot[i].state := FILLED;
          taken := true;
        end;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "pin count equals holders"
  (table.state = ABSENT -> holders() = 0) &
  (table.state != ABSENT -> table.pin = holders());

invariant "every frame in exactly one place"
  forall f : frame_t do frame_copies(f) = 1 end;

-- A slot still releasing may stay busy after its page was deleted and
-- missed again, so only slots that wait for a fill are counted.
invariant "one miss slot per page"
  fill_waits() <= 1;

invariant "one fetch per page"
  fetches_outstanding() <= 1;

invariant "a pending entry has its fetch"
  table.state = PENDING ->
    (miss_in_lane() |
     exists i : slot_t do
       (slot[i].state = FETCH_QUEUED | slot[i].state = FETCH_TAKEN | slot[i].state = FILLED | slot[i].state = FILL_SENT) &
       slot[i].frame = table.frame
     end);

liveness "every request answered"
  quiet();
