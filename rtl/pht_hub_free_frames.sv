// ===========================================================================
// pht_hub_free_frames.sv : frame counter and free-frame queue
// ===========================================================================

module pht_hub_free_frames
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        flush,
  input  logic        test_mode,

  input  logic        return_a_valid,
  input  logic [12:0] return_a_frame,
  input  logic        return_b_valid,
  input  logic [12:0] return_b_frame,

  input  logic        take,
  output logic        head_valid,
  output logic [12:0] head_frame,
  output logic        none_free,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic [38:0] bist_wdata,
  output logic [38:0] rdata
);

  localparam int WORDS       = 2048;
  localparam int STAGE_DEPTH = 4;
  localparam int TOTAL_W     = $clog2(FRAME_COUNT + 1);
  localparam int STORED_W    = $clog2(WORDS + 1);
  localparam int STAGE_W     = $clog2(STAGE_DEPTH + 1);

  localparam logic [TOTAL_W-1:0] LAST_NEW = TOTAL_W'(FRAME_COUNT);

  logic [TOTAL_W-1:0]  new_frame;
  logic [TOTAL_W-1:0]  free_total;

  logic [12:0]         incoming [STAGE_DEPTH];
  logic [STAGE_W-1:0]  incoming_count;
  logic [12:0]         outgoing [3];
  logic [1:0]          outgoing_count;

  logic [10:0]         write_pointer;
  logic [10:0]         read_pointer;
  logic [STORED_W-1:0] stored_words;
  logic                read_issued;
  logic                read_returned;

  logic                memory_ce;
  logic                memory_we;
  logic [10:0]         memory_address;
  logic [38:0]         memory_wdata;

  logic                write_now;
  logic                read_now;
  logic                head_load;
  logic                from_counter;
  logic                from_outgoing;
  logic                from_incoming;

  // Memory port: a full word of three returned frames is written first
  assign write_now = incoming_count >= STAGE_W'(3);
  assign read_now  = !write_now && stored_words != '0 && outgoing_count == '0 && !read_issued && !read_returned;

  // Head source: frames never used, then the queue in return order. The
  // newest frames are handed out from the input stage only when the memory
  // and the output stage are empty, which keeps the order.
  assign head_load     = !head_valid || take;
  assign from_counter  = new_frame != LAST_NEW;
  assign from_outgoing = !from_counter && outgoing_count != '0;
  assign from_incoming = !from_counter && !from_outgoing && !write_now && stored_words == '0 && !read_issued && !read_returned && incoming_count != '0;

  always_ff @(posedge clk) begin
    if (flush) begin
      head_valid <= 1'b0;
      new_frame  <= '0;
    end else if (head_load) begin
      head_valid <= from_counter || from_outgoing || from_incoming;
      if (from_counter) begin
        new_frame <= new_frame + 1'b1;
      end
    end
    if (head_load) begin
      if (from_counter) begin
        head_frame <= new_frame[12:0];
      end else if (from_outgoing) begin
        head_frame <= outgoing[0];
      end else begin
        head_frame <= incoming[0];
      end
    end
  end

  // Input stage
  logic [STAGE_W-1:0] removed;
  logic [STAGE_W-1:0] kept;
  logic [12:0]        incoming_next [STAGE_DEPTH];
  logic [STAGE_W-1:0] incoming_count_next;

  always_comb begin
    if (write_now) begin
      removed = STAGE_W'(3);
    end else if (head_load && from_incoming) begin
      removed = STAGE_W'(1);
    end else begin
      removed = '0;
    end
    kept = incoming_count - removed;

    for (int i = 0; i < STAGE_DEPTH; i++) begin
      incoming_next[i] = '0;
      if (i + int'(removed) < STAGE_DEPTH) begin
        incoming_next[i] = incoming[i + int'(removed)];
      end
    end
    if (return_a_valid) begin
      incoming_next[kept[1:0]] = return_a_frame;
    end
    if (return_b_valid) begin
      incoming_next[2'(kept + STAGE_W'(return_a_valid))] = return_b_frame;
    end
    incoming_count_next = kept + STAGE_W'(return_a_valid) + STAGE_W'(return_b_valid);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      incoming_count <= '0;
    end else begin
      incoming_count <= incoming_count_next;
    end
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      incoming[i] <= incoming_next[i];
    end
  end

  // Output stage, loaded straight from the read data
  always_ff @(posedge clk) begin
    if (flush) begin
      outgoing_count <= '0;
    end else if (read_returned) begin
      outgoing_count <= 2'd3;
    end else if (head_load && from_outgoing) begin
      outgoing_count <= outgoing_count - 2'd1;
    end
    if (read_returned) begin
      outgoing[0] <= rdata[12:0];
      outgoing[1] <= rdata[25:13];
      outgoing[2] <= rdata[38:26];
    end else if (head_load && from_outgoing) begin
      outgoing[0] <= outgoing[1];
      outgoing[1] <= outgoing[2];
    end
  end

  // Queue pointers and memory input registers
  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_words  <= '0;
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
      memory_ce     <= 1'b0;
      memory_we     <= 1'b0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored_words  <= stored_words + STORED_W'(write_now) - STORED_W'(read_now);
      read_issued   <= read_now;
      read_returned <= read_issued;
      memory_ce     <= write_now || read_now;
      memory_we     <= write_now;
    end
    memory_address <= write_now ? write_pointer : read_pointer;
    memory_wdata   <= {incoming[2], incoming[1], incoming[0]};
  end

  pht_sram_2048x39 u_memory (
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

  // Frames free outside the shards' stocks
  always_ff @(posedge clk) begin
    if (flush) begin
      free_total <= LAST_NEW;
    end else begin
      free_total <= free_total + TOTAL_W'(return_a_valid) + TOTAL_W'(return_b_valid) - TOTAL_W'(head_valid && take);
    end
  end

  assign none_free = free_total == '0;

endmodule
