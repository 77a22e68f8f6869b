# ===========================================================================
# compare_model.tcl : pht_top boundary timing, full database against model
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set view        $::env(COMPARE_VIEW)
set compare_dir $::env(COMPARE_DIR)
file mkdir $compare_dir

# Setup is compared at the slow corner and hold at the fast one.
array set check_of {slow setup fast hold}
array set delay_of {setup max hold min}

proc port_group {port direction} {
  if {$port in {rst_n ring_rst_n}} {
    return resets
  }
  regexp {^([a-z]+)_} $port -> interface
  return "$interface [expr {$direction eq "input" ? "inputs" : "outputs"}]"
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# Each table names its source in a comment line above its header.
proc read_slacks {file} {
  global sources
  set slacks {}
  set source [open $file]
  lappend sources [string range [gets $source] 2 end]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line ,] port direction slack
    dict set slacks $port [list $direction $slack]
  }
  close $source
  return $slacks
}

if {$view eq "table"} {
  set rows {}
  set sources {}
  foreach corner {slow fast} {
    set check $check_of($corner)
    set full  [read_slacks $compare_dir/full_$corner.csv]
    set model [read_slacks $compare_dir/model_$corner.csv]
    set groups {}
    dict for {port entry} $full {
      lassign $entry direction full_slack
      if {![dict exists $model $port] || $full_slack eq "" || [lindex [dict get $model $port] 1] eq ""} {
        continue
      }
      set model_slack [lindex [dict get $model $port] 1]
      set group [port_group $port $direction]
      set difference [expr {$model_slack - $full_slack}]
      if {![dict exists $groups $group]} {
        dict set groups $group [list $full_slack $model_slack $difference $port 0]
      }
      lassign [dict get $groups $group] worst_full worst_model largest largest_port count
      dict set groups $group [list [expr {min($worst_full, $full_slack)}] \
        [expr {min($worst_model, $model_slack)}] \
        [expr {abs($difference) > abs($largest) ? $difference : $largest}] \
        [expr {abs($difference) > abs($largest) ? $port : $largest_port}] [incr count]]
    }
    foreach group [lsort [dict keys $groups]] {
      lassign [dict get $groups $group] worst_full worst_model largest largest_port count
      lappend rows [list $group $check $count $worst_full $worst_model \
        [expr {$worst_model - $worst_full}] $largest $largest_port]
    }
  }

  set format "%-14s  %-5s  %5s  %9s  %9s  %10s  %10s  %s"
  set report [open $compare_dir/compare_model.rpt w]
  foreach source $sources {
    puts $report $source
  }
  puts $report ""
  puts $report [format $format "Port group" Check Ports "Full (ps)" "Model (ps)" \
    "Difference" "Largest" "at port"]
  foreach row $rows {
    lassign $row group check count full model difference largest port
    puts $report [format $format $group $check $count [format %.1f $full] [format %.1f $model] \
      [format %+.1f $difference] [format %+.1f $largest] $port]
  }
  close $report
  exit
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set check    $check_of($corner)
set sdc_mode func
set reference_buffer BUFx2_ASAP7_75t_R
set reference_flop   DFFHQNx1_ASAP7_75t_R

# The full top is timed as sign-off times it, on its extracted parasitics
# over the built clock tree.
if {$view eq "full"} {
  source $flow_dir/pht_top/views.tcl
  read_top_libs $corner
  read_db $::env(TOP_DB)
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
}

# The model stands in a wrapper that takes its ports.
if {$view eq "model"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $view_dir/pht_top.lef
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach master $memory_masters {
    read_liberty $lib_dir/$master.lib
  }
  read_liberty $view_dir/pht_top_$corner.lib

  set directions {}
  set bits {}
  foreach mterm [[[ord::get_db] findMaster pht_top] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    dict lappend bits $name $bit
  }
  set ports {}
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range [lsort -integer [dict get $bits $name]]
    set range [expr {[lindex $range 0] < 0 ? "" : "\[[lindex $range end]:[lindex $range 0]\] "}]
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }

  # The budgets count from the mean clock arrival at the top's registers,
  # which the model hides inside its arcs. One register of each clock,
  # behind a buffer of that delay, stands in for them, so that the SDC takes
  # it as its reference as it takes the top's own registers. A buffer and not
  # a wire, so that the reference keeps the port driver's delay: with a wire
  # it lost that delay, which moved every port by about 17 ps at SS.
  set arrival_file [open $view_dir/pht_top_${corner}_clock.txt]
  set arrivals [read $arrival_file]
  close $arrival_file

  set wrapper_file $compare_dir/pht_top_model.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module pht_top_model ([join $ports {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  pht_top u_top (\n[join $connections ",\n"]\n  );"
  foreach {clock arrival} $arrivals {
    puts $wrapper "  wire ${clock}_late;"
    puts $wrapper "  $reference_buffer ${clock}_delay (.A($clock), .Y(${clock}_late));"
    puts $wrapper "  $reference_flop ${clock}_reference (.CLK(${clock}_late));"
  }
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design pht_top_model

  foreach {clock arrival} $arrivals {
    set_assigned_delay -cell -from [get_pins ${clock}_delay/A] -to [get_pins ${clock}_delay/Y] $arrival
  }
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
}

write_sdc -no_timestamp $compare_dir/${view}_$corner.sdc

# ---------------------------------------------------------------------------
# Boundary slack
# ---------------------------------------------------------------------------

# Worst slack of each port to the first registers or from the last ones
set slacks [open $compare_dir/${view}_$corner.csv w]
if {$view eq "full"} {
  puts $slacks "# full: [file normalize $::env(TOP_DB)] with [file tail $::env(TOP_SPEF)], $corner corner"
} else {
  puts $slacks "# model: [file normalize $view_dir/pht_top_$corner.lib], $corner corner"
}
puts $slacks "port,direction,${check}_ps"
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND CLOCK}} {
    lappend names [$bterm getName]
  }
}
foreach port [lsort -dictionary $names] {
  if {$port in {clk ring_clk}} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $object -path_delay $delay_of($check) \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $slacks [format "%s,%s,%s" $port $direction [expr {$worst eq "" ? "" : [format %.1f $worst]}]]
}
close $slacks
