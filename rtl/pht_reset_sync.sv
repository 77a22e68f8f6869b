// ===========================================================================
// pht_reset_sync.sv : raw reset to synchronous active-high reset
// ===========================================================================

module pht_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst
);

  logic released;

  // Assertion is synchronised as well as release, because every flop of the
  // engine takes its reset synchronously.
  pht_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n_raw),
    .q     (released)
  );

  // Scan drives the reset straight from the pin
  assign rst = test_mode ? !rst_n_raw : !released;

endmodule
