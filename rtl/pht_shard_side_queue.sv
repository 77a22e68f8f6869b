// ===========================================================================
// pht_shard_side_queue.sv : queue of fill completions and recalls
// ===========================================================================

module pht_shard_side_queue
  import pht_pkg::*;
(
  input  logic      clk,
  input  logic      flush,

  input  logic      write,
  input  bus_side_t write_message,
  input  logic      pop,
  output bus_side_t head
);

  localparam int POINTER_W = $clog2(SIDE_QUEUE_DEPTH);
  localparam int COUNT_W   = $clog2(SIDE_QUEUE_DEPTH + 1);

  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(SIDE_QUEUE_DEPTH - 1);

  logic [1:0]           slot_kind     [SIDE_QUEUE_DEPTH];
  logic [12:0]          slot_frame    [SIDE_QUEUE_DEPTH];
  position_t            slot_position [SIDE_QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;

  // Slots
  always_ff @(posedge clk) begin
    if (write) begin
      slot_kind[write_pointer]     <= write_message.kind;
      slot_frame[write_pointer]    <= write_message.frame;
      slot_position[write_pointer] <= write_message.position;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(write) - COUNT_W'(pop);
    end
  end

  // Head
  always_comb begin
    head          = '0;
    head.valid    = count != '0;
    head.kind     = slot_kind[read_pointer];
    head.frame    = slot_frame[read_pointer];
    head.position = slot_position[read_pointer];
  end

endmodule
