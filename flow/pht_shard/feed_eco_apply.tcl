# ===========================================================================
# feed_eco_apply.tcl : feedthrough repeater chains rebuilt, routed
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/routed_eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow}
read_db $build_dir/8_slew.odb
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer is taken out by moving its loads onto its input net.
proc remove_buffer {inst} {
  set input_net  [[input_iterm $inst] getNet]
  set output_net [[output_iterm $inst] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input_net
    }
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The first buffer of each chain is kept, moved halfway between the chain's
# driver and the output port's cell, and drives that cell alone.
set chains [lsearch -all -inline -not [read_lines $build_dir/8_feed_chains.txt] {}]
set moved {}
set changed_nets {}
set new_nets {}
if {[llength $chains]} {
  start_eco_routing
  foreach line $chains {
    lassign $line driver_name chain output_name slack
    set driver [$block findInst $driver_name]
    set output [$block findInst $output_name]
    set first  [$block findInst [lindex $chain 0]]
    foreach name [lrange $chain 1 end] {
      set inst [$block findInst $name]
      lappend changed_nets [[input_iterm $inst] getNet]
      remove_buffer $inst
    }
    lassign [centre $driver] x_driver y_driver
    lassign [centre $output] x_output y_output
    set box [$first getBBox]
    set x [expr {($x_driver + $x_output) / 2 - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {($y_driver + $y_output) / 2 - ([$box yMax] - [$box yMin]) / 2}]
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    lappend moved $first
    lappend changed_nets [[input_iterm $first] getNet]
    lappend new_nets [[output_iterm $first] getNet]
    puts "[$first getName] moved to [expr {$x / 1000.0}] [expr {$y / 1000.0}] for $output_name, [expr {[llength $chain] - 1}] buffers removed (slack $slack ps)"
  }

  # Only the moved buffers may move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed_nets [lsort -unique $changed_nets]
  finish_eco_routing $block $changed_nets $new_nets $eco_route_margin $build_dir/8_feed_drc.rpt $detail_route_iterations
}
puts "feedthrough chains rebuilt: [llength $chains]"
write_db $build_dir/8_feed.odb
