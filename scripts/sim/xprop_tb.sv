// ===========================================================================
// xprop_tb.sv : unknown values on pht_top outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module xprop_tb #(
  parameter int CHAINS = 0
);

  // The check passes the engine's chain count from the package
  initial begin
    if (CHAINS < 1) begin
      $fatal(1, "CHAINS is not set");
    end
  end

  localparam int RESET_CYCLES   = 40;
  localparam int READY_CYCLES   = 300;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int FILL_DELAY     = 20;
  localparam int FILL_SLOTS     = 32;

  logic              clk;
  logic              ring_clk;
  logic              rst_n;
  logic              ring_rst_n;
  logic              host_req_valid;
  logic              host_req_ready;
  logic [63:0]       host_req_data;
  logic              host_rsp_valid;
  logic [39:0]       host_rsp_data;
  logic              mem_fetch_valid;
  logic [55:0]       mem_fetch_data;
  logic              mem_fill_valid;
  logic [12:0]       mem_fill_frame;
  logic [2:0]        mem_fill_epoch;
  logic              ring_in_valid;
  logic [31:0]       ring_in_data;
  logic              ring_out_valid;
  logic [31:0]       ring_out_data;
  logic [CHAINS-1:0] scan_out;

  longint cycle;
  bit     checking;
  int     requests;
  int     responses;
  int     fetches;

  pht_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_data   (host_req_data),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (1'b1),
    .host_rsp_data   (host_rsp_data),
    .mem_fetch_valid (mem_fetch_valid),
    .mem_fetch_ready (1'b1),
    .mem_fetch_data  (mem_fetch_data),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_frame  (mem_fill_frame),
    .mem_fill_epoch  (mem_fill_epoch),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.2;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  // Output checks
  // Control outputs are checked at every edge of their clock once the
  // minimum reset has passed, data outputs only while their valid is high.
  // First cycles are counted in clk cycles.
  localparam int WATCHED = 7;

  string  watched_name [WATCHED];
  longint unknown_count [WATCHED];
  longint first_unknown [WATCHED];

  initial begin
    watched_name[0] = "host_req_ready";
    watched_name[1] = "host_rsp_valid";
    watched_name[2] = "mem_fetch_valid";
    watched_name[3] = "ring_out_valid";
    watched_name[4] = "host_rsp_data";
    watched_name[5] = "mem_fetch_data";
    watched_name[6] = "ring_out_data";
    for (int i = 0; i < WATCHED; i++) begin
      unknown_count[i] = 0;
      first_unknown[i] = -1;
    end
  end

  task automatic watch(input int index, input logic unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_count[index]++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      watch(0, $isunknown(host_req_ready));
      watch(1, $isunknown(host_rsp_valid));
      watch(2, $isunknown(mem_fetch_valid));
      watch(4, host_rsp_valid === 1'b1 && $isunknown(host_rsp_data));
      watch(5, mem_fetch_valid === 1'b1 && $isunknown(mem_fetch_data));
      if (host_rsp_valid === 1'b1) begin
        responses++;
      end
      if (mem_fetch_valid === 1'b1) begin
        fetches++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      watch(3, $isunknown(ring_out_valid));
      watch(6, ring_out_valid === 1'b1 && $isunknown(ring_out_data));
    end
  end

  // Host traffic
  task automatic request(input logic [1:0] op, input logic [21:0] tag, input logic [39:0] page);
    longint offered;
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_data  = {op, tag, page};
    offered        = cycle;
    @(posedge clk);
    while (host_req_ready !== 1'b1 && cycle - offered < READY_CYCLES) begin
      @(posedge clk);
    end
    if (host_req_ready === 1'b1) begin
      requests++;
    end
    @(negedge clk);
    host_req_valid = 1'b0;
    host_req_data  = '0;
  endtask

  task automatic ring_read(input int node, input logic [7:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {6'(node), 1'b0, 1'b0, address, 16'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (8) begin
      @(negedge ring_clk);
    end
  endtask

  // A fill answers every fetch, FILL_DELAY cycles after it was taken. A
  // fetch with an unknown epoch is counted as unknown data, and its fill
  // carries epoch 1, the epoch after the first reset, so that the testbench
  // drives no unknown into the engine.
  longint      fill_due   [FILL_SLOTS];
  logic [12:0] fill_frame [FILL_SLOTS];
  logic [2:0]  fill_epoch [FILL_SLOTS];
  int          fill_head;
  int          fill_tail;

  initial begin
    fill_head      = 0;
    fill_tail      = 0;
    mem_fill_valid = 1'b0;
    mem_fill_frame = '0;
    mem_fill_epoch = '0;
  end

  always @(negedge clk) begin
    mem_fill_valid = 1'b0;
    if (fill_head != fill_tail && fill_due[fill_head % FILL_SLOTS] <= cycle) begin
      mem_fill_valid = 1'b1;
      mem_fill_frame = fill_frame[fill_head % FILL_SLOTS];
      mem_fill_epoch = fill_epoch[fill_head % FILL_SLOTS];
      fill_head++;
    end
  end

  always @(posedge clk) begin
    if (mem_fetch_valid === 1'b1) begin
      fill_due[fill_tail % FILL_SLOTS]   = cycle + FILL_DELAY;
      fill_frame[fill_tail % FILL_SLOTS] = mem_fetch_data[55:43];
      fill_epoch[fill_tail % FILL_SLOTS] = $isunknown(mem_fetch_data[42:40]) ? 3'd1 : mem_fetch_data[42:40];
      fill_tail++;
    end
  end

  // Sequence
  initial begin
    longint released;
    cycle          = 0;
    checking       = 1'b0;
    requests       = 0;
    responses      = 0;
    fetches        = 0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    host_req_valid = 1'b0;
    host_req_data  = '0;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;

    // The minimum reset is 24 clk and 4 ring_clk cycles
    repeat (24) begin
      @(negedge clk);
    end
    checking = 1'b1;
    repeat (RESET_CYCLES - 24) begin
      @(negedge clk);
    end
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = cycle;
    while (host_req_ready !== 1'b1 && cycle - released < READY_CYCLES) begin
      @(negedge clk);
    end
    $display("READY %0d %b", cycle - released, host_req_ready);

    // Insert, hit, miss with its fill, unpin, delete, and ring reads
    request(2'd2, 22'h000001, 40'h00_0000_1000);
    request(2'd0, 22'h000002, 40'h00_0000_1000);
    request(2'd0, 22'h000003, 40'h00_0000_2001);
    request(2'd0, 22'h000004, 40'h00_0000_3002);
    request(2'd1, 22'h000005, 40'h00_0000_1000);
    request(2'd1, 22'h000006, 40'h00_0000_1000);
    request(2'd3, 22'h000007, 40'h00_0000_1000);
    for (int node = 0; node < 5; node++) begin
      ring_read(node, 8'h02);
    end
    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
    end

    $display("REQUESTS %0d", requests);
    $display("RESPONSES %0d", responses);
    $display("FETCHES %0d", fetches);
    $display("CHECKED 24 %0d", cycle);
    for (int i = 0; i < WATCHED; i++) begin
      $display("UNKNOWN %s %0d %0d", watched_name[i], unknown_count[i], first_unknown[i]);
    end
    $display("END");
    $finish;
  end

endmodule
