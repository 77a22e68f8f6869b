# ===========================================================================
# pdn.tcl : pht_shard power grid from M1 to M5
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_shard/settings.tcl
set build_dir $::env(BUILD_DIR)

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $build_dir/2_floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------

# M3 straps shorten the thin M2 rails between the M5 straps. M5 is the top
# layer of the shard, so its straps are the supply pins that the top lands on.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -spacing $m3_strap_spacing \
  -pitch $m3_strap_pitch -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# ---------------------------------------------------------------------------
# Table memories
# ---------------------------------------------------------------------------

# The memories' supply pins are M4 bars across their full width, reached by
# the core M5 straps that pass over them.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set report [open $build_dir/3_pdn.rpt w]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  puts $report [format "%-6s %s" $net [expr {$failed ? "FAIL $message" : "connected"}]]
  if {$failed} {
    close $report
    error "supply net $net: $message"
  }
}
foreach net {VDD VSS} {
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $net} {
      set pins [llength [$bterm getBPins]]
    }
  }
  puts $report [format "%-6s %d pins on %s" $net $pins $supply_pin_layer]
}

# M4 to M5 vias over each memory, which land the straps on its supply bars
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5" &&
            [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts $report [format "%-22s %-4s %5d M4-M5 vias" [$inst getName] $net $vias]
    if {$vias == 0} {
      close $report
      error "the grid does not reach the $net pins of [$inst getName]"
    }
  }
}
close $report

write_db $build_dir/3_pdn.odb
