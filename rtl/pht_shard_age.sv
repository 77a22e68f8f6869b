// ===========================================================================
// pht_shard_age.sv : allocation order of the latch entries
// ===========================================================================

module pht_shard_age
  import pht_pkg::*;
#(
  localparam int ENTRY_W = $clog2(OPS_IN_FLIGHT)
) (
  input  logic                     clk,
  input  logic                     flush,

  input  logic                     allocate,
  input  logic [ENTRY_W-1:0]       allocate_entry,

  input  logic [ENTRY_W-1:0]       query_entry,
  output logic [OPS_IN_FLIGHT-1:0] older
);

  // Bit x of row e is set when entry x was taken before entry e. A new
  // entry is younger than every other, so its row is set and its column
  // cleared. Bits of free entries are stale and are cleared when taken.
  logic [OPS_IN_FLIGHT-1:0] row [OPS_IN_FLIGHT];
  logic [OPS_IN_FLIGHT-1:0] taken;

  assign taken = allocate ? OPS_IN_FLIGHT'(1) << allocate_entry : '0;

  for (genvar e = 0; e < OPS_IN_FLIGHT; e++) begin : g_row
    for (genvar x = 0; x < OPS_IN_FLIGHT; x++) begin : g_bit
      if (x == e) begin : g_self
        assign row[e][x] = 1'b0;
      end else begin : g_other
        logic order;

        always_ff @(posedge clk) begin
          if (flush || taken[x]) begin
            order <= 1'b0;
          end else if (taken[e]) begin
            order <= 1'b1;
          end
        end

        assign row[e][x] = order;
      end
    end
  end

  assign older = row[query_entry];

endmodule
