// ===========================================================================
// march_monitor.sv : March C- sequence follower on one macro
// ===========================================================================

`timescale 1ns/1ps

module march_monitor #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64
) (
  input logic              clk,
  input logic              ce,
  input logic              we,
  input logic [ADDR_W-1:0] addr,
  input logic [DATA_W-1:0] wdata
);

  localparam int WORDS      = 1 << ADDR_W;
  localparam int OPERATIONS = 10 * WORDS;

  int unsigned step;

  // Operation of March C- at one step:
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  function automatic void expected_operation(input int unsigned index, output logic write,
                                             output logic [ADDR_W-1:0] address, output logic one);
    int unsigned element;
    int unsigned offset;
    int unsigned word;
    int unsigned second;
    if (index < WORDS) begin
      element = 0;
      offset  = index;
    end else if (index < 9 * WORDS) begin
      element = 1 + (index - WORDS) / (2 * WORDS);
      offset  = (index - WORDS) % (2 * WORDS);
    end else begin
      element = 5;
      offset  = index - 9 * WORDS;
    end

    if (element == 0 || element == 5) begin
      word   = offset;
      second = 0;
    end else begin
      word   = offset / 2;
      second = offset % 2;
    end

    address = (element == 3 || element == 4) ? ADDR_W'(WORDS - 1 - word) : ADDR_W'(word);
    write   = element == 0 || second == 1;
    case (element)
      1, 3:    one = second == 1;
      2, 4:    one = second == 0;
      default: one = 1'b0;
    endcase
  endfunction

  function automatic bit expected_access(input int unsigned index);
    logic              write;
    logic [ADDR_W-1:0] address;
    logic              one;
    expected_operation(index, write, address, one);
    return we == write && addr == address && (!write || wdata == {DATA_W{one}});
  endfunction

  // Follow the accesses. Any other access restarts the sequence, so the
  // table clear, which looks like the first element, is passed over.
  initial begin
    step = 0;
  end

  always @(posedge clk) begin
    if (ce === 1'b1) begin
      if (expected_access(step)) begin
        step = step + 1;
      end else if (expected_access(0)) begin
        step = 1;
      end else begin
        step = 0;
      end
      if (step == OPERATIONS) begin
        $display("MARCH %m %0.3f", $realtime);
        step = 0;
      end
    end
  end

endmodule
