# ===========================================================================
# clock_eco_apply.tcl : buffers beside the top's far clock sinks, routed
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)
set clock_sink_buffer BUFx4_ASAP7_75t_L

read_top_corner_libs {typical}
read_db $build_dir/8_droute.odb
set block [ord::get_db_block]

set sink_file [open $build_dir/8_clock_sinks.txt]
set far_sinks [split [string trim [read $sink_file]] "\n"]
close $sink_file
if {![llength $far_sinks]} {
  write_db $build_dir/8_clock.odb
  exit
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Each far sink gets its own buffer beside it, so that only the buffer's
# input sees the long wire.
set changed_nets {}
set count 0
foreach sink $far_sinks {
  lassign $sink inst_name pin_name slew
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  lappend changed_nets [$iterm getNet]
  set location [$inst getLocation]
  set x [expr {[lindex $location 0] / 1000.0}]
  set y [expr {[lindex $location 1] / 1000.0}]
  insert_buffer -buffer_cell $clock_sink_buffer -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list $x $y] -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
  [$iterm getNet] setSigType CLOCK
  incr count
}

# Only the new buffers may move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_sink_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets whose loads changed are routed again.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -droute_end_iter $detail_route_iterations \
  -output_drc $build_dir/8_clock_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
puts "clock sink buffers inserted: $count"
write_db $build_dir/8_clock.odb
