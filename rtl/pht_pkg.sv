// ===========================================================================
// pht_pkg.sv : sizes, codes and words of the engine
// ===========================================================================

package pht_pkg;

  // Sizes
  localparam int OPS_IN_FLIGHT     = 16;
  localparam int PROBE_PAIRS       = 3;
  localparam int OVERFLOW_WORDS    = 4;
  localparam int INPUT_QUEUE_DEPTH = 8;
  localparam int SIDE_QUEUE_DEPTH  = 4;
  localparam int STOCK_DEPTH       = 4;
  localparam int LANE_QUEUE_DEPTH  = OPS_IN_FLIGHT + 1;
  localparam int MISS_SLOTS        = 32;
  localparam int FRAME_COUNT       = 6144;
  localparam int SHARD_COUNT       = 4;
  localparam int SHARD_SCAN_CHAINS = 12;
  localparam int HUB_SCAN_CHAINS   = 24;
  localparam int TOP_SCAN_CHAINS   = SHARD_COUNT * SHARD_SCAN_CHAINS + HUB_SCAN_CHAINS;

  // Operation codes
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UNPIN  = 2'd1;
  localparam logic [1:0] OP_INSERT = 2'd2;
  localparam logic [1:0] OP_DELETE = 2'd3;

  // Status codes
  localparam logic [2:0] ST_OK        = 3'd0;
  localparam logic [2:0] ST_NOT_FOUND = 3'd1;
  localparam logic [2:0] ST_PIN_LIMIT = 3'd2;
  localparam logic [2:0] ST_PIN_ZERO  = 3'd3;
  localparam logic [2:0] ST_PINNED    = 3'd4;
  localparam logic [2:0] ST_EXISTS    = 3'd5;
  localparam logic [2:0] ST_FULL      = 3'd6;
  localparam logic [2:0] ST_NO_FRAME  = 3'd7;

  // Entry states
  localparam logic [1:0] ENTRY_EMPTY   = 2'd0;
  localparam logic [1:0] ENTRY_VALID   = 2'd1;
  localparam logic [1:0] ENTRY_PENDING = 2'd2;
  localparam logic [1:0] ENTRY_DELETED = 2'd3;

  localparam logic [8:0] PIN_MAX = 9'd511;

  // Table word
  typedef struct packed {
    logic [39:0] page;
    logic [12:0] frame;
    logic [8:0]  pin;
    logic [1:0]  state;
  } table_word_t;

  // Word position in a shard
  // Overflow word i is at {overflow 1, bank 0, bucket 0, word i}.
  typedef struct packed {
    logic       overflow;
    logic       bank;
    logic [7:0] bucket;
    logic [1:0] word;
  } position_t;

  // Request bus: host operation group
  // The select field is one-hot: a shard takes the group when bit 0 is set
  // and passes the field on shifted down by one, so the bus crosses a shard
  // through buffers only.
  typedef struct packed {
    logic        valid;
    logic [SHARD_COUNT-1:0] select;
    logic [1:0]  op;
    logic [21:0] tag;
    logic [39:0] page;
    logic [7:0]  bucket0;
    logic [7:0]  bucket1;
  } bus_req_t;

  // Request bus: side group
  localparam logic [1:0] SIDE_GRANT  = 2'd0;
  localparam logic [1:0] SIDE_FILL   = 2'd1;
  localparam logic [1:0] SIDE_RECALL = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [SHARD_COUNT-1:0] select;
    logic [1:0]  kind;
    logic [12:0] frame;
    position_t   position;
  } bus_side_t;

  // Request bus: control group
  typedef struct packed {
    logic pool_empty;
    logic test_hold;
    logic clear;
  } bus_ctrl_t;

  // Response lane
  localparam logic [2:0] MSG_RSP        = 3'd0;
  localparam logic [2:0] MSG_PARK       = 3'd1;
  localparam logic [2:0] MSG_MISS       = 3'd2;
  localparam logic [2:0] MSG_FILL_ACK   = 3'd3;
  localparam logic [2:0] MSG_RECALL_ACK = 3'd4;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [21:0] tag;
    logic [1:0]  op;
    logic [2:0]  status;
    logic [12:0] frame;
    logic [39:0] page;
    position_t   position;
    logic        queue_credit;
    logic        side_credit;
    logic        stock_take;
    logic        starving;
  } lane_t;

  localparam int BUS_REQ_W  = $bits(bus_req_t);
  localparam int BUS_SIDE_W = $bits(bus_side_t);
  localparam int BUS_CTRL_W = $bits(bus_ctrl_t);
  localparam int LANE_W     = $bits(lane_t);

  // Ring word
  typedef struct packed {
    logic [5:0]  hop;
    logic        reply;
    logic        write;
    logic [7:0]  address;
    logic [15:0] data;
  } ring_word_t;

  localparam logic [7:0] REG_NODE_ID     = 8'h00;
  localparam logic [7:0] REG_BIST_CTRL   = 8'h01;
  localparam logic [7:0] REG_BIST_STATUS = 8'h02;
  localparam logic [7:0] REG_FILL_DROPS  = 8'h03;
  localparam logic [7:0] REG_EPOCH       = 8'h04;

  // Hashes
  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7 - i];
    end
  endfunction

  function automatic logic [1:0] hash_shard(input logic [39:0] page);
    hash_shard = page[1:0] ^ page[19:18] ^ page[29:28] ^ page[39:38];
  endfunction

  function automatic logic [7:0] hash_bucket0(input logic [39:0] page);
    hash_bucket0 = page[9:2] ^ page[27:20] ^ page[37:30];
  endfunction

  function automatic logic [7:0] hash_bucket1(input logic [39:0] page);
    hash_bucket1 = page[17:10] ^ reverse8(page[9:2]);
  endfunction

endpackage
