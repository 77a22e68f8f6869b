# ===========================================================================
# eco.tcl : threshold-voltage swaps on a routed database
# ===========================================================================
# Setup is repaired on the extracted parasitics by threshold-voltage swaps
# only. The ASAP7 variants of a cell differ only in their implant layers, so
# no cell moves and no wire changes. The resizer drops the wires of every
# net that it tries a move on, so the swaps are found in one session and
# applied to the routed database in another (eco_apply.tcl). A trial
# that also sized and buffered (shard run 10) left 31 nets to reroute, and
# detailed routing of them from the full set of guides reported 643,803
# violations within its first pass. Hold is not repaired here and is
# reported on a fresh extraction by the final stage.
# The caller has read the libraries, the database and the routing settings.

# A parasitics node is named after its net, and a net that shares its name
# with an instance is then read as a pin of that instance. Such nets, the
# memories' own clock nets among them, are renamed.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

# Extracted parasitics of the routed database, read for each corner
proc eco_read_parasitics {rcx_rules spef_file {corners {slow fast}}} {
  rename_instance_named_nets
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

proc eco_slack_line {label} {
  return [format "%-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps  slew violations %d" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]
}

# Instance name -> master name, location and status
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $snapshot
}

proc eco_repair {setup_margin report_file swap_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report [eco_slack_line before]
  # The hold figure here was within a few ps of sign-off's on the shard; a
  # far worse one means parasitics that were not read.
  if {[worst_slack -min] < -30.0} {
    close $report
    report_checks -path_delay min -digits 1
    error "hold slack [worst_slack -min] ps on extracted parasitics: the parasitics are suspect"
  }

  # The resizer reports each swap to the global router.
  global_route -start_incremental
  set before [eco_snapshot $block]
  # The repair sizes the buffers at the ports up whatever its sequence: on
  # trial shard run 14 it turned output168 from BUFx2 into BUFx6f and moved
  # output190, which needs new wires. Those cells are held.
  set port_cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setDoNotTouch 1
        lappend port_cells $inst
      }
    }
  }
  puts $report "held port cells [llength $port_cells]"
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down -skip_last_gasp
  foreach inst $port_cells {
    $inst setDoNotTouch 0
  }
  puts $report [eco_slack_line after]

  set swaps [open $swap_file w]
  set swapped 0
  set sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      close $report
      close $swaps
      error "the repair added $name"
    }
    lassign [dict get $before $name] master location status
    if {$location ne [$inst getLocation]} {
      close $report
      close $swaps
      error "the repair moved $name"
    }
    set new_master [[$inst getMaster] getName]
    if {$master eq $new_master} {
      continue
    }
    # The resizer still sized some cells up (trial shard run 14: BUFx6f to
    # BUFx12f), which would overlap their neighbours on the routed database.
    # Only changes of flavour are applied.
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new_master {}]} {
      puts $report [format "%-40s %-28s -> %s (sized, not applied)" $name $master $new_master]
      incr sized
      continue
    }
    puts $report [format "%-40s %-28s -> %s" $name $master $new_master]
    puts $swaps [list $name $master $new_master]
    incr swapped
  }
  if {[llength [dict keys $before]] != [llength [$block getInsts]]} {
    close $report
    close $swaps
    error "the repair removed cells"
  }
  puts $report "swapped cells $swapped"
  puts $report "sized cells not applied $sized"
  close $report
  close $swaps
  return $swapped
}
