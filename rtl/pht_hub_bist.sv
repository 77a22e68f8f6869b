// ===========================================================================
// pht_hub_bist.sv : memory BIST of the hub's three memories
// ===========================================================================

module pht_hub_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_core,

  input  logic        start,
  input  logic        accept,
  input  logic        run_end,
  input  logic        running,
  input  logic        test_hold,
  output logic        test_done,
  output logic [15:0] status,

  // Free-frame memory
  output logic        free_sel,
  output logic        free_ce,
  output logic        free_we,
  output logic [10:0] free_addr,
  output logic [38:0] free_wdata,
  input  logic [38:0] free_rdata,

  // Waiter memories
  output logic        waiter_sel,
  output logic        waiter_ce,
  output logic        waiter_we,
  output logic [7:0]  waiter_addr,
  output logic [31:0] waiter_wdata,
  input  logic [31:0] waiter_rdata_a,
  input  logic [31:0] waiter_rdata_b
);

  logic       clear_status;
  logic       free_running;
  logic [0:0] free_fail;
  logic       waiter_running;
  logic [1:0] waiter_fail;
  logic       done;

  assign clear_status = ring_rst_core || accept;

  pht_mbist #(
    .MACROS (1),
    .ADDR_W (11),
    .DATA_W (39)
  ) u_free_bist (
    .clk          (clk),
    .rst          (rst),
    .clear_status (clear_status),
    .start        (start),
    .sel          (free_sel),
    .ce           (free_ce),
    .we           (free_we),
    .addr         (free_addr),
    .wdata        (free_wdata),
    .rdata        (free_rdata),
    .running      (free_running),
    .done         (),
    .fail         (free_fail)
  );

  // Waiter memory A is memory 0 of this controller
  pht_mbist #(
    .MACROS (2),
    .ADDR_W (8),
    .DATA_W (32)
  ) u_waiter_bist (
    .clk          (clk),
    .rst          (rst),
    .clear_status (clear_status),
    .start        (start),
    .sel          (waiter_sel),
    .ce           (waiter_ce),
    .we           (waiter_we),
    .addr         (waiter_addr),
    .wdata        (waiter_wdata),
    .rdata        ({waiter_rdata_b, waiter_rdata_a}),
    .running      (waiter_running),
    .done         (),
    .fail         (waiter_fail)
  );

  // The test ends when neither controller runs. Their done bits cannot
  // end it, because a ring reset clears them while the test runs.
  assign test_done = !free_running && !waiter_running;

  // Done stays set through a core reset
  always_ff @(posedge clk) begin
    if (clear_status) begin
      done <= 1'b0;
    end else if (run_end) begin
      done <= 1'b1;
    end
  end

  assign status = {running, done, test_hold, 10'd0, waiter_fail, free_fail};

endmodule
