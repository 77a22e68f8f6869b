# ===========================================================================
# scan.tcl : pht_shard flops replaced by scan flops
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/pht_shard/settings.tcl
set build_dir $::env(BUILD_DIR)

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $build_dir/3_pdn.odb

# Synchroniser flops keep their plain masters and join no chain.
lassign [replace_scan_flops scan_en] replaced excluded
prepare_scan_ports scan_in scan_out $scan_chain_count

set report [open $build_dir/4_scan.rpt w]
puts $report [format "%-24s %6d" "scan flops" $replaced]
puts $report [format "%-24s %6d" "synchroniser flops" [llength $excluded]]
foreach name [lsort $excluded] {
  puts $report "  $name"
}
close $report

write_db $build_dir/4_scan.odb
