# ===========================================================================
# cts.tcl : pht_top clock trees, shard trunk and repair
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_corner_libs {slow fast}
read_db $build_dir/5_place.odb

set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
source $set_rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hub trees
# ---------------------------------------------------------------------------

# The shards' clock pins get a trunk of their own below, and the hub
# memories hang on the hub's register tree afterwards. The shards' ring_clk
# pins stay with the tree builder, which is balanced enough at 200 MHz.
set memories {}
set shard_pins {}
foreach entry [detach_macro_clocks clk] {
  set inst [[lindex $entry 0] getInst]
  if {[[$inst getMaster] getName] eq $shard_master} {
    lappend shard_pins [lindex $entry 0]
  } else {
    lappend memories $entry
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)

attach_macro_clocks $memories $macro_clock_buffer $macro_clock_lead $macro_clock_window \
  $build_dir/6_cts_macros.rpt

# ---------------------------------------------------------------------------
# Far sinks
# ---------------------------------------------------------------------------

# The tree builder can leave a register on a branch net far from its
# driver. In top run N one free-frame BIST register hung 67.7 um from its
# driver on a 125 um branch net that fed five leaf buffers, and read 72 ps
# of clock slew at the typical corner after routing, against 60 ps. No
# other register stood more than 32 um from its driver. Each register
# further than far_sink_distance from its driver gets its own buffer beside
# it, before legalisation and repair, so that routing builds it in; a buffer
# put in on the routed top had to route the whole die again and stopped on
# a pin without access point (DRT-1231).
set far_sinks 0
set far_sink_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {![llength $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || ![$master isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])) / \
                        double([$block getDbUnitsPerMicron])}]
    if {$distance > $far_sink_distance} {
      lappend far_sink_pins [list $iterm $net $x $y]
      puts [format "far clock sink %s at %.1f um from its driver: buffer clock_sink_buffer_%d" \
        [$inst getName] $distance $far_sinks]
      incr far_sinks
    }
  }
}
# The buffers go in through the database, as attach_macro_clocks does, since
# the resizer's insert_buffer stops on the parasitics that it leaves
# (EST-0104).
set far_sink_master [[ord::get_db] findMaster $far_sink_buffer]
foreach entry $far_sink_pins {
  lassign $entry iterm net x y
  set index  [lsearch -exact $far_sink_pins $entry]
  set buffer [odb::dbInst_create $block $far_sink_master clock_sink_buffer_$index]
  set branch [odb::dbNet_create $block clock_sink_net_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $iterm disconnect
  $iterm connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
puts "far clock sinks buffered: $far_sinks"

# ---------------------------------------------------------------------------
# Shard trunk
# ---------------------------------------------------------------------------

proc add_buffer {name master_name x y input_net} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set taps {}
foreach iterm $shard_pins {
  lassign [pin_centre $iterm] x y
  lappend taps [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set taps [lsort -real -index 1 $taps]

# Repeaters from the port to shard 0, then one in each channel west of a
# shard, each driving that shard's tap buffer and the next repeater
set port_net [[$block findBTerm clk] getNet]
set trunk_y  [lindex $taps 0 2]
set first_x  [expr {[lindex $taps 0 1] - $trunk_pin_offset}]
set hub_steps [expr {int(ceil($first_x / $trunk_step))}]
set net $port_net
for {set step 0} {$step < $hub_steps} {incr step} {
  set x [expr {$trunk_pin_offset + $step * ($first_x - $trunk_pin_offset) / $hub_steps}]
  set net [add_buffer clk_trunk_hub_$step $trunk_buffer $x $trunk_y $net]
}
set index 0
foreach tap $taps {
  lassign $tap iterm x y
  set net [add_buffer clk_trunk_$index $trunk_buffer [expr {$x - $trunk_pin_offset}] $y $net]
  set tap_net [add_buffer clk_tap_$index $tap_buffer [expr {$x - $trunk_pin_offset / 2}] $y $net]
  $iterm connect $tap_net
  incr index
}
global_connect

# Delay buffers ahead of the nearer shards' taps until all four pins see
# the same arrival. A delay buffer is a step of about 20 ps, so the
# tolerance is more than half of that.
proc shard_pin_arrivals {taps} {
  estimate_parasitics -placement
  lmap tap $taps {get_property [get_pins [[[lindex $tap 0] getInst] getName]/clk] arrival_max_rise}
}

proc driver_of {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
}

set report [open $build_dir/6_cts_trunk.rpt w]
set arrivals [shard_pin_arrivals $taps]
puts $report [format "shard pin arrivals before balancing: %s ps" [join [lmap a $arrivals {format %.1f $a}] " "]]
set latest [tcl::mathfunc::max {*}$arrivals]
for {set index 0} {$index < [llength $taps]} {incr index} {
  lassign [lindex $taps $index] iterm x y
  set load_pin [get_pins clk_tap_$index/A]
  for {set step 0} {$step < 20} {incr step} {
    set arrival [lindex [shard_pin_arrivals $taps] $index]
    if {$latest - $arrival <= $trunk_tolerance} {
      break
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $load_pin \
      -location [list [expr {$x - $trunk_pin_offset}] $y] \
      -buffer_name clk_tap_delay_${index}_$step -net_name clk_tap_delay_${index}_$step
    set load_pin [get_pins -of_objects [driver_of $load_pin] -filter "direction==input"]
  }
}
set arrivals [shard_pin_arrivals $taps]
puts $report [format "shard pin arrivals after balancing:  %s ps" [join [lmap a $arrivals {format %.1f $a}] " "]]

# The hub's registers and the shards' registers are then balanced with
# delay ahead of whichever root is early.
set shard_file [open $abstract_dir/pht_shard_clock.txt]
set shard_latency [string trim [read $shard_file]]
close $shard_file

set hub_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[get_full_name [get_property $pin clocks]] eq "clk"} {
    lappend hub_clock_pins $pin
  }
}

set trunk_root [get_pins clk_trunk_hub_0/A]
set hub_root   {}
foreach pin [get_pins -of_objects [get_nets -of_objects $trunk_root] -filter "direction==input"] {
  if {[get_full_name $pin] ne [get_full_name $trunk_root]} {
    lappend hub_root $pin
  }
}
for {set round 0} {$round < 30} {incr round} {
  set arrivals [shard_pin_arrivals $taps]
  set shard_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $shard_latency}]
  set hub_mean [mean_arrival $hub_clock_pins]
  set difference [expr {$shard_mean - $hub_mean}]
  if {abs($difference) <= $balance_tolerance} {
    break
  }
  if {$difference > 0} {
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $hub_root \
      -location [list $trunk_pin_offset $trunk_y] -buffer_name clk_hub_delay_$round -net_name clk_hub_delay_$round
    set hub_root [get_pins -of_objects [driver_of [lindex $hub_root 0]] -filter "direction==input"]
  } else {
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $trunk_root \
      -location [list $trunk_pin_offset $trunk_y] -buffer_name clk_trunk_delay_$round -net_name clk_trunk_delay_$round
    set trunk_root [get_pins -of_objects [driver_of $trunk_root] -filter "direction==input"]
  }
}
puts $report [format "shard registers %.1f ps (latency inside the shard %.1f ps), hub registers %.1f ps, after %d rounds" \
  $shard_mean $shard_latency $hub_mean $round]
close $report

# ---------------------------------------------------------------------------
# Chain order by clock leaf
# ---------------------------------------------------------------------------

restitch_by_clock_leaf $build_dir/scan_chains_placed.txt $build_dir/scan_chains.txt

# The repair runs in a session of its own (cts_repair.tcl). In this one,
# repair_design stopped with ORD-2018 on a pin of a buffer that the chain
# order had removed (shard run 15).
write_db $build_dir/6_cts_tree.odb
