# ===========================================================================
# macro_paths.tcl : slack and test cells on every macro read path
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode   func
set corner slow
set required_slack 40.0
set test_ports {test_mode scan_en scan_in*}
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]

if {$ideal_clocks} {
  note "development inputs with placement parasitics and ideal clocks, not sign-off figures"
}

# ---------------------------------------------------------------------------
# Test logic from the RTL
# ---------------------------------------------------------------------------

# Instances in a module's file, as type and name pairs
proc rtl_instances {module} {
  global project_dir
  set file [open $project_dir/rtl/$module.sv]
  set text [read $file]
  close $file
  set pattern {\m(pht_\w+|fakeram\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(}
  set found {}
  foreach {match type name} [regexp -all -inline $pattern $text] {
    lappend found $type $name
  }
  return $found
}

# Every register of a BIST controller and the observation register of every
# memory wrapper is test logic. Synthesis keeps register names, so these are
# found by the instance paths of the RTL. The memories are the macros inside
# the wrappers.
proc find_test_logic {module prefix} {
  global test_prefixes macros
  foreach {type name} [rtl_instances $module] {
    set path $prefix$name
    switch -glob -- $type {
      pht_shard {}
      pht_mbist -
      pht_hub_bist {
        lappend test_prefixes "$path."
      }
      pht_sram_* {
        lappend test_prefixes "$path.observe"
        foreach {inner_type inner_name} [rtl_instances $type] {
          if {[string match fakeram* $inner_type]} {
            lappend macros "$path.$inner_name"
          }
        }
      }
      default {
        find_test_logic $type "$path."
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {![read_flat_netlists $corner]} {
  finish
}
set shards [shard_instances]

set test_prefixes {}
set macros {}
find_test_logic pht_top ""
foreach shard $shards {
  find_test_logic pht_shard "$shard/"
}

# The wrappers' macros against the macros in the netlist
set netlist_macros [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]
set unmatched {}
foreach name [concat $macros $netlist_macros] {
  if {$name ni $macros || $name ni $netlist_macros} {
    lappend unmatched $name
  }
}
verdict macros/count [expr {[llength $macros] == 35 && [llength $unmatched] == 0}] \
  "[llength $macros] wrapped memories in the RTL, [llength $netlist_macros] macros in the netlists, [llength $unmatched] unmatched [lrange $unmatched 0 3]"

foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

proc is_test_register {name} {
  global test_prefixes
  foreach prefix $test_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

# A prefix that names no register means the names have drifted from the RTL
set unused {}
foreach prefix $test_prefixes {
  if {[llength [array names register [string map {* \\* ? \\? [ \\[ ] \\]} $prefix]*]] == 0} {
    lappend unused $prefix
  }
}
verdict test_registers [expr {[llength $unused] == 0}] \
  "[llength $test_prefixes] BIST controllers and observation registers named in the RTL, [llength $unused] match no register [lrange $unused 0 3]"

if {![read_flat_parasitics $shards] || ![read_flat_constraints $mode $shards $ideal_clocks]} {
  finish
}

# ---------------------------------------------------------------------------
# Sources of a pin
# ---------------------------------------------------------------------------

proc driver_of {pin} {
  set iterator [$pin connected_pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
    }
  }
  $iterator finish
  return $driver
}

# What a pin is driven from, back through combinational cells to registers,
# macros and ports: test (test ports and test registers only), func (at least
# one functional source) or const (tie cells only)
proc source_kind {pin} {
  global source_memo register test_ports
  set net [$pin net]
  if {$net eq "NULL"} {
    return const
  }
  if {[info exists source_memo($net)]} {
    return $source_memo($net)
  }
  set source_memo($net) const

  set driver [driver_of $pin]
  if {$driver eq ""} {
    set kind const
  } elseif {[$driver is_top_level_port]} {
    set kind func
    foreach pattern $test_ports {
      if {[string match $pattern [get_full_name $driver]]} {
        set kind test
      }
    }
  } else {
    set instance [$driver instance]
    set name [get_full_name $instance]
    if {[info exists register($name)]} {
      set kind [expr {[is_test_register $name] ? "test" : "func"}]
    } else {
      set kind const
      set iterator [$instance pin_iterator]
      while {[$iterator has_next]} {
        set input [$iterator next]
        if {![$input is_load] || [$input is_pwr_gnd]} {
          continue
        }
        set input_kind [source_kind $input]
        if {$input_kind eq "func"} {
          set kind func
          break
        } elseif {$input_kind eq "test"} {
          set kind test
        }
      }
      $iterator finish
    }
  }
  set source_memo($net) $kind
  return $kind
}

# ---------------------------------------------------------------------------
# Read paths
# ---------------------------------------------------------------------------

# A cell on a read path is a test cell if one of its other inputs is driven
# from test sources alone. That covers the BIST multiplexers and the
# test_mode gates, whose selects come from the BIST controller and test_mode,
# and a path that enters a scan flop on SI or SE. The BIST compare logic ends
# only at test registers, so it lies on no functional read path. Paths are
# traced through every arc, disabled or not.
set worst_slack 1e9
set total_cells 0
foreach macro $macros {
  set read_pins [get_pins $macro/rd_out*]
  set cone [get_fanout -from $read_pins -flat -trace_arcs all]
  set ends [get_fanout -from $read_pins -flat -trace_arcs all -endpoints_only]

  set functional_ends {}
  set test_ends 0
  set scan_side {}
  foreach end $ends {
    if {[$end is_top_level_port]} {
      lappend functional_ends $end
    } elseif {[is_test_register [get_full_name [$end instance]]]} {
      incr test_ends
    } elseif {[get_property $end lib_pin_name] in {SI SE}} {
      lappend scan_side [get_full_name $end]
    } else {
      lappend functional_ends $end
    }
  }

  # Pins between the read data and a functional capture
  array unset on_path
  foreach pin $cone {
    set in_cone($pin) 1
  }
  foreach pin [get_fanin -to $functional_ends -flat -trace_arcs all] {
    if {[info exists in_cone($pin)]} {
      set on_path($pin) 1
    }
  }
  array unset in_cone

  set cells {}
  foreach pin [array names on_path] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {$name ne $macro && ![info exists register($name)]} {
      dict set cells $name $instance
    }
  }
  set test_cells {}
  dict for {name instance} $cells {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set input [$iterator next]
      if {[$input is_load] && ![$input is_pwr_gnd] && ![info exists on_path($input)]
          && [source_kind $input] eq "test"} {
        lappend test_cells "$name ([get_property $instance ref_name] [get_property $input lib_pin_name])"
        break
      }
    }
    $iterator finish
  }
  incr total_cells [dict size $cells]

  # Worst functional read path
  set slack ""
  if {[llength $functional_ends] > 0} {
    set path [lindex [find_timing_paths -through $read_pins -to $functional_ends -path_delay max -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
    }
  }
  if {$slack eq ""} {
    verdict macro/$macro 0 "no timed functional read path"
    continue
  }
  set worst_slack [expr {min($worst_slack, $slack)}]
  set test_cells [concat $test_cells [lmap pin $scan_side {string cat "scan side $pin"}]]
  verdict macro/$macro [expr {$slack >= $required_slack && [llength $test_cells] == 0}] \
    [format "slack %6.1f ps, %3d functional and %d BIST captures, %4d cells, %d test cells %s" \
       $slack [llength $functional_ends] $test_ends [dict size $cells] [llength $test_cells] [lrange $test_cells 0 2]]
  detail "Worst read path of $macro" {
    report_checks -through $read_pins -to $functional_ends -path_delay max -fields {slew cap} -digits 1
  }
}

verdict macros/worst [expr {$worst_slack >= $required_slack}] \
  [format "worst read path slack %.1f ps, required %.1f ps, %d cells on read paths" $worst_slack $required_slack $total_cells]

finish
