# ===========================================================================
# feed_eco.tcl : repeater chains of slow feedthroughs, routed shard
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
read_db $build_dir/8_slew.odb
eco_read_parasitics $rcx_rules $build_dir/8_feed_before.spef
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
set block [ord::get_db_block]

# Loads of the net that an instance drives, ports included
proc driven_loads {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set count [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr count
      }
    }
  }
  return $count
}

# Hold buffers stay, since the path's hold margin may rest on them.
proc chain_buffer {inst} {
  return [expr {[driven_loads $inst] == 1 && [string match BUF* [[$inst getMaster] getName]]
                && ![string match hold* [$inst getName]]}]
}

# Feedthroughs within this setup slack (ps) are rebuilt
set feed_setup_margin 5

# Each repair round at global route can add a wire repeater to a
# feedthrough, and the repeaters follow the global route's detour, so a
# port-to-port path can end with a string of single-load buffers, some a few
# microns apart (shard run 18: three within 17 um on bus_out_req[33]). The
# chain is the run of single-load buffers before the output port's cell.
set chains {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                -slack_max $feed_setup_margin -sort_by_slack] {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if {[get_property $start is_port] != 1 || [get_property $end is_port] != 1} {
    continue
  }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] == 1} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
    }
  }
  set output [lindex $cells end]
  set chain {}
  for {set index [expr {[llength $cells] - 2}]} {$index >= 1} {incr index -1} {
    set inst [$block findInst [lindex $cells $index]]
    if {![chain_buffer $inst]} {
      break
    }
    set chain [linsert $chain 0 [lindex $cells $index]]
  }
  set driver [lindex $cells [expr {[llength $cells] - 2 - [llength $chain]}]]
  set slack [format %.1f [get_property $path slack]]
  puts "[get_full_name $end]: slack $slack ps, driver $driver, chain {$chain}, output cell $output"
  if {[llength $chain]} {
    lappend chains [list $driver $chain $output $slack]
  }
}

write_lines $build_dir/8_feed_chains.txt $chains
file delete $build_dir/8_feed_before.spef
puts "feedthrough chains under $feed_setup_margin ps: [llength $chains]"
