// ===========================================================================
// pht_hub_fill.sv : fill credit input and dropped-fill count
// ===========================================================================

module pht_hub_fill (
  input  logic        clk,
  input  logic        flush,
  input  logic        reset_drops,
  input  logic        enable,

  input  logic        mem_fill_valid,
  input  logic [12:0] mem_fill_frame,
  input  logic [2:0]  mem_fill_epoch,
  input  logic [2:0]  epoch,

  output logic        fill_valid,
  output logic [12:0] fill_frame,
  output logic        fill_epoch_ok,

  input  logic        drop,
  input  logic        clear_drops,
  output logic [15:0] fill_drops
);

  logic [2:0] fill_epoch;

  always_ff @(posedge clk) begin
    if (flush) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= mem_fill_valid && enable;
    end
    fill_frame <= mem_fill_frame;
    fill_epoch <= mem_fill_epoch;
  end

  assign fill_epoch_ok = fill_epoch == epoch;

  // FILL_DROPS saturates, and a ring write clears it
  always_ff @(posedge clk) begin
    if (reset_drops || clear_drops) begin
      fill_drops <= '0;
    end else if (drop && fill_drops != 16'hFFFF) begin
      fill_drops <= fill_drops + 16'd1;
    end
  end

endmodule
