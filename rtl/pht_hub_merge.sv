// ===========================================================================
// pht_hub_merge.sv : response output and control port arbitration
// ===========================================================================

module pht_hub_merge
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        flush,

  input  lane_t [3:0] lane_head,
  output logic  [3:0] lane_pop,
  output logic  [3:0] frame_op_pop,

  input  logic        release_valid,
  input  logic [21:0] release_tag,
  input  logic [12:0] release_frame,
  output logic        release_pop,

  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [39:0] host_rsp_data,

  output logic        frame_return_valid,
  output logic [12:0] frame_return,
  output logic        lookup_done,
  output logic        insert_done,

  input  logic        control_advance,
  output lane_t       control_message,
  output logic [1:0]  control_lane,

  output logic        idle
);

  // =========================================================================
  // Response output
  // =========================================================================

  logic [3:0]  response_request;
  logic [3:0]  lane_grant;
  logic        output_free;
  logic        response_take;
  logic        release_first;
  logic        release_taken;
  logic        lane_taken;
  logic [4:0]  release_wait;
  lane_t       response_lane;
  logic [39:0] response_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      response_request[k] = lane_head[k].valid && lane_head[k].kind == MSG_RSP;
    end
  end

  // Released waiters fill the cycles in which no lane has a response, so
  // that the output stays busy while the lanes drain. A waiter that has
  // waited RELEASE_PATIENCE cycles goes first, to bound its delay.
  localparam logic [4:0] RELEASE_PATIENCE = 5'd16;

  assign output_free   = !host_rsp_valid || host_rsp_ready;
  assign release_first = release_valid && (response_request == '0 || release_wait == RELEASE_PATIENCE);
  assign response_take = output_free && (release_valid || response_request != '0);
  assign release_taken = response_take && release_first;
  assign lane_taken    = response_take && !release_first;
  assign release_pop   = release_taken;

  pht_hub_round_robin #(
    .COUNT (4)
  ) u_response_arbiter (
    .clk     (clk),
    .flush   (flush),
    .request (response_request),
    .advance (lane_taken),
    .grant   (lane_grant)
  );

  always_ff @(posedge clk) begin
    if (flush || release_taken || !release_valid) begin
      release_wait <= '0;
    end else if (release_wait != RELEASE_PATIENCE) begin
      release_wait <= release_wait + 5'd1;
    end
  end

  always_comb begin
    response_lane = '0;
    for (int k = 0; k < 4; k++) begin
      if (lane_grant[k]) begin
        response_lane = response_lane | lane_head[k];
      end
    end
  end

  always_comb begin
    if (release_first) begin
      response_word = {release_tag, OP_LOOKUP, ST_OK, release_frame};
    end else begin
      response_word = {response_lane.tag, response_lane.op, response_lane.status, response_lane.frame};
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      host_rsp_valid <= 1'b0;
    end else if (output_free) begin
      host_rsp_valid <= response_take;
    end
    if (response_take) begin
      host_rsp_data <= response_word;
    end
  end

  // Effects of a response, one cycle later
  always_ff @(posedge clk) begin
    if (flush) begin
      frame_return_valid <= 1'b0;
      lookup_done        <= 1'b0;
      insert_done        <= 1'b0;
    end else begin
      frame_return_valid <= lane_taken && response_lane.op == OP_DELETE && response_lane.status == ST_OK;
      lookup_done        <= lane_taken && response_lane.op == OP_LOOKUP;
      insert_done        <= lane_taken && response_lane.op == OP_INSERT && response_lane.status == ST_OK;
    end
    frame_return <= response_lane.frame;
  end

  // =========================================================================
  // Control port
  // =========================================================================

  logic [3:0] control_request;
  logic [3:0] control_grant;
  logic       control_free;
  logic       control_take;
  lane_t      control_selected;
  logic [1:0] control_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      control_request[k] = lane_head[k].valid && lane_head[k].kind != MSG_RSP;
    end
  end

  assign control_free = !control_message.valid || control_advance;
  assign control_take = control_free && control_request != '0;

  pht_hub_round_robin #(
    .COUNT (4)
  ) u_control_arbiter (
    .clk     (clk),
    .flush   (flush),
    .request (control_request),
    .advance (control_take),
    .grant   (control_grant)
  );

  always_comb begin
    control_selected = '0;
    control_index    = '0;
    for (int k = 0; k < 4; k++) begin
      if (control_grant[k]) begin
        control_selected = control_selected | lane_head[k];
        control_index    = control_index | 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      control_message.valid <= 1'b0;
    end else if (control_free) begin
      control_message.valid <= control_take;
    end
    if (control_take) begin
      control_message.kind         <= control_selected.kind;
      control_message.tag          <= control_selected.tag;
      control_message.op           <= control_selected.op;
      control_message.status       <= control_selected.status;
      control_message.frame        <= control_selected.frame;
      control_message.page         <= control_selected.page;
      control_message.position     <= control_selected.position;
      control_message.queue_credit <= 1'b0;
      control_message.side_credit  <= 1'b0;
      control_message.stock_take   <= 1'b0;
      control_message.starving     <= 1'b0;
      control_lane                 <= control_index;
    end
  end

  // A lane head is either a response or a control message, never both
  assign lane_pop = (lane_grant & {4{lane_taken}}) | (control_grant & {4{control_take}});

  // Pops that answer a lookup-and-pin or an insert
  logic [3:0] answers_frame_op;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (lane_head[k].kind)
        MSG_PARK,
        MSG_MISS: answers_frame_op[k] = 1'b1;
        MSG_RSP:  answers_frame_op[k] = lane_head[k].op == OP_LOOKUP || lane_head[k].op == OP_INSERT;
        default:  answers_frame_op[k] = 1'b0;
      endcase
    end
  end

  assign frame_op_pop = lane_pop & answers_frame_op;

  assign idle = !host_rsp_valid && !control_message.valid;

endmodule
