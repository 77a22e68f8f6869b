# ===========================================================================
# slew_eco.tcl : data loads over the slew limit on the routed top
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

read_top_corner_libs {slow fast}
read_db $build_dir/8_clock.odb
eco_read_parasitics $rcx_rules $build_dir/8_slew_before.spef
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

# Routing can stretch a net that global route estimated inside the limit
# (top run P: one 103-load select net from a BUFx10, 36 loads at 322 to
# 352 ps at SS, all in its far cluster).
set load_groups [slow_data_loads $load_slew_target $shard_master]

write_lines $build_dir/8_slew_loads.txt $load_groups
file delete $build_dir/8_slew_before.spef
puts "data loads over $load_slew_target ps: [llength [concat {*}$load_groups]] on [llength $load_groups] nets"
