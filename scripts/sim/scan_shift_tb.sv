// ===========================================================================
// scan_shift_tb.sv : scan shift through every chain of pht_top
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 0
);

  // The check passes the engine's chain count from the package
  initial begin
    if (CHAINS < 1) begin
      $fatal(1, "CHAINS is not set");
    end
  end

  logic              clk;
  logic              ring_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              host_req_ready;
  logic              host_rsp_valid;
  logic [39:0]       host_rsp_data;
  logic              mem_fetch_valid;
  logic [55:0]       mem_fetch_data;
  logic              ring_out_valid;
  logic [31:0]       ring_out_data;

  int unsigned cycles;
  int unsigned seed;

  pht_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (1'b1),
    .ring_rst_n      (1'b1),
    .host_req_valid  (1'b0),
    .host_req_ready  (host_req_ready),
    .host_req_data   (64'd0),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (1'b0),
    .host_rsp_data   (host_rsp_data),
    .mem_fetch_valid (mem_fetch_valid),
    .mem_fetch_ready (1'b0),
    .mem_fetch_data  (mem_fetch_data),
    .mem_fill_valid  (1'b0),
    .mem_fill_frame  (13'd0),
    .mem_fill_epoch  (3'd0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (32'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Shift a random stream into every chain at 10 ns, on both scan clocks or
  // on one (+clocks=clk or +clocks=ring_clk). Each line holds the number of
  // edges so far, the scan_out seen after them and the scan_in that the next
  // edge takes. The first edge takes zero.
  initial begin
    string clocks;
    bit    shift_clk;
    bit    shift_ring_clk;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 700;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clocks=%s", clocks)) begin
      clocks = "both";
    end
    shift_clk      = clocks == "both" || clocks == "clk";
    shift_ring_clk = clocks == "both" || clocks == "ring_clk";
    $display("CLOCKS %0d %0d", shift_clk, shift_ring_clk);

    void'($urandom(seed));
    clk      = 1'b0;
    ring_clk = 1'b0;
    scan_in  = '0;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      #5;
      clk      = shift_clk;
      ring_clk = shift_ring_clk;
      #5;
      clk      = 1'b0;
      ring_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      $display("SHIFT %0d %b %b", edge_count, scan_out, scan_in);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
