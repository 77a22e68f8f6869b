// ===========================================================================
// pht_ring_node.sv : register ring node with core-domain handshake
// ===========================================================================

module pht_ring_node
  import pht_pkg::*;
#(
  parameter logic [15:0] NODE_ID = 16'h0001
) (
  input  logic        ring_clk,
  input  logic        clk,
  input  logic        ring_rst,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        cmd_valid,
  output logic [7:0]  cmd_address,
  output logic [15:0] cmd_data,

  input  logic [15:0] status_bist,
  input  logic [15:0] status_drops,
  input  logic [15:0] status_epoch,

  output logic        ring_rst_core
);

  // =========================================================================
  // Reset crossings
  // =========================================================================

  logic core_rst_ring;
  logic ring_clear;
  logic core_clear;

  pht_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .clear (1'b0),
    .d     (core_rst),
    .q     (core_rst_ring)
  );

  pht_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (ring_rst),
    .q     (ring_rst_core)
  );

  // Either reset clears both sides of the handshake, so both toggles restart
  // from zero and a held command is never seen again as a new request. The
  // status words are cleared by the ring reset alone, so that reads during a
  // core reset return the last copy and a copy never samples a word that a
  // core reset is clearing.
  assign ring_clear = ring_rst | core_rst_ring;
  assign core_clear = core_rst | ring_rst_core;

  // =========================================================================
  // Ring side
  // =========================================================================

  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        idle;

  logic        command_valid;
  logic [7:0]  command_address;
  logic [15:0] command_data;
  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [15:0] pending_data;

  logic [15:0] held_bist;
  logic [15:0] held_drops;
  logic [15:0] held_epoch;
  logic [15:0] copy_bist;
  logic [15:0] copy_drops;
  logic [15:0] copy_epoch;

  ring_word_t  incoming;
  ring_word_t  outgoing;
  logic        execute;
  logic        command_busy;
  logic        write_accepted;
  logic [15:0] read_data;

  pht_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .clear (ring_clear),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign idle = request == acknowledge_seen;

  // Node commands
  assign incoming       = ring_in_data;
  assign execute        = ring_in_valid && !incoming.reply && incoming.hop == '0;
  assign command_busy   = ring_clear || pending_valid || (command_valid && !idle);
  assign write_accepted = execute && incoming.write && !command_busy;

  always_comb begin
    case (incoming.address)
      REG_NODE_ID:     read_data = NODE_ID;
      REG_BIST_STATUS: read_data = copy_bist;
      REG_FILL_DROPS:  read_data = copy_drops;
      REG_EPOCH:       read_data = copy_epoch;
      default:         read_data = '0;
    endcase
  end

  always_comb begin
    outgoing = incoming;
    if (!incoming.reply && incoming.hop != '0) begin
      outgoing.hop = incoming.hop - 6'd1;
    end
    if (execute) begin
      outgoing.reply = 1'b1;
      outgoing.data  = incoming.write ? {15'd0, write_accepted} : read_data;
    end
  end

  // Ring register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= outgoing;
    end
  end

  // Request launch
  // A write that arrives while a status-only request is crossing waits in
  // the pending register and leaves with the next request.
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      request         <= 1'b0;
      command_valid   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
      pending_valid   <= 1'b0;
      pending_address <= '0;
      pending_data    <= '0;
    end else if (idle) begin
      request <= !request;
      if (pending_valid) begin
        command_valid   <= 1'b1;
        command_address <= pending_address;
        command_data    <= pending_data;
        pending_valid   <= 1'b0;
      end else begin
        command_valid <= write_accepted;
        if (write_accepted) begin
          command_address <= incoming.address;
          command_data    <= incoming.data;
        end
      end
    end else if (write_accepted) begin
      pending_valid   <= 1'b1;
      pending_address <= incoming.address;
      pending_data    <= incoming.data;
    end
  end

  // Status copies
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      copy_bist  <= '0;
      copy_drops <= '0;
      copy_epoch <= '0;
    end else if (!core_rst_ring && idle) begin
      copy_bist  <= held_bist;
      copy_drops <= held_drops;
      copy_epoch <= held_epoch;
    end
  end

  // =========================================================================
  // Core side
  // =========================================================================

  logic request_seen;
  logic new_request;

  pht_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .clear (core_clear),
    .d     (request),
    .q     (request_seen)
  );

  assign new_request = request_seen != acknowledge;

  // Command and status capture
  always_ff @(posedge clk) begin
    if (core_clear) begin
      acknowledge <= 1'b0;
      cmd_valid   <= 1'b0;
      cmd_address <= '0;
      cmd_data    <= '0;
    end else begin
      cmd_valid <= new_request && command_valid;
      if (new_request) begin
        acknowledge <= request_seen;
        cmd_address <= command_address;
        cmd_data    <= command_data;
      end
    end
  end

  // Status words, taken with each new request
  always_ff @(posedge clk) begin
    if (ring_rst_core) begin
      held_bist  <= '0;
      held_drops <= '0;
      held_epoch <= '0;
    end else if (!core_rst && new_request) begin
      held_bist  <= status_bist;
      held_drops <= status_drops;
      held_epoch <= status_epoch;
    end
  end

endmodule
