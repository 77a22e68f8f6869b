# ===========================================================================
# placed_views.tcl : netlist and placement parasitics of a database
# ===========================================================================

# Development views: the wires are estimated from placement, so their
# figures stand in for extracted parasitics only until routing exists.
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/common/platform.tcl

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST)

source $set_rc_tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
