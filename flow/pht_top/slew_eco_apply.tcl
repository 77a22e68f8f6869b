# ===========================================================================
# slew_eco_apply.tcl : buffers for the top's slow data loads, routed
# ===========================================================================
# The top's copy of the shard's stage (flow/pht_shard/slew_eco_apply.tcl).

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)
set load_buffer BUFx4_ASAP7_75t_L

# Pins whose nets the stage routes again besides those that it changes. In
# run P, detailed routing stopped in its third pass with DRT-1231 (pin
# without access point) on a scan enable branch that the stage had not
# touched, 29 um from the new buffer. Its wires are removed ahead of
# routing, so that the router lays the net anew.
set reroute_pins {
  {g_lane\[1\].u_lane_queue.g_entry\[5\].message\[17\]$_DFF_P_} SE
}

read_top_corner_libs {slow}
read_db $build_dir/8_clock.odb
set block [ord::get_db_block]

set load_file [open $build_dir/8_slew_loads.txt]
set load_groups [split [string trim [read $load_file]] "\n"]
close $load_file
if {![llength $load_groups]} {
  write_db $build_dir/8_slew.odb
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

# Each group of slow loads gets one buffer at its centre, so that the
# original driver sees one input in place of the far cluster.
set changed_nets {}
set count 0
foreach group $load_groups {
  set pins {}
  set x_sum 0.0
  set y_sum 0.0
  set group_net ""
  foreach load $group {
    lassign $load inst_name pin_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$group_net ne "" && $net ne $group_net} {
      error "$inst_name/$pin_name is not on [$group_net getName]"
    }
    set group_net $net
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x / 1000.0}]
    set y_sum [expr {$y_sum + $y / 1000.0}]
    lappend pins [get_pins "$inst_name/$pin_name"]
  }
  lappend changed_nets $group_net
  set location [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
  insert_buffer -buffer_cell $load_buffer -load_pins $pins -location $location \
    -buffer_name slew_buffer_$count -net_name slew_net_$count
  puts "slew_buffer_$count on [$group_net getName] for [llength $group] loads at $location"
  incr count
}

# Only the new buffers may move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets whose loads changed are routed again, and those of the pins
# named above.
foreach {inst_name pin_name} $reroute_pins {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  lappend changed_nets [[$inst findITerm $pin_name] getNet]
}
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -droute_end_iter $detail_route_iterations \
  -output_drc $build_dir/8_slew_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
puts "slew buffers inserted: $count"
write_db $build_dir/8_slew.odb
