// ===========================================================================
// pht_shard_clear.sv : core reset sequence and credit return
// ===========================================================================

module pht_shard_clear
  import pht_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,

  output logic       flush,
  output logic       clearing,
  output logic [7:0] clear_address,
  output logic       host_enable,
  output logic       queue_credit,
  output logic       side_credit
);

  localparam int CREDIT_CYCLES = INPUT_QUEUE_DEPTH > SIDE_QUEUE_DEPTH ? INPUT_QUEUE_DEPTH : SIDE_QUEUE_DEPTH;
  localparam int CREDIT_W      = $clog2(CREDIT_CYCLES + 1);

  localparam logic [7:0]          LAST_ADDRESS = 8'hFF;
  localparam logic [CREDIT_W-1:0] LAST_CREDIT  = CREDIT_W'(CREDIT_CYCLES - 1);

  logic                returning;
  logic [CREDIT_W-1:0] credit_index;

  assign flush = rst || clear;

  // Zero writes, then one credit of each kind per cycle
  always_ff @(posedge clk) begin
    if (flush) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      returning     <= 1'b0;
      credit_index  <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == LAST_ADDRESS) begin
        clearing  <= 1'b0;
        returning <= 1'b1;
      end
    end else if (returning) begin
      credit_index <= credit_index + 1'b1;
      if (credit_index == LAST_CREDIT) begin
        returning <= 1'b0;
      end
    end
  end

  assign host_enable  = !flush && !clearing;
  assign queue_credit = returning && credit_index < CREDIT_W'(INPUT_QUEUE_DEPTH);
  assign side_credit  = returning && credit_index < CREDIT_W'(SIDE_QUEUE_DEPTH);

endmodule
