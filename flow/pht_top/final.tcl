# ===========================================================================
# final.tcl : pht_top fill, netlist, parasitics and reports
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/settings_final.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_corner_libs {slow fast}
read_db $build_dir/8_hold.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Decap cells would be placed under finished wires, so only fillers go in.
filler_placement $filler_cells
global_connect
check_legal_placement $build_dir/final_check.rpt

# A parasitics node is named after its net, and a net that shares its name
# with an instance is then read as a pin of that instance. Such nets, the
# memories' own clock nets among them, are renamed.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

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
