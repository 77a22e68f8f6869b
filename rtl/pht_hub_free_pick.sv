// ===========================================================================
// pht_hub_free_pick.sv : registered free-entry candidate of a bitmap
// ===========================================================================

module pht_hub_free_pick #(
  parameter int WIDTH   = 256,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               flush,
  input  logic [WIDTH-1:0]   used,
  input  logic               take,
  output logic               valid,
  output logic [INDEX_W-1:0] index
);

  logic               found;
  logic [INDEX_W-1:0] first;
  logic               first_valid;
  logic               taken_last;

  // Lowest free entry
  pht_hub_find_first #(
    .WIDTH   (WIDTH),
    .INDEX_W (INDEX_W)
  ) u_first (
    .bits  (~used),
    .found (found),
    .index (first)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      first_valid <= 1'b0;
      taken_last  <= 1'b0;
    end else begin
      first_valid <= found;
      taken_last  <= take;
    end
    index <= first;
  end

  // The candidate is one edge behind the bitmap, so after a take it can
  // still name the entry just taken. It is withheld for that one cycle.
  assign valid = first_valid && !taken_last;

endmodule
