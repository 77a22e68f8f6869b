# ===========================================================================
# settings_route.tcl : pht_shard clock tree, routing and finishing settings
# ===========================================================================
# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, against 19 on M5.
set clock_wire_layer    M5
set clock_layers        {M4 M5}
set setup_margin        10
set hold_margin         15
# Run 09 read +9.6 ps at global route and -14.2 ps once routed and
# extracted, so global route repairs to a wider setup margin.
set groute_setup_margin 30
# The repair on the routed database aims just inside the limits.
set eco_setup_margin    5
set macro_clock_buffer  BUFx4_ASAP7_75t_L

# Memories are clocked 40 to 80 ps ahead of the registers' mean arrival,
# before their own buffer, for the read paths.
set macro_clock_lead    40
set macro_clock_window  40

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# M2 carries the pin access of the densest rows, so it keeps the most room.
set layer_adjustments   {M2 0.35 M3 0.25 M4 0.25 M5 0.25}
set detail_route_iterations 64
# Nets of the worst slack get their pick of routes in the congestion rounds.
# Without it, trial shard run 14's congestion rounds detoured the bus
# feedthroughs across the middle band, which lost 60 ps against the tree
# stage's estimate.
set critical_nets_percentage 10
# The repair at global route runs three rounds, so that the nets that the
# second round's reroute detours are judged again.
set groute_repair_rounds 3

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

set filler_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set physical_cells      {TAPCELL* FILLER*}
set rcx_rules           $platform_dir/rcx_patterns.rules
