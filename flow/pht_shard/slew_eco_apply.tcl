# ===========================================================================
# slew_eco_apply.tcl : buffers for slow data loads, routed
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/routed_eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow}
read_db $build_dir/8_vias.odb
set block [ord::get_db_block]

# Each group of slow loads gets one buffer at its centre, so that the
# original driver sees one input in place of the far cluster.
set load_groups [read_lines $build_dir/8_slew_loads.txt]
if {[llength $load_groups]} {
  start_eco_routing
  lassign [buffer_load_groups $block $load_groups $load_buffer eco_slew] changed_nets new_nets
  legalize_new_cells $block eco_slew
  finish_eco_routing $block $changed_nets $new_nets $eco_route_margin $build_dir/8_slew_drc.rpt $detail_route_iterations
}
puts "slew buffers inserted: [llength $load_groups]"
write_db $build_dir/8_slew.odb
