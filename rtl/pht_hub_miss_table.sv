// ===========================================================================
// pht_hub_miss_table.sv : miss slots and control message handling
// ===========================================================================

module pht_hub_miss_table
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        flush,
  input  logic        scan_en,

  // Control port
  input  lane_t       control_message,
  input  logic [1:0]  control_lane,
  output logic        control_advance,

  // Waiter pushes
  input  logic        own_a,
  input  logic        own_b,
  input  logic        word_a_valid,
  input  logic [7:0]  word_a,
  input  logic        word_b_valid,
  input  logic [7:0]  word_b,
  output logic        push_valid,
  output logic        push_memory,
  output logic [7:0]  push_address,
  output logic [31:0] push_word,
  output logic        park_return_a,
  output logic        park_return_b,

  // Fetch
  input  logic        fetch_room,
  output logic        fetch_push,
  output logic [4:0]  fetch_push_slot,
  output logic [12:0] fetch_push_frame,
  output logic [39:0] fetch_push_page,
  input  logic        fetch_taken,
  input  logic [MISS_SLOTS-1:0] fetch_taken_slots,

  // Fill intake
  input  logic        fill_valid,
  input  logic [12:0] fill_frame,
  input  logic        fill_epoch_ok,
  output logic        fill_drop,

  // Fill completion
  output logic        completion_valid,
  output logic [1:0]  completion_shard,
  output logic [12:0] completion_frame,
  output position_t   completion_position,
  input  logic        completion_take,

  // Release
  output logic        release_valid,
  output logic [4:0]  release_slot,
  output logic [12:0] release_frame,
  output logic [7:0]  release_head_a,
  output logic        release_head_a_valid,
  output logic [7:0]  release_head_b,
  output logic        release_head_b_valid,
  output logic        release_turn,
  input  logic        release_pop,
  input  logic        release_done,
  input  logic [4:0]  release_done_slot,

  // Recall acknowledgement
  output logic        recall_ack_valid,
  output logic        recall_ack_returned,
  output logic [12:0] recall_ack_frame,

  output logic        idle
);

  localparam int SLOT_W = $clog2(MISS_SLOTS);

  localparam logic [2:0] SLOT_FREE         = 3'd0;
  localparam logic [2:0] SLOT_FETCH_QUEUED = 3'd1;
  localparam logic [2:0] SLOT_FETCH_TAKEN  = 3'd2;
  localparam logic [2:0] SLOT_FILL_QUEUED  = 3'd3;
  localparam logic [2:0] SLOT_FILL_SENT    = 3'd4;
  localparam logic [2:0] SLOT_ACKED        = 3'd5;
  localparam logic [2:0] SLOT_RELEASING    = 3'd6;

  // =========================================================================
  // Slots
  // =========================================================================

  logic [2:0]            state    [MISS_SLOTS];
  logic [12:0]           frame    [MISS_SLOTS];
  position_t             position [MISS_SLOTS];
  logic [1:0]            shard    [MISS_SLOTS];
  logic [7:0]            head_a   [MISS_SLOTS];
  logic [7:0]            head_b   [MISS_SLOTS];
  logic [MISS_SLOTS-1:0] head_a_valid;
  logic [MISS_SLOTS-1:0] head_b_valid;
  logic [MISS_SLOTS-1:0] turn;
  logic [MISS_SLOTS-1:0] busy;

  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      busy[i] = state[i] != SLOT_FREE;
    end
  end

  // =========================================================================
  // Control message, second stage
  // =========================================================================

  logic                  second_valid;
  logic [2:0]            second_kind;
  logic [21:0]           second_tag;
  logic [2:0]            second_status;
  logic [12:0]           second_frame;
  logic [39:0]           second_page;
  position_t             second_position;
  logic [1:0]            second_lane;
  logic [MISS_SLOTS-1:0] second_match;

  logic                  slot_valid;
  logic [SLOT_W-1:0]     slot_free;
  logic                  is_miss;
  logic                  is_park;
  logic                  is_fill_ack;
  logic                  is_recall_ack;
  logic                  match_found;
  logic                  match_sent;
  logic [MISS_SLOTS-1:0] fill_sent;
  logic                  match_turn;
  logic [7:0]            match_head_a;
  logic [7:0]            match_head_b;
  logic                  match_head_a_valid;
  logic                  match_head_b_valid;
  logic                  miss_memory;
  logic                  miss_ready;
  logic                  park_ready;
  logic                  act;
  logic                  miss_act;
  logic                  park_act;
  logic                  fill_ack_act;
  logic                  lost_park;
  logic [7:0]            list_head;
  logic                  list_head_valid;
  logic [MISS_SLOTS-1:0] match_next;

  // Free slot
  pht_hub_free_pick #(
    .WIDTH   (MISS_SLOTS),
    .INDEX_W (SLOT_W)
  ) u_slot_pick (
    .clk   (clk),
    .flush (flush),
    .used  (busy),
    .take  (miss_act),
    .valid (slot_valid),
    .index (slot_free)
  );

  assign is_miss       = second_valid && second_kind == MSG_MISS;
  assign is_park       = second_valid && second_kind == MSG_PARK;
  assign is_fill_ack   = second_valid && second_kind == MSG_FILL_ACK;
  assign is_recall_ack = second_valid && second_kind == MSG_RECALL_ACK;
  assign match_found   = second_match != '0;
  assign match_sent    = (second_match & fill_sent) != '0;

  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      fill_sent[i] = state[i] == SLOT_FILL_SENT;
    end
  end

  // Lists of the matched slot
  always_comb begin
    match_turn         = 1'b0;
    match_head_a       = '0;
    match_head_b       = '0;
    match_head_a_valid = 1'b0;
    match_head_b_valid = 1'b0;
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (second_match[i]) begin
        match_turn         = match_turn | turn[i];
        match_head_a       = match_head_a | head_a[i];
        match_head_b       = match_head_b | head_b[i];
        match_head_a_valid = match_head_a_valid | head_a_valid[i];
        match_head_b_valid = match_head_b_valid | head_b_valid[i];
      end
    end
  end

  // A push waits while the release owns that waiter memory in this cycle.
  // The first waiter of a miss goes to whichever memory is free, and the
  // later ones alternate from there.
  assign miss_memory = own_a || !word_a_valid;
  assign miss_ready  = slot_valid && fetch_room && ((!own_a && word_a_valid) || (!own_b && word_b_valid));
  assign park_ready  = !match_found || (match_turn ? (!own_b && word_b_valid) : (!own_a && word_a_valid));

  always_comb begin
    if (is_miss) begin
      act = miss_ready;
    end else if (is_park) begin
      act = park_ready;
    end else begin
      act = second_valid;
    end
  end

  assign control_advance = !second_valid || act;
  assign miss_act        = act && is_miss;
  assign park_act        = act && is_park && match_found;
  assign fill_ack_act    = act && is_fill_ack && match_sent;
  assign lost_park       = act && is_park && !match_found;

  // Waiter word: tag, next word, last
  assign list_head       = match_turn ? match_head_b : match_head_a;
  assign list_head_valid = match_turn ? match_head_b_valid : match_head_a_valid;
  assign push_valid      = miss_act || park_act;
  assign push_memory     = is_miss ? miss_memory : match_turn;
  assign push_address    = push_memory ? word_b : word_a;

  always_comb begin
    if (is_miss) begin
      push_word = {second_tag, 8'd0, 1'b1, 1'b0};
    end else begin
      push_word = {second_tag, list_head, !list_head_valid, 1'b0};
    end
  end

  // A park reserved a word in each memory, uses one and returns the other
  assign park_return_a = (push_valid && push_memory) || lost_park;
  assign park_return_b = (push_valid && !push_memory) || lost_park;

  // Frame match for the next message. A miss acting at this edge fills its
  // slot only at the edge, so a park right behind it is matched against it
  // here.
  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      match_next[i] = busy[i] && frame[i] == control_message.frame;
      if (miss_act && slot_free == SLOT_W'(i) && second_frame == control_message.frame) begin
        match_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      second_valid <= 1'b0;
    end else if (control_advance) begin
      second_valid <= control_message.valid;
    end
    if (control_advance) begin
      second_kind     <= control_message.kind;
      second_tag      <= control_message.tag;
      second_status   <= control_message.status;
      second_frame    <= control_message.frame;
      second_page     <= control_message.page;
      second_position <= control_message.position;
      second_lane     <= control_lane;
      second_match    <= match_next;
    end
  end

  // Recall acknowledgement
  assign recall_ack_valid    = act && is_recall_ack;
  assign recall_ack_returned = second_status == 3'd0;
  assign recall_ack_frame    = second_frame;

  // Fetch of a new slot
  assign fetch_push       = miss_act;
  assign fetch_push_slot  = slot_free;
  assign fetch_push_frame = second_frame;
  assign fetch_push_page  = second_page;

  // =========================================================================
  // Fill intake
  // =========================================================================

  logic [MISS_SLOTS-1:0] fill_match;
  logic                  fill_hit;

  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      fill_match[i] = state[i] == SLOT_FETCH_TAKEN && frame[i] == fill_frame;
    end
  end

  assign fill_hit = fill_valid && fill_epoch_ok && fill_match != '0;

  always_ff @(posedge clk) begin
    if (flush) begin
      fill_drop <= 1'b0;
    end else begin
      fill_drop <= fill_valid && !fill_hit;
    end
  end

  // =========================================================================
  // Fill completion candidate
  // =========================================================================

  logic [MISS_SLOTS-1:0] fill_queued;
  logic                  pick_found;
  logic [SLOT_W-1:0]     pick_slot;
  logic                  completion_load;

  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      fill_queued[i] = state[i] == SLOT_FILL_QUEUED;
    end
  end

  pht_hub_find_first #(
    .WIDTH   (MISS_SLOTS),
    .INDEX_W (SLOT_W)
  ) u_fill_pick (
    .bits  (fill_queued),
    .found (pick_found),
    .index (pick_slot)
  );

  assign completion_load = (!completion_valid || completion_take) && pick_found;

  always_ff @(posedge clk) begin
    if (flush) begin
      completion_valid <= 1'b0;
    end else if (!completion_valid || completion_take) begin
      completion_valid <= pick_found;
    end
    if (completion_load) begin
      completion_shard    <= shard[pick_slot];
      completion_frame    <= frame[pick_slot];
      completion_position <= position[pick_slot];
    end
  end

  // =========================================================================
  // Release of acknowledged slots
  // =========================================================================

  logic [MISS_SLOTS-1:0] acknowledged;

  always_comb begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      acknowledged[i] = state[i] == SLOT_ACKED;
    end
  end

  pht_hub_find_first #(
    .WIDTH   (MISS_SLOTS),
    .INDEX_W (SLOT_W)
  ) u_release_pick (
    .bits  (acknowledged),
    .found (release_valid),
    .index (release_slot)
  );

  assign release_frame        = frame[release_slot];
  assign release_head_a       = head_a[release_slot];
  assign release_head_a_valid = head_a_valid[release_slot];
  assign release_head_b       = head_b[release_slot];
  assign release_head_b_valid = head_b_valid[release_slot];
  assign release_turn         = turn[release_slot];

  // =========================================================================
  // Slot updates
  // =========================================================================

  // Every event below starts from a different slot state, so at most one of
  // them applies to a slot at any edge.
  for (genvar i = 0; i < MISS_SLOTS; i++) begin : g_slot
    logic        allocate;
    logic        park_here;
    logic        fetch_here;
    logic        fill_here;
    logic        pick_here;
    logic        acknowledge;
    logic        release_start;
    logic        release_end;
    logic        slot_clock;
    logic [12:0] slot_frame;
    position_t   slot_position;
    logic [1:0]  slot_shard;

    assign allocate      = miss_act && slot_free == SLOT_W'(i);
    assign park_here     = park_act && second_match[i];
    assign fetch_here    = fetch_taken && fetch_taken_slots[i] && state[i] == SLOT_FETCH_QUEUED;
    assign fill_here     = fill_hit && fill_match[i];
    assign pick_here     = completion_load && pick_slot == SLOT_W'(i);
    assign acknowledge   = fill_ack_act && second_match[i];
    assign release_start = release_pop && release_slot == SLOT_W'(i);
    assign release_end   = release_done && release_done_slot == SLOT_W'(i);

    // Fields written once per miss
    pht_clock_gate u_gate (
      .clk     (clk),
      .enable  (allocate),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_frame    <= second_frame;
      slot_position <= second_position;
      slot_shard    <= second_lane;
    end

    assign frame[i]    = slot_frame;
    assign position[i] = slot_position;
    assign shard[i]    = slot_shard;

    // State
    always_ff @(posedge clk) begin
      if (flush) begin
        state[i] <= SLOT_FREE;
      end else if (allocate) begin
        state[i] <= SLOT_FETCH_QUEUED;
      end else if (fetch_here) begin
        state[i] <= SLOT_FETCH_TAKEN;
      end else if (fill_here) begin
        state[i] <= SLOT_FILL_QUEUED;
      end else if (pick_here) begin
        state[i] <= SLOT_FILL_SENT;
      end else if (acknowledge) begin
        state[i] <= SLOT_ACKED;
      end else if (release_start) begin
        state[i] <= SLOT_RELEASING;
      end else if (release_end) begin
        state[i] <= SLOT_FREE;
      end
    end

    // Waiter lists
    always_ff @(posedge clk) begin
      if (flush) begin
        head_a_valid[i] <= 1'b0;
        head_b_valid[i] <= 1'b0;
        turn[i]         <= 1'b0;
      end else if (allocate) begin
        head_a_valid[i] <= !miss_memory;
        head_b_valid[i] <= miss_memory;
        turn[i]         <= !miss_memory;
      end else if (park_here && match_turn) begin
        head_b_valid[i] <= 1'b1;
        turn[i]         <= 1'b0;
      end else if (park_here) begin
        head_a_valid[i] <= 1'b1;
        turn[i]         <= 1'b1;
      end
      if (push_valid && !push_memory && (allocate || park_here)) begin
        head_a[i] <= word_a;
      end
      if (push_valid && push_memory && (allocate || park_here)) begin
        head_b[i] <= word_b;
      end
    end
  end

  assign idle = !second_valid && !release_valid;

endmodule
