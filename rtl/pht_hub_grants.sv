// ===========================================================================
// pht_hub_grants.sv : shard stock counts, grants, recalls, pool state
// ===========================================================================

module pht_hub_grants
  import pht_pkg::*;
(
  input  logic       clk,
  input  logic       flush,

  input  logic [3:0] stock_take,
  input  logic [3:0] starving,
  input  logic [3:0] frame_ops_idle,
  input  logic       grant_take,
  input  logic       recall_take,
  input  logic       recall_ack_valid,
  input  logic       recall_ack_returned,
  input  logic       insert_done,
  input  logic       slot_freed,
  input  logic [3:0] delete_return,
  input  logic       frame_returned,
  input  logic       none_free,
  input  logic       frame_ready,

  output logic       grant_valid,
  output logic [1:0] grant_shard,
  output logic       recall_valid,
  output logic [1:0] recall_shard,
  output logic       pool_empty
);

  localparam int STOCK_W     = $clog2(STOCK_DEPTH + 1);
  localparam int COMMITTED_W = $clog2(MISS_SLOTS + 1);
  localparam int RETURNS_W   = $clog2(SHARD_COUNT * LANE_QUEUE_DEPTH + 1);

  // Frames handed to the shards and not yet back in the pool or in an
  // entry: the stocks, frames taken for a miss or an insert whose message
  // has not been handled, and the miss slots. Keeping this under
  // MISS_SLOTS means a miss always finds a free slot. The frames in idle
  // stocks count too, so one is recalled for a starving shard that finds
  // the count at MISS_SLOTS.
  logic [STOCK_W-1:0]     stock [SHARD_COUNT];
  logic [COMMITTED_W-1:0] committed;
  logic [3:0]             claimed;
  logic                   recall_outstanding;
  logic                   target_valid;
  logic [1:0]             target;
  logic [1:0]             rotation;

  logic [STOCK_W-1:0]     stock_next [SHARD_COUNT];
  logic [COMMITTED_W-1:0] committed_next;
  logic                   recall_returned;
  logic [3:0]             eligible;
  logic [3:0]             preferred;
  logic [3:0]             candidates;
  logic [1:0]             target_next;
  logic [3:0]             has_stock;
  logic [3:0]             unserved;
  logic [3:0]             recall_preferred;
  logic [3:0]             recall_candidates;
  logic [3:0]             recall_sources;
  logic [1:0]             recall_next;
  logic                   all_stocks_empty;
  logic                   budget_full;
  logic [RETURNS_W-1:0]   returns_queued;
  logic [RETURNS_W-1:0]   returns_arriving;
  logic                   nothing_free;

  // Frames of OK deletes whose RSP waits in a lane queue count as free
  always_comb begin
    returns_arriving = '0;
    for (int k = 0; k < SHARD_COUNT; k++) begin
      returns_arriving = returns_arriving + RETURNS_W'(delete_return[k]);
    end
  end

  assign nothing_free = none_free && returns_queued == '0 && delete_return == '0;

  assign recall_returned = recall_ack_valid && recall_ack_returned;

  // Counts after this edge
  always_comb begin
    for (int k = 0; k < SHARD_COUNT; k++) begin
      stock_next[k] = stock[k] + STOCK_W'(grant_take && target == 2'(k)) - STOCK_W'(stock_take[k]);
    end
  end

  assign committed_next = committed + COMMITTED_W'(grant_take) - COMMITTED_W'(recall_returned) - COMMITTED_W'(insert_done) - COMMITTED_W'(slot_freed);

  // Grant target: a starving shard first, then round robin
  always_comb begin
    for (int k = 0; k < SHARD_COUNT; k++) begin
      eligible[k] = stock_next[k] < STOCK_W'(STOCK_DEPTH);
    end
  end

  assign preferred  = eligible & starving;
  assign candidates = preferred != '0 ? preferred : eligible;

  always_comb begin
    target_next = rotation;
    for (int step = SHARD_COUNT - 1; step >= 0; step--) begin
      if (candidates[2'(rotation + 2'(step))]) begin
        target_next = rotation + 2'(step);
      end
    end
  end

  // Recall source
  // A recall serves a starving shard with no frame on its way, when no frame
  // is free or the count is at MISS_SLOTS. A shard's starving flag reaches
  // the hub several cycles after its grant, and falls while the replayed
  // operation is still on its way to the stock. A shard seen starving with
  // a frame in its stock is therefore claimed, and is no recall source
  // until it takes a frame or has no lookup or insert left. Idle shards go
  // first.
  always_comb begin
    for (int k = 0; k < SHARD_COUNT; k++) begin
      has_stock[k] = stock[k] != '0;
    end
  end

  assign unserved          = starving & ~has_stock;
  assign recall_candidates = has_stock & ~starving & ~claimed;
  assign recall_preferred  = recall_candidates & frame_ops_idle;
  assign recall_sources    = recall_preferred != '0 ? recall_preferred : recall_candidates;
  assign all_stocks_empty  = has_stock == '0;
  assign budget_full       = committed_next >= COMMITTED_W'(MISS_SLOTS);

  always_comb begin
    recall_next = '0;
    for (int k = SHARD_COUNT - 1; k >= 0; k--) begin
      if (recall_sources[k]) begin
        recall_next = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int k = 0; k < SHARD_COUNT; k++) begin
        stock[k] <= '0;
      end
      committed          <= '0;
      claimed            <= '0;
      recall_outstanding <= 1'b0;
      recall_valid       <= 1'b0;
      target_valid       <= 1'b0;
      rotation           <= '0;
      returns_queued     <= '0;
      pool_empty         <= 1'b0;
    end else begin
      for (int k = 0; k < SHARD_COUNT; k++) begin
        stock[k] <= stock_next[k];
      end
      committed    <= committed_next;
      claimed      <= (starving & has_stock) | (claimed & ~stock_take & ~frame_ops_idle);
      target_valid <= eligible != '0 && committed_next < COMMITTED_W'(MISS_SLOTS);
      if (grant_take) begin
        rotation <= target + 2'd1;
      end
      if (recall_take) begin
        recall_outstanding <= 1'b1;
      end else if (recall_ack_valid) begin
        recall_outstanding <= 1'b0;
      end
      returns_queued <= returns_queued + returns_arriving - RETURNS_W'(frame_returned);
      recall_valid   <= (nothing_free || budget_full) && unserved != '0 && recall_sources != '0 && !recall_outstanding && !recall_take;
      pool_empty     <= nothing_free && all_stocks_empty && !recall_outstanding;
    end
    target       <= target_next;
    recall_shard <= recall_next;
  end

  assign grant_valid = target_valid && frame_ready;
  assign grant_shard = target;

endmodule
