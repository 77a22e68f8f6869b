# ===========================================================================
# floorplan.tcl : pht_top outline, macros, pins and taps
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_top_lefs
read_top_libs slow
read_verilog $build_dir/synth.v
link_design pht_top

set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set shard_lef    [[ord::get_db] findMaster $shard_master]
set shard_width  [microns [$shard_lef getWidth]]
set shard_height [microns [$shard_lef getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width   [microns [$site getWidth]]
set row_height   [microns [$site getHeight]]

set die_height [expr {$shard_height + 2 * $shard_margin}]
set die_width  [snap_down [expr {$aspect_ratio * $die_height}] $site_width]

# The core stops one row short of the north and south edges, so that the
# outer rails stay inside the die where the M5 straps reach them.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
  -site      $place_site
source $make_tracks_tcl

# ---------------------------------------------------------------------------
# Shards
# ---------------------------------------------------------------------------

set shards [instances_of $shard_master]
if {[llength $shards] != 4} {
  error "found [llength $shards] shards, expected 4"
}

# Shard 3 leaves the east strip free, and each shard to the west of it sits
# one channel further on. The hub takes what is left at the west end.
set shard_x {}
set x [snap_down [expr {$die_width - $east_strip_width - $shard_width}] $macro_step_x]
foreach shard $shards {
  set shard_x [linsert $shard_x 0 $x]
  set x [snap_down [expr {$x - $channel_width - $shard_width}] $macro_step_x]
}
set hub_width [lindex $shard_x 0]

foreach shard $shards x $shard_x {
  place_macro -macro_name [$shard getName] -location [list $x $shard_margin] -orientation R0 -exact
}

# ---------------------------------------------------------------------------
# Hub memories
# ---------------------------------------------------------------------------

# The free-frame memory stands upright near the west edge, mirrored so that
# its pins face the hub. The strip west of it holds the west ports' buffers.
set free_frames [instances_of fakeram7_2048x39]
if {[llength $free_frames] != 1} {
  error "found [llength $free_frames] free-frame memories, expected 1"
}
set free_frame  [lindex $free_frames 0]
set free_width  [microns [[$free_frame getMaster] getWidth]]
set free_height [microns [[$free_frame getMaster] getHeight]]
set free_x      [expr {$free_frame_x_steps * $macro_step_x}]
set free_y      [snap_down [expr {($die_height - $free_height) / 2}] $macro_step_y]
place_macro -macro_name [$free_frame getName] -location [list $free_x $free_y] -orientation MY -exact

# The waiter memories stand in the upper and lower sixths, clear of the
# middle band where the lanes and the request bus meet shard 0, with their
# pins facing east to the miss table and the lane queues.
set waiters [instances_of fakeram7_256x32]
if {[llength $waiters] != 2} {
  error "found [llength $waiters] waiter memories, expected 2"
}
set waiter_height [microns [[[lindex $waiters 0] getMaster] getHeight]]
set waiter_x      [snap_down [expr {$waiter_x_fraction * $hub_width}] $macro_step_x]
set waiter_y [list \
  [snap_down [expr {$die_height * 5 / 6.0 - $waiter_height / 2}] $macro_step_y] \
  [snap_down [expr {$die_height / 6.0 - $waiter_height / 2}] $macro_step_y]]
foreach waiter $waiters y $waiter_y {
  place_macro -macro_name [$waiter getName] -location [list $waiter_x $y] -orientation MY -exact
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

# Rows are left in the hub, the channels and the east strip only.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $row_halo_x \
  -halo_width_y $row_halo_y

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

proc chain_pins {first last} {
  set pins {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

# Spread ports evenly along one edge between two coordinates
proc place_edge {ports edge layer from to} {
  set die   [[ord::get_db_block] getDieArea]
  set step  [expr {($to - $from) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {set location [list $along [microns [$die yMax]]]}
      south {set location [list $along 0.0]}
      west  {set location [list 0.0 $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

# The hub logic gathers east of the waiter memories, next to shard 0, so
# the host and memory ports stand over that part of the hub only.
set waiter_width [microns [[[lindex $waiters 0] getMaster] getWidth]]
set pin_from  [expr {$waiter_x + $waiter_width + $pin_clearance}]
set pin_to    [expr {$hub_width - $pin_clearance - $chain_zone_width}]
set pin_split [expr {($pin_from + $pin_to) / 2}]

# Host link on the north edge: requests over the input stage, responses
# over the merge next to shard 0
place_edge [concat host_req_valid [bus_bits host_req_data*] host_req_ready] \
  north M5 $pin_from $pin_split
place_edge [concat host_rsp_ready host_rsp_valid [bus_bits host_rsp_data*]] \
  north M5 $pin_split $pin_to

# Memory controller on the south edge
place_edge [concat mem_fetch_valid mem_fetch_ready [bus_bits mem_fetch_data*]] \
  south M5 $pin_from $pin_split
place_edge [concat mem_fill_valid [bus_bits mem_fill_epoch*] [bus_bits mem_fill_frame*]] \
  south M5 $pin_split $pin_to

# A shard's chain ports stand west of it, inputs on the north edge and
# outputs on the south edge, so that each crosses only the channel to the
# shard's own chain pins (run I timed them across up to 600 um of the strip
# from the west edge and missed setup by up to 120 ps). Shard 0's stand at
# the east end of the hub, clear of it by the pin clearance.
set chains       [llength [bus_bits scan_in*]]
set shard_chains [expr {($chains - $hub_chains) / [llength $shards]}]
foreach shard $shards x $shard_x index {0 1 2 3} {
  if {$index == 0} {
    set zone_to [expr {$hub_width - $pin_clearance}]
  } else {
    set zone_to [expr {$x - $chain_zone_margin}]
  }
  set zone_from [expr {$zone_to - $chain_zone_width}]
  set first [expr {$index * $shard_chains}]
  set ins {}
  set outs {}
  for {set chain $first} {$chain < $first + $shard_chains} {incr chain} {
    lappend ins "scan_in\[$chain\]"
    lappend outs "scan_out\[$chain\]"
  }
  place_edge $ins north M5 $zone_from $zone_to
  place_edge $outs south M5 $zone_from $zone_to
}

# Clocks, resets, test controls and the ring input in the middle of the
# west edge, with each hub chain's input and output side by side
set hub_first [expr {$chains - $hub_chains}]
set half      [expr {$hub_first + $hub_chains / 2}]
set west_ports [concat \
  [chain_pins $hub_first [expr {$half - 1}]] \
  scan_en test_mode rst_n clk ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data*] \
  [chain_pins $half [expr {$chains - 1}]]]
place_edge $west_ports west M4 1.0 [expr {$die_height - 1.0}]

# The ring output leaves on the east edge at the height of shard 3's own
# ring output pins, one straight M4 track each.
set last_shard [lindex $shards end]
foreach port [concat ring_out_valid [bus_bits ring_out_data*]] {
  set box [[$last_shard findITerm $port] getBBox]
  set y   [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name $port -layer M4 -location [list $die_width $y] -force_to_die_boundary -placed_status
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place in the pin plan: [join $unplaced {, }]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "%-24s %9.3f x %7.3f um" "die" $die_width $die_height]
puts $report [format "%-24s %9.3f um" "hub width" $hub_width]
puts $report [format "%-24s %9.3f x %7.3f um" "shard" $shard_width $shard_height]
foreach shard $shards x $shard_x {
  puts $report [format "%-24s %9.3f %9.3f" [$shard getName] $x $shard_margin]
}
foreach shard [lrange $shards 1 end] x [lrange $shard_x 1 end] previous [lrange $shard_x 0 end-1] {
  puts $report [format "%-24s %9.3f um" "channel west of [$shard getName]" [expr {$x - $previous - $shard_width}]]
}
puts $report [format "%-24s %9.3f um" "east strip" [expr {$die_width - [lindex $shard_x end] - $shard_width}]]
foreach memory [concat $free_frame $waiters] {
  set location [$memory getLocation]
  puts $report [format "%-24s %9.3f %9.3f %s" [$memory getName] \
    [microns [lindex $location 0]] [microns [lindex $location 1]] [$memory getOrient]]
}
puts $report [format "%-24s %9d" "rows" [llength [$block getRows]]]
close $report

write_db $build_dir/2_floorplan.odb
