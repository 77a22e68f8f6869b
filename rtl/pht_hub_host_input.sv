// ===========================================================================
// pht_hub_host_input.sv : request input and hash registers
// ===========================================================================

module pht_hub_host_input
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        flush,
  input  logic        accept_enable,

  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [63:0] host_req_data,

  output logic        next_present,
  output logic [1:0]  next_shard,
  output logic [1:0]  next_op,
  input  logic        next_go,

  output bus_req_t    request,
  output logic        empty
);

  // Input register
  logic        input_valid;
  logic [1:0]  input_op;
  logic [21:0] input_tag;
  logic [39:0] input_page;

  // Hash register
  logic        hash_valid;
  logic        hash_go;
  logic [1:0]  hash_op;
  logic [21:0] hash_tag;
  logic [39:0] hash_page;
  logic [1:0]  target_shard;
  logic [7:0]  target_bucket0;
  logic [7:0]  target_bucket1;

  logic        issue;
  logic        hash_free;
  logic        input_move;
  logic        accept;
  logic        input_valid_next;
  logic        hash_valid_next;

  // Register moves
  assign issue      = hash_valid && hash_go;
  assign hash_free  = !hash_valid || issue;
  assign input_move = input_valid && hash_free;
  assign accept     = host_req_valid && host_req_ready;

  assign input_valid_next = accept || (input_valid && !input_move);
  assign hash_valid_next  = input_move || (hash_valid && !issue);

  // The issue unit decides one cycle ahead whether the request that the
  // hash register holds after this edge can issue at the next one. That
  // decision, hash_go, is a register, so host_req_ready can be computed for
  // the next cycle without waiting for the credit check.
  assign next_present = hash_valid_next;
  assign next_op      = input_move ? input_op : hash_op;
  assign next_shard   = input_move ? hash_shard(input_page) : target_shard;

  always_ff @(posedge clk) begin
    if (flush) begin
      input_valid    <= 1'b0;
      hash_valid     <= 1'b0;
      hash_go        <= 1'b0;
      host_req_ready <= 1'b0;
    end else begin
      input_valid    <= input_valid_next;
      hash_valid     <= hash_valid_next;
      hash_go        <= next_go;
      host_req_ready <= accept_enable && (!input_valid_next || !hash_valid_next || next_go);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_op   <= host_req_data[63:62];
      input_tag  <= host_req_data[61:40];
      input_page <= host_req_data[39:0];
    end
    if (input_move) begin
      hash_op        <= input_op;
      hash_tag       <= input_tag;
      hash_page      <= input_page;
      target_shard   <= hash_shard(input_page);
      target_bucket0 <= hash_bucket0(input_page);
      target_bucket1 <= hash_bucket1(input_page);
    end
  end

  // Request word for the issue register
  always_comb begin
    request.valid   = issue;
    request.select  = SHARD_COUNT'(1) << target_shard;
    request.op      = hash_op;
    request.tag     = hash_tag;
    request.page    = hash_page;
    request.bucket0 = target_bucket0;
    request.bucket1 = target_bucket1;
  end

  assign empty = !input_valid && !hash_valid && !host_req_ready;

endmodule
