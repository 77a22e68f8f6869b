// ===========================================================================
// pht_hub_fetch.sv : fetch queue and fetch output register
// ===========================================================================

module pht_hub_fetch
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        flush,

  output logic        room,
  input  logic        push,
  input  logic [4:0]  push_slot,
  input  logic [12:0] push_frame,
  input  logic [39:0] push_page,
  input  logic [2:0]  epoch,

  output logic        mem_fetch_valid,
  input  logic        mem_fetch_ready,
  output logic [55:0] mem_fetch_data,

  output logic        taken,
  output logic [MISS_SLOTS-1:0] taken_slots
);

  // A miss waits in the miss table while this queue is full, so a memory
  // controller that holds mem_fetch_ready low slows the engine down.
  localparam int DEPTH   = 4;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               head_valid;
  logic [57:0]        head;
  logic               output_free;
  logic               pop;
  logic [COUNT_W-1:0] count;

  pht_hub_queue #(
    .WIDTH (58),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .flush      (flush),
    .push       (push),
    .push_data  ({push_slot, push_frame, push_page}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head),
    .count      (count)
  );

  assign room        = count != COUNT_W'(DEPTH);
  assign output_free = !mem_fetch_valid || mem_fetch_ready;
  assign pop         = output_free && head_valid;

  always_ff @(posedge clk) begin
    if (flush) begin
      mem_fetch_valid <= 1'b0;
    end else if (output_free) begin
      mem_fetch_valid <= head_valid;
    end
    if (pop) begin
      mem_fetch_data <= {head[52:40], epoch, head[39:0]};
      taken_slots    <= MISS_SLOTS'(1) << head[57:53];
    end
  end

  assign taken = mem_fetch_valid && mem_fetch_ready;

endmodule
