// ===========================================================================
// pht_mbist.sv : March C- memory BIST controller
// ===========================================================================

module pht_mbist #(
  parameter int MACROS = 8,
  parameter int ADDR_W = 8,
  parameter int DATA_W = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     clear_status,
  input  logic                     start,

  output logic                     sel,
  output logic                     ce,
  output logic                     we,
  output logic [ADDR_W-1:0]        addr,
  output logic [DATA_W-1:0]        wdata,
  input  logic [MACROS*DATA_W-1:0] rdata,

  output logic                     running,
  output logic                     done,
  output logic [MACROS-1:0]        fail
);

  localparam logic [ADDR_W-1:0] FIRST_ADDRESS = '0;
  localparam logic [ADDR_W-1:0] LAST_ADDRESS  = '1;

  // March elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] ELEMENT_W0      = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1   = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1 = 3'd4;
  localparam logic [2:0] ELEMENT_R0      = 3'd5;

  logic              active;
  logic              issuing;
  logic [2:0]        element;
  logic [ADDR_W-1:0] address;
  logic              second_op;
  logic              last_op;
  logic              compare_enable;
  logic [DATA_W-1:0] expected;
  logic              last_compare;

  // Operation decode
  logic              pair_element;
  logic              descending;
  logic              next_descending;
  logic              op_read;
  logic              op_one;
  logic              op_last;
  logic              address_step;
  logic              element_end;
  logic [ADDR_W-1:0] end_address;

  assign pair_element    = element == ELEMENT_R0_W1 || element == ELEMENT_R1_W0 || element == ELEMENT_DOWN_R0 || element == ELEMENT_DOWN_R1;
  assign descending      = element == ELEMENT_DOWN_R0 || element == ELEMENT_DOWN_R1;
  assign next_descending = element == ELEMENT_R1_W0 || element == ELEMENT_DOWN_R0;
  assign op_read         = element == ELEMENT_R0 || (pair_element && !second_op);
  assign address_step    = !pair_element || second_op;
  assign end_address     = descending ? FIRST_ADDRESS : LAST_ADDRESS;
  assign element_end     = address_step && address == end_address;
  assign op_last         = element == ELEMENT_R0 && address == LAST_ADDRESS;

  // A pair element reads the old background and writes its complement
  always_comb begin
    case (element)
      ELEMENT_R0_W1,
      ELEMENT_DOWN_R0: op_one = second_op;
      ELEMENT_R1_W0,
      ELEMENT_DOWN_R1: op_one = !second_op;
      default:         op_one = 1'b0;
    endcase
  end

  // Sequencer and memory port
  always_ff @(posedge clk) begin
    if (rst) begin
      active  <= 1'b0;
      issuing <= 1'b0;
      ce      <= 1'b0;
      we      <= 1'b0;
      last_op <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      issuing   <= 1'b1;
      element   <= ELEMENT_W0;
      address   <= FIRST_ADDRESS;
      second_op <= 1'b0;
      ce        <= 1'b0;
      we        <= 1'b0;
      last_op   <= 1'b0;
    end else begin
      ce      <= issuing;
      we      <= issuing && !op_read;
      addr    <= address;
      wdata   <= {DATA_W{op_one}};
      last_op <= issuing && op_last;

      if (issuing) begin
        second_op <= pair_element && !second_op;
        if (op_last) begin
          issuing <= 1'b0;
        end else if (element_end) begin
          element <= element + 3'd1;
          address <= next_descending ? LAST_ADDRESS : FIRST_ADDRESS;
        end else if (address_step) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end
      end

      if (last_compare) begin
        active <= 1'b0;
      end
    end
  end

  assign sel     = active;
  assign running = active;

  // Compare stage
  always_ff @(posedge clk) begin
    if (rst || start) begin
      compare_enable <= 1'b0;
      last_compare   <= 1'b0;
    end else begin
      compare_enable <= ce && !we;
      last_compare   <= last_op;
    end
    expected <= wdata;
  end

  // The read data nets load only this comparison, so the functional read
  // paths see no added logic in series.
  always_ff @(posedge clk) begin
    if (clear_status || (start && !rst)) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      for (int i = 0; i < MACROS; i++) begin
        if (compare_enable && rdata[i*DATA_W +: DATA_W] != expected) begin
          fail[i] <= 1'b1;
        end
      end
      if (last_compare) begin
        done <= 1'b1;
      end
    end
  end

endmodule
