# ===========================================================================
# flat_design.tcl : both levels linked flat in OpenSTA
# ===========================================================================

set static_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname [file dirname $static_dir]]

# platform.tcl is written for OpenROAD, which knows suppress_message
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source $project_dir/flow/common/platform.tcl

source $static_dir/verdict.tcl

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

# Top memories have one typical view, like the table memories in
# corner_libs, and the constraints derate them.
set top_memories {fakeram7_2048x39 fakeram7_256x32}

# Physical cells carry no timing model and are left as black boxes
set physical_cells {TAPCELL* FILLER* DECAP*}

proc read_flat_netlists {corner} {
  global lib_dir top_memories physical_cells
  set shard_netlist [input_file SHARD_NETLIST]
  set top_netlist [input_file TOP_NETLIST]
  if {$shard_netlist eq "" || $top_netlist eq ""} {
    return 0
  }

  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach memory $top_memories {
    read_liberty $lib_dir/$memory.lib
  }
  read_verilog $shard_netlist
  read_verilog $top_netlist
  link_design pht_top

  # Every leaf master needs a timing model, physical cells aside
  set masters {}
  set missing {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    set master [sta::get_name [$instance cell]]
    if {[dict exists $masters $master]} {
      continue
    }
    dict set masters $master 1
    if {[$instance liberty_cell] eq "NULL"} {
      set physical 0
      foreach pattern $physical_cells {
        if {[string match $pattern $master]} {
          set physical 1
        }
      }
      if {!$physical} {
        lappend missing $master
      }
    }
  }
  $iterator finish
  verdict link [expr {[llength $missing] == 0}] \
    "[dict size $masters] masters, [sta::network_leaf_instance_count] leaf cells, [llength $missing] masters without a timing model [lrange $missing 0 5]"
  return [expr {[llength $missing] == 0}]
}

# The top instantiates pht_shard four times
proc shard_instances {} {
  set instances {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "pht_shard"} {
      lappend instances [get_full_name $cell]
    }
  }
  set instances [lsort $instances]
  verdict shards [expr {[llength $instances] == 4}] "instances of pht_shard: $instances"
  return $instances
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# True unless the named driver is found and its net has no load
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    if {$pin eq ""} {
      return 1
    }
    set pin [sta::get_port_pin_error port $pin]
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    } elseif {[$other is_top_level_port] && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

# Each level's own nets come from its own file. The nets that cross a shard's
# boundary are read last from the joined file, which replaces the top's
# networks for them (see flat_spef.py).
proc read_flat_parasitics {shards} {
  set shard_spef [input_file SHARD_SPEF]
  set top_spef [input_file TOP_SPEF]
  set boundary_spef [input_file BOUNDARY_SPEF]
  if {$shard_spef eq "" || $top_spef eq "" || $boundary_spef eq ""} {
    return 0
  }
  foreach shard $shards {
    read_spef -path $shard $shard_spef
  }
  read_spef $top_spef
  read_spef $boundary_spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  # A driver without parasitics is accepted only on a net without loads,
  # which extraction leaves out.
  set section ""
  set unannotated 0
  set partial 0
  set loaded {}
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      set unannotated $count
      incr counted
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set partial $count
      incr counted
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      if {[has_loads $name]} {
        lappend loaded $name
      }
    } elseif {$section eq "partial" || [string trim $line] eq ""} {
      continue
    } else {
      verdict parasitics 0 "report line not understood: $line"
      return 0
    }
  }
  set passed [expr {$counted == 2 && $partial == 0 && [llength $loaded] == 0}]
  verdict parasitics $passed \
    "$partial drivers partially annotated, $unannotated unannotated of which [llength $loaded] drive loads [lrange $loaded 0 4]"
  return $passed
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Text of the shard constraints that name the shard's own cells and library
# cells, taken by their ruled titles. Lines on ports are left out, since the
# top's constraints set the ports.
proc shard_internal_constraints {sdc_file} {
  set file [open $sdc_file]
  set lines [split [read $file] "\n"]
  close $file

  set sections [dict create]
  set title ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^# =+$} $line] && [regexp {^# =+$} [lindex $lines [expr {$index + 2}]]]} {
      set title [string range [lindex $lines [expr {$index + 1}]] 2 end]
      dict set sections $title {}
      incr index 2
    } elseif {$title ne "" && ![regexp {get_ports|all_inputs|all_outputs} $line]} {
      dict lappend sections $title $line
    }
  }

  set kept {}
  set missing {}
  foreach title {Derates {Test controls} {Ring node crossings}} {
    if {[dict exists $sections $title]} {
      lappend kept {*}[dict get $sections $title]
    } else {
      lappend missing $title
    }
  }
  verdict sdc/shard_sections [expr {[llength $missing] == 0}] \
    "derates, test controls and ring crossings of [file tail $sdc_file] [expr {[llength $missing] ? "missing: $missing" : "found"}]"
  return [join $kept "\n"]
}

proc read_flat_constraints {mode shards ideal_clocks} {
  global sdc_mode
  set top_sdc [input_file TOP_SDC]
  set scan_sdc [input_file TOP_SCAN_SDC]
  set shard_sdc [input_file SHARD_SDC]
  if {$top_sdc eq "" || $scan_sdc eq "" || $shard_sdc eq ""} {
    return 0
  }

  # OCV of 5%, as sign-off applies it. The constraints may add to it.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  set sdc_mode $mode
  set ::clock_tree_built [expr {!$ideal_clocks}]
  set internal [shard_internal_constraints $shard_sdc]

  # The shards' own cells keep the exceptions of the shard constraints. A
  # name that matches nothing is only a warning in the timer, so the
  # messages are searched for it.
  sta::redirect_string_begin
  set code [catch {
    read_sdc $top_sdc
    read_sdc $scan_sdc
    foreach shard $shards {
      current_instance $shard
      eval $internal
      current_instance
    }
  } result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    verdict sdc/read 0 "the constraints stopped: $result"
    return 0
  }
  set unmatched [regexp -all -inline -line {^Warning.*(?:not found|no match).*$} $messages]
  verdict sdc/names [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] constraints name nothing [lrange $unmatched 0 2]"
  return 1
}

# Uncertainty and derates in force, read back as written constraints, against
# the strictest uncertainty in the sign-off limits
proc check_margins {limits_files} {
  set hold_limit 0.0
  set setup_limit 0.0
  foreach limits_file $limits_files {
    set file [open $limits_file]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $line -> hold setup]} {
        set hold_limit [expr {max($hold_limit, 1000.0 * $hold)}]
        set setup_limit [expr {max($setup_limit, 1000.0 * $setup)}]
      }
    }
    close $file
  }
  if {$setup_limit == 0.0} {
    verdict sdc/uncertainty 0 "no uncertainty_ns in $limits_files"
    return
  }

  set written [file tempfile written_file .sdc]
  close $written
  write_sdc -no_timestamp $written_file
  set file [open $written_file]
  set text [read $file]
  close $file
  file delete $written_file

  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach side {setup hold} {
      set value($side) 0.0
      if {[regexp "\nset_clock_uncertainty -$side (\[0-9.\]+) [string map {. \\.} $name]\n" $text -> number]} {
        set value($side) $number
      }
    }
    verdict sdc/uncertainty/$name [expr {$value(setup) >= $setup_limit && $value(hold) >= $hold_limit}] \
      [format "setup %.1f ps, hold %.1f ps, limits %.1f and %.1f" $value(setup) $value(hold) $setup_limit $hold_limit]
  }

  set early 1.0
  set late 1.0
  regexp {\nset_timing_derate -early ([0-9.]+)\n} $text -> early
  regexp {\nset_timing_derate -late ([0-9.]+)\n} $text -> late
  verdict sdc/derate [expr {$early <= 0.95 && $late >= 1.05}] "early $early, late $late on every cell and net"
}
