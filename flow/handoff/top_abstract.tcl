# ===========================================================================
# top_abstract.tcl : pht_top timing model and clock arrival, one corner
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/views.tcl
source $flow_dir/common/timing_model.tcl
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

derate_check_arcs $model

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
