# ===========================================================================
# channels.tcl : channel widths between adjacent shards
# ===========================================================================

source [file join [file dirname [info script]] verdict.tcl]

set channel_limit 12.0

set odb_file [input_file TOP_DB]
if {$odb_file eq ""} {
  finish
}
read_db $odb_file
set block [ord::get_db_block]

# Shard instances from west to east
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pht_shard"} {
    set box [$inst getBBox]
    lappend shards [list [$box xMin] [$inst getName] $box]
  }
}
set shards [lsort -integer -index 0 $shards]
verdict shards [expr {[llength $shards] == 4}] "[llength $shards] instances of pht_shard: [lmap shard $shards {lindex $shard 1}]"

for {set index 1} {$index < [llength $shards]} {incr index} {
  lassign [lindex $shards [expr {$index - 1}]] west_x west_name west_box
  lassign [lindex $shards $index] east_x east_name east_box
  set gap [ord::dbu_to_microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  set overlap_y [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
  verdict channel/$west_name-$east_name [expr {$gap >= 0.0 && $gap <= $channel_limit && $overlap_y > 0}] \
    [format "%.3f um from x %.3f to %.3f, at most %.1f um, side by side %s" $gap \
       [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$east_box xMin]] $channel_limit \
       [expr {$overlap_y > 0 ? "yes" : "no"}]]
}

finish
