# ===========================================================================
# pht_top_scan.sdc : scan port constraints of pht_top
# ===========================================================================

# Read after pht_top.sdc, once the chains are stitched.

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

set scan_inputs  [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set scan_budget  [expr {0.2 * [get_property [get_clocks clk] period]}]

# The scan ports reach or leave flops of both clocks, so each port is timed
# against both clocks. A fifth of the core period is left outside.
set_input_delay  {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay  {*}$core_reference -min 0 $scan_inputs
set_input_delay  {*}$ring_reference -max $scan_budget -add_delay $scan_inputs
set_input_delay  {*}$ring_reference -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_output_delay {*}$ring_reference -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$ring_reference -min 0 -add_delay $scan_outputs

# The tester times the scan ports against each clock at the flops of that
# clock, and a chain holds the flops of one clock only. The relation
# between a port timed against one clock and a flop of the other is false.
set_false_path -from [get_clocks ring_clk] -through $scan_inputs -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $scan_inputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks clk] -through $scan_outputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $scan_outputs -to [get_clocks clk]
