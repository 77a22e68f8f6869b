// ===========================================================================
// pht_shard_input_queue.sv : queue of host operations for one shard
// ===========================================================================

module pht_shard_input_queue
  import pht_pkg::*;
(
  input  logic     clk,
  input  logic     flush,
  input  logic     scan_en,

  input  logic     write,
  input  bus_req_t write_request,
  input  logic     pop,
  output bus_req_t head
);

  localparam int POINTER_W = $clog2(INPUT_QUEUE_DEPTH);
  localparam int COUNT_W   = $clog2(INPUT_QUEUE_DEPTH + 1);
  localparam int SLOT_W    = 2 + 22 + 40 + 8 + 8;

  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(INPUT_QUEUE_DEPTH - 1);

  logic [SLOT_W-1:0]            slot [INPUT_QUEUE_DEPTH];
  logic [INPUT_QUEUE_DEPTH-1:0] slot_load;
  logic [SLOT_W-1:0]            slot_data;
  logic [SLOT_W-1:0]            head_data;
  logic [POINTER_W-1:0]         write_pointer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [COUNT_W-1:0]           count;
  logic                         full;

  assign slot_data = {write_request.op, write_request.tag, write_request.page, write_request.bucket0, write_request.bucket1};

  assign full = count == COUNT_W'(INPUT_QUEUE_DEPTH);

  // Slots
  for (genvar i = 0; i < INPUT_QUEUE_DEPTH; i++) begin : g_slot
    logic              slot_clock;
    logic [SLOT_W-1:0] stored;

    // The gate opens on the free slot under the write pointer whether or
    // not a request arrives, so its enable comes from registers and not
    // from the request bus, which arrives late in the cycle.
    assign slot_load[i] = write_pointer == POINTER_W'(i) && !full;

    pht_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_load[i]),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= slot_data;
    end

    assign slot[i] = stored;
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
  assign head_data = slot[read_pointer];

  always_comb begin
    head         = '0;
    head.valid   = count != '0;
    head.op      = head_data[79:78];
    head.tag     = head_data[77:56];
    head.page    = head_data[55:16];
    head.bucket0 = head_data[15:8];
    head.bucket1 = head_data[7:0];
  end

endmodule
