# ===========================================================================
# top_abstract.tcl : pht_top timing model and clock arrival, one corner
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/views.tcl
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# One corner a session, with the shards' view of the same corner, because
# with several corners loaded the model takes the slow corner's delays.
read_top_libs $corner
read_db $::env(TOP_DB)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The model is written in the functional mode and without the input
# drivers, which write_timing_model would otherwise count into every arc.
# The port delays are left out too, so that each input can be launched at
# the clock edge for the setup and hold arcs below. The timing model sets
# delays of its own.
set source [open $::env(TOP_SDC)]
set kept {{set sdc_mode func}}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    lappend kept $line
  }
}
close $source
set views_sdc $view_dir/pht_top_${corner}_views.sdc
set target [open $views_sdc w]
puts $target [join $kept "\n"]
close $target

source $set_rc_tcl
set ::clock_tree_built 1
read_sdc $views_sdc
read_spef $::env(TOP_SPEF)

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the top's own
# registers, which the model hides inside its arcs, so the arrival of each
# clock goes beside the model.
set arrival_file [open $view_dir/pht_top_${corner}_clock.txt w]
set arrivals {}
foreach clock {clk ring_clk} {
  set arrival [format "%.1f" [mean_clock_arrival $clock]]
  puts $arrival_file [format "%-9s %s" $clock $arrival]
  lappend arrivals "$clock $arrival ps"
}
close $arrival_file

set model $view_dir/pht_top_$corner.lib
write_timing_model -library_name pht_top_$corner -cell_name pht_top $model

# ---------------------------------------------------------------------------
# Setup and hold arcs
# ---------------------------------------------------------------------------

# write_timing_model writes every arc without the 5% derates. A reader's
# derate reaches the clock-to-output arcs but not the setup and hold arcs,
# so these are taken again from this session's slack at each input,
# launched at the clock edge without uncertainty (the written arcs read up
# to 66 ps optimistic at SS on top run P). Only the ring nodes' bounded
# crossings join the two clocks, so paths between them are left out. The
# raw resets keep the written arcs, since their bound ignores the clock
# latency that an arc holds.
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

# The library's comment carries the database that the model was written
# from and the caveats of the memories' models and of the derates.
set database [file normalize $::env(TOP_DB)]
set written [clock format [file mtime $database] -format "%Y-%m-%d %H:%M" -gmt 1]
set comment [join [list \
  "pht_top at the $corner corner in the functional mode, from $database ($written UTC)" \
  "with the pht_shard view of the same corner." \
  "The fakeram memories have typical models only, so every arc through them is an estimate." \
  "Setup and hold arcs carry the 5% derates of its own timing, and other arcs none," \
  "so a reader's 5% cell derate applies to the clock-to-output arcs only." \
  "The raw resets' arcs are written without derates and hold the internal clock latency," \
  "which their bound of one clk cycle ignores." \
  "Port budgets count from the mean clock arrival at its registers: [join $arrivals {, }]."] " "]
set model_file [open $model]
set text [read $model_file]
close $model_file
regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text
set model_file [open $model w]
puts -nonewline $model_file $text
close $model_file
