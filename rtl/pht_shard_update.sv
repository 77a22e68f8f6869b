// ===========================================================================
// pht_shard_update.sv : outcome of each operation and the lane register
// ===========================================================================

module pht_shard_update
  import pht_pkg::*;
#(
  localparam int ENTRY_W = $clog2(OPS_IN_FLIGHT)
) (
  input  logic               clk,
  input  logic               flush,

  // Read stage result registers
  input  logic               result_valid,
  input  logic               result_fill,
  input  logic               result_recall,
  input  logic [ENTRY_W-1:0] result_entry,
  input  logic [1:0]         result_op,
  input  logic [21:0]        result_tag,
  input  logic [39:0]        result_page,
  input  logic [12:0]        result_frame,
  input  logic               result_found,
  input  logic               result_target,
  input  position_t          result_position,
  input  logic               result_probe,
  input  logic               result_empty,
  input  logic               result_word_valid,
  input  logic               result_word_pending,
  input  logic               result_word_pin_zero,
  input  logic               result_word_pin_full,
  input  logic               result_word_frame_equal,
  input  logic               result_previous,
  input  logic               result_from_entry,
  input  table_word_t        result_word,
  input  logic [12:0]        read_frame,

  // Latch table
  input  table_word_t        entry_word,
  output logic               update_write,
  output logic               update_release,
  output logic [ENTRY_W-1:0] update_index,
  output table_word_t        update_word,
  output position_t          update_position,
  output logic               wait_push,

  // Overflow words
  output logic               overflow_write,
  output logic [1:0]         overflow_index,

  // Overlay for the read stage
  output logic               update_matchable,
  output logic               update_empty,
  output logic               update_free,

  // Frames
  input  logic               stock_ready,
  input  logic [12:0]        stock_frame,
  output logic               stock_pop,
  input  logic               pool_empty,
  input  logic               starving,

  // Credits
  input  logic               queue_credit,
  input  logic               side_credit,

  output lane_t              lane
);

  // =========================================================================
  // Same-entry forwarding
  // =========================================================================

  // The previous update's word at its position, written or not, with the
  // flags that the next operation's decisions need
  table_word_t previous_word;
  logic        previous_valid;
  logic        previous_pending;
  logic        previous_pin_zero;
  logic        previous_pin_full;
  logic        previous_frame_equal;
  table_word_t current;
  table_word_t new_word;

  // A free word is known only by its state
  always_comb begin
    if (!result_found && !result_fill) begin
      current       = '0;
      current.state = result_empty ? ENTRY_EMPTY : ENTRY_DELETED;
    end else if (result_previous) begin
      current = previous_word;
    end else if (result_from_entry) begin
      current = entry_word;
    end else begin
      current = result_word;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_target) begin
      previous_word        <= new_word;
      previous_valid       <= new_word.state == ENTRY_VALID;
      previous_pending     <= new_word.state == ENTRY_PENDING;
      previous_pin_zero    <= new_word.pin == '0;
      previous_pin_full    <= new_word.pin == PIN_MAX;
      previous_frame_equal <= new_word.frame == read_frame;
    end
  end

  // Decisions use flags kept in registers, not the word multiplexers above,
  // because the write enables and the next compare depend on them.
  logic word_valid;
  logic word_pending;
  logic pin_zero;
  logic pin_full;
  logic frame_equal;

  assign word_valid   = result_previous ? previous_valid : result_word_valid;
  assign word_pending = result_previous ? previous_pending : result_word_pending;
  assign pin_zero     = result_previous ? previous_pin_zero : result_word_pin_zero;
  assign pin_full     = result_previous ? previous_pin_full : result_word_pin_full;
  assign frame_equal  = result_previous ? previous_frame_equal : result_word_frame_equal;

  // =========================================================================
  // Outcome
  // =========================================================================

  logic operation;
  logic lookup;
  logic unpin;
  logic insert;
  logic delete;
  logic allocating;
  logic placeable;
  logic take_frame;
  logic out_of_words;
  logic out_of_frames;
  logic waiting;
  logic pin_up;
  logic pin_down;
  logic remove;
  logic fill_match;
  logic recall_take;
  logic word_write;
  logic frame_returning;
  logic [1:0] return_age;

  assign operation = !result_fill && !result_recall;
  assign lookup    = operation && result_op == OP_LOOKUP;
  assign unpin     = operation && result_op == OP_UNPIN;
  assign insert    = operation && result_op == OP_INSERT;
  assign delete    = operation && result_op == OP_DELETE;

  // New entries
  assign allocating    = (lookup || insert) && !result_found && !result_probe;
  assign placeable     = allocating && result_target;
  assign take_frame    = placeable && stock_ready;
  assign out_of_words  = allocating && !result_target;
  assign out_of_frames = placeable && !stock_ready && pool_empty && !frame_returning;
  assign waiting       = placeable && !stock_ready && (!pool_empty || frame_returning);

  // Existing entries
  assign pin_up      = lookup && result_found && !pin_full;
  assign pin_down    = unpin && result_found && !pin_zero;
  assign remove      = delete && result_found && word_valid && pin_zero;
  assign fill_match  = result_fill && word_pending && frame_equal;
  assign recall_take = result_recall && stock_ready;

  // NO_FRAME hold-back
  // pool_empty counts a frame returned by this shard's delete only from the
  // third cycle after it leaves, so an operation meanwhile waits for it.
  assign frame_returning = |return_age;

  always_ff @(posedge clk) begin
    if (flush) begin
      return_age <= 2'd0;
    end else if (result_valid && remove) begin
      return_age <= 2'd2;
    end else if (frame_returning) begin
      return_age <= return_age - 2'd1;
    end
  end

  always_comb begin
    new_word = current;
    if (take_frame) begin
      new_word.page  = result_page;
      new_word.frame = stock_frame;
      new_word.pin   = 9'd1;
      new_word.state = lookup ? ENTRY_PENDING : ENTRY_VALID;
    end else if (pin_up) begin
      new_word.pin = current.pin + 9'd1;
    end else if (pin_down) begin
      new_word.pin = current.pin - 9'd1;
    end else if (remove) begin
      new_word.state = result_position.overflow ? ENTRY_EMPTY : ENTRY_DELETED;
    end else if (fill_match) begin
      new_word.state = ENTRY_VALID;
    end
  end

  // Latch table, overflow words and stock
  // An overflow word is written here at once, so it holds no latch entry
  // and needs no write-back cycle.
  assign word_write      = result_valid && (take_frame || pin_up || pin_down || remove || fill_match);
  assign update_write    = word_write && !result_position.overflow;
  assign overflow_write  = word_write && result_position.overflow;
  assign overflow_index  = result_position.word;
  assign wait_push       = result_valid && waiting;
  assign update_release  = result_valid && !update_write && !result_probe && !waiting;
  assign update_index    = result_entry;
  assign update_word     = new_word;
  assign update_position = result_position;
  assign stock_pop       = result_valid && (take_frame || recall_take);

  // Class of the resulting word for the next operation's compare. Only host
  // operations are looked at there.
  assign update_matchable = result_found ? !remove : take_frame;
  assign update_empty     = !result_found && !take_frame && result_empty;
  assign update_free      = result_found ? remove : !take_frame;

  // =========================================================================
  // Lane message
  // =========================================================================

  lane_t message;

  always_comb begin
    message              = '0;
    message.tag          = result_tag;
    message.op           = result_op;
    message.status       = ST_OK;
    message.frame        = current.frame;
    message.page         = result_page;
    message.position     = result_position;
    message.queue_credit = queue_credit;
    message.side_credit  = side_credit;
    message.stock_take   = stock_pop;
    message.starving     = starving;

    if (!result_valid || result_probe || waiting) begin
      message.valid = 1'b0;
    end else if (result_recall) begin
      message.valid  = 1'b1;
      message.kind   = MSG_RECALL_ACK;
      message.status = recall_take ? 3'd0 : 3'd1;
      message.frame  = recall_take ? stock_frame : 13'd0;
    end else if (result_fill) begin
      message.valid  = 1'b1;
      message.kind   = MSG_FILL_ACK;
      message.status = fill_match ? 3'd0 : 3'd1;
      message.frame  = result_frame;
    end else if (take_frame) begin
      message.valid = 1'b1;
      message.kind  = lookup ? MSG_MISS : MSG_RSP;
      message.frame = stock_frame;
    end else if (out_of_words) begin
      message.valid  = 1'b1;
      message.status = ST_FULL;
      message.frame  = '0;
    end else if (out_of_frames) begin
      message.valid  = 1'b1;
      message.status = ST_NO_FRAME;
      message.frame  = '0;
    end else if (!result_found) begin
      message.valid  = 1'b1;
      message.status = ST_NOT_FOUND;
      message.frame  = '0;
    end else begin
      message.valid = 1'b1;
      case (result_op)
        OP_LOOKUP: begin
          if (pin_full) begin
            message.status = ST_PIN_LIMIT;
          end else if (word_pending) begin
            message.kind = MSG_PARK;
          end
        end
        OP_UNPIN: begin
          message.status = pin_zero ? ST_PIN_ZERO : ST_OK;
        end
        OP_INSERT: begin
          message.status = ST_EXISTS;
        end
        default: begin
          message.status = remove ? ST_OK : ST_PINNED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      lane <= '0;
    end else begin
      lane <= message;
    end
  end

endmodule
