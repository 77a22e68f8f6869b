# ===========================================================================
# eco_apply.tcl : threshold-voltage swaps applied to a routed database
# ===========================================================================

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set swaps [open $::env(ECO_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old_master} {
    error "$name is a [[$inst getMaster] getName], not a $old_master"
  }
  set master [$db findMaster $new_master]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "$name can't become a $new_master"
  }
  incr count
}
close $swaps

if {![design_is_routed]} {
  error "nets lost their wires in the swaps"
}
puts "threshold-voltage swaps applied: $count"
write_db $::env(ECO_OUTPUT_DB)
