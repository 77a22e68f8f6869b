# ===========================================================================
# timing.tcl : pht_top placed timing in the functional mode
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_libs $place_corner
read_db $build_dir/5_place.odb

# The placement stage repairs with every mode's clocks and free test
# controls. The figures of the stage are taken in the functional mode, as
# sign-off takes them, with scan_en and test_mode held low.
set sdc_mode func
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
source $set_rc_tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Paths at the slow corner
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 40 -format end -digits 1 \
  > $build_dir/5_place_func_endpoints.rpt
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build_dir/5_place_func_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/5_place_func_paths.rpt

# ---------------------------------------------------------------------------
# Own cells and rows
# ---------------------------------------------------------------------------

# Standard cells without taps, against the estimate of 16,000 and the
# ceiling of 32,000 in the limits
set own_cells 0
set own_area  0.0
set row_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr own_cells
  set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# ---------------------------------------------------------------------------
# Static drop estimate
# ---------------------------------------------------------------------------

# Cell power at the default activity. Each shard draws what its own placed
# database gave, which its timing model does not carry.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set shard_power [string trim [read [open $abstract_dir/pht_shard_power.txt]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $shard_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $shard_power
  }
}
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size
set supply [lindex [sta::design_power [sta::cmd_scene]] 3]
foreach {net volts} [list VDD $slow_supply VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
}
report_power > $build_dir/5_place_power.rpt

# The drop is read from the voltage at every supply pin. The solver draws
# each shard's current from a single node, so the shards' pins are counted
# apart from the hub's cells.
set drop {}
foreach net {VDD VSS} {
  set voltages $build_dir/5_place_ir_$net.csv
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst(hub) 0.0
  set worst(shard) 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts  [lindex $fields end]
    set kind   [expr {[string match u_shard? [lindex $fields 0]] ? "shard" : "hub"}]
    set worst($kind) [expr {max($worst($kind), $net eq "VDD" ? $slow_supply - $volts : $volts)}]
  }
  close $file
  foreach kind {hub shard} {
    lappend drop "$net, $kind" [expr {100.0 * $worst($kind) / $slow_supply}]
  }
}

set summary [open $build_dir/5_place_summary.rpt w]
foreach group {clk ring_clk} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $group] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts $summary [format "%-32s %10s ps" "worst setup slack, $group" $slack]
}
puts $summary [format "%-32s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-32s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set violators {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  lappend violators [get_full_name [get_property $path endpoint]]
}
puts $summary [format "%-32s %10d" "violating endpoints" [llength [lsort -unique $violators]]]
puts $summary [format "%-32s %10d" "own cells, taps excluded" $own_cells]
puts $summary [format "%-32s %10.1f %%" "of the estimate of 16,000" [expr {100.0 * $own_cells / 16000}]]
puts $summary [format "%-32s %10.1f um2" "own cell area" $own_area]
puts $summary [format "%-32s %10.1f um2" "row area" $row_area]
puts $summary [format "%-32s %10.1f %%" "row utilization" [expr {100.0 * $own_area / $row_area}]]
puts $summary [format "%-32s %10.1f mW" "hub power, default activity" [expr {1000 * $supply}]]
puts $summary [format "%-32s %10.1f mW" "each shard, from its database" [expr {1000 * $shard_power}]]
foreach {net percent} $drop {
  puts $summary [format "%-32s %10.2f %%" "drop estimate, $net" $percent]
}
close $summary
puts [read [open $build_dir/5_place_summary.rpt]]
