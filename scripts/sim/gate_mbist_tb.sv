// ===========================================================================
// gate_mbist_tb.sv : memory BIST of pht_top through the ring
// ===========================================================================

`timescale 1ns/1ps

module gate_mbist_tb #(
  parameter int CHAINS = 0
);

  // The check passes the engine's chain count from the package
  initial begin
    if (CHAINS < 1) begin
      $fatal(1, "CHAINS is not set");
    end
  end

  localparam int NODES          = 5;
  localparam int RESET_CYCLES   = 40;
  localparam int READY_CYCLES   = 300;
  localparam int HOLD_CYCLES    = 8000;
  localparam int BIST_CYCLES    = 30000;
  localparam int POLL_CYCLES    = 100;
  localparam int REPLY_CYCLES   = 10;
  localparam int COPY_CYCLES    = 16;
  localparam int STALE_FILLS    = 3;

  localparam logic [7:0] NODE_ID     = 8'h00;
  localparam logic [7:0] BIST_CTRL   = 8'h01;
  localparam logic [7:0] BIST_STATUS = 8'h02;

  // Addresses of the register sweep, listed and unlisted
  localparam int          SWEEP_COUNT = 8;
  localparam logic [7:0]  SWEEP [SWEEP_COUNT] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h80, 8'hff};

  logic              clk;
  logic              ring_clk;
  logic              rst_n;
  logic              ring_rst_n;
  logic              host_req_ready;
  logic              host_rsp_valid;
  logic [39:0]       host_rsp_data;
  logic              mem_fetch_valid;
  logic [55:0]       mem_fetch_data;
  logic              ring_in_valid;
  logic [31:0]       ring_in_data;
  logic              ring_out_valid;
  logic [31:0]       ring_out_data;
  logic [CHAINS-1:0] scan_out;
  logic              fill_valid;

  longint cycle;
  longint start_cycle;
  int     bist_limit;

  pht_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .host_req_valid  (1'b0),
    .host_req_ready  (host_req_ready),
    .host_req_data   (64'd0),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (1'b1),
    .host_rsp_data   (host_rsp_data),
    .mem_fetch_valid (mem_fetch_valid),
    .mem_fetch_ready (1'b1),
    .mem_fetch_data  (mem_fetch_data),
    .mem_fill_valid  (fill_valid),
    .mem_fill_frame  (13'd0),
    .mem_fill_epoch  (3'd0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({CHAINS{1'b0}}),
    .scan_out        (scan_out)
  );

  // March followers on every macro
  bind fakeram_256x64 march_monitor #(
    .ADDR_W (8),
    .DATA_W (64)
  ) u_march (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in)
  );

  bind fakeram7_256x32 march_monitor #(
    .ADDR_W (8),
    .DATA_W (32)
  ) u_march (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in)
  );

  bind fakeram7_2048x39 march_monitor #(
    .ADDR_W (11),
    .DATA_W (39)
  ) u_march (
    .clk   (clk),
    .ce    (ce_in),
    .we    (we_in),
    .addr  (addr_in),
    .wdata (wd_in)
  );

  // Clocks
  // ring_clk is offset from clk so that no edges of the two coincide.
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

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ring access
  // A command enters for one ring_clk cycle, and its reply is the first
  // reply word that leaves ring_out.
  task automatic ring_access(input int node, input bit write, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] reply_data);
    logic [31:0] command;
    bit          seen;
    command = {6'(node), 1'b0, write, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = command;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    seen = 1'b0;
    reply_data = 'x;
    for (int wait_cycles = 2; wait_cycles <= REPLY_CYCLES && !seen; wait_cycles++) begin
      if (ring_out_valid === 1'b1 && ring_out_data[25] === 1'b1) begin
        seen = 1'b1;
        reply_data = ring_out_data[15:0];
        if (ring_out_data[31:16] !== {6'd0, 1'b1, write, address}) begin
          $display("RING_BAD node %0d command %08h reply %08h", node, command, ring_out_data);
        end
      end else begin
        @(negedge ring_clk);
      end
    end
    if (!seen) begin
      $display("RING_LOST node %0d command %08h", node, command);
    end
  endtask

  // Register sweep
  // Reads every sweep address at every node, after the read copies have
  // been refreshed.
  task automatic register_sweep(input string label);
    logic [15:0] data;
    repeat (COPY_CYCLES) begin
      @(negedge ring_clk);
    end
    for (int node = 0; node < NODES; node++) begin
      for (int index = 0; index < SWEEP_COUNT; index++) begin
        ring_access(node, 1'b0, SWEEP[index], 16'd0, data);
        $display("REG %s %0d %02h %04h", label, node, SWEEP[index], data);
      end
    end
  endtask

  task automatic wait_ready(input string label, input int limit);
    longint from;
    from = cycle;
    while (host_req_ready !== 1'b1 && cycle - from < limit) begin
      @(negedge clk);
    end
    if (host_req_ready === 1'b1) begin
      $display("%s %0d", label, cycle - from);
    end else begin
      $display("%s_TIMEOUT %0d", label, limit);
    end
  endtask

  // Sequence
  initial begin
    logic [15:0] data;
    logic [15:0] status [NODES];
    bit          done [NODES];
    bit          all_done;

    if (!$value$plusargs("limit=%d", bist_limit)) begin
      bist_limit = BIST_CYCLES;
    end
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    fill_valid    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Both resets together, then the table clear
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready("READY", READY_CYCLES);
    repeat (4) begin
      @(negedge ring_clk);
    end

    for (int node = 0; node < NODES; node++) begin
      ring_access(node, 1'b0, NODE_ID, 16'd0, data);
      $display("NODE_ID %0d %04h", node, data);
    end

    // Registers after the resets, after stale fills and after writes
    // (+registers). A fill with epoch 0 matches no fetch and is dropped.
    // BIST_CTRL is not written, since the data's bit 0 would start BIST.
    if ($test$plusargs("registers")) begin
      register_sweep("RESET");
      repeat (STALE_FILLS) begin
        @(negedge clk);
        fill_valid = 1'b1;
        @(negedge clk);
        fill_valid = 1'b0;
      end
      $display("STALE_FILLS %0d", STALE_FILLS);
      register_sweep("DROPS");
      for (int node = 0; node < NODES; node++) begin
        for (int index = 0; index < SWEEP_COUNT; index++) begin
          if (SWEEP[index] != BIST_CTRL) begin
            ring_access(node, 1'b1, SWEEP[index], 16'hffff, data);
            $display("WRITE %0d %02h %04h", node, SWEEP[index], data);
            repeat (COPY_CYCLES) begin
              @(negedge ring_clk);
            end
          end
        end
      end
      register_sweep("WRITTEN");
    end

    // Hub first, the shards once test hold reads 1
    start_cycle = cycle + 1;
    $display("START_TIME %0.3f", $realtime);
    ring_access(0, 1'b1, BIST_CTRL, 16'd1, data);
    $display("START 0 %04h %0d", data, cycle - start_cycle);
    data = '0;
    while (data[13] !== 1'b1 && cycle - start_cycle < HOLD_CYCLES) begin
      ring_access(0, 1'b0, BIST_STATUS, 16'd0, data);
    end
    $display("HOLD %04h %0d", data, cycle - start_cycle);
    for (int node = 1; node < NODES; node++) begin
      ring_access(node, 1'b1, BIST_CTRL, 16'd1, data);
      $display("START %0d %04h %0d", node, data, cycle - start_cycle);
    end

    // Poll every node until its run is done
    for (int node = 0; node < NODES; node++) begin
      done[node] = 1'b0;
    end
    all_done = 1'b0;
    while (!all_done && cycle - start_cycle < bist_limit + 2 * POLL_CYCLES) begin
      all_done = 1'b1;
      for (int node = 0; node < NODES; node++) begin
        if (!done[node]) begin
          ring_access(node, 1'b0, BIST_STATUS, 16'd0, status[node]);
          if (status[node][14] === 1'b1 && status[node][15] === 1'b0) begin
            done[node] = 1'b1;
            $display("DONE %0d %04h %0d", node, status[node], cycle - start_cycle);
          end else begin
            all_done = 1'b0;
          end
        end
      end
      repeat (POLL_CYCLES) begin
        @(negedge clk);
      end
    end
    for (int node = 0; node < NODES; node++) begin
      if (!done[node]) begin
        $display("NOT_DONE %0d %04h", node, status[node]);
      end
    end

    // The hub ends its run with the core reset sequence
    wait_ready("READY_AFTER", 2000);
    for (int node = 0; node < NODES; node++) begin
      ring_access(node, 1'b0, BIST_STATUS, 16'd0, data);
      $display("FINAL %0d %04h", node, data);
    end
    $display("END %0d", cycle - start_cycle);
    $finish;
  end

endmodule
