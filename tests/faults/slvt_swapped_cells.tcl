# ===========================================================================
# slvt_swapped_cells.tcl : shard with two fifths of its cells in SLVT
# ===========================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Swap LVT and RVT cells to their SLVT twins until 40% are SLVT. With
# the top at 8.8%, 35% in each shard left the engine just under its limit.
set wanted [expr {int(0.40 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr slvt
    }
  }
}
puts "$slvt of [llength $cells] cells are SLVT"
write_db $::env(BAD_ODB)
