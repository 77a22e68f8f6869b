# ===========================================================================
# slew_eco.tcl : data loads over the slew limit on the routed shard
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
source $flow_dir/pht_shard/settings_final.tcl
set build_dir $::env(BUILD_DIR)

# Sign-off holds data pins to Liberty's 320 ps at the slow corner, and the
# stage aims 20 ps inside it.
set load_slew_target 300

read_corner_libs {slow}
read_db $build_dir/8_vias.odb

rename_instance_named_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_slew_before.spef
read_spef $build_dir/8_slew_before.spef
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

# ---------------------------------------------------------------------------
# Slow loads, grouped by net
# ---------------------------------------------------------------------------

# Routing can stretch a net that global route estimated well inside the
# limit (run 13: one 68-load select net, 25 loads at 324 to 349 ps, all in
# its far cluster).
set load_groups [dict create]
set load_count 0
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $load_slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  dict lappend load_groups [$net getId] \
    [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slew]]
  incr load_count
}

# The buffers go in from a fresh session (slew_eco_apply.tcl), because
# extraction drops the router's patches from the database in memory.
set load_file [open $build_dir/8_slew_loads.txt w]
dict for {net_id loads} $load_groups {
  puts $load_file $loads
}
close $load_file
file delete $build_dir/8_slew_before.spef
puts "data loads over $load_slew_target ps: $load_count on [dict size $load_groups] nets"
