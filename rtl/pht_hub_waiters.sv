// ===========================================================================
// pht_hub_waiters.sv : waiter lists and their release
// ===========================================================================

module pht_hub_waiters (
  input  logic        clk,
  input  logic        flush,
  input  logic        test_mode,

  // Pushes from the miss table
  input  logic        push_valid,
  input  logic        push_memory,
  input  logic [7:0]  push_address,
  input  logic [31:0] push_word,
  output logic        own_a,
  output logic        own_b,
  output logic        word_a_valid,
  output logic [7:0]  word_a,
  output logic        word_b_valid,
  output logic [7:0]  word_b,

  // Release
  input  logic        release_valid,
  input  logic [4:0]  release_slot,
  input  logic [12:0] release_frame,
  input  logic [7:0]  release_head_a,
  input  logic        release_head_a_valid,
  input  logic [7:0]  release_head_b,
  input  logic        release_head_b_valid,
  input  logic        release_turn,
  output logic        release_pop,
  output logic        release_done,
  output logic [4:0]  release_done_slot,
  output logic        release_return_a,
  output logic        release_return_b,

  // Released requests
  output logic        out_valid,
  output logic [21:0] out_tag,
  output logic [12:0] out_frame,
  input  logic        out_pop,

  output logic        idle,

  // BIST
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] rdata_a,
  output logic [31:0] rdata_b
);

  localparam int OUT_DEPTH = 8;
  localparam int OUT_W     = $clog2(OUT_DEPTH + 1);
  localparam int ROOM_W    = OUT_W + 1;

  logic        active;
  logic        phase;
  logic [4:0]  slot;
  logic [12:0] frame;
  logic        start;
  logic        room;
  logic        turn_a;
  logic        turn_b;
  logic        consume_a;
  logic        consume_b;
  logic [21:0] tag_a;
  logic [21:0] tag_b;
  logic [1:0]  outstanding_a;
  logic [1:0]  outstanding_b;
  logic        finishing_a;
  logic        finishing_b;
  logic        out_push;
  logic [34:0] out_entry;
  logic [34:0] out_head;
  logic [OUT_W-1:0] out_count;

  // Walk control
  // The memories take turns, which leaves each port free for pushes in the
  // other cycles. The walk begins with the memory of the slot's first
  // waiter (the one that its turn bit does not name), whose list is the
  // longer one, so the last waiter does not trail a cycle behind. A port is
  // claimed in its turn whenever a release runs or waits, because the start
  // of the next slot depends on read data and comes too late for the push
  // decision.
  assign release_done      = active && finishing_a && finishing_b;
  assign start             = release_valid && (!active || release_done);
  assign turn_a            = active && !start && !phase;
  assign turn_b            = active && !start && phase;
  assign own_a             = (active || release_valid) && !phase;
  assign own_b             = (active || release_valid) && phase;
  assign release_pop       = start;
  assign release_done_slot = slot;

  // A read is issued only if its word will find a place in the output queue
  assign room = ROOM_W'(out_count) + ROOM_W'(outstanding_a) + ROOM_W'(outstanding_b) < ROOM_W'(OUT_DEPTH);

  always_ff @(posedge clk) begin
    if (flush) begin
      active <= 1'b0;
      phase  <= 1'b0;
    end else begin
      if (start) begin
        phase <= !release_turn;
      end else begin
        phase <= !phase;
      end
      if (start) begin
        active <= 1'b1;
      end else if (release_done) begin
        active <= 1'b0;
      end
    end
    if (start) begin
      slot  <= release_slot;
      frame <= release_frame;
    end
  end

  // Memories
  pht_hub_waiter_memory u_list_a (
    .clk           (clk),
    .flush         (flush),
    .test_mode     (test_mode),
    .turn          (turn_a),
    .room          (room),
    .start         (start),
    .start_pointer (release_head_a),
    .start_valid   (release_head_a_valid),
    .consume       (consume_a),
    .consume_tag   (tag_a),
    .outstanding   (outstanding_a),
    .finishing     (finishing_a),
    .push_valid    (push_valid && !push_memory),
    .push_address  (push_address),
    .push_word     (push_word),
    .word_valid    (word_a_valid),
    .word          (word_a),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (rdata_a)
  );

  pht_hub_waiter_memory u_list_b (
    .clk           (clk),
    .flush         (flush),
    .test_mode     (test_mode),
    .turn          (turn_b),
    .room          (room),
    .start         (start),
    .start_pointer (release_head_b),
    .start_valid   (release_head_b_valid),
    .consume       (consume_b),
    .consume_tag   (tag_b),
    .outstanding   (outstanding_b),
    .finishing     (finishing_b),
    .push_valid    (push_valid && push_memory),
    .push_address  (push_address),
    .push_word     (push_word),
    .word_valid    (word_b_valid),
    .word          (word_b),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (rdata_b)
  );

  assign release_return_a = consume_a;
  assign release_return_b = consume_b;

  // Output queue of released requests
  assign out_push  = consume_a || consume_b;
  assign out_entry = {consume_a ? tag_a : tag_b, frame};

  pht_hub_queue #(
    .WIDTH (35),
    .DEPTH (OUT_DEPTH)
  ) u_out_queue (
    .clk        (clk),
    .flush      (flush),
    .push       (out_push),
    .push_data  (out_entry),
    .pop        (out_pop),
    .head_valid (out_valid),
    .head_data  (out_head),
    .count      (out_count)
  );

  assign out_tag   = out_head[34:13];
  assign out_frame = out_head[12:0];

  assign idle = !active && !out_valid;

endmodule
