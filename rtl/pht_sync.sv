// ===========================================================================
// pht_sync.sv : two-flop clock-domain synchroniser
// ===========================================================================

module pht_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_stage  <= '0;
      second_stage <= '0;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
