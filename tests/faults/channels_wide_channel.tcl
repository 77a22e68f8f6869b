# ===========================================================================
# channels_wide_channel.tcl : top with the last shard moved east
# ===========================================================================

# The east shard moves 2.16 um east, which widens its channel past 12 um.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pht_shard" &&
      ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
    set east $inst
  }
}
set location [$east getLocation]
$east setPlacementStatus PLACED
$east setLocation [expr {[lindex $location 0] + 2160}] [lindex $location 1]
puts "moved [$east getName] to [$east getLocation]"
write_db $::env(BAD_ODB)
