# ===========================================================================
# top_lef.tcl : pht_top abstract LEF with its supply mesh as pins
# ===========================================================================

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $::env(TOP_DB)

# The top routes signals up to M7, so the abstract blocks M1 to M7 whole.
# M8 and M9 hold only the supply mesh, which becomes the supply pins.
set raw_lef $view_dir/pht_top_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pin_layers {M8 M9}
proc microns {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

# Mesh straps by net and layer
array set straps {}
foreach net {VDD VSS} {
  foreach layer $pin_layers {
    set straps($net,$layer) {}
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer in $pin_layers} {
        lappend straps($net,$layer) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# write_abstract_lef draws only the edge stubs of the M8 mesh and of the
# rails and M6 straps as supply pins, and blocks M8 and M9 whole. The
# supply pins are written anew from the M8 and M9 straps, and the blocks on
# M8 and M9 are dropped.
set raw [open $raw_lef]
set lines [split [read $raw] "\n"]
close $raw
set output {}
set section ""
set skip 0
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
    set section supply
    lappend output $line
    continue
  }
  if {$section eq "supply"} {
    if {[regexp {^    PORT$} $line]} {
      lappend output $line
      foreach layer $pin_layers {
        lappend output "      LAYER $layer ;"
        set boxes [lsort -integer -index 1 [lsort -unique $straps($net,$layer)]]
        foreach box [lsort -integer -index 0 $boxes] {
          lappend output "        RECT  [join [lmap value $box {microns $value}]] ;"
        }
      }
      set skip 1
      continue
    }
    if {[regexp {^    END$} $line]} {
      set skip 0
      set section ""
    }
  }
  if {[regexp {^  OBS$} $line]} {
    set section obstruction
  } elseif {$section eq "obstruction" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set skip [expr {$layer in $pin_layers}]
    if {$skip} {
      continue
    }
  } elseif {$section eq "obstruction" && [regexp {^  END$} $line]} {
    set section ""
    set skip 0
  }
  if {!$skip} {
    lappend output $line
  }
}
set lef [open $view_dir/pht_top.lef w]
puts -nonewline $lef [join $output "\n"]
close $lef
file delete $raw_lef
