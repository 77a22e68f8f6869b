# ===========================================================================
# eco.tcl : pht_top repair on the routed and extracted database
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/settings_final.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_corner_libs {slow fast}
read_db $build_dir/8_slew.odb
source $set_rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

eco_read_parasitics $rcx_rules $build_dir/8_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
set_dont_use $dont_use_cells

# The lane queues' read pointers select among 17 places of 95 bits, and
# top run S missed setup by 15.6 ps on them once routed, through a fanout
# tree of six buffers. Only threshold-voltage swaps are made here.
set eco_setup_margin 5
eco_repair $eco_setup_margin $build_dir/8_eco.rpt $build_dir/8_eco_swaps.txt
file delete $build_dir/8_eco_before.spef
