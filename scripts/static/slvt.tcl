# ===========================================================================
# slvt.tcl : SLVT share of standard cells per level
# ===========================================================================

source [file join [file dirname [info script]] verdict.tcl]

set slvt_limit 28.0

# Standard cells by threshold flavour. Fill, decap (CORE SPACER), taps and
# blocks are no logic and are left out.
proc count_cells {variable} {
  set odb_file [input_file $variable]
  if {$odb_file eq ""} {
    return {}
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr counts $flavour
  }
  odb::dbDatabase_destroy $db
  return $counts
}

proc share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [list [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}] $total]
}

set shard [count_cells SHARD_DB]
set top [count_cells TOP_DB]
if {$shard eq "" || $top eq ""} {
  finish
}

set engine [dict create]
foreach flavour {L R SL other} {
  dict set engine $flavour [expr {[dict get $top $flavour] + 4 * [dict get $shard $flavour]}]
}

foreach {level counts} [list shard $shard top $top engine $engine] {
  lassign [share $counts] percent total
  note [format "%-6s %7d cells: LVT %6d, RVT %6d, SLVT %6d, other %d" $level $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other]]
  verdict slvt/$level [expr {$total > 0 && $percent <= $slvt_limit && [dict get $counts other] == 0}] \
    [format "%.1f %% SLVT of %d cells, at most %.1f %%" $percent $total $slvt_limit]
}

finish
