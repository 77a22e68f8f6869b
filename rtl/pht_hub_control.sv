// ===========================================================================
// pht_hub_control.sv : core reset sequence, BIST sequence and epoch
// ===========================================================================

module pht_hub_control
  import pht_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_core,

  input  logic        cmd_valid,
  input  logic [7:0]  cmd_address,
  input  logic [15:0] cmd_data,

  input  logic        credits_full,
  input  logic        drain_idle,
  input  logic        test_done,

  output logic        accept_enable,
  output logic        side_enable,
  output logic        fill_enable,
  output logic        flush,
  output logic        bus_clear,
  output logic        test_hold,
  output logic        bist_start,
  output logic        bist_accept,
  output logic        running,
  output logic        run_end,
  output logic        clear_drops,
  output logic        reset_drops,
  output logic [2:0]  epoch
);

  localparam logic [2:0] STATE_CREDITS = 3'd0;
  localparam logic [2:0] STATE_RUN     = 3'd1;
  localparam logic [2:0] STATE_DRAIN   = 3'd2;
  localparam logic [2:0] STATE_TEST    = 3'd3;
  localparam logic [2:0] STATE_CLEAR   = 3'd4;

  logic [2:0] state;
  logic       bist_request;
  logic       bist_pending;
  logic       rst_previous;
  logic       advance;

  // Ring commands
  assign bist_request = cmd_valid && cmd_address == REG_BIST_CTRL && cmd_data[0];
  assign clear_drops  = cmd_valid && cmd_address == REG_FILL_DROPS;
  assign reset_drops  = rst && ring_rst_core;

  // A start written while the shards clear their tables is kept until the
  // engine runs.
  assign bist_accept = state == STATE_RUN && (bist_request || bist_pending);
  assign bist_start  = state == STATE_DRAIN && drain_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STATE_CREDITS;
      bist_pending <= 1'b0;
    end else begin
      case (state)
        STATE_CREDITS: begin
          if (credits_full) begin
            state <= STATE_RUN;
          end
          if (bist_request) begin
            bist_pending <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (bist_accept) begin
            state        <= STATE_DRAIN;
            bist_pending <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (drain_idle) begin
            state <= STATE_TEST;
          end
        end
        STATE_TEST: begin
          if (test_done) begin
            state <= STATE_CLEAR;
          end
        end
        default: begin
          state <= STATE_CREDITS;
        end
      endcase
    end
  end

  assign accept_enable = state == STATE_RUN;
  assign side_enable   = state == STATE_RUN || state == STATE_DRAIN;
  assign fill_enable   = state == STATE_RUN || state == STATE_DRAIN || state == STATE_TEST;
  assign test_hold     = state == STATE_TEST;
  assign running       = state == STATE_DRAIN || state == STATE_TEST;
  assign run_end       = state == STATE_CLEAR;
  assign bus_clear     = state == STATE_CLEAR;
  assign flush         = rst || state == STATE_CLEAR;

  // Epoch: 0 while both resets are asserted, then one step in the cycle
  // after the end of every core reset and every BIST run. The step is
  // registered to keep the clear as the last gate before the epoch flops.
  // Synthesis folded a combinational step into the clear, and the epoch then
  // stayed unknown in gate-level simulation from unknown flop state.
  always_ff @(posedge clk) begin
    rst_previous <= rst;
    advance      <= (rst_previous && !rst) || (!rst && state == STATE_CLEAR);
    if (rst && ring_rst_core) begin
      epoch <= '0;
    end else if (advance) begin
      epoch <= epoch + 3'd1;
    end
  end

endmodule
