# ===========================================================================
# scan.tcl : pht_top hub flops replaced by scan flops
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_libs slow
read_db $build_dir/3_pdn.odb

# Every flop of the top is a hub flop, as the shards are macros here. The
# synchroniser flops keep their plain masters and join no chain.
lassign [replace_scan_flops scan_en] replaced excluded

# ---------------------------------------------------------------------------
# Hub scan outputs
# ---------------------------------------------------------------------------

# The hub owns the top HUB_SCAN_CHAINS bits of scan_out, which the RTL ties
# low. Each gets a buffer of its own, whose input the placement stage joins
# to the end of a chain. The shards' bits below stay on the shard pins.
set block      [ord::get_db_block]
set port_count [llength [get_ports scan_out*]]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index [expr {$port_count - $hub_chains}]} {$index < $port_count} {incr index} {
  set bterm   [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set net [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm Y] connect $net

  # The tie cell goes once it drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads  0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne ""} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
global_connect

set report [open $build_dir/4_scan.rpt w]
puts $report [format "%-24s %6d" "scan flops" $replaced]
puts $report [format "%-24s %6d" "synchroniser flops" [llength $excluded]]
puts $report [format "%-24s %6d" "hub scan chains" $hub_chains]
foreach name [lsort $excluded] {
  puts $report "  $name"
}
close $report

write_db $build_dir/4_scan.odb
