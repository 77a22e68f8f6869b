// ===========================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the clock gate cell
// ===========================================================================

// Used by the plain Verilator builds of scripts/bench_own.mk. Sign-off
// writes its own model of the cell from the kit, so this file is left out
// of the file lists of the design JSON.

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // Enable latch, open while the clock is low
  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
