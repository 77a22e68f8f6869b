# ===========================================================================
# timing_model.tcl : setup and hold arcs of a block's timing model
# ===========================================================================

# write_timing_model writes every arc without the 5% derates. A reader's
# derate reaches the clock-to-output arcs but not the setup and hold arcs,
# so these are taken again from this session's slack at each input,
# launched at the clock edge without uncertainty (the written arcs read up
# to 66 ps optimistic at SS on top run P). Only the ring nodes' bounded
# crossings join the two clocks, so paths between them are left out. The
# raw resets keep the written arcs, since their bound ignores the clock
# latency that an arc holds.
proc derate_check_arcs {model} {
  global raw_resets
  set_clock_uncertainty 0 [all_clocks]
  set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
  set reset_names [lmap port $raw_resets {get_full_name $port}]
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $reset_names} {
      lappend data_inputs $port
    }
  }

  array set arc_values {}
  foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock [get_clocks $clock] $data_inputs
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold  [get_property $port slack_min_$edge]
        if {[string is double -strict $setup] && abs($setup) < 1e6} {
          set arc_values([get_full_name $port],$clock,setup_rising,$edge) [expr {$period - $setup}]
        }
        if {[string is double -strict $hold] && abs($hold) < 1e6} {
          set arc_values([get_full_name $port],$clock,hold_rising,$edge) [expr {-$hold}]
        }
      }
    }
  }

  set model_file [open $model]
  set lines {}
  set replaced 0
  set checks 0
  set key {}
  foreach line [split [read $model_file] "\n"] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> data_edge]} {
      set key $pin,$related,$type,$data_edge
      incr checks
    }
    if {$key ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      if {[info exists arc_values($key)]} {
        set line "$head[format %.5f $arc_values($key)]$tail"
        incr replaced
      }
      set key {}
    }
    lappend lines $line
  }
  close $model_file
  puts "setup and hold arcs from the derated timing: $replaced of $checks"
  set model_file [open $model w]
  puts -nonewline $model_file [join $lines "\n"]
  close $model_file
}
