# ===========================================================================
# cts.tcl : pht_shard clock trees and repair at both corners
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow fast}
read_db $build_dir/5_place.odb

set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
source $set_rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

set detached [detach_macro_clocks clk]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# The port budgets count from the mean arrival at the port registers, so
# the constraints are read again over the built tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

attach_macro_clocks $detached $macro_clock_buffer $macro_clock_lead $macro_clock_window \
  $build_dir/6_cts_macros.rpt

# ---------------------------------------------------------------------------
# Chain order by clock leaf
# ---------------------------------------------------------------------------

restitch_by_clock_leaf $build_dir/scan_chains_placed.txt $build_dir/scan_chains.txt
estimate_parasitics -placement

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
