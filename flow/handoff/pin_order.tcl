# ===========================================================================
# pin_order.tcl : signal pins of one level by edge, with their clocks
# ===========================================================================

read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# A port's clocks are those of its port delays in any mode, and a clock
# port's is its own clock.
array set clocks {}
foreach sdc $::env(MODE_SDCS) {
  set source [open $sdc]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port] ||
        [regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
      if {![info exists clocks($port)] || $clock ni $clocks($port)} {
        lappend clocks($port) $clock
      }
    }
  }
  close $source
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "$name has no pin shape"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # The nearest die edge, and the distance along it from its west or south end
  set gaps [list \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set along [expr {$edge in {north south} ? $x : $y}]

  set clock [expr {[info exists clocks($name)] ? [join [lsort $clocks($name)] " "] : "none"}]
  lappend pins [list $edge $along $name [string tolower [$bterm getIoType]] $layer \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] $clock]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# Pins go edge by edge, west to east along the north and south edges and
# south to north along the east and west edges.
set table [open $::env(PINS_CSV) w]
puts $table "pin,direction,edge,order,layer,x_um,y_um,clock"
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer x y clock
    puts $table [join [list $name $direction $edge [incr order] $layer $x $y $clock] ,]
  }
}
close $table
