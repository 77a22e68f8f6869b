// ===========================================================================
// pht_hub_queue.sv : small first-in first-out queue
// ===========================================================================

module pht_hub_queue #(
  parameter int WIDTH   = 5,
  parameter int DEPTH   = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               flush,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_pointer];

endmodule
