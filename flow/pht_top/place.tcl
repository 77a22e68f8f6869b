# ===========================================================================
# place.tcl : pht_top placement, hub scan chains and legalisation
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_libs $place_corner
read_db $build_dir/4_scan.odb

# Clocks stay ideal until the tree is built
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $set_rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Synthesis buffers go before placement, so that repair starts from the
# bare logic. No clock tree exists yet for this to strip.
remove_buffers
buffer_ports -inputs -outputs

# Rebuffering inside timing-driven placement stops with RSZ-2008 (wire step
# options empty) on nets from a port buffer to a shard pin. Those nets are
# held through global placement and repaired with the rest afterwards.
set held_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $shard_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![string match BUF* [[$other_inst getMaster] getName]]} {
        continue
      }
      foreach buffer_pin [$other_inst getITerms] {
        set buffer_net [$buffer_pin getNet]
        if {$buffer_net ne "NULL" && $buffer_net ne $net && [llength [$buffer_net getBTerms]] > 0} {
          lappend held_nets [$net getName]
        }
      }
    }
  }
}
set held_nets [lsort -unique $held_nets]
foreach name $held_nets {
  set_dont_touch [get_nets $name]
}
puts "nets held through global placement: [llength $held_nets]"

# The hub logic fills about an eighth of the rows. A local density of 0.6
# keeps it together at the east end instead of spreading it over the hub.
global_placement -timing_driven -routability_driven -density $place_density

foreach name $held_nets {
  unset_dont_touch [get_nets $name]
}

# ---------------------------------------------------------------------------
# Hub scan chains
# ---------------------------------------------------------------------------

# The hub owns the top HUB_SCAN_CHAINS bits of scan_in and scan_out, and
# the shards' chains run from the lower bits straight to the shard pins.
set port_count [llength [get_ports scan_in*]]
set first_port [expr {$port_count - $hub_chains}]

foreach clock $scan_clocks {
  set domain($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} {
    error "scan flop [$inst getName] is clocked from '$clock', not from $scan_clocks"
  }
  set box [$inst getBBox]
  lappend domain($clock) [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Enough chains per clock for the target length, then one more at a time
# to the clock with the longest chains
set used 0
foreach clock $scan_clocks {
  set count [llength $domain($clock)]
  set chains($clock) [expr {$count == 0 ? 0 : ($count + $scan_chain_target - 1) / $scan_chain_target}]
  incr used $chains($clock)
}
if {$used > $hub_chains} {
  error "$used hub chains of at most $scan_chain_target flops are needed, $hub_chains exist"
}
for {} {$used < $hub_chains} {incr used} {
  set longest ""
  set longest_length 0
  foreach clock $scan_clocks {
    if {$chains($clock) > 0} {
      set length [expr {double([llength $domain($clock)]) / $chains($clock)}]
      if {$length > $longest_length} {
        set longest $clock
        set longest_length $length
      }
    }
  }
  incr chains($longest)
}

# Each clock's flops are cut into horizontal bands of equal count, one band
# a chain. A chain runs east along the lower half of its band and back west
# along the upper half, so that both ends lie near its pins on the west edge.
set chain_list {}
foreach clock $scan_clocks {
  set sorted [lsort -integer -index 2 $domain($clock)]
  set count  [llength $sorted]
  for {set band 0} {$band < $chains($clock)} {incr band} {
    set first   [expr {$band * $count / $chains($clock)}]
    set last    [expr {($band + 1) * $count / $chains($clock) - 1}]
    set members [lrange $sorted $first $last]
    set half    [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lappend chain_list [list [lindex [lindex $members $half] 2] $clock [concat $outward $inward]]
  }
}
set chain_list [lsort -integer -index 0 $chain_list]

set ports {}
for {set index $first_port} {$index < $port_count} {incr index} {
  set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  lappend ports [list $index [$box yMin]]
}
set ports [lsort -integer -index 1 $ports]

set report [open $build_dir/scan_chains_placed.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "order from scan_in"]
foreach chain $chain_list port $ports {
  lassign $chain centre_y clock order
  set index [lindex $port 0]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set names {}
  foreach member $order {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    lappend names [$inst getName]
  }

  # The output buffer moves beside the last flop, whose output may feed
  # logic too.
  set buffer [$block findInst "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  set last_box [[lindex [lindex $order end] 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-6d %-9s %7d  %s" $index $clock [llength $names] [join $names " "]]
}
close $report
global_connect

# Scan ports are constrained, and scan inputs are endpoints, only once the
# chains are stitched
read_sdc $::env(SCAN_SDC_FILE)
fail_on_unconstrained $build_dir/5_place_constraints.rpt

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
estimate_parasitics -placement
set_max_fanout $repair_max_fanout [current_design]
repair_design -max_wire_length $max_wire_length \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_legal_placement $build_dir/5_place_check.rpt
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_place_timing $build_dir/5_place_timing.rpt
report_cell_usage $build_dir/5_place_cells.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db  $build_dir/5_place.odb
write_def $build_dir/5_place.def
