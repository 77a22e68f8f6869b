# ===========================================================================
# slew_eco.tcl : data loads over the slew limit on the routed top
# ===========================================================================
# The top's copy of the shard's slew stage (flow/pht_shard/slew_eco.tcl),
# with the top's views, and with the slow and fast corners both read, so
# that a load over the target at either corner is found.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/settings_final.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

# Sign-off holds data pins to Liberty's 320 ps, and the stage aims 20 ps
# inside it.
set load_slew_target 300

read_top_corner_libs {slow fast}
read_db $build_dir/8_clock.odb

eco_read_parasitics $rcx_rules $build_dir/8_slew_before.spef
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

# ---------------------------------------------------------------------------
# Slow loads, grouped by net
# ---------------------------------------------------------------------------

# Routing can stretch a net that global route estimated inside the limit
# (top run P: one 103-load select net from a BUFx10, 36 loads at 322 to
# 352 ps at SS, all in its far cluster). The shards' pins are left alone:
# their views carry the shard's own input loads.
set load_groups [dict create]
set load_count 0
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $load_slew_target} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq $shard_master} {
    continue
  }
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
