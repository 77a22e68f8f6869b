# ===========================================================================
# slew_eco.tcl : data loads over the slew limit on the routed shard
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/routed_eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
source $flow_dir/pht_shard/settings_final.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow fast}
read_db $build_dir/8_vias.odb
eco_read_parasitics $rcx_rules $build_dir/8_slew_before.spef
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

# Routing can stretch a net that global route estimated well inside the
# limit (run 13: one 68-load select net, 25 loads at 324 to 349 ps, all in
# its far cluster).
set load_groups [slow_data_loads $load_slew_target {}]

# The buffers go in from a fresh session (slew_eco_apply.tcl), because
# extraction drops the router's patches from the database in memory.
write_lines $build_dir/8_slew_loads.txt $load_groups
file delete $build_dir/8_slew_before.spef
puts "data loads over $load_slew_target ps: [llength [concat {*}$load_groups]] on [llength $load_groups] nets"
