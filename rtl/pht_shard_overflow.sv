// ===========================================================================
// pht_shard_overflow.sv : overflow words of the shard
// ===========================================================================

module pht_shard_overflow
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        flush,
  input  logic        scan_en,

  // Update stage
  input  logic        write,
  input  logic [1:0]  write_index,
  input  table_word_t write_word,

  // Read stage
  output table_word_t overflow_word [OVERFLOW_WORDS]
);

  for (genvar i = 0; i < OVERFLOW_WORDS; i++) begin : g_word
    logic        write_here;
    logic        word_clock;
    logic [39:0] page;
    logic [12:0] frame;
    logic [8:0]  pin;
    logic [1:0]  state;

    assign write_here = write && write_index == 2'(i);

    pht_clock_gate u_word_gate (
      .clk     (clk),
      .enable  (write_here),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      page  <= write_word.page;
      frame <= write_word.frame;
      pin   <= write_word.pin;
    end

    // Only the state is cleared, since no compare looks past an empty state
    always_ff @(posedge clk) begin
      if (flush) begin
        state <= ENTRY_EMPTY;
      end else if (write_here) begin
        state <= write_word.state;
      end
    end

    assign overflow_word[i].page  = page;
    assign overflow_word[i].frame = frame;
    assign overflow_word[i].pin   = pin;
    assign overflow_word[i].state = state;
  end

endmodule
