// ===========================================================================
// fakeram_256x64.sv : simulation model of the 256 x 64 macro
// ===========================================================================

// Replaces the kit model, whose write ORs the data into the stored word.
// A plusarg +bist_fault=TEXT makes bit 0 of word 5 stuck at 1 in every
// instance whose hierarchical name holds the dot-separated parts of TEXT in
// order.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int         WORDS         = 256;
  localparam logic [7:0] FAULT_ADDRESS = 8'd5;

  logic [63:0] mem [WORDS];
  bit          fault_active;
  string       fault_text;
  string       instance_name;

  // Fault injection
  // The gate-level simulation names a flattened instance with a prefix
  // (u_u_table_b1w3.u_macro for u_table_b1w3.u_macro), so each part of the
  // text is searched for in turn instead of the whole text.
  function automatic bit name_holds(string name, string text);
    string part;
    int    part_start;
    int    from;
    bit    found;

    part_start = 0;
    from       = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.substr(i, i) == ".") begin
        part  = text.substr(part_start, i - 1);
        found = 1'b0;
        for (int j = from; j + part.len() <= name.len() && !found; j++) begin
          if (name.substr(j, j + part.len() - 1) == part) begin
            found = 1'b1;
            from  = j + part.len();
          end
        end
        if (!found) begin
          return 1'b0;
        end
        part_start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    fault_active  = 1'b0;
    instance_name = $sformatf("%m");
    if ($value$plusargs("bist_fault=%s", fault_text) && fault_text.len() > 0) begin
      fault_active = name_holds(instance_name, fault_text);
    end
    if (fault_active) begin
      $display("fakeram_256x64: bit 0 of word %0d stuck at 1 in %s", FAULT_ADDRESS, instance_name);
    end
  end

  // Read and write port
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      // Unknown controls corrupt the whole array, as in the kit model
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int i = 0; i < WORDS; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
        if (fault_active && addr_in == FAULT_ADDRESS) begin
          rd_out[0] <= 1'b1;
        end
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
