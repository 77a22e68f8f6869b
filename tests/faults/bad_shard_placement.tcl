# ===========================================================================
# bad_shard_placement.tcl : deliberately wrong placed shard for check-shard
# ===========================================================================

# One memory turned away from its pin channel, clk moved to the north edge,
# and one scan chain cut at its first flop.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set memory [$block findInst u_table_b0w0.u_macro]
$memory setPlacementStatus PLACED
$memory setOrient R0

set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 50000 180660 50024 180900

set net [[[$block findInst scan_in_buffer_3] findITerm Y] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(BAD_ODB)
