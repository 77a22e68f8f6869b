# ===========================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed block
# ===========================================================================

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
