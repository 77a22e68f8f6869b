// ===========================================================================
// pht_shard.sv : one hash-table shard of the engine
// ===========================================================================

module pht_shard
  import pht_pkg::*;
(
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SHARD_SCAN_CHAINS-1:0] scan_in,
  output logic [SHARD_SCAN_CHAINS-1:0] scan_out,

  input  logic [BUS_REQ_W-1:0]         bus_in_req,
  input  logic [BUS_SIDE_W-1:0]        bus_in_side,
  input  logic [BUS_CTRL_W-1:0]        bus_in_ctrl,
  output logic [BUS_REQ_W-1:0]         bus_out_req,
  output logic [BUS_SIDE_W-1:0]        bus_out_side,
  output logic [BUS_CTRL_W-1:0]        bus_out_ctrl,

  input  logic [3*LANE_W-1:0]          rsp_in,
  output logic [4*LANE_W-1:0]          rsp_out,

  input  logic                         ring_in_valid,
  input  logic [31:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [31:0]                  ring_out_data
);

  localparam int ENTRY_W = $clog2(OPS_IN_FLIGHT);
  localparam int PASS_W  = $clog2(PROBE_PAIRS);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // =========================================================================
  // Resets
  // =========================================================================

  logic rst;
  logic ring_rst;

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

  // =========================================================================
  // Tap and core reset sequence
  // =========================================================================

  logic       host_enable;
  logic       host_take;
  bus_req_t   host_request;
  logic       side_take;
  logic       grant_take;
  bus_side_t  side_message;
  logic       pool_empty;
  logic       test_hold;
  logic       clear;
  logic       flush;
  logic       clearing;
  logic [7:0] clear_address;
  logic       return_queue_credit;
  logic       return_side_credit;

  pht_shard_tap u_tap (
    .clk          (clk),
    .rst          (rst),
    .bus_in_req   (bus_in_req),
    .bus_in_side  (bus_in_side),
    .bus_in_ctrl  (bus_in_ctrl),
    .bus_out_req  (bus_out_req),
    .bus_out_side (bus_out_side),
    .bus_out_ctrl (bus_out_ctrl),
    .host_enable  (host_enable),
    .host_take    (host_take),
    .host_request (host_request),
    .side_take    (side_take),
    .grant_take   (grant_take),
    .side_message (side_message),
    .pool_empty   (pool_empty),
    .test_hold    (test_hold),
    .clear        (clear)
  );

  pht_shard_clear u_clear (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .flush         (flush),
    .clearing      (clearing),
    .clear_address (clear_address),
    .host_enable   (host_enable),
    .queue_credit  (return_queue_credit),
    .side_credit   (return_side_credit)
  );

  // =========================================================================
  // Queues and frame stock
  // =========================================================================

  bus_req_t           queue_head;
  logic               queue_pop;
  bus_side_t          side_head;
  logic               side_pop;
  logic               stock_ready;
  logic [12:0]        stock_frame;
  logic               stock_pop;
  logic               wait_push;
  logic               wait_pop;
  logic               wait_ready;
  logic [ENTRY_W-1:0] wait_head;

  pht_shard_input_queue u_input_queue (
    .clk           (clk),
    .flush         (flush),
    .scan_en       (scan_en),
    .write         (host_take),
    .write_request (host_request),
    .pop           (queue_pop),
    .head          (queue_head)
  );

  pht_shard_side_queue u_side_queue (
    .clk           (clk),
    .flush         (flush),
    .write         (side_take),
    .write_message (side_message),
    .pop           (side_pop),
    .head          (side_head)
  );

  pht_shard_stock u_stock (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (grant_take),
    .push_frame (side_message.frame),
    .pop        (stock_pop),
    .ready      (stock_ready),
    .head_frame (stock_frame)
  );

  // =========================================================================
  // Latch table
  // =========================================================================

  logic [7:0]         memory_address0;
  logic [7:0]         memory_address1;
  logic [63:0]        memory_wdata;
  logic [7:0]         memory_ce;
  logic [7:0]         memory_we;
  logic [7:0]         write_over_read;
  logic [511:0]       memory_rdata;

  logic [ENTRY_W-1:0] free_index;
  logic               free_one;
  logic               free_two;
  logic               allocate;
  bus_req_t           allocate_request;
  bus_req_t           replay_request;
  logic               writeback_ready;
  table_word_t        writeback_word;
  position_t          writeback_position;
  logic               writeback_issue;
  logic [39:0]        read_page;
  logic [12:0]        read_frame;
  logic [7:0]         overlay_hit;
  logic [7:0]         overlay_match;
  logic [7:0]         overlay_free;
  logic [7:0]         overlay_valid;
  logic [7:0]         overlay_pending;
  logic [7:0]         overlay_pin_zero;
  logic [7:0]         overlay_pin_full;
  logic [7:0]         overlay_frame_equal;
  logic [ENTRY_W-1:0] overlay_index [8];
  logic               recent_match;
  logic               recent_valid;
  logic               recent_pending;
  logic               recent_pin_zero;
  logic               recent_pin_full;
  logic               recent_frame_equal;
  logic [ENTRY_W-1:0] recent_index;
  position_t          recent_position;
  logic [ENTRY_W-1:0] result_source_index;
  table_word_t        entry_word;
  logic               update_write;
  logic               update_release;
  logic [ENTRY_W-1:0] update_index;
  table_word_t        update_word;
  position_t          update_position;

  pht_shard_wait_queue u_wait_queue (
    .clk        (clk),
    .flush      (flush),
    .push       (wait_push),
    .push_entry (update_index),
    .pop        (wait_pop),
    .ready      (wait_ready),
    .head_entry (wait_head)
  );

  pht_shard_latch_table u_latch_table (
    .clk                 (clk),
    .flush               (flush),
    .scan_en             (scan_en),
    .free_index          (free_index),
    .free_one            (free_one),
    .free_two            (free_two),
    .allocate            (allocate),
    .allocate_request    (allocate_request),
    .replay_index        (wait_head),
    .replay_request      (replay_request),
    .writeback_ready     (writeback_ready),
    .writeback_word      (writeback_word),
    .writeback_position  (writeback_position),
    .writeback_issue     (writeback_issue),
    .memory_address0     (memory_address0),
    .memory_address1     (memory_address1),
    .read_page           (read_page),
    .read_frame          (read_frame),
    .overlay_hit         (overlay_hit),
    .overlay_match       (overlay_match),
    .overlay_free        (overlay_free),
    .overlay_valid       (overlay_valid),
    .overlay_pending     (overlay_pending),
    .overlay_pin_zero    (overlay_pin_zero),
    .overlay_pin_full    (overlay_pin_full),
    .overlay_frame_equal (overlay_frame_equal),
    .overlay_index       (overlay_index),
    .recent_match        (recent_match),
    .recent_valid        (recent_valid),
    .recent_pending      (recent_pending),
    .recent_pin_zero     (recent_pin_zero),
    .recent_pin_full     (recent_pin_full),
    .recent_frame_equal  (recent_frame_equal),
    .recent_index        (recent_index),
    .recent_position     (recent_position),
    .source_index        (result_source_index),
    .source_word         (entry_word),
    .update_write        (update_write),
    .update_release      (update_release),
    .update_index        (update_index),
    .update_word         (update_word),
    .update_position     (update_position)
  );

  // =========================================================================
  // Overflow words
  // =========================================================================

  logic               overflow_write;
  logic [1:0]         overflow_index;
  table_word_t        overflow_word [OVERFLOW_WORDS];

  pht_shard_overflow u_overflow (
    .clk           (clk),
    .flush         (flush),
    .scan_en       (scan_en),
    .write         (overflow_write),
    .write_index   (overflow_index),
    .write_word    (update_word),
    .overflow_word (overflow_word)
  );

  // =========================================================================
  // Pipeline
  // =========================================================================

  logic               issue_valid;
  logic               issue_speculative;
  logic               issue_replay;
  logic               issue_fill;
  logic               issue_recall;
  logic [ENTRY_W-1:0] issue_entry;
  logic [1:0]         issue_op;
  logic [21:0]        issue_tag;
  logic [39:0]        issue_page;
  logic [PASS_W-1:0]  issue_pass;
  logic [12:0]        issue_frame;
  position_t          issue_position;
  logic               issue_keep;
  logic               issue_dropped;

  logic               read_speculative;
  logic               read_replay;
  logic [ENTRY_W-1:0] read_entry;
  logic [OPS_IN_FLIGHT-1:0] read_older;
  logic               age_allocate;
  logic [ENTRY_W-1:0] age_entry;
  logic               update_matchable;
  logic               update_empty;
  logic               update_free;

  logic               result_valid;
  logic               result_replay;
  logic               result_fill;
  logic               result_recall;
  logic [ENTRY_W-1:0] result_entry;
  logic [1:0]         result_op;
  logic [21:0]        result_tag;
  logic [39:0]        result_page;
  logic [PASS_W-1:0]  result_pass;
  logic [12:0]        result_frame;
  logic [7:0]         result_bucket0;
  logic [7:0]         result_bucket1;
  logic               result_found;
  logic               result_empty;
  logic               result_word_valid;
  logic               result_word_pending;
  logic               result_word_pin_zero;
  logic               result_word_pin_full;
  logic               result_word_frame_equal;
  logic               result_target;
  position_t          result_position;
  logic               result_keep;
  logic               result_dropped;
  logic               result_probe;
  logic               result_restart;
  logic               result_previous;
  logic               result_from_entry;
  table_word_t        result_word;

  lane_t              lane;
  logic               queue_credit;
  logic               side_credit;

  // A queue place is freed by the latch stage or returned after a reset
  assign queue_credit = queue_pop || return_queue_credit;
  assign side_credit  = side_pop || return_side_credit;

  pht_shard_schedule u_schedule (
    .clk                (clk),
    .flush              (flush),
    .clearing           (clearing),
    .clear_address      (clear_address),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .side_head          (side_head),
    .side_pop           (side_pop),
    .read_speculative   (read_speculative),
    .read_replay        (read_replay),
    .result_valid       (result_valid),
    .result_probe       (result_probe),
    .result_restart     (result_restart),
    .result_replay      (result_replay),
    .result_entry       (result_entry),
    .result_op          (result_op),
    .result_tag         (result_tag),
    .result_page        (result_page),
    .result_pass        (result_pass),
    .result_bucket0     (result_bucket0),
    .result_bucket1     (result_bucket1),
    .result_keep        (result_keep),
    .result_dropped     (result_dropped),
    .result_position    (result_position),
    .wait_ready         (wait_ready),
    .wait_head          (wait_head),
    .wait_pop           (wait_pop),
    .replay_request     (replay_request),
    .stock_ready        (stock_ready),
    .pool_empty         (pool_empty),
    .free_index         (free_index),
    .free_one           (free_one),
    .free_two           (free_two),
    .allocate           (allocate),
    .allocate_request   (allocate_request),
    .writeback_ready    (writeback_ready),
    .writeback_word     (writeback_word),
    .writeback_position (writeback_position),
    .writeback_issue    (writeback_issue),
    .age_allocate       (age_allocate),
    .age_entry          (age_entry),
    .memory_address0    (memory_address0),
    .memory_address1    (memory_address1),
    .memory_wdata       (memory_wdata),
    .memory_ce          (memory_ce),
    .memory_we          (memory_we),
    .write_over_read    (write_over_read),
    .issue_valid        (issue_valid),
    .issue_speculative  (issue_speculative),
    .issue_replay       (issue_replay),
    .issue_fill         (issue_fill),
    .issue_recall       (issue_recall),
    .issue_entry        (issue_entry),
    .issue_op           (issue_op),
    .issue_tag          (issue_tag),
    .issue_page         (issue_page),
    .issue_pass         (issue_pass),
    .issue_frame        (issue_frame),
    .issue_position     (issue_position),
    .issue_keep         (issue_keep),
    .issue_dropped      (issue_dropped)
  );

  pht_shard_age u_age (
    .clk            (clk),
    .flush          (flush),
    .allocate       (age_allocate),
    .allocate_entry (age_entry),
    .query_entry    (read_entry),
    .older          (read_older)
  );

  pht_shard_read u_read (
    .clk                     (clk),
    .flush                   (flush),
    .issue_valid             (issue_valid),
    .issue_speculative       (issue_speculative),
    .issue_replay            (issue_replay),
    .issue_fill              (issue_fill),
    .issue_recall            (issue_recall),
    .issue_entry             (issue_entry),
    .issue_op                (issue_op),
    .issue_tag               (issue_tag),
    .issue_page              (issue_page),
    .issue_pass              (issue_pass),
    .issue_frame             (issue_frame),
    .issue_position          (issue_position),
    .issue_keep              (issue_keep),
    .issue_dropped           (issue_dropped),
    .memory_address0         (memory_address0),
    .memory_address1         (memory_address1),
    .memory_wdata            (memory_wdata),
    .write_over_read         (write_over_read),
    .memory_rdata            (memory_rdata),
    .read_page               (read_page),
    .read_frame              (read_frame),
    .overlay_hit             (overlay_hit),
    .overlay_match           (overlay_match),
    .overlay_free            (overlay_free),
    .overlay_valid           (overlay_valid),
    .overlay_pending         (overlay_pending),
    .overlay_pin_zero        (overlay_pin_zero),
    .overlay_pin_full        (overlay_pin_full),
    .overlay_frame_equal     (overlay_frame_equal),
    .overlay_index           (overlay_index),
    .recent_match            (recent_match),
    .recent_valid            (recent_valid),
    .recent_pending          (recent_pending),
    .recent_pin_zero         (recent_pin_zero),
    .recent_pin_full         (recent_pin_full),
    .recent_frame_equal      (recent_frame_equal),
    .recent_index            (recent_index),
    .recent_position         (recent_position),
    .overflow_word           (overflow_word),
    .update_matchable        (update_matchable),
    .update_empty            (update_empty),
    .update_free             (update_free),
    .update_write            (update_write),
    .update_position         (update_position),
    .read_speculative        (read_speculative),
    .read_replay             (read_replay),
    .read_entry              (read_entry),
    .read_older              (read_older),
    .result_valid            (result_valid),
    .result_replay           (result_replay),
    .result_fill             (result_fill),
    .result_recall           (result_recall),
    .result_entry            (result_entry),
    .result_op               (result_op),
    .result_tag              (result_tag),
    .result_page             (result_page),
    .result_pass             (result_pass),
    .result_frame            (result_frame),
    .result_bucket0          (result_bucket0),
    .result_bucket1          (result_bucket1),
    .result_found            (result_found),
    .result_empty            (result_empty),
    .result_word_valid       (result_word_valid),
    .result_word_pending     (result_word_pending),
    .result_word_pin_zero    (result_word_pin_zero),
    .result_word_pin_full    (result_word_pin_full),
    .result_word_frame_equal (result_word_frame_equal),
    .result_target           (result_target),
    .result_position         (result_position),
    .result_keep             (result_keep),
    .result_dropped          (result_dropped),
    .result_probe            (result_probe),
    .result_restart          (result_restart),
    .result_previous         (result_previous),
    .result_from_entry       (result_from_entry),
    .result_source_index     (result_source_index),
    .result_word             (result_word)
  );

  pht_shard_update u_update (
    .clk                     (clk),
    .flush                   (flush),
    .result_valid            (result_valid),
    .result_fill             (result_fill),
    .result_recall           (result_recall),
    .result_entry            (result_entry),
    .result_op               (result_op),
    .result_tag              (result_tag),
    .result_page             (result_page),
    .result_frame            (result_frame),
    .result_found            (result_found),
    .result_empty            (result_empty),
    .result_word_valid       (result_word_valid),
    .result_word_pending     (result_word_pending),
    .result_word_pin_zero    (result_word_pin_zero),
    .result_word_pin_full    (result_word_pin_full),
    .result_word_frame_equal (result_word_frame_equal),
    .read_frame              (read_frame),
    .result_target           (result_target),
    .result_position         (result_position),
    .result_probe            (result_probe),
    .result_previous         (result_previous),
    .result_from_entry       (result_from_entry),
    .result_word             (result_word),
    .entry_word              (entry_word),
    .update_write            (update_write),
    .update_release          (update_release),
    .update_index            (update_index),
    .update_word             (update_word),
    .update_position         (update_position),
    .wait_push               (wait_push),
    .overflow_write          (overflow_write),
    .overflow_index          (overflow_index),
    .update_matchable        (update_matchable),
    .update_empty            (update_empty),
    .update_free             (update_free),
    .stock_ready             (stock_ready),
    .stock_frame             (stock_frame),
    .stock_pop               (stock_pop),
    .pool_empty              (pool_empty),
    .starving                (wait_ready),
    .queue_credit            (queue_credit),
    .side_credit             (side_credit),
    .lane                    (lane)
  );

  // =========================================================================
  // Response lanes
  // =========================================================================

  assign rsp_out = {rsp_in, lane};

  // =========================================================================
  // Table memories and BIST
  // =========================================================================

  logic        bist_start;
  logic        bist_sel;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_running;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic        cmd_valid;
  logic [7:0]  cmd_address;
  logic [15:0] cmd_data;
  logic [15:0] status_bist;
  logic        ring_rst_core;

  pht_sram_256x64 u_table_b0w0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[0]),
    .we         (memory_we[0]),
    .addr       (memory_address0),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[0*64 +: 64])
  );

  pht_sram_256x64 u_table_b0w1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[1]),
    .we         (memory_we[1]),
    .addr       (memory_address0),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[1*64 +: 64])
  );

  pht_sram_256x64 u_table_b0w2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[2]),
    .we         (memory_we[2]),
    .addr       (memory_address0),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[2*64 +: 64])
  );

  pht_sram_256x64 u_table_b0w3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[3]),
    .we         (memory_we[3]),
    .addr       (memory_address0),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[3*64 +: 64])
  );

  pht_sram_256x64 u_table_b1w0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[4]),
    .we         (memory_we[4]),
    .addr       (memory_address1),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[4*64 +: 64])
  );

  pht_sram_256x64 u_table_b1w1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[5]),
    .we         (memory_we[5]),
    .addr       (memory_address1),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[5*64 +: 64])
  );

  pht_sram_256x64 u_table_b1w2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[6]),
    .we         (memory_we[6]),
    .addr       (memory_address1),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[6*64 +: 64])
  );

  pht_sram_256x64 u_table_b1w3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce[7]),
    .we         (memory_we[7]),
    .addr       (memory_address1),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (memory_rdata[7*64 +: 64])
  );

  // A start outside test hold is dropped, since the engine is not idle
  assign bist_start = cmd_valid && cmd_address == REG_BIST_CTRL && cmd_data[0] && test_hold;

  // Done and fail survive the core reset and clear on a ring reset
  pht_mbist #(
    .MACROS (8),
    .ADDR_W (8),
    .DATA_W (64)
  ) u_mbist (
    .clk          (clk),
    .rst          (rst),
    .clear_status (ring_rst_core),
    .start        (bist_start),
    .sel          (bist_sel),
    .ce           (bist_ce),
    .we           (bist_we),
    .addr         (bist_addr),
    .wdata        (bist_wdata),
    .rdata        (memory_rdata),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // =========================================================================
  // Ring node
  // =========================================================================

  assign status_bist = {bist_running, bist_done, test_hold, 5'd0, bist_fail};

  pht_ring_node #(
    .NODE_ID (16'h0002)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .clk            (clk),
    .ring_rst       (ring_rst),
    .core_rst       (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_valid      (cmd_valid),
    .cmd_address    (cmd_address),
    .cmd_data       (cmd_data),
    .status_bist    (status_bist),
    .status_drops   (16'd0),
    .status_epoch   (16'd0),
    .ring_rst_core  (ring_rst_core)
  );

endmodule
