# ===========================================================================
# groute.tcl : pht_shard global routing and repair
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow fast}
read_db $build_dir/6_cts.odb

# The port budgets are read over the estimated tree, since they count from
# its mean arrival, and again once the routes exist.
set ::clock_tree_built 1
source $set_rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The tree's non-default rules come off before routing: with them, the
# repair's incremental route of the shard stopped with GRT-0183 (heap
# underflow) on a gated latch-table clock net in a trial run on the RTL
# with overflow words, whose global route needed 41 extra iterations.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_iterations 50 -verbose \
  -critical_nets_percentage $critical_nets_percentage \
  -congestion_report_file $build_dir/7_groute_congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_routed_timing $groute_setup_margin $hold_margin $max_wire_length $build_dir/7_groute_congestion_repair.rpt
check_legal_placement $build_dir/7_groute_check.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_clocked_timing $build_dir/7_groute_timing.rpt
report_cell_usage $build_dir/7_groute_cells.rpt

write_guides $build_dir/7_groute.guide
write_db $build_dir/7_groute.odb
