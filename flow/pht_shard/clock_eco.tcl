# ===========================================================================
# clock_eco.tcl : far clock sinks of the routed shard
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/routed_eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
source $flow_dir/pht_shard/settings_final.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {typical}
read_db $build_dir/8_eco.odb
eco_read_parasitics $rcx_rules $build_dir/8_clock_before.spef {typical}
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A register that placement left far from the rest of its gated group sits
# at the end of a long leaf wire, whose RC alone breaks the clock slew limit
# (run 11: 115 ps against 60 at one latch-table register). Sign-off judges
# clock slew at the typical corner, against 60 ps.
set far_sinks [far_clock_sinks $clock_sink_slew {}]

# The buffers go in from a fresh session (clock_eco_apply.tcl), because
# extraction drops the router's patches from the database in memory, and
# detailed routing then finds every net in violation (run 11).
write_lines $build_dir/8_clock_sinks.txt $far_sinks
puts "clock sinks over $clock_sink_slew ps: [llength $far_sinks]"
