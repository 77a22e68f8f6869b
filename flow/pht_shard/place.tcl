# ===========================================================================
# place.tcl : pht_shard placement, scan chains and legalisation
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/pht_shard/settings.tcl
set build_dir $::env(BUILD_DIR)

foreach lib [corner_libs $place_corner] {
  read_liberty $lib
}
read_db $build_dir/4_scan.odb

# Clocks stay ideal until the tree is built
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $set_rc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

stitch_scan_chains $scan_clocks $scan_chain_count $scan_chain_target scan_in \
  $build_dir/scan_chains_placed.txt

build_buffer_tree scan_en BUFx4_ASAP7_75t_L $scan_enable_group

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

detailed_placement
optimize_mirroring
check_legal_placement $build_dir/5_place_check.rpt
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_place_timing $build_dir/5_place_timing.rpt
report_cell_usage $build_dir/5_place_cells.rpt
save_layout_image $build_dir/5_place.png

write_db $build_dir/5_place.odb
