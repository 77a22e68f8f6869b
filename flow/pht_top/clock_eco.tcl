# ===========================================================================
# clock_eco.tcl : far clock sinks of the routed top
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/routed_eco.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/settings_final.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_corner_libs {typical}
read_db $build_dir/8_droute.odb
eco_read_parasitics $rcx_rules $build_dir/8_clock_before.spef {typical}
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A far register's long leaf wire alone can break the clock slew limit (top
# run M: 71.85 ps against 60 at a free-frame BIST register). The shards'
# clock pins root trees of their own, fed by the trunk, and are left alone.
set far_sinks [far_clock_sinks $clock_sink_slew $shard_master]

# The buffers go in from a fresh session (clock_eco_apply.tcl), because
# extraction drops the router's patches from the database in memory.
write_lines $build_dir/8_clock_sinks.txt $far_sinks
puts "clock sinks over $clock_sink_slew ps: [llength $far_sinks]"
foreach sink $far_sinks {
  puts "  $sink"
}
