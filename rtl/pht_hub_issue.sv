// ===========================================================================
// pht_hub_issue.sv : request bus registers and shard credits
// ===========================================================================

module pht_hub_issue
  import pht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,

  // Host operation
  input  bus_req_t              request,
  input  logic                  next_present,
  input  logic [1:0]            next_shard,
  input  logic [1:0]            next_op,
  output logic                  next_go,

  // Side candidates
  input  logic                  side_enable,
  input  logic                  fill_valid,
  input  logic [1:0]            fill_shard,
  input  logic [12:0]           fill_frame,
  input  position_t             fill_position,
  output logic                  fill_take,
  input  logic                  recall_valid,
  input  logic [1:0]            recall_shard,
  output logic                  recall_take,
  input  logic                  grant_valid,
  input  logic [1:0]            grant_shard,
  input  logic [12:0]           grant_frame,
  output logic                  grant_take,

  // Control group
  input  logic                  pool_empty,
  input  logic                  test_hold,
  input  logic                  clear,

  // Returns
  input  logic [3:0]            queue_credit_return,
  input  logic [3:0]            side_credit_return,
  input  logic [3:0]            lane_pop,
  input  logic [3:0]            frame_op_pop,
  input  logic                  lookup_done,
  input  logic                  park_return_a,
  input  logic                  park_return_b,
  input  logic                  release_return_a,
  input  logic                  release_return_b,

  // Request bus
  output logic [BUS_REQ_W-1:0]  bus_req,
  output logic [BUS_SIDE_W-1:0] bus_side,
  output logic [BUS_CTRL_W-1:0] bus_ctrl,

  output logic                  credits_full,
  output logic                  lanes_idle,
  output logic                  side_reserving,
  output logic [3:0]            frame_ops_idle
);

  localparam int WAITER_WORDS = 256;
  localparam int QUEUE_W      = $clog2(INPUT_QUEUE_DEPTH + 1);
  localparam int SIDE_W       = $clog2(SIDE_QUEUE_DEPTH + 1);
  localparam int SPACE_W      = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam int WAITER_W     = $clog2(WAITER_WORDS + 1);

  // Credits and reservations, per shard
  logic [QUEUE_W-1:0]     queue_credit [SHARD_COUNT];
  logic [SIDE_W-1:0]      side_credit  [SHARD_COUNT];
  logic [SPACE_W-1:0]     lane_space   [SHARD_COUNT];
  logic [SPACE_W-1:0]     frame_ops    [SHARD_COUNT];
  logic [WAITER_W-1:0]    waiter_free_a;
  logic [WAITER_W-1:0]    waiter_free_b;

  logic [SHARD_COUNT-1:0] host_now;
  logic [SHARD_COUNT-1:0] side_lane_now;
  logic                   lookup_now;
  logic                   fill_space;
  logic                   recall_space;
  logic                   side_now;

  // Uses at this edge
  logic [SHARD_COUNT-1:0] request_select;

  assign request_select = request.select;

  always_comb begin
    for (int k = 0; k < SHARD_COUNT; k++) begin
      host_now[k]      = request.valid && request_select[k];
      side_lane_now[k] = (fill_take && fill_shard == 2'(k)) || (recall_take && recall_shard == 2'(k));
    end
  end

  assign lookup_now = request.valid && request.op == OP_LOOKUP;

  // Side field: fill completion, then recall, then grant. A fill completion
  // and a recall each cause a lane message, so they reserve a lane place
  // after the host operation issued at the same edge.
  assign fill_space   = lane_space[fill_shard] > SPACE_W'(host_now[fill_shard]);
  assign recall_space = lane_space[recall_shard] > SPACE_W'(host_now[recall_shard]);
  assign fill_take    = side_enable && fill_valid && side_credit[fill_shard] != '0 && fill_space;
  assign recall_take  = side_enable && !fill_take && recall_valid && side_credit[recall_shard] != '0 && recall_space;
  assign grant_take   = side_enable && !fill_take && !recall_take && grant_valid;
  assign side_now     = fill_take || recall_take || grant_take;

  assign side_reserving = fill_take || recall_take;

  // A lookup-and-pin or an insert can wait in its shard for a frame, and
  // keeps its latch entry and its lane place while it waits. Freeing a miss
  // slot, and so a frame, needs a fill completion, which takes a lane place
  // and a latch entry of the slot's shard. A host operation leaves the
  // shard's input queue only while two latch entries are free. At most
  // OPS_IN_FLIGHT - 2 of these operations are therefore outstanding per
  // shard: two entries then always come free of waiting operations, so the
  // input queue keeps moving and the other host operations end and give
  // their lane places back, whatever they are. A side message that waits
  // for a place holds off host operations to that shard until it has one,
  // and then finds the entry that host operations leave free. Otherwise
  // the engine can deadlock.
  localparam int FRAME_OPS_MAX = OPS_IN_FLIGHT - 2;

  logic [SHARD_COUNT-1:0] fill_blocked;
  logic [SHARD_COUNT-1:0] recall_blocked;
  logic [SHARD_COUNT-1:0] side_waiting;
  logic                   frame_op_now;

  assign frame_op_now = request.valid && (request.op == OP_LOOKUP || request.op == OP_INSERT);

  always_comb begin
    for (int k = 0; k < SHARD_COUNT; k++) begin
      fill_blocked[k]   = side_enable && fill_valid && fill_shard == 2'(k) && side_credit[k] != '0 && !fill_space;
      recall_blocked[k] = side_enable && recall_valid && recall_shard == 2'(k) && side_credit[k] != '0 && !recall_space;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      side_waiting <= '0;
    end else begin
      side_waiting <= fill_blocked | recall_blocked;
    end
  end

  // Issue check for the next edge
  // The counts after this edge are used, so returns at this edge count too.
  // A lane pop depends on host_rsp_ready, which arrives late, so both
  // outcomes are compared first and the pop only selects between them.
  // Without the pop the lane places come back one cycle too late to keep
  // one request per cycle going to one shard.
  logic [SPACE_W:0] next_use;
  logic             next_host;
  logic             next_side;
  logic             next_frame_op;
  logic             queue_ok;
  logic             space_without_pop;
  logic             space_with_pop;
  logic             space_ok;
  logic             frames_without_pop;
  logic             frames_with_pop;
  logic             frames_ok;
  logic             waiter_ok;

  assign next_host          = host_now[next_shard];
  assign next_side          = side_lane_now[next_shard];
  assign next_frame_op      = next_op == OP_LOOKUP || next_op == OP_INSERT;
  assign next_use           = (SPACE_W + 1)'(next_host) + (SPACE_W + 1)'(next_side);
  assign queue_ok           = queue_credit[next_shard] + QUEUE_W'(queue_credit_return[next_shard]) > QUEUE_W'(next_host);
  assign space_without_pop  = (SPACE_W + 1)'(lane_space[next_shard]) > next_use;
  assign space_with_pop     = (SPACE_W + 1)'(lane_space[next_shard]) >= next_use;
  assign space_ok           = lane_pop[next_shard] ? space_with_pop : space_without_pop;
  assign frames_without_pop = frame_ops[next_shard] + SPACE_W'(frame_op_now && next_host) < SPACE_W'(FRAME_OPS_MAX);
  assign frames_with_pop    = frame_ops[next_shard] + SPACE_W'(frame_op_now && next_host) <= SPACE_W'(FRAME_OPS_MAX);
  assign frames_ok          = !next_frame_op || (frame_op_pop[next_shard] ? frames_with_pop : frames_without_pop);
  assign waiter_ok          = next_op != OP_LOOKUP || (waiter_free_a > WAITER_W'(lookup_now) && waiter_free_b > WAITER_W'(lookup_now));
  assign next_go            = next_present && !side_waiting[next_shard] && queue_ok && space_ok && frames_ok && waiter_ok;

  // Counters
  always_ff @(posedge clk) begin
    if (flush) begin
      for (int k = 0; k < SHARD_COUNT; k++) begin
        queue_credit[k] <= '0;
        side_credit[k]  <= '0;
        lane_space[k]   <= SPACE_W'(LANE_QUEUE_DEPTH);
        frame_ops[k]    <= '0;
      end
      waiter_free_a <= WAITER_W'(WAITER_WORDS);
      waiter_free_b <= WAITER_W'(WAITER_WORDS);
    end else begin
      for (int k = 0; k < SHARD_COUNT; k++) begin
        queue_credit[k] <= queue_credit[k] + QUEUE_W'(queue_credit_return[k]) - QUEUE_W'(host_now[k]);
        side_credit[k]  <= side_credit[k] + SIDE_W'(side_credit_return[k]) - SIDE_W'(side_lane_now[k]);
        lane_space[k]   <= lane_space[k] + SPACE_W'(lane_pop[k]) - SPACE_W'(host_now[k]) - SPACE_W'(side_lane_now[k]);
        frame_ops[k]    <= frame_ops[k] + SPACE_W'(frame_op_now && host_now[k]) - SPACE_W'(frame_op_pop[k]);
      end
      waiter_free_a <= waiter_free_a + WAITER_W'(lookup_done) + WAITER_W'(park_return_a) + WAITER_W'(release_return_a) - WAITER_W'(lookup_now);
      waiter_free_b <= waiter_free_b + WAITER_W'(lookup_done) + WAITER_W'(park_return_b) + WAITER_W'(release_return_b) - WAITER_W'(lookup_now);
    end
  end

  always_comb begin
    credits_full = 1'b1;
    lanes_idle   = 1'b1;
    for (int k = 0; k < SHARD_COUNT; k++) begin
      if (queue_credit[k] != QUEUE_W'(INPUT_QUEUE_DEPTH) || side_credit[k] != SIDE_W'(SIDE_QUEUE_DEPTH)) begin
        credits_full = 1'b0;
      end
      if (lane_space[k] != SPACE_W'(LANE_QUEUE_DEPTH)) begin
        lanes_idle = 1'b0;
      end
    end
  end

  // Shards with no lookup or insert outstanding
  always_comb begin
    for (int k = 0; k < SHARD_COUNT; k++) begin
      frame_ops_idle[k] = frame_ops[k] == '0;
    end
  end

  // Side message
  bus_side_t side_message;

  always_comb begin
    side_message       = '0;
    side_message.valid = 1'b1;
    if (fill_take) begin
      side_message.select   = SHARD_COUNT'(1) << fill_shard;
      side_message.kind     = SIDE_FILL;
      side_message.frame    = fill_frame;
      side_message.position = fill_position;
    end else if (recall_take) begin
      side_message.select = SHARD_COUNT'(1) << recall_shard;
      side_message.kind = SIDE_RECALL;
    end else begin
      side_message.select = SHARD_COUNT'(1) << grant_shard;
      side_message.kind  = SIDE_GRANT;
      side_message.frame = grant_frame;
    end
  end

  // Request bus registers
  logic                  request_valid;
  logic [BUS_REQ_W-2:0]  request_fields;
  logic                  side_valid;
  logic [BUS_SIDE_W-2:0] side_fields;
  bus_ctrl_t             control_word;

  always_ff @(posedge clk) begin
    if (flush) begin
      request_valid <= 1'b0;
      side_valid    <= 1'b0;
    end else begin
      request_valid <= request.valid;
      side_valid    <= side_now;
    end
    if (request.valid) begin
      request_fields <= request[BUS_REQ_W-2:0];
    end
    if (side_now) begin
      side_fields <= side_message[BUS_SIDE_W-2:0];
    end
  end

  // The clear pulse leaves after the hub's own flush, so the control group
  // takes only the core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      control_word <= '0;
    end else begin
      control_word.pool_empty <= pool_empty;
      control_word.test_hold  <= test_hold;
      control_word.clear      <= clear;
    end
  end

  assign bus_req  = {request_valid, request_fields};
  assign bus_side = {side_valid, side_fields};
  assign bus_ctrl = control_word;

endmodule
