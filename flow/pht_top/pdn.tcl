# ===========================================================================
# pdn.tcl : pht_top power grid from M1 to M9
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_libs slow
read_db $build_dir/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

# Rails in the rows of the hub, the channels and the east strip, M5 straps
# down to the rails, M6 and M7 straps over the whole strip, and an M8 and
# M9 mesh above them. The M9 straps are the supply pins of the top. Each
# layer joins only its neighbours: a stack from M5 straight to the 1.6 um
# M8 straps left M6 landing pads 1.5 um high, against M6's 0.64 um maximum
# width, and V7 cuts without M7 enclosure (run I, sign-off drc).
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $upper_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $upper_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $m9_spacing \
  -pitch $mesh_pitch -offset $m9_offset -nets $m9_nets
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# ---------------------------------------------------------------------------
# Hub memories
# ---------------------------------------------------------------------------

# Their supply pins are M4 bars across their full width. The top's M5
# straps pass over them and drop onto every bar.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_masters \
  -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
add_pdn_connect -grid memory -layers {M4 M5}

# ---------------------------------------------------------------------------
# Shards
# ---------------------------------------------------------------------------

# A shard's supply pins are its M5 straps. The top's M6 straps land on them
# wherever the two cross.
define_pdn_grid -name shard -voltage_domains CORE -macro -cells $shard_master \
  -halo [list $shard_halo $shard_halo $shard_halo $shard_halo]
add_pdn_connect -grid shard -layers {M5 M6} -cut_pitch $stack_cut_pitch

pdngen

# ---------------------------------------------------------------------------
# M5 straps at the east and west edges
# ---------------------------------------------------------------------------

# The strap pattern leaves a VDD strap 0.16 um inside the east edge, and its
# stacks down to the rails put an M4 pad in every row beside the ring output
# pins on M4 (top run J: 4 M4 spacing markers that detailed routing could not
# clear). A strap that close to an edge with M4 ports is taken out with every
# via on it; the rails under it stay fed by the next strap pair, one strap
# pitch inside.
set block [ord::get_db_block]
set die   [$block getDieArea]
set edge_margin [expr {round($edge_strap_clearance * [$block getDbUnitsPerMicron])}]
set edge_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" &&
          ([$shape xMax] > [$die xMax] - $edge_margin || [$shape xMin] < [$die xMin] + $edge_margin)} {
        lappend edge_straps [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set removed_edge 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach strap $edge_straps {
        lassign $strap x0 x1 y0 y1
        # The strap itself, its vias and the stacks' pads lie within its
        # width; the rails and the M6 straps that cross it reach far wider.
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1 &&
            [$shape xMin] >= $x0 - $edge_margin && [$shape xMax] <= $x1 + $edge_margin} {
          odb::dbSBox_destroy $shape
          incr removed_edge
          break
        }
      }
    }
  }
}
puts "M5 straps at the die's east and west edges: [llength $edge_straps], shapes removed: $removed_edge"

# ---------------------------------------------------------------------------
# Supply vias at the ports
# ---------------------------------------------------------------------------

# A via stack from the rails to an M5 strap next to the die edge puts its
# M3 and M4 pads on the edge ports (run I: VDD shorted to two ring outputs
# on M4 at the east edge). Such stacks are taken out whole.
proc via_layers {shape} {
  set via [$shape getBlockVia]
  if {$via eq "NULL"} {
    set via [$shape getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set block [ord::get_db_block]
set port_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_boxes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $port_via_clearance}] [expr {[$box yMin] - $port_via_clearance}] \
        [expr {[$box xMax] + $port_via_clearance}] [expr {[$box yMax] + $port_via_clearance}]]
    }
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set vias {}
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias $shape
      }
    }
    set centers {}
    foreach shape $vias {
      foreach port $port_boxes {
        lassign $port layer x0 y0 x1 y1
        if {$layer in [via_layers $shape] && [$shape xMax] > $x0 && [$shape xMin] < $x1 &&
            [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          lappend centers [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
            [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
    }
    # The stack's vias and the pads between them share its centre.
    foreach shape [$swire getWires] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach center $centers {
        if {abs($x - [lindex $center 0]) <= 5 && abs($y - [lindex $center 1]) <= 5} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
}
puts "supply vias and pads removed at ports: $removed"
set removed_at_ports $removed

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

# Standard cells are not placed yet, so only the grid and the macros are
# checked here. The placement stage checks every cell.
set block [ord::get_db_block]
set report [open $build_dir/3_pdn.rpt w]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} message]
  puts $report [format "%-6s %s" $net [expr {$failed ? "FAIL $message" : "connected"}]]
  if {$failed} {
    close $report
    error "supply net $net: $message"
  }
}

# Vias that land on each shard's supply pins
foreach shard [$block getInsts] {
  if {[[$shard getMaster] getName] ne $shard_master} {
    continue
  }
  set box [$shard getBBox]
  foreach net {VDD VSS} {
    set landings 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5"} {
          if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
              [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            incr landings
          }
        }
      }
    }
    puts $report [format "%-6s %-10s %5d vias on its M5 pins" $net [$shard getName] $landings]
    if {$landings == 0} {
      close $report
      error "the M6 straps do not reach the $net pins of [$shard getName]"
    }
  }
}
puts $report "M5 straps removed at the east and west edges: [llength $edge_straps] ($removed_edge shapes)"
puts $report "supply vias and pads removed at edge ports: $removed_at_ports"
close $report

write_db $build_dir/3_pdn.odb
