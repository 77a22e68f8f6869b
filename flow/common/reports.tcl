# ===========================================================================
# reports.tcl : stage reports shared by the own flow stages
# ===========================================================================

proc fail_on_unconstrained {file} {
  set clean [check_setup -verbose > $file]
  if {!$clean} {
    error "check_setup found unconstrained or unclocked logic, see $file"
  }
}

proc report_place_timing {file} {
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
}

# Counts by master and threshold voltage, and utilization as signoff counts
# it: standard cells, taps and macros over the core
proc report_cell_usage {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  array set count {}
  array set vt_count {L 0 R 0 SL 0}
  set cells 0
  set taps 0
  set macros 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr vt_count($vt)
      }
    }
    if {[info exists count($name)]} {
      incr count($name)
    } else {
      set count($name) 1
    }
  }

  set out [open $file w]
  puts $out [format "%-28s %10d" "standard cells" $cells]
  puts $out [format "%-28s %10d" "tap cells" $taps]
  puts $out [format "%-28s %10d" "macros" $macros]
  foreach vt {L R SL} label {LVT RVT SLVT} {
    puts $out [format "%-28s %10d %7.1f %%" $label $vt_count($vt) \
      [expr {100.0 * $vt_count($vt) / max(1, $cells)}]]
  }
  puts $out [format "%-28s %10.1f um2" "standard cell area" $cell_area]
  puts $out [format "%-28s %10.1f um2" "tap cell area" $tap_area]
  puts $out [format "%-28s %10.1f um2" "macro area" $macro_area]
  puts $out [format "%-28s %10.1f um2" "core area" $core_area]
  puts $out [format "%-28s %10.1f %%" "utilization" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $out ""
  foreach name [lsort [array names count]] {
    puts $out [format "%-28s %10d" $name $count($name)]
  }
  close $out
}

# check_placement raises an error on any violation and writes its report
# only then
proc check_legal_placement {file} {
  if {[catch {check_placement -verbose -report_file_name $file} message]} {
    error "check_placement: $message, see $file"
  }
  set out [open $file w]
  puts $out "check_placement: no violations"
  close $out
}

# Cells and macros without the supply grid, readable at a width of 600 pixels
proc save_layout_image {file} {
  save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    $file
}
