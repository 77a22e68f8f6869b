// ===========================================================================
// pht_shard_stock.sv : free frames granted to one shard
// ===========================================================================

module pht_shard_stock
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        push,
  input  logic [12:0] push_frame,
  input  logic        pop,
  output logic        ready,
  output logic [12:0] head_frame
);

  localparam int POINTER_W = $clog2(STOCK_DEPTH);
  localparam int COUNT_W   = $clog2(STOCK_DEPTH + 1);

  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(STOCK_DEPTH - 1);

  logic [12:0]          slot [STOCK_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_slot;
  logic [COUNT_W-1:0]   count;

  // A grant that arrives while the clear pulse empties the stock is kept,
  // because the hub sends it after the clear and counts it as held here.
  assign write_slot = flush ? '0 : write_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_slot] <= push_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (flush) begin
      write_pointer <= POINTER_W'(push);
      read_pointer  <= '0;
      count         <= COUNT_W'(push);
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign ready      = count != '0;
  assign head_frame = slot[read_pointer];

endmodule
