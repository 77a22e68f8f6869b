# ===========================================================================
# clock_eco.tcl : far clock sinks of the routed top
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/settings_final.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

# Sign-off judges clock slew at the typical corner, against 60 ps.
set clock_sink_slew   50

read_top_corner_libs {typical}
read_db $build_dir/8_droute.odb
set block [ord::get_db_block]

# Nets that share an instance's name are renamed for the parasitics, as the
# final stage does.
rename_instance_named_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_clock_before.spef
read_spef $build_dir/8_clock_before.spef
set sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Far sinks
# ---------------------------------------------------------------------------

# A register that placement left far from the rest of its gated group sits
# at the end of a long leaf wire, whose RC alone breaks the clock slew limit
# (top run M: 71.85 ps against 60 at a free-frame BIST register). The
# shards' clock pins are the roots of their own trees, fed by the trunk,
# and are left alone.
set far_sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] getName] eq $shard_master} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $clock_sink_slew} {
    lappend far_sinks [list [$inst getName] [get_property $pin lib_pin_name] [format %.1f $slew]]
  }
}

# The buffers go in from a fresh session (clock_eco_apply.tcl), because
# extraction drops the router's patches from the database in memory, and
# detailed routing then finds every net in violation (shard run 11).
set sink_file [open $build_dir/8_clock_sinks.txt w]
foreach sink $far_sinks {
  puts $sink_file $sink
}
close $sink_file
puts "clock sinks over $clock_sink_slew ps: [llength $far_sinks]"
foreach sink $far_sinks {
  puts "  $sink"
}
