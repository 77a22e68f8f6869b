// ===========================================================================
// pht_hub_waiter_memory.sv : one waiter memory and its list walk
// ===========================================================================

module pht_hub_waiter_memory (
  input  logic        clk,
  input  logic        flush,
  input  logic        test_mode,

  // Release walk
  input  logic        turn,
  input  logic        room,
  input  logic        start,
  input  logic [7:0]  start_pointer,
  input  logic        start_valid,
  output logic        consume,
  output logic [21:0] consume_tag,
  output logic [1:0]  outstanding,
  output logic        finishing,

  // Push
  input  logic        push_valid,
  input  logic [7:0]  push_address,
  input  logic [31:0] push_word,
  output logic        word_valid,
  output logic [7:0]  word,

  // BIST
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] rdata
);

  localparam int WORDS = 256;

  logic [WORDS-1:0] used;
  logic             pending;
  logic [7:0]       pointer;
  logic             read_issued;
  logic             read_returned;
  logic [7:0]       read_address;
  logic             next_ready;
  logic [7:0]       next_pointer;
  logic             load;

  logic             memory_ce;
  logic             memory_we;
  logic [7:0]       memory_address;
  logic [31:0]      memory_wdata;

  // Free word
  pht_hub_free_pick #(
    .WIDTH   (WORDS),
    .INDEX_W (8)
  ) u_word_pick (
    .clk   (clk),
    .flush (flush),
    .used  (used),
    .take  (push_valid),
    .valid (word_valid),
    .index (word)
  );

  // List walk
  // A read issued at this memory's turn returns its word two edges later,
  // at the next turn, and the next pointer in that word goes straight into
  // the address register. The memory is read every other cycle, and the two
  // memories take turns, so the release gives one waiter per cycle. The
  // next slot's list starts at the edge where the last word of this one
  // comes back.
  assign consume     = read_returned;
  assign consume_tag = rdata[31:10];
  assign outstanding = 2'(read_issued) + 2'(read_returned);
  assign finishing   = !pending && !read_issued && (!read_returned || rdata[1]);

  always_comb begin
    if (start) begin
      next_ready   = start_valid;
      next_pointer = start_pointer;
    end else if (consume) begin
      next_ready   = !rdata[1];
      next_pointer = rdata[9:2];
    end else begin
      next_ready   = pending;
      next_pointer = pointer;
    end
  end

  assign load = turn && next_ready && room;

  always_ff @(posedge clk) begin
    if (flush) begin
      pending       <= 1'b0;
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued   <= load;
      read_returned <= read_issued;
      if (start || turn) begin
        pending <= next_ready && !load;
      end
    end
    if (start || turn) begin
      pointer <= next_pointer;
    end
    if (load) begin
      read_address <= next_pointer;
    end
  end

  // Words in use
  always_ff @(posedge clk) begin
    if (flush) begin
      used <= '0;
    end else begin
      if (push_valid) begin
        used[push_address] <= 1'b1;
      end
      if (consume) begin
        used[read_address] <= 1'b0;
      end
    end
  end

  // Memory input registers
  // The miss table pushes only when this memory is not owned by the walk.
  always_ff @(posedge clk) begin
    if (flush) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
    end else begin
      memory_ce <= load || push_valid;
      memory_we <= !load && push_valid;
    end
    if (load) begin
      memory_address <= next_pointer;
    end else if (push_valid) begin
      memory_address <= push_address;
    end
    if (push_valid) begin
      memory_wdata <= push_word;
    end
  end

  pht_sram_256x32 u_memory (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (memory_ce),
    .we         (memory_we),
    .addr       (memory_address),
    .wdata      (memory_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata)
  );

endmodule
