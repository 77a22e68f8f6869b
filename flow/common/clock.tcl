# ===========================================================================
# clock.tcl : clock tree steps shared by both levels
# ===========================================================================

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The tree builder would put the memories on a macro tree of their own and
# clock them well ahead of the flops that feed and read them. Their clock
# pins are taken off the net for the build and hung on the register tree
# afterwards.
proc detach_macro_clocks {clock_pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net above a clock net's chain of buffers, where a port, a clock gate
# or another cell drives it
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
        break
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Each memory gets a buffer of its own at its clock pin. It is fed from the
# nearest net of the tree under the memory's former root whose arrival lies
# within a window ahead of the registers' mean arrival, so that the memory
# is clocked slightly early, which its read paths need, and not a long
# leaf wire late.
proc attach_macro_clocks {detached buffer_master lead window report_file} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  estimate_parasitics -placement

  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock arrivals to balance the memories against"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set report [open $report_file w]
  puts $report [format "register clock mean arrival %.1f ps, memory lead %.1f ps" $mean $lead]
  puts $report [format "%-28s %-40s %10s %10s" memory "branch net" arrival distance]
  set attached {}
  foreach entry $detached {
    lassign $entry iterm root_name
    lassign [pin_centre $iterm] x y

    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
      }
      set driver [lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[tree_root $net] ne $root_name} {
        continue
      }
      set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set goal [expr {$mean - $lead}]
      if {$arrival > $goal || $arrival < $goal - $window} {
        continue
      }
      lassign [pin_centre $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no net of the clock tree arrives in the window for [[$iterm getInst] getName]"
    }
    lappend attached [list $iterm $best $best_arrival $best_distance]
  }

  foreach entry $attached {
    lassign $entry iterm branch arrival distance
    set name "[[$iterm getInst] getName]_clock"
    regsub -all {[\[\]\\.]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [pin_centre $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $report [format "%-28s %-40s %7.1f ps %7.1f um" [[$iterm getInst] getName] [$branch getName] \
      $arrival [ord::dbu_to_microns $distance]]
  }
  close $report
  global_connect
}

# Setup at the slow corner and hold at the fast one, with a margin each for
# the difference between these estimates and sign-off's extraction
proc repair_clocked_timing {setup_margin hold_margin {displacement {}}} {
  estimate_parasitics -placement
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  if {$displacement eq ""} {
    detailed_placement
  } else {
    detailed_placement -max_displacement $displacement
  }
  optimize_mirroring
  estimate_parasitics -placement
}

proc report_clocked_timing {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
}

# Repair on global-route parasitics, rerouting what moved
# Two rounds by default (a level may set ::groute_repair_rounds), since the
# reroute after the first can detour nets that the first round had judged
# short
proc repair_routed_timing {setup_margin hold_margin max_wire_length congestion_file {displacement {}}} {
  set rounds 2
  if {[info exists ::groute_repair_rounds]} {
    set rounds $::groute_repair_rounds
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    repair_design -max_wire_length $max_wire_length \
      -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    if {$displacement eq ""} {
      detailed_placement
    } else {
      detailed_placement -max_displacement $displacement
    }
    global_route -end_incremental -congestion_report_file $congestion_file.$round
  }
  estimate_parasitics -global_routing
}
