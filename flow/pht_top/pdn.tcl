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
# down to the rails, and an M8 and M9 mesh over the whole strip. The M9
# straps are the supply pins of the top.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch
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

# A shard's supply pins are its M5 straps. The M8 mesh lands on them through
# stacked vias wherever the two cross.
define_pdn_grid -name shard -voltage_domains CORE -macro -cells $shard_master \
  -halo [list $shard_halo $shard_halo $shard_halo $shard_halo]
add_pdn_connect -grid shard -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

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
    puts $report [format "%-6s %-10s %5d stacked vias on its M5 pins" $net [$shard getName] $landings]
    if {$landings == 0} {
      close $report
      error "the M8 mesh does not reach the $net pins of [$shard getName]"
    }
  }
}
close $report

write_db $build_dir/3_pdn.odb
