// ===========================================================================
// pht_hub_lane_queue.sv : message queue of one response lane
// ===========================================================================

module pht_hub_lane_queue
  import pht_pkg::*;
(
  input  logic              clk,
  input  logic              flush,
  input  logic              scan_en,

  input  logic [LANE_W-1:0] lane_in,
  input  logic              pop,
  output lane_t             head,

  output logic              queue_credit,
  output logic              side_credit,
  output logic              stock_take,
  output logic              starving,
  output logic              delete_return
);

  localparam int MESSAGE_W = LANE_W - 5;
  localparam int POINTER_W = $clog2(LANE_QUEUE_DEPTH);
  localparam int COUNT_W   = $clog2(LANE_QUEUE_DEPTH + 1);

  localparam logic [POINTER_W-1:0] LAST_PLACE = POINTER_W'(LANE_QUEUE_DEPTH - 1);

  lane_t                       incoming;
  logic                        recall_return;
  logic                        frame_freed;
  logic [MESSAGE_W-1:0]        stored [LANE_QUEUE_DEPTH];
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [COUNT_W-1:0]          count;
  logic [LANE_QUEUE_DEPTH-1:0] write_select;

  assign incoming = lane_t'(lane_in);

  // A recall that returns a frame empties one stock place whether or not
  // the shard also marks it as a stock take, so the two are merged here and
  // count as one.
  assign recall_return = incoming.valid && incoming.kind == MSG_RECALL_ACK && incoming.status == 3'd0;

  // A delete's frame counts as free from the edge at which its RSP enters
  // the queue, though it reaches the free-frame queue only when the RSP
  // leaves.
  assign frame_freed = incoming.valid && incoming.kind == MSG_RSP && incoming.op == OP_DELETE && incoming.status == ST_OK;

  // Entries
  // The lane word is written into the entry at the write pointer in every
  // cycle, valid or not, so only a clock gate whose enable comes from
  // registers lies in front of the late lane inputs. A full queue writes
  // nothing, because its write pointer names the head.
  always_comb begin
    for (int i = 0; i < LANE_QUEUE_DEPTH; i++) begin
      write_select[i] = count != COUNT_W'(LANE_QUEUE_DEPTH) && write_pointer == POINTER_W'(i);
    end
  end

  for (genvar i = 0; i < LANE_QUEUE_DEPTH; i++) begin : g_entry
    logic                 entry_clock;
    logic [MESSAGE_W-1:0] message;

    pht_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      message <= lane_in[LANE_W-2:4];
    end

    assign stored[i] = message;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (incoming.valid) begin
        write_pointer <= write_pointer == LAST_PLACE ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_PLACE ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(incoming.valid) - COUNT_W'(pop);
    end
  end

  // Credit bits, counted at once
  always_ff @(posedge clk) begin
    if (flush) begin
      queue_credit  <= 1'b0;
      side_credit   <= 1'b0;
      stock_take    <= 1'b0;
      starving      <= 1'b0;
      delete_return <= 1'b0;
    end else begin
      queue_credit  <= incoming.queue_credit;
      side_credit   <= incoming.side_credit;
      stock_take    <= incoming.stock_take || recall_return;
      starving      <= incoming.starving;
      delete_return <= frame_freed;
    end
  end

  // Head
  always_comb begin
    head       = lane_t'({1'b0, stored[read_pointer], 4'b0000});
    head.valid = count != '0;
  end

endmodule
