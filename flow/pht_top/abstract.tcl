# ===========================================================================
# abstract.tcl : pht_shard abstract LEF and timing model, one corner
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/common/timing_model.tcl
set corner $::env(CORNER)

# One corner a session: with both loaded, the fast model would take the
# slow clock-to-output and hide hold misses at the top.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(SHARD_DB)

# The model is written without the input drivers, which write_timing_model
# would otherwise count into every arc. It is written in the functional
# mode, so the reset synchronisers' test_mode bypass gives no arcs from the
# raw resets to every flop. The port delays are left out too, because the
# setup and hold arcs are taken again below from each input launched at the
# clock edge, and an input delay with a reference pin cannot be replaced.
set source [open $::env(SHARD_SDC_FILE)]
set kept {{set sdc_mode func}}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    lappend kept $line
  }
}
close $source
set views_sdc $abstract_dir/pht_shard_views.sdc
set target [open $views_sdc w]
puts $target [join $kept "\n"]
close $target

# A routed shard is timed on its extracted parasitics over its clock tree,
# a placed one on placement estimates with ideal clocks.
source $set_rc_tcl
if {[info exists ::env(SHARD_SPEF)] && $::env(SHARD_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $views_sdc
  read_spef $::env(SHARD_SPEF)
} else {
  set ::clock_tree_built 0
  read_sdc $views_sdc
  estimate_parasitics -placement
}

write_timing_model -library_name pht_shard_$corner -cell_name pht_shard \
  $abstract_dir/pht_shard_$corner.lib

# The shard routes up to M5, so its abstract blocks M1 to M5 whole and
# leaves M6 and above to the top. Its power, at the default activity, stands
# in for the shard in the top's drop estimate.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/pht_shard.lef

  # The top balances its clock trunk to the mean arrival at the shard's
  # registers behind its clock pin.
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[get_full_name $clocks] eq "clk" && [string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set latency [open $abstract_dir/pht_shard_clock.txt w]
  puts $latency [format "%.1f" [expr {[llength $arrivals] == 0 ? 0.0 : [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $latency
  set power [open $abstract_dir/pht_shard_power.txt w]
  puts $power [lindex [sta::design_power [sta::cmd_scene]] 3]
  close $power
}

derate_check_arcs $abstract_dir/pht_shard_$corner.lib
