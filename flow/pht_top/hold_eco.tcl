# ===========================================================================
# hold_eco.tcl : hold misses at the shards' pins on the routed top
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
read_db $build_dir/8_eco.odb
eco_read_parasitics $rcx_rules $build_dir/8_hold_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
set block [ord::get_db_block]

# Shard pins within this hold slack (ps) at either corner get delay
set hold_eco_margin 5

# The issue registers of the request bus can be clocked well ahead of the
# registers inside shard 0 that take the bus (top run S: 125 ps ahead, 20.6
# ps short of the shard view's hold time at the slow corner). Each shard
# pin that misses gets a string of slow buffers at the pin, enough for the
# corner that lacks most.
set pins {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 400 -endpoint_path_count 1 \
                  -slack_max $hold_eco_margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] == 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] ne $shard_master} {
      continue
    }
    dict set pins "[$inst getName] [get_property $pin lib_pin_name]" $corner [get_property $path slack]
  }
}

# Both corners' slack for each pin, the margin where a corner has none
set lines {}
dict for {name slacks} $pins {
  set line $name
  foreach corner {slow fast} {
    lappend line [format %.1f [expr {[dict exists $slacks $corner] ? [dict get $slacks $corner] : $hold_eco_margin}]]
  }
  lappend lines $line
}
write_lines $build_dir/8_hold_pins.txt $lines
file delete $build_dir/8_hold_before.spef
puts "shard pins within $hold_eco_margin ps of hold: [llength $lines]"
foreach line $lines {
  puts "  $line"
}
