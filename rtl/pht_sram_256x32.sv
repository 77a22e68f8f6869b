// ===========================================================================
// pht_sram_256x32.sv : 256 x 32 SRAM with BIST and scan access
// ===========================================================================

module pht_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,

  output logic [31:0] rdata
);

  localparam int ADDR_W    = 8;
  localparam int DATA_W    = 32;
  localparam int INPUT_W   = ADDR_W + DATA_W + 2;
  localparam int OBSERVE_W = 8;

  logic              bist_active;
  logic              macro_ce;
  logic              macro_we;
  logic [ADDR_W-1:0] macro_addr;
  logic [DATA_W-1:0] macro_wdata;

  // BIST input multiplexers
  assign bist_active = bist_sel & !test_mode;
  assign macro_ce    = bist_active ? bist_ce : ce;
  assign macro_we    = bist_active ? bist_we : we;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  // Macro
  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Scan observation of the macro inputs
  logic [INPUT_W-1:0]   macro_inputs;
  logic [OBSERVE_W-1:0] compacted;

  (* keep *) logic [OBSERVE_W-1:0] observe;

  assign macro_inputs = {macro_ce, macro_we, macro_addr, macro_wdata};

  always_comb begin
    compacted = '0;
    for (int i = 0; i < INPUT_W; i++) begin
      compacted[i % OBSERVE_W] = compacted[i % OBSERVE_W] ^ macro_inputs[i];
    end
  end

  always_ff @(posedge clk) begin
    observe <= compacted;
  end

endmodule
