// ===========================================================================
// pht_shard_tap.sv : request bus tap and pass-through
// ===========================================================================

module pht_shard_tap
  import pht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [BUS_REQ_W-1:0]  bus_in_req,
  input  logic [BUS_SIDE_W-1:0] bus_in_side,
  input  logic [BUS_CTRL_W-1:0] bus_in_ctrl,
  output logic [BUS_REQ_W-1:0]  bus_out_req,
  output logic [BUS_SIDE_W-1:0] bus_out_side,
  output logic [BUS_CTRL_W-1:0] bus_out_ctrl,

  input  logic                  host_enable,
  output logic                  host_take,
  output bus_req_t              host_request,
  output logic                  side_take,
  output logic                  grant_take,
  output bus_side_t             side_message,

  output logic                  pool_empty,
  output logic                  test_hold,
  output logic                  clear
);

  bus_req_t  request_in;
  bus_side_t side_in;
  bus_req_t  request_out;
  bus_side_t side_out;
  bus_ctrl_t control;
  logic      side_addressed;

  assign request_in = bus_req_t'(bus_in_req);
  assign side_in    = bus_side_t'(bus_in_side);
  assign control    = bus_ctrl_t'(bus_in_ctrl);

  // Pass-through to the next shard
  always_comb begin
    request_out        = request_in;
    request_out.select = {1'b0, request_in.select[SHARD_COUNT-1:1]};
    side_out           = side_in;
    side_out.select    = {1'b0, side_in.select[SHARD_COUNT-1:1]};
  end

  assign bus_out_req  = request_out;
  assign bus_out_side = side_out;
  assign bus_out_ctrl = bus_in_ctrl;

  // Groups addressed to this shard
  assign host_take      = request_in.valid && request_in.select[0] && host_enable;
  assign host_request   = request_in;
  assign side_addressed = side_in.valid && side_in.select[0];
  assign grant_take     = side_addressed && side_in.kind == SIDE_GRANT;
  assign side_take      = side_addressed && (side_in.kind == SIDE_FILL || side_in.kind == SIDE_RECALL) && host_enable;
  assign side_message   = side_in;

  // Control group
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_empty <= 1'b0;
      test_hold  <= 1'b0;
      clear      <= 1'b0;
    end else begin
      pool_empty <= control.pool_empty;
      test_hold  <= control.test_hold;
      clear      <= control.clear;
    end
  end

endmodule
