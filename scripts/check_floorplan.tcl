# ===========================================================================
# check_floorplan.tcl : placed shard against floorplan and scan targets
# ===========================================================================

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/pht_shard/settings.tcl

if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
} else {
  set odb_file $::env(BUILD_DIR)/5_place.odb
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-24s %s" $item $detail]
  } else {
    puts [format "FAIL  %-24s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

verdict settings/scan [expr {$scan_chain_target <= $scan_chain_limit && $scan_chain_limit <= 500}] \
  "chains of $scan_chain_target flops planned, $scan_chain_limit allowed"
verdict settings/layers [expr {[lindex $route_layers 1] eq "M5" && $top_layer eq "M5" && $supply_pin_layer eq "M5"}] \
  "signals [join $route_layers -], supply pins on $supply_pin_layer"
verdict settings/utilization [expr {$utilization_target == 52.0}] "target $utilization_target %"

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]

# SLVT share of the standard cells, taps aside
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $cells)}]
verdict cells/slvt [expr {$slvt_share <= $slvt_limit}] \
  [format "%.1f %% of %d cells, limit %.0f %%" $slvt_share $cells $slvt_limit]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  [format "%.1f %% of the core, target %.1f +- %.1f" $utilization $utilization_target $utilization_margin]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ---------------------------------------------------------------------------
# Table memories
# ---------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]

# The floorplan moves each memory into the core by less than one M4 pitch,
# so that its signal pins sit on M4 tracks.
set m4_grid  [$block findTrackGrid [$tech findLayer M4]]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]

set memories 0
set north_bottom [$core yMax]
set south_top    [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  incr memories
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![regexp {u_table_b([01])w([0-3])} $name -> bank word]} {
    verdict memory/$name 0 "name gives no bank and word"
    continue
  }
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  if {$bank == 0} {
    set edge [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < $m4_pitch}]
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set edge [expr {[$box yMin] - [$core yMin] >= 0 && [$box yMin] - [$core yMin] < $m4_pitch}]
    set south_top [expr {max($south_top, [$box yMax])}]
  }
  set orient [$inst getOrient]
  set on_grid [expr {[$box xMin] % [$tech getManufacturingGrid] == 0 &&
                     [$box yMin] % [$tech getManufacturingGrid] == 0}]
  set pins_east [expr {$orient in {MY R180}}]
  set faces_pair [expr {$pins_east == ($word % 2 == 0)}]
  verdict memory/b${bank}w${word} \
    [expr {$inside && $edge && $on_grid && $orient eq $macro_orientation($bank,$word) && $faces_pair
           && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "at [um [$box xMin]] [um [$box yMin]], $orient, [expr {$bank == 0 ? "north" : "south"}] edge $edge, pins [expr {$pins_east ? "east" : "west"}]"

  # Keep-out: no standard cell within the halo
  set intruders 0
  set keepout [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$keepout xMin] && [$other_box xMin] < [$keepout xMax] &&
        [$other_box yMax] > [$keepout yMin] && [$other_box yMin] < [$keepout yMax]} {
      incr intruders
    }
  }
  verdict keepout/b${bank}w${word} [expr {$intruders == 0}] "$intruders cells within $macro_halo um"
}
verdict memory/count [expr {$memories == 8}] "$memories table memories"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set band_low  [expr {$south_top + $halo}]
set band_high [expr {$north_bottom - $halo}]
set wrong {}
array set height {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[regexp {^(bus_out_|ring_out_|rsp_in)} $name]} {
    set side east
  } else {
    set side west
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend wrong "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height($name) $y
  if {$side eq "west"} {
    set on_edge [expr {[$box xMin] == [$die xMin]}]
  } else {
    set on_edge [expr {[$box xMax] == [$die xMax]}]
  }
  if {!$on_edge || $layer ne $pin_layer || $y < $band_low || $y > $band_high} {
    lappend wrong "$name ($side, $layer, y [um $y])"
  }
}
verdict pins/sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] pins off their edge, layer or band [um $band_low] to [um $band_high] [lrange $wrong 0 4]"

# Feedthroughs leave at the height they enter, and each response lane enters
# at the height that the next shard drives it from.
set misaligned {}
foreach name [array names height] {
  if {[regexp {^bus_in_(.*)$} $name -> rest]} {
    set partner bus_out_$rest
  } elseif {[regexp {^ring_in_(.*)$} $name -> rest]} {
    set partner ring_out_$rest
  } elseif {[regexp {^rsp_in(.*)$} $name -> rest]} {
    set partner rsp_out$rest
  } else {
    continue
  }
  if {![info exists height($partner)] || $height($partner) != $height($name)} {
    lappend misaligned $name
  }
}
verdict pins/feedthrough [expr {[llength $misaligned] == 0}] "[llength $misaligned] misaligned [lrange $misaligned 0 4]"

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict layers/supply [expr {$high_shapes == 0}] "$high_shapes supply shapes above $top_layer"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set ended 0
  set faults {}
  while {$net ne "NULL" && $length <= $scan_chain_limit + 1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $loads port] scan_out*]
    set net "NULL"
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0 1]
      incr length
      lappend clocks [clock_source [$flop findITerm CLK]]
      set net [[$flop findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && $ports eq [list [list port "scan_out\[$index\]"]]} {
      set ended 1
    } else {
      lappend faults "branches to [llength $flops] flops and ports [lsort -unique [lmap port $ports {lindex $port 1}]]"
    }
  }
  set clocks [lsort -unique $clocks]
  incr chained $length
  set good [expr {$ended && [llength $faults] == 0 && $length > 0 && $length <= $scan_chain_limit && [llength $clocks] == 1
                  && [lindex $clocks 0] in $scan_clocks}]
  verdict scan/chain$index $good "$length flops, clocks $clocks, reaches scan_out $ended $faults"
}

set scan_flops 0
set plain_flops {}
set synchronisers [synchroniser_flops $block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name] && [$inst getName] ni $synchronisers} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan/coverage [expr {$chained == $scan_flops && [llength $plain_flops] == 0}] \
  "$chained of $scan_flops scan flops chained, [llength $plain_flops] other flops unscanned"

puts [format "%d checks failed" $failures]
if {$failures > 0} {
  exit 1
}
