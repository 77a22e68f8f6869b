# ===========================================================================
# final.tcl : pht_shard fill, netlist, parasitics and reports
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
source $flow_dir/pht_shard/settings_final.tcl
set build_dir $::env(BUILD_DIR)

read_corner_libs {slow fast}
read_db $build_dir/8_feed.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Decap cells would be placed under finished wires, so only fillers go in.
filler_placement $filler_cells
global_connect
check_legal_placement $build_dir/final_check.rpt

# Nets that share an instance's name are renamed for the parasitics
# (flow/common/eco.tcl).
rename_instance_named_nets

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [get_lib_cells -quiet $physical_cells] $build_dir/final.v

# ---------------------------------------------------------------------------
# Parasitics and reports
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_sdc $::env(SCAN_SDC_FILE)
report_clocked_timing $build_dir/final_timing.rpt
report_cell_usage $build_dir/final_cells.rpt
save_layout_image $build_dir/final.png
