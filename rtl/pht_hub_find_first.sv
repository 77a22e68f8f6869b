// ===========================================================================
// pht_hub_find_first.sv : lowest set bit of a wide vector
// ===========================================================================

module pht_hub_find_first #(
  parameter int WIDTH   = 256,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // Groups of sixteen keep the depth close to that of a tree
  localparam int GROUP_W       = 16;
  localparam int GROUPS        = WIDTH / GROUP_W;
  localparam int GROUP_INDEX_W = GROUPS > 1 ? $clog2(GROUPS) : 1;

  logic [GROUPS-1:0]        group_any;
  logic [3:0]               local_index [GROUPS];
  logic [GROUP_INDEX_W-1:0] group_index;

  // First bit within each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |bits[g*GROUP_W +: GROUP_W];
      local_index[g] = '0;
      for (int j = GROUP_W - 1; j >= 0; j--) begin
        if (bits[g*GROUP_W + j]) begin
          local_index[g] = 4'(j);
        end
      end
    end
  end

  // First group
  always_comb begin
    group_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = GROUP_INDEX_W'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = INDEX_W'({group_index, local_index[group_index]});

endmodule
