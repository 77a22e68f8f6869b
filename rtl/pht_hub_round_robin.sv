// ===========================================================================
// pht_hub_round_robin.sv : round-robin arbiter
// ===========================================================================

module pht_hub_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             flush,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] priority_mask;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] masked_grant;
  logic [COUNT-1:0] plain_grant;
  logic [COUNT-1:0] mask_next;

  assign masked = request & priority_mask;

  // First requester after the last one served, else the first of all
  always_comb begin
    masked_grant = '0;
    plain_grant  = '0;
    for (int i = COUNT - 1; i >= 0; i--) begin
      if (masked[i]) begin
        masked_grant = COUNT'(1) << i;
      end
      if (request[i]) begin
        plain_grant = COUNT'(1) << i;
      end
    end
  end

  assign grant = masked != '0 ? masked_grant : plain_grant;

  // Requesters above the one served
  always_comb begin
    mask_next = '0;
    for (int i = 1; i < COUNT; i++) begin
      mask_next[i] = mask_next[i - 1] | grant[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= mask_next;
    end
  end

endmodule
