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

# The repair runs in a session of its own (cts_repair.tcl). In this one,
# repair_design stopped with ORD-2018 on a pin of a buffer that the chain
# order had removed (shard run 15).
write_db $build_dir/6_cts_tree.odb
