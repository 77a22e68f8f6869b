// ===========================================================================
// pht_shard_wait_queue.sv : latch entries waiting for a frame
// ===========================================================================

module pht_shard_wait_queue
  import pht_pkg::*;
#(
  localparam int ENTRY_W = $clog2(OPS_IN_FLIGHT)
) (
  input  logic               clk,
  input  logic               flush,

  input  logic               push,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic               pop,
  output logic               ready,
  output logic [ENTRY_W-1:0] head_entry
);

  localparam int COUNT_W = $clog2(OPS_IN_FLIGHT + 1);

  localparam logic [ENTRY_W-1:0] LAST_SLOT = ENTRY_W'(OPS_IN_FLIGHT - 1);

  logic [ENTRY_W-1:0] slot [OPS_IN_FLIGHT];
  logic [ENTRY_W-1:0] write_pointer;
  logic [ENTRY_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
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
  assign head_entry = slot[read_pointer];

endmodule
