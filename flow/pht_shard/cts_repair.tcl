# ===========================================================================
# cts_repair.tcl : pht_shard repair over the built clock trees
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow fast}
read_db $build_dir/6_cts_tree.odb

set ::clock_tree_built 1
source $set_rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

# ---------------------------------------------------------------------------
# Repair with propagated clocks
# ---------------------------------------------------------------------------

detailed_placement
repair_clocked_timing $setup_margin $hold_margin
check_legal_placement $build_dir/6_cts_check.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_clocked_timing $build_dir/6_cts_timing.rpt
report_cell_usage $build_dir/6_cts_cells.rpt
write_db $build_dir/6_cts.odb
save_layout_image $build_dir/6_cts.png
