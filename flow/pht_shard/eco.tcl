# ===========================================================================
# eco.tcl : pht_shard repair on the routed and extracted database
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
source $flow_dir/pht_shard/settings_final.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow fast}
read_db $build_dir/8_droute.odb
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

eco_repair $eco_setup_margin $build_dir/8_eco.rpt $build_dir/8_eco_swaps.txt
file delete $build_dir/8_eco_before.spef
