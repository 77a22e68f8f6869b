# ===========================================================================
# utilization_extra_cells.tcl : shard packed beyond its utilization target
# ===========================================================================

# Buffers are added on top of the placed cells until cells, taps and macros
# cover 55% of the core. Overlaps do not matter to an area count.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set used [expr {$used + [area [$inst getMaster]]}]
  }
}
set wanted [expr {0.55 * [$core dx] * [$core dy]}]
set added 0
while {$used < $wanted} {
  set inst [odb::dbInst_create $block $master fault_filler_[incr added]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set used [expr {$used + [area $master]}]
}
puts "added $added [$master getName]"
write_db $::env(BAD_ODB)
