// ===========================================================================
// pht_shard_schedule.sv : latch stage and memory input registers
// ===========================================================================

module pht_shard_schedule
  import pht_pkg::*;
#(
  localparam int ENTRY_W = $clog2(OPS_IN_FLIGHT),
  localparam int PASS_W  = $clog2(PROBE_PAIRS)
) (
  input  logic               clk,
  input  logic               flush,
  input  logic               clearing,
  input  logic [7:0]         clear_address,

  // Queues
  input  bus_req_t           queue_head,
  output logic               queue_pop,
  input  bus_side_t          side_head,
  output logic               side_pop,

  // Read and update stages
  input  logic               read_speculative,
  input  logic               read_replay,
  input  logic               result_valid,
  input  logic               result_probe,
  input  logic               result_restart,
  input  logic               result_replay,
  input  logic [ENTRY_W-1:0] result_entry,
  input  logic [1:0]         result_op,
  input  logic [21:0]        result_tag,
  input  logic [39:0]        result_page,
  input  logic [PASS_W-1:0]  result_pass,
  input  logic [7:0]         result_bucket0,
  input  logic [7:0]         result_bucket1,
  input  logic               result_keep,
  input  logic               result_dropped,
  input  position_t          result_position,

  // Waiting operations
  input  logic               wait_ready,
  input  logic [ENTRY_W-1:0] wait_head,
  output logic               wait_pop,
  input  bus_req_t           replay_request,
  input  logic               stock_ready,
  input  logic               pool_empty,

  // Latch table
  input  logic [ENTRY_W-1:0] free_index,
  input  logic               free_one,
  input  logic               free_two,
  output logic               allocate,
  output bus_req_t           allocate_request,
  input  logic               writeback_ready,
  input  table_word_t        writeback_word,
  input  position_t          writeback_position,
  output logic               writeback_issue,

  // Allocation order
  output logic               age_allocate,
  output logic [ENTRY_W-1:0] age_entry,

  // Memory inputs
  output logic [7:0]         memory_address0,
  output logic [7:0]         memory_address1,
  output logic [63:0]        memory_wdata,
  output logic [7:0]         memory_ce,
  output logic [7:0]         memory_we,
  output logic [7:0]         write_over_read,

  // Operation in the latch stage registers
  output logic               issue_valid,
  output logic               issue_speculative,
  output logic               issue_replay,
  output logic               issue_fill,
  output logic               issue_recall,
  output logic [ENTRY_W-1:0] issue_entry,
  output logic [1:0]         issue_op,
  output logic [21:0]        issue_tag,
  output logic [39:0]        issue_page,
  output logic [PASS_W-1:0]  issue_pass,
  output logic [12:0]        issue_frame,
  output position_t          issue_position,
  output logic               issue_keep,
  output logic               issue_dropped
);

  localparam logic [PASS_W-1:0] LAST_PASS = PASS_W'(PROBE_PAIRS - 1);
  localparam logic [7:0]        NEAR      = 8'(PROBE_PAIRS - 2);

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_NEXT,
    SLOT_REPLAY,
    SLOT_SIDE,
    SLOT_QUEUE,
    SLOT_SPECULATE,
    SLOT_WRITEBACK,
    SLOT_CLEAR
  } slot_t;

  // An operation that may make another pass
  function automatic logic speculate_ready_now(logic valid, logic fill, logic recall, logic [PASS_W-1:0] pass);
    speculate_ready_now = valid && !fill && !recall && pass != LAST_PASS;
  endfunction

  // Two pairs whose buckets lie within PROBE_PAIRS - 2 in either bank
  function automatic logic near_pair(logic [7:0] bucket0, logic [7:0] bucket1, logic [7:0] other0, logic [7:0] other1);
    logic [7:0] distance0;
    logic [7:0] distance1;
    distance0 = bucket0 - other0;
    distance1 = bucket1 - other1;
    near_pair = distance0 <= NEAR || 8'd0 - distance0 <= NEAR || distance1 <= NEAR || 8'd0 - distance1 <= NEAR;
  endfunction

  // =========================================================================
  // Source choice
  // =========================================================================

  logic               next_valid;
  logic               next_speculative;
  logic               next_replay;
  logic               next_fill;
  logic               next_recall;
  logic [ENTRY_W-1:0] next_entry;
  logic [1:0]         next_op;
  logic [21:0]        next_tag;
  logic [39:0]        next_page;
  logic [PASS_W-1:0]  next_pass_number;
  logic [12:0]        next_frame;
  position_t          next_position;
  logic               next_keep;
  logic               next_dropped;
  logic [7:0]         next_address0;
  logic [7:0]         next_address1;
  logic               load_address0;
  logic               load_address1;
  logic               load_wdata;
  logic [63:0]        next_wdata;
  logic [7:0]         next_ce;
  logic [7:0]         next_we;
  logic [7:0]         writeback_select;
  logic [7:0]         writeback_read_address;
  logic [7:0]         next_write_over_read;
  logic               next_pass;
  logic [7:0]         repeat_address0;
  logic [7:0]         repeat_address1;
  logic               replay_busy;
  logic               replay_busy_next;
  logic               writeback_forced;
  logic               replay_ready;
  logic               side_ready;
  logic               queue_ready;
  logic               speculate_ready;
  logic               ahead_may_probe;
  logic               near_next;
  logic               near_replay;
  logic               near_queue;
  logic               overtake_next;
  logic               overtake_hazard;
  slot_t              slot;

  // A speculative next pass already follows the probing operation, unless
  // the operation starts again at its home pair
  assign next_pass = result_valid && result_probe && (!read_speculative || result_restart);

  always_comb begin
    if (result_restart) begin
      repeat_address0 = result_bucket0 - 8'(result_pass);
      repeat_address1 = result_bucket1 - 8'(result_pass);
    end else begin
      repeat_address0 = result_bucket0 + 8'd1;
      repeat_address1 = result_bucket1 + 8'd1;
    end
  end

  // One replay at a time, so that a single new frame wakes a single waiter.
  // The flag is registered from the stages that the replay will occupy.
  assign replay_busy_next = (next_valid && next_replay) || (issue_valid && issue_replay) || read_replay;

  always_ff @(posedge clk) begin
    if (flush) begin
      replay_busy <= 1'b0;
    end else begin
      replay_busy <= replay_busy_next;
    end
  end

  // A host operation leaves one entry free for fill completions and recalls.
  // Write-backs are forced only when that would close the input queue, so
  // that pending entries can fill the table and keep cancelling each other.
  assign writeback_forced = writeback_ready && !free_two;
  assign replay_ready     = wait_ready && (stock_ready || pool_empty) && !replay_busy;
  assign side_ready       = side_head.valid && free_one;
  assign queue_ready      = queue_head.valid && free_two;

  // An idle cycle reads the next pair of the operation issued just before.
  // Its later pairs then go ahead of those of the operation in front of it,
  // which is harmless unless that one may still probe and the two can meet
  // in one bucket, that is when their buckets lie within PROBE_PAIRS - 2 in
  // either bank. The check is made when the operation is issued, against
  // the one it leaves in front, and kept in a register.
  assign ahead_may_probe = speculate_ready_now(issue_valid, issue_fill, issue_recall, issue_pass);
  assign near_next       = near_pair(repeat_address0, repeat_address1, memory_address0, memory_address1);
  assign near_replay     = near_pair(replay_request.bucket0, replay_request.bucket1, memory_address0, memory_address1);
  assign near_queue      = near_pair(queue_head.bucket0, queue_head.bucket1, memory_address0, memory_address1);

  always_comb begin
    case (slot)
      SLOT_NEXT:   overtake_next = ahead_may_probe && result_entry != issue_entry && near_next;
      SLOT_REPLAY: overtake_next = ahead_may_probe && near_replay;
      SLOT_QUEUE:  overtake_next = ahead_may_probe && near_queue;
      default:     overtake_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      overtake_hazard <= 1'b0;
    end else begin
      overtake_hazard <= overtake_next;
    end
  end

  assign speculate_ready = speculate_ready_now(issue_valid, issue_fill, issue_recall, issue_pass) && !overtake_hazard;

  always_comb begin
    if (clearing) begin
      slot = SLOT_CLEAR;
    end else if (next_pass) begin
      slot = SLOT_NEXT;
    end else if (writeback_forced) begin
      slot = SLOT_WRITEBACK;
    end else if (replay_ready) begin
      slot = SLOT_REPLAY;
    end else if (side_ready) begin
      slot = SLOT_SIDE;
    end else if (queue_ready) begin
      slot = SLOT_QUEUE;
    end else if (writeback_ready) begin
      slot = SLOT_WRITEBACK;
    end else if (speculate_ready) begin
      slot = SLOT_SPECULATE;
    end else begin
      slot = SLOT_IDLE;
    end
  end

  assign queue_pop        = slot == SLOT_QUEUE;
  assign side_pop         = slot == SLOT_SIDE;
  assign wait_pop         = slot == SLOT_REPLAY;
  assign allocate         = slot == SLOT_QUEUE || slot == SLOT_SIDE;
  assign allocate_request = queue_head;
  assign writeback_issue  = slot == SLOT_WRITEBACK;
  assign age_allocate     = slot == SLOT_QUEUE || slot == SLOT_SIDE || slot == SLOT_REPLAY;
  assign age_entry        = slot == SLOT_REPLAY ? wait_head : free_index;

  // =========================================================================
  // Next operation and memory inputs
  // =========================================================================

  assign writeback_select = 8'd1 << {writeback_position.bank, writeback_position.word};

  // A write-back issued right behind a read of the same bucket lands after
  // the memory has read it, so the read stage takes the written word
  // instead. The compare is made here, against the read's address still in
  // the registers, so that the read stage gets a registered select.
  assign writeback_read_address = writeback_position.bank ? memory_address1 : memory_address0;
  assign next_write_over_read   = slot == SLOT_WRITEBACK && writeback_position.bucket == writeback_read_address ? writeback_select : 8'd0;

  always_comb begin
    next_valid       = 1'b0;
    next_speculative = 1'b0;
    next_replay      = 1'b0;
    next_fill        = 1'b0;
    next_recall      = 1'b0;
    next_entry       = free_index;
    next_op          = queue_head.op;
    next_tag         = queue_head.tag;
    next_page        = queue_head.page;
    next_pass_number = '0;
    next_frame       = side_head.frame;
    next_position    = side_head.position;
    next_keep        = 1'b0;
    next_dropped     = 1'b0;
    next_address0    = queue_head.bucket0;
    next_address1    = queue_head.bucket1;
    load_address0    = 1'b0;
    load_address1    = 1'b0;
    load_wdata       = 1'b0;
    next_wdata       = writeback_word;
    next_ce          = '0;
    next_we          = '0;

    case (slot)
      SLOT_NEXT: begin
        next_valid       = 1'b1;
        next_replay      = result_replay;
        next_entry       = result_entry;
        next_op          = result_op;
        next_tag         = result_tag;
        next_page        = result_page;
        next_pass_number = result_restart ? '0 : result_pass + 1'b1;
        next_position    = result_position;
        next_keep        = result_keep && !result_restart;
        next_dropped     = result_dropped && !result_restart;
        next_address0    = repeat_address0;
        next_address1    = repeat_address1;
        load_address0    = 1'b1;
        load_address1    = 1'b1;
        next_ce          = '1;
      end
      SLOT_REPLAY: begin
        next_valid    = 1'b1;
        next_replay   = 1'b1;
        next_entry    = wait_head;
        next_op       = replay_request.op;
        next_tag      = replay_request.tag;
        next_page     = replay_request.page;
        next_address0 = replay_request.bucket0;
        next_address1 = replay_request.bucket1;
        load_address0 = 1'b1;
        load_address1 = 1'b1;
        next_ce       = '1;
      end
      SLOT_SIDE: begin
        next_valid    = 1'b1;
        next_fill     = side_head.kind == SIDE_FILL;
        next_recall   = side_head.kind == SIDE_RECALL;
        next_address0 = side_head.position.bucket;
        next_address1 = side_head.position.bucket;
        load_address0 = 1'b1;
        load_address1 = 1'b1;
        next_ce       = side_head.kind == SIDE_FILL ? '1 : '0;
      end
      SLOT_QUEUE: begin
        next_valid    = 1'b1;
        load_address0 = 1'b1;
        load_address1 = 1'b1;
        next_ce       = '1;
      end
      SLOT_SPECULATE: begin
        next_valid       = 1'b1;
        next_speculative = 1'b1;
        next_replay      = issue_replay;
        next_entry       = issue_entry;
        next_op          = issue_op;
        next_tag         = issue_tag;
        next_page        = issue_page;
        next_pass_number = issue_pass + 1'b1;
        next_address0    = memory_address0 + 8'd1;
        next_address1    = memory_address1 + 8'd1;
        load_address0    = 1'b1;
        load_address1    = 1'b1;
        next_ce          = '1;
      end
      SLOT_WRITEBACK: begin
        next_address0 = writeback_position.bucket;
        next_address1 = writeback_position.bucket;
        load_address0 = !writeback_position.bank;
        load_address1 = writeback_position.bank;
        load_wdata    = 1'b1;
        next_ce       = writeback_select;
        next_we       = writeback_select;
      end
      SLOT_CLEAR: begin
        next_address0 = clear_address;
        next_address1 = clear_address;
        load_address0 = 1'b1;
        load_address1 = 1'b1;
        load_wdata    = 1'b1;
        next_wdata    = '0;
        next_ce       = '1;
        next_we       = '1;
      end
      default: begin
        next_valid = 1'b0;
      end
    endcase
  end

  // =========================================================================
  // Registers
  // =========================================================================

  always_ff @(posedge clk) begin
    if (flush) begin
      memory_ce       <= '0;
      memory_we       <= '0;
      write_over_read <= '0;
      issue_valid     <= 1'b0;
    end else begin
      memory_ce       <= next_ce;
      memory_we       <= next_we;
      write_over_read <= next_write_over_read;
      issue_valid     <= next_valid;
    end
  end

  // The address registers are cleared with the pipeline, because the
  // overtake check compares them before the first read.
  always_ff @(posedge clk) begin
    if (flush) begin
      memory_address0 <= '0;
      memory_address1 <= '0;
    end else begin
      if (load_address0) begin
        memory_address0 <= next_address0;
      end
      if (load_address1) begin
        memory_address1 <= next_address1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_wdata) begin
      memory_wdata <= next_wdata;
    end
    if (next_valid) begin
      issue_speculative <= next_speculative;
      issue_replay      <= next_replay;
      issue_fill        <= next_fill;
      issue_recall      <= next_recall;
      issue_entry       <= next_entry;
      issue_op          <= next_op;
      issue_tag         <= next_tag;
      issue_page        <= next_page;
      issue_pass        <= next_pass_number;
      issue_frame       <= next_frame;
      issue_position    <= next_position;
      issue_keep        <= next_keep;
      issue_dropped     <= next_dropped;
    end
  end

endmodule
