# ===========================================================================
# clock_eco_apply.tcl : buffers beside far clock sinks, routed
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/routed_eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {typical}
read_db $build_dir/8_eco.odb
set block [ord::get_db_block]

# Each far sink gets its own buffer beside it, so that only the buffer's
# input sees the long wire.
set sink_groups {}
foreach sink [read_lines $build_dir/8_clock_sinks.txt] {
  lappend sink_groups [list $sink]
}
if {[llength $sink_groups]} {
  start_eco_routing
  lassign [buffer_load_groups $block $sink_groups $clock_sink_buffer eco_clock 1] changed_nets new_nets
  legalize_new_cells $block eco_clock
  finish_eco_routing $block $changed_nets $new_nets $eco_route_margin $build_dir/8_clock_drc.rpt $detail_route_iterations
}
puts "clock sink buffers inserted: [llength $sink_groups]"
write_db $build_dir/8_clock.odb
