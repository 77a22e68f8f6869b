# ===========================================================================
# memory_vias.tcl : pht_shard M4 pads of the grid's vias on the table memories
# ===========================================================================
#
# pdngen lands the M5 straps on the memories' M4 supply bars with vias whose
# M4 pad fills the bar's full height, 96 nm, and reaches to within 12 nm of
# the bar's end. Inside the shard the pad merges with the bar. The memories
# have no layout of their own (fakeram_256x64 is a LEF and a Liberty view),
# so wherever the shard's GDS is read without the bars, as at the top, each
# pad stands alone: its 96 nm height is an even multiple of the M4 width,
# which the deck's M4.W.3 forbids, and a pad near the pin edge lies 36 nm
# from the wire on a signal pin, where M4.S.2 asks for 40 nm.
#
# This stage on the routed database gives every such via a pad that is clean
# on its own, and still lies wholly on its bar:
#   - the M4 pad reaches 12 nm beyond the cuts in x (the deck asks 11 nm on
#     two opposite sides); cuts and M5 pad are those of pdngen's via;
#   - it is 72 nm high (three M4 widths), centred on the cuts, where the
#     cuts leave 11 nm or more above and below (one row of cuts, as in
#     VIA45_1_2_58_58), and otherwise 3 nm higher and lower than the cuts
#     (two rows, 82 nm, as in via4_5_216_96_2_1_250_58, which gives 88 nm);
#     no height may be an even multiple of 24 nm or exceed the bar's 96 nm;
#   - a via whose new pad would still lie within 40 nm in x of a signal pin
#     of its memory, with the two overlapping in y, is taken out.
# Each placed pad must lie within the bar's extent: within its old pad in y
# and at least 48 nm inside the memory's outline in x, where the bars end.
# Signal wires, cells and the stripes are not touched, so neither routing nor
# timing changes. Both supplies must still reach every memory; the stage
# stops otherwise.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_shard/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/8_clock.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set m4    [$tech findLayer M4]

# Database units, from nanometres
proc nm {value} {
  return [expr {int(round($value * $::dbu / 1000.0))}]
}
set pad_height       [nm 72]
set pad_cut_reach    [nm 12]
set pad_cut_min_y    [nm 11]
set pad_cut_near_y   [nm 3]
set m4_width         [nm 24]
set bar_height       [nm 96]
set bar_end_inset    [nm 48]
set m4_end_spacing   [nm 40]

# ---------------------------------------------------------------------------
# The memories and their signal pins
# ---------------------------------------------------------------------------

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    # Each of the memory's signal pins is one M4 rectangle, so the pin's
    # placed bounding box is its shape.
    set shapes [[lindex [$mterm getMPins] 0] getGeometry]
    if {[llength [$mterm getMPins]] != 1 || [llength $shapes] != 1 ||
        [[lindex $shapes 0] getTechLayer] ne $m4} {
      error "pin [$mterm getName] of $macro_master is not one M4 rectangle"
    }
    set rect [$iterm getBBox]
    lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {![llength $pins]} {
    error "no M4 signal pin found on [$inst getName]"
  }
  set box [$inst getBBox]
  lappend memories [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins]
}
if {![llength $memories]} {
  error "no $macro_master instance found"
}

# The memory whose outline holds a via, or an empty list
proc memory_of {x y} {
  foreach memory $::memories {
    lassign $memory inst x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $memory
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# The new vias, one for each of pdngen's via shapes in use
# ---------------------------------------------------------------------------

# pdngen's via -> the stage's via with the short pad
array set new_via {}
proc short_pad_via {via} {
  global block m4 new_via pad_height pad_cut_reach pad_cut_min_y pad_cut_near_y m4_width bar_height
  set name [$via getName]
  if {[info exists new_via($name)]} {
    return $new_via($name)
  }
  set cut_x0 {}
  set cut_x1 {}
  set cut_y0 {}
  set cut_y1 {}
  set others {}
  set old_pad {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      lappend cut_x0 [$box xMin]
      lappend cut_y0 [$box yMin]
      lappend cut_x1 [$box xMax]
      lappend cut_y1 [$box yMax]
      lappend others [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$layer ne $m4} {
      lappend others [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set old_pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $cut_x0] || ![llength $old_pad]} {
    error "via $name has no cut or no M4 pad"
  }
  set cx0 [tcl::mathfunc::min {*}$cut_x0]
  set cx1 [tcl::mathfunc::max {*}$cut_x1]
  set cy0 [tcl::mathfunc::min {*}$cut_y0]
  set cy1 [tcl::mathfunc::max {*}$cut_y1]
  set x0 [expr {$cx0 - $pad_cut_reach}]
  set x1 [expr {$cx1 + $pad_cut_reach}]
  if {$cy1 - $cy0 + 2 * $pad_cut_min_y <= $pad_height} {
    set height $pad_height
  } else {
    set height [expr {$cy1 - $cy0 + 2 * $pad_cut_near_y}]
  }
  if {($cy0 + $cy1) % 2 || $height % 2} {
    error "via $name: the pad of $height units cannot be centred on its cuts"
  }
  set y0 [expr {($cy0 + $cy1) / 2 - $height / 2}]
  set y1 [expr {$y0 + $height}]
  if {$height % (2 * $m4_width) == 0 || $height > $bar_height ||
      $x0 > $cx0 || $x1 < $cx1 || $y0 > $cy0 || $y1 < $cy1} {
    error "via $name: no pad height serves cuts from $cy0 to $cy1"
  }
  set created [odb::dbVia_create $block "${name}_pad[expr {$height * 1000 / $::dbu}]"]
  foreach other $others {
    lassign $other layer ox0 oy0 ox1 oy1
    odb::dbBox_create $created $layer $ox0 $oy0 $ox1 $oy1
  }
  odb::dbBox_create $created $m4 $x0 $y0 $x1 $y1
  set new_via($name) [list $created $x0 $y0 $x1 $y1 $old_pad]
  return $new_via($name)
}

# True when a pad lies within the end spacing of a signal pin in x while the
# two overlap in y
proc near_pin {pins x0 y0 x1 y1} {
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$py1 <= $y0 || $py0 >= $y1} {
      continue
    }
    if {$px1 > $x0 - $::m4_end_spacing && $px0 < $x1 + $::m4_end_spacing} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Replace each memory via
# ---------------------------------------------------------------------------

set report [open $build_dir/8_vias.rpt w]
set replaced 0
set removed 0
array set kept {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set changes {}
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getTechVia] ne "NULL"} {
        continue
      }
      set via [$shape getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      lassign [$shape getViaXY] x y
      set memory [memory_of $x $y]
      if {![llength $memory]} {
        continue
      }
      lappend changes [list $shape $via $x $y $memory]
    }
    foreach change $changes {
      lassign $change shape via x y memory
      lassign [short_pad_via $via] created px0 py0 px1 py1 old_pad
      set inst [lindex $memory 0]
      lassign $memory - mx0 my0 mx1 my1
      if {$y + $py0 < $y + [lindex $old_pad 1] || $y + $py1 > $y + [lindex $old_pad 3] ||
          $x + $px0 < $mx0 + $bar_end_inset || $x + $px1 > $mx1 - $bar_end_inset} {
        error [format "the new pad of the via at %.3f %.3f leaves the bar of %s" \
                 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
      }
      set shape_type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      if {[near_pin [lindex $memory 5] [expr {$x + $px0}] [expr {$y + $py0}] \
             [expr {$x + $px1}] [expr {$y + $py1}]]} {
        incr removed
        puts $report [format "removed %-24s %-4s at %.3f %.3f, next to a signal pin" \
                        [$inst getName] $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
      }
      odb::dbSBox_create $swire $created $x $y $shape_type
      incr replaced
      set key "[$inst getName],$net_name"
      if {[info exists kept($key)]} {
        incr kept($key)
      } else {
        set kept($key) 1
      }
    }
  }
}

# Every memory keeps vias on both supplies
foreach memory $memories {
  set name [[lindex $memory 0] getName]
  foreach net_name {VDD VSS} {
    set key "$name,$net_name"
    set count [expr {[info exists kept($key)] ? $kept($key) : 0}]
    puts $report [format "%-24s %-4s %5d M4-M5 vias" $name $net_name $count]
    if {$count == 0} {
      close $report
      error "no M4-M5 via is left on the $net_name pins of $name"
    }
  }
}
puts $report "replaced $replaced vias by short-pad vias, removed $removed"
close $report
puts "memory vias: $replaced replaced, $removed removed"
if {$replaced == 0} {
  error "no memory via was found"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    error "supply net $net_name: $message"
  }
}

write_db $build_dir/8_vias.odb
