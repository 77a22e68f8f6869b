// ===========================================================================
// pht_top.sv : page hash translation engine, hub and four shards
// ===========================================================================

module pht_top
  import pht_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,

  input  logic                       host_req_valid,
  output logic                       host_req_ready,
  input  logic [63:0]                host_req_data,
  output logic                       host_rsp_valid,
  input  logic                       host_rsp_ready,
  output logic [39:0]                host_rsp_data,

  output logic                       mem_fetch_valid,
  input  logic                       mem_fetch_ready,
  output logic [55:0]                mem_fetch_data,
  input  logic                       mem_fill_valid,
  input  logic [12:0]                mem_fill_frame,
  input  logic [2:0]                 mem_fill_epoch,

  input  logic                       ring_in_valid,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [31:0]                ring_out_data,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int HUB_SCAN_BASE = SHARD_COUNT * SHARD_SCAN_CHAINS;

  // =========================================================================
  // Resets and ring node
  // =========================================================================

  logic        rst;
  logic        ring_rst;
  logic        ring_rst_core;
  logic        cmd_valid;
  logic [7:0]  cmd_address;
  logic [15:0] cmd_data;
  logic [15:0] status_bist;
  logic [15:0] fill_drops;
  logic [2:0]  epoch;
  logic        hub_ring_valid;
  logic [31:0] hub_ring_data;

  pht_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  pht_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_raw (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  pht_ring_node #(
    .NODE_ID (16'h0001)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .clk            (clk),
    .ring_rst       (ring_rst),
    .core_rst       (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (hub_ring_valid),
    .ring_out_data  (hub_ring_data),
    .cmd_valid      (cmd_valid),
    .cmd_address    (cmd_address),
    .cmd_data       (cmd_data),
    .status_bist    (status_bist),
    .status_drops   (fill_drops),
    .status_epoch   ({13'd0, epoch}),
    .ring_rst_core  (ring_rst_core)
  );

  // =========================================================================
  // Control
  // =========================================================================

  logic accept_enable;
  logic side_enable;
  logic fill_enable;
  logic flush;
  logic bus_clear;
  logic test_hold;
  logic bist_start;
  logic bist_accept;
  logic running;
  logic run_end;
  logic clear_drops;
  logic reset_drops;
  logic credits_full;
  logic drain_idle;
  logic test_done;

  pht_hub_control u_control (
    .clk           (clk),
    .rst           (rst),
    .ring_rst_core (ring_rst_core),
    .cmd_valid     (cmd_valid),
    .cmd_address   (cmd_address),
    .cmd_data      (cmd_data),
    .credits_full  (credits_full),
    .drain_idle    (drain_idle),
    .test_done     (test_done),
    .accept_enable (accept_enable),
    .side_enable   (side_enable),
    .fill_enable   (fill_enable),
    .flush         (flush),
    .bus_clear     (bus_clear),
    .test_hold     (test_hold),
    .bist_start    (bist_start),
    .bist_accept   (bist_accept),
    .running       (running),
    .run_end       (run_end),
    .clear_drops   (clear_drops),
    .reset_drops   (reset_drops),
    .epoch         (epoch)
  );

  // =========================================================================
  // Host input and issue
  // =========================================================================

  logic                  next_present;
  logic [1:0]            next_shard;
  logic [1:0]            next_op;
  logic                  next_go;
  bus_req_t              request;
  logic                  host_empty;

  logic                  completion_valid;
  logic [1:0]            completion_shard;
  logic [12:0]           completion_frame;
  position_t             completion_position;
  logic                  completion_take;
  logic                  recall_valid;
  logic [1:0]            recall_shard;
  logic                  recall_take;
  logic                  grant_valid;
  logic [1:0]            grant_shard;
  logic [12:0]           grant_frame;
  logic                  grant_take;
  logic                  pool_empty;

  logic [3:0]            queue_credit_return;
  logic [3:0]            side_credit_return;
  logic [3:0]            stock_take;
  logic [3:0]            starving;
  logic [3:0]            delete_return;
  logic [3:0]            lane_pop;
  logic [3:0]            frame_op_pop;
  logic                  lookup_done;
  logic                  park_return_a;
  logic                  park_return_b;
  logic                  release_return_a;
  logic                  release_return_b;
  logic                  lanes_idle;
  logic                  side_reserving;
  logic [3:0]            frame_ops_idle;

  logic [BUS_REQ_W-1:0]  bus_req  [SHARD_COUNT + 1];
  logic [BUS_SIDE_W-1:0] bus_side [SHARD_COUNT + 1];
  logic [BUS_CTRL_W-1:0] bus_ctrl [SHARD_COUNT + 1];

  pht_hub_host_input u_host_input (
    .clk            (clk),
    .flush          (flush),
    .accept_enable  (accept_enable),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .next_present   (next_present),
    .next_shard     (next_shard),
    .next_op        (next_op),
    .next_go        (next_go),
    .request        (request),
    .empty          (host_empty)
  );

  pht_hub_issue u_issue (
    .clk                 (clk),
    .rst                 (rst),
    .flush               (flush),
    .request             (request),
    .next_present        (next_present),
    .next_shard          (next_shard),
    .next_op             (next_op),
    .next_go             (next_go),
    .side_enable         (side_enable),
    .fill_valid          (completion_valid),
    .fill_shard          (completion_shard),
    .fill_frame          (completion_frame),
    .fill_position       (completion_position),
    .fill_take           (completion_take),
    .recall_valid        (recall_valid),
    .recall_shard        (recall_shard),
    .recall_take         (recall_take),
    .grant_valid         (grant_valid),
    .grant_shard         (grant_shard),
    .grant_frame         (grant_frame),
    .grant_take          (grant_take),
    .pool_empty          (pool_empty),
    .test_hold           (test_hold),
    .clear               (bus_clear),
    .queue_credit_return (queue_credit_return),
    .side_credit_return  (side_credit_return),
    .lane_pop            (lane_pop),
    .frame_op_pop        (frame_op_pop),
    .lookup_done         (lookup_done),
    .park_return_a       (park_return_a),
    .park_return_b       (park_return_b),
    .release_return_a    (release_return_a),
    .release_return_b    (release_return_b),
    .bus_req             (bus_req[0]),
    .bus_side            (bus_side[0]),
    .bus_ctrl            (bus_ctrl[0]),
    .credits_full        (credits_full),
    .lanes_idle          (lanes_idle),
    .side_reserving      (side_reserving),
    .frame_ops_idle      (frame_ops_idle)
  );

  // =========================================================================
  // Response lanes
  // =========================================================================

  logic [4*LANE_W-1:0] rsp_out [SHARD_COUNT];
  lane_t [3:0]         lane_head;

  for (genvar k = 0; k < SHARD_COUNT; k++) begin : g_lane
    pht_hub_lane_queue u_lane_queue (
      .clk           (clk),
      .flush         (flush),
      .scan_en       (scan_en),
      .lane_in       (rsp_out[0][k*LANE_W +: LANE_W]),
      .pop           (lane_pop[k]),
      .head          (lane_head[k]),
      .queue_credit  (queue_credit_return[k]),
      .side_credit   (side_credit_return[k]),
      .stock_take    (stock_take[k]),
      .starving      (starving[k]),
      .delete_return (delete_return[k])
    );
  end

  // =========================================================================
  // Merge
  // =========================================================================

  logic        release_out_valid;
  logic [21:0] release_out_tag;
  logic [12:0] release_out_frame;
  logic        release_out_pop;
  logic        frame_return_valid;
  logic [12:0] frame_return;
  logic        insert_done;
  logic        control_advance;
  lane_t       control_message;
  logic [1:0]  control_lane;
  logic        merge_idle;

  pht_hub_merge u_merge (
    .clk                (clk),
    .flush              (flush),
    .lane_head          (lane_head),
    .lane_pop           (lane_pop),
    .frame_op_pop       (frame_op_pop),
    .release_valid      (release_out_valid),
    .release_tag        (release_out_tag),
    .release_frame      (release_out_frame),
    .release_pop        (release_out_pop),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_ready     (host_rsp_ready),
    .host_rsp_data      (host_rsp_data),
    .frame_return_valid (frame_return_valid),
    .frame_return       (frame_return),
    .lookup_done        (lookup_done),
    .insert_done        (insert_done),
    .control_advance    (control_advance),
    .control_message    (control_message),
    .control_lane       (control_lane),
    .idle               (merge_idle)
  );

  // =========================================================================
  // Miss table, waiter lists, fetch and fill
  // =========================================================================

  logic        own_a;
  logic        own_b;
  logic        word_a_valid;
  logic [7:0]  word_a;
  logic        word_b_valid;
  logic [7:0]  word_b;
  logic        push_valid;
  logic        push_memory;
  logic [7:0]  push_address;
  logic [31:0] push_word;
  logic        fetch_room;
  logic        fetch_push;
  logic [4:0]  fetch_push_slot;
  logic [12:0] fetch_push_frame;
  logic [39:0] fetch_push_page;
  logic        fetch_taken;
  logic [MISS_SLOTS-1:0] fetch_taken_slots;
  logic        fill_valid;
  logic [12:0] fill_frame;
  logic        fill_epoch_ok;
  logic        fill_drop;
  logic        release_valid;
  logic [4:0]  release_slot;
  logic [12:0] release_frame;
  logic [7:0]  release_head_a;
  logic        release_head_a_valid;
  logic [7:0]  release_head_b;
  logic        release_head_b_valid;
  logic        release_turn;
  logic        release_pop;
  logic        release_done;
  logic [4:0]  release_done_slot;
  logic        recall_ack_valid;
  logic        recall_ack_returned;
  logic [12:0] recall_ack_frame;
  logic        table_idle;
  logic        waiters_idle;

  pht_hub_miss_table u_miss_table (
    .clk                  (clk),
    .flush                (flush),
    .scan_en              (scan_en),
    .control_message      (control_message),
    .control_lane         (control_lane),
    .control_advance      (control_advance),
    .own_a                (own_a),
    .own_b                (own_b),
    .word_a_valid         (word_a_valid),
    .word_a               (word_a),
    .word_b_valid         (word_b_valid),
    .word_b               (word_b),
    .push_valid           (push_valid),
    .push_memory          (push_memory),
    .push_address         (push_address),
    .push_word            (push_word),
    .park_return_a        (park_return_a),
    .park_return_b        (park_return_b),
    .fetch_room           (fetch_room),
    .fetch_push           (fetch_push),
    .fetch_push_slot      (fetch_push_slot),
    .fetch_push_frame     (fetch_push_frame),
    .fetch_push_page      (fetch_push_page),
    .fetch_taken          (fetch_taken),
    .fetch_taken_slots    (fetch_taken_slots),
    .fill_valid           (fill_valid),
    .fill_frame           (fill_frame),
    .fill_epoch_ok        (fill_epoch_ok),
    .fill_drop            (fill_drop),
    .completion_valid     (completion_valid),
    .completion_shard     (completion_shard),
    .completion_frame     (completion_frame),
    .completion_position  (completion_position),
    .completion_take      (completion_take),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_frame        (release_frame),
    .release_head_a       (release_head_a),
    .release_head_a_valid (release_head_a_valid),
    .release_head_b       (release_head_b),
    .release_head_b_valid (release_head_b_valid),
    .release_turn         (release_turn),
    .release_pop          (release_pop),
    .release_done         (release_done),
    .release_done_slot    (release_done_slot),
    .recall_ack_valid     (recall_ack_valid),
    .recall_ack_returned  (recall_ack_returned),
    .recall_ack_frame     (recall_ack_frame),
    .idle                 (table_idle)
  );

  logic        waiter_bist_sel;
  logic        waiter_bist_ce;
  logic        waiter_bist_we;
  logic [7:0]  waiter_bist_addr;
  logic [31:0] waiter_bist_wdata;
  logic [31:0] waiter_rdata_a;
  logic [31:0] waiter_rdata_b;

  pht_hub_waiters u_waiters (
    .clk                  (clk),
    .flush                (flush),
    .test_mode            (test_mode),
    .push_valid           (push_valid),
    .push_memory          (push_memory),
    .push_address         (push_address),
    .push_word            (push_word),
    .own_a                (own_a),
    .own_b                (own_b),
    .word_a_valid         (word_a_valid),
    .word_a               (word_a),
    .word_b_valid         (word_b_valid),
    .word_b               (word_b),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .release_frame        (release_frame),
    .release_head_a       (release_head_a),
    .release_head_a_valid (release_head_a_valid),
    .release_head_b       (release_head_b),
    .release_head_b_valid (release_head_b_valid),
    .release_turn         (release_turn),
    .release_pop          (release_pop),
    .release_done         (release_done),
    .release_done_slot    (release_done_slot),
    .release_return_a     (release_return_a),
    .release_return_b     (release_return_b),
    .out_valid            (release_out_valid),
    .out_tag              (release_out_tag),
    .out_frame            (release_out_frame),
    .out_pop              (release_out_pop),
    .idle                 (waiters_idle),
    .bist_sel             (waiter_bist_sel),
    .bist_ce              (waiter_bist_ce),
    .bist_we              (waiter_bist_we),
    .bist_addr            (waiter_bist_addr),
    .bist_wdata           (waiter_bist_wdata),
    .rdata_a              (waiter_rdata_a),
    .rdata_b              (waiter_rdata_b)
  );

  pht_hub_fetch u_fetch (
    .clk             (clk),
    .flush           (flush),
    .room            (fetch_room),
    .push            (fetch_push),
    .push_slot       (fetch_push_slot),
    .push_frame      (fetch_push_frame),
    .push_page       (fetch_push_page),
    .epoch           (epoch),
    .mem_fetch_valid (mem_fetch_valid),
    .mem_fetch_ready (mem_fetch_ready),
    .mem_fetch_data  (mem_fetch_data),
    .taken           (fetch_taken),
    .taken_slots     (fetch_taken_slots)
  );

  pht_hub_fill u_fill (
    .clk            (clk),
    .flush          (flush),
    .reset_drops    (reset_drops),
    .enable         (fill_enable),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_frame (mem_fill_frame),
    .mem_fill_epoch (mem_fill_epoch),
    .epoch          (epoch),
    .fill_valid     (fill_valid),
    .fill_frame     (fill_frame),
    .fill_epoch_ok  (fill_epoch_ok),
    .drop           (fill_drop),
    .clear_drops    (clear_drops),
    .fill_drops     (fill_drops)
  );

  // =========================================================================
  // Free frames and grants
  // =========================================================================

  logic        none_free;
  logic        grant_frame_ready;
  logic        free_bist_sel;
  logic        free_bist_ce;
  logic        free_bist_we;
  logic [10:0] free_bist_addr;
  logic [38:0] free_bist_wdata;
  logic [38:0] free_rdata;

  pht_hub_free_frames u_free_frames (
    .clk            (clk),
    .flush          (flush),
    .test_mode      (test_mode),
    .return_a_valid (frame_return_valid),
    .return_a_frame (frame_return),
    .return_b_valid (recall_ack_valid && recall_ack_returned),
    .return_b_frame (recall_ack_frame),
    .take           (grant_take),
    .head_valid     (grant_frame_ready),
    .head_frame     (grant_frame),
    .none_free      (none_free),
    .bist_sel       (free_bist_sel),
    .bist_ce        (free_bist_ce),
    .bist_we        (free_bist_we),
    .bist_addr      (free_bist_addr),
    .bist_wdata     (free_bist_wdata),
    .rdata          (free_rdata)
  );

  pht_hub_grants u_grants (
    .clk                 (clk),
    .flush               (flush),
    .stock_take          (stock_take),
    .starving            (starving),
    .frame_ops_idle      (frame_ops_idle),
    .grant_take          (grant_take),
    .recall_take         (recall_take),
    .recall_ack_valid    (recall_ack_valid),
    .recall_ack_returned (recall_ack_returned),
    .insert_done         (insert_done),
    .slot_freed          (release_done),
    .delete_return       (delete_return),
    .frame_returned      (frame_return_valid),
    .none_free           (none_free),
    .frame_ready         (grant_frame_ready),
    .grant_valid         (grant_valid),
    .grant_shard         (grant_shard),
    .recall_valid        (recall_valid),
    .recall_shard        (recall_shard),
    .pool_empty          (pool_empty)
  );

  // =========================================================================
  // BIST
  // =========================================================================

  // The engine is idle for BIST when no request or message is anywhere in
  // the hub, every lane place has come back and no side message that
  // reserves one leaves at this edge.
  assign drain_idle = host_empty && lanes_idle && !side_reserving && merge_idle && table_idle && waiters_idle;

  pht_hub_bist u_bist (
    .clk            (clk),
    .rst            (rst),
    .ring_rst_core  (ring_rst_core),
    .start          (bist_start),
    .accept         (bist_accept),
    .run_end        (run_end),
    .running        (running),
    .test_hold      (test_hold),
    .test_done      (test_done),
    .status         (status_bist),
    .free_sel       (free_bist_sel),
    .free_ce        (free_bist_ce),
    .free_we        (free_bist_we),
    .free_addr      (free_bist_addr),
    .free_wdata     (free_bist_wdata),
    .free_rdata     (free_rdata),
    .waiter_sel     (waiter_bist_sel),
    .waiter_ce      (waiter_bist_ce),
    .waiter_we      (waiter_bist_we),
    .waiter_addr    (waiter_bist_addr),
    .waiter_wdata   (waiter_bist_wdata),
    .waiter_rdata_a (waiter_rdata_a),
    .waiter_rdata_b (waiter_rdata_b)
  );

  // =========================================================================
  // Shards
  // =========================================================================

  logic                  ring_valid [SHARD_COUNT + 1];
  logic [31:0]           ring_data  [SHARD_COUNT + 1];
  logic [3*LANE_W-1:0]   rsp_in     [SHARD_COUNT];

  assign ring_valid[0] = hub_ring_valid;
  assign ring_data[0]  = hub_ring_data;

  // Lanes 0 to 2 of a shard's east neighbour pass on as its lanes 1 to 3
  assign rsp_in[0] = rsp_out[1][3*LANE_W-1:0];
  assign rsp_in[1] = rsp_out[2][3*LANE_W-1:0];
  assign rsp_in[2] = rsp_out[3][3*LANE_W-1:0];
  assign rsp_in[3] = '0;

  pht_shard u_shard0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out       (scan_out[0*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .bus_in_req     (bus_req[0]),
    .bus_in_side    (bus_side[0]),
    .bus_in_ctrl    (bus_ctrl[0]),
    .bus_out_req    (bus_req[1]),
    .bus_out_side   (bus_side[1]),
    .bus_out_ctrl   (bus_ctrl[1]),
    .rsp_in         (rsp_in[0]),
    .rsp_out        (rsp_out[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  pht_shard u_shard1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out       (scan_out[1*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .bus_in_req     (bus_req[1]),
    .bus_in_side    (bus_side[1]),
    .bus_in_ctrl    (bus_ctrl[1]),
    .bus_out_req    (bus_req[2]),
    .bus_out_side   (bus_side[2]),
    .bus_out_ctrl   (bus_ctrl[2]),
    .rsp_in         (rsp_in[1]),
    .rsp_out        (rsp_out[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  pht_shard u_shard2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out       (scan_out[2*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .bus_in_req     (bus_req[2]),
    .bus_in_side    (bus_side[2]),
    .bus_in_ctrl    (bus_ctrl[2]),
    .bus_out_req    (bus_req[3]),
    .bus_out_side   (bus_side[3]),
    .bus_out_ctrl   (bus_ctrl[3]),
    .rsp_in         (rsp_in[2]),
    .rsp_out        (rsp_out[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  pht_shard u_shard3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .scan_out       (scan_out[3*SHARD_SCAN_CHAINS +: SHARD_SCAN_CHAINS]),
    .bus_in_req     (bus_req[3]),
    .bus_in_side    (bus_side[3]),
    .bus_in_ctrl    (bus_ctrl[3]),
    .bus_out_req    (bus_req[4]),
    .bus_out_side   (bus_side[4]),
    .bus_out_ctrl   (bus_ctrl[4]),
    .rsp_in         (rsp_in[3]),
    .rsp_out        (rsp_out[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  assign ring_out_valid = ring_valid[SHARD_COUNT];
  assign ring_out_data  = ring_data[SHARD_COUNT];

  // Hub chains are stitched after synthesis
  assign scan_out[HUB_SCAN_BASE +: HUB_SCAN_CHAINS] = '0;

endmodule
