# ===========================================================================
# floorplan.tcl : pht_shard die, memories, pins and taps
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_shard/settings.tcl
set build_dir $::env(BUILD_DIR)

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design pht_shard

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Die, core and rows
# ---------------------------------------------------------------------------

set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] \
  -site      $place_site
source $make_tracks_tcl

set core      [$block getCoreArea]
set core_xl   [$core xMin]
set core_yl   [$core yMin]
set core_xh   [$core xMax]
set core_yh   [$core yMax]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

# ---------------------------------------------------------------------------
# Table memories
# ---------------------------------------------------------------------------

set m4_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_offset [lindex [$m4_grid getGridY] 0]
set m4_pitch  [expr {[lindex [$m4_grid getGridY] 1] - $m4_offset}]

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {u_table_b([01])w([0-3])} [$inst getName] -> bank word]} {
    error "memory [$inst getName] has no bank and word in its name"
  }
  lappend memories [list $bank $word $inst]
}
if {[llength $memories] != 8} {
  error "found [llength $memories] table memories, expected 8"
}

set master        [[ord::get_db] findMaster $macro_master]
set macro_width   [$master getWidth]
set macro_height  [$master getHeight]
set channel_width [expr {($core_xh - $core_xl - 4 * $macro_width) / 2}]
set channel_width [expr {$channel_width / $site_step * $site_step}]

# West column flush with the core edge, the middle pair back to back, the
# east column at the last whole site before the core edge
set column_x [list \
  $core_xl \
  [expr {$core_xl + $macro_width + $channel_width}] \
  [expr {$core_xl + 2 * $macro_width + $channel_width}] \
  [expr {$core_xl + (($core_xh - $core_xl - $macro_width) / $site_step) * $site_step}]]

foreach memory $memories {
  lassign $memory bank word inst
  set orient $macro_orientation($bank,$word)
  set x [lindex $column_x $word]
  if {$bank == 0} {
    set y [expr {$core_yh - $macro_height}]
  } else {
    set y $core_yl
  }
  $inst setOrient $orient
  $inst setLocation $x $y

  # Put the signal pins on M4 tracks, moving the memory into the core
  set pin_box  [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {$macro_height - $pin_y}]
  }
  set offgrid [expr {($y + $pin_y - $m4_offset) % $m4_pitch}]
  if {$offgrid != 0} {
    if {$bank == 0} {
      set y [expr {$y - $offgrid}]
    } else {
      set y [expr {$y + $m4_pitch - $offgrid}]
    }
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc port_width {block name} {
  set width 0
  while {[$block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

# Slots from south to north, each a west port and the east port at its
# height. The lanes are interleaved by bit, so that a lane passed through
# the shard moves up by one slot only.
set lane_width [expr {[port_width $block rsp_in] / 3}]
set slots {}
for {set bit 0} {$bit < $lane_width} {incr bit} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set index [expr {$lane * $lane_width + $bit}]
    if {$lane < 3} {
      lappend slots [list "rsp_out\[$index\]" "rsp_in\[$index\]"]
    } else {
      lappend slots [list "rsp_out\[$index\]" {}]
    }
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend slots [list "scan_in\[$chain\]" {}] [list "scan_out\[$chain\]" {}]
}
foreach port {test_mode scan_en ring_rst_n ring_clk rst_n clk} {
  lappend slots [list $port {}]
}
foreach group {req side ctrl} {
  for {set bit 0} {$bit < [port_width $block bus_in_$group]} {incr bit} {
    lappend slots [list "bus_in_$group\[$bit\]" "bus_out_$group\[$bit\]"]
  }
}
lappend slots [list ring_in_valid ring_out_valid]
for {set bit 0} {$bit < [port_width $block ring_in_data]} {incr bit} {
  lappend slots [list "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"]
}

set planned_ports [lsearch -all -inline -not -exact [concat {*}$slots] {}]
foreach port $planned_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    error "port $port of the pin plan is not in the netlist"
  }
}
if {[llength [$block getBTerms]] != [llength $planned_ports]} {
  error "the netlist has [llength [$block getBTerms]] ports, the pin plan [llength $planned_ports]"
}

set placed_ports 0

set centre_track [expr {round(($pin_band_centre * $dbu - $m4_offset) / double($m4_pitch))}]
set first_track  [expr {$centre_track - ([llength $slots] / 2) * $pin_track_step}]
set slot_index   0
set pin_inset    [expr {$pin_length / 2}]
foreach slot $slots {
  lassign $slot west_port east_port
  set y [expr {double($m4_offset + ($first_track + $slot_index * $pin_track_step) * $m4_pitch) / $dbu}]
  place_pin -pin_name $west_port -layer $pin_layer -location [list $pin_inset $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr placed_ports
  if {$east_port ne ""} {
    place_pin -pin_name $east_port -layer $pin_layer -location [list [expr {$die_width - $pin_inset}] $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
    incr placed_ports
  }
  incr slot_index
}
puts "placed $placed_ports pins in [llength $slots] slots"

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_master \
  -endcap_master   $tap_master \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report [open $build_dir/2_floorplan.rpt w]
puts $report [format "%-22s %10.2f x %.2f um" die $die_width $die_height]
puts $report [format "%-22s %10.2f x %.2f um" core \
  [expr {double($core_xh - $core_xl) / $dbu}] [expr {double($core_yh - $core_yl) / $dbu}]]
puts $report [format "%-22s %10.2f um" "pin channel" [expr {double($channel_width) / $dbu}]]
foreach memory [lsort -index 0 [lsort -index 1 $memories]] {
  lassign $memory bank word inst
  set box [$inst getBBox]
  puts $report [format "%-22s %10.3f %10.3f %6s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
puts $report [format "%-22s %10d" pins $placed_ports]
puts $report [format "%-22s %10d" rows [llength [$block getRows]]]
close $report

write_db $build_dir/2_floorplan.odb
