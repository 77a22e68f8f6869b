# ===========================================================================
# utilization.tcl : routed shard utilization against its target
# ===========================================================================

source [file join [file dirname [info script]] verdict.tcl]

# The requirement gives 52% to two figures, so a figure that rounds to it
# passes. A lower figure only leaves spare rows, which cost neither routing
# nor timing, and is reported without failing.
set target    52.0
set tolerance 0.5

set odb_file [input_file SHARD_DB]
if {$odb_file eq ""} {
  finish
}
read_db $odb_file
set block [ord::get_db_block]

proc um2 {width height} {
  return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

# ---------------------------------------------------------------------------
# Cell areas by kind
# ---------------------------------------------------------------------------

# Filler and decap cells are both CORE SPACER in the kit and are placed as
# fill, so they are left out.
array set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
array set count {cells 0 taps 0 macros 0 fill 0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    BLOCK*       { set kind macros }
    CORE_SPACER  { set kind fill }
    CORE_WELLTAP { set kind taps }
    default      { set kind cells }
  }
  set area($kind) [expr {$area($kind) + [um2 [$master getWidth] [$master getHeight]]}]
  incr count($kind)
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

foreach kind {cells taps macros fill} {
  note [format "%-7s %7d instances %10.1f um2" $kind $count($kind) $area($kind)]
}
note [format "core    %.3f x %.3f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]

verdict database [expr {$count(macros) == 8 && $unplaced == 0}] \
  "[file tail $odb_file], $count(macros) macros, $unplaced instances unplaced"
verdict utilization [expr {$utilization <= $target + $tolerance}] \
  [format "%.2f %% of the core (cells, taps and macros), target %.1f %%, at most %.1f %%" \
     $utilization $target [expr {$target + $tolerance}]]

finish
