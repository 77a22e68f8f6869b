# ===========================================================================
# settings_route.tcl : pht_top clock tree, routing and finishing settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set clock_wire_layer    M5
set clock_layers        {M4 M7}
set setup_margin        10
set hold_margin         15
set macro_clock_buffer  BUFx4_ASAP7_75t_L
set macro_clock_lead    40
set macro_clock_window  40

# The trunk to the shards runs along the height of their clock pins, with
# one buffer beside each shard and repeaters over the hub at most this far
# apart. Over the shards only M6 and M7 are free.
set trunk_buffer        BUFx12f_ASAP7_75t_L
set tap_buffer          BUFx8_ASAP7_75t_L
set delay_buffer        BUFx2_ASAP7_75t_L
set trunk_step          110.0
set trunk_pin_offset    4.0
set trunk_tolerance     12.0
set balance_tolerance   12.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set layer_adjustments   {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.20 M7 0.20}
set detail_route_iterations 64

# A register further than this from its clock driver (Manhattan, um) gets a
# buffer of its own after the tree (cts.tcl)
set far_sink_distance   45.0
set far_sink_buffer     BUFx4_ASAP7_75t_L
