# ===========================================================================
# pht_top_scan.sdc : scan port constraints of pht_top
# ===========================================================================

# Read after pht_top.sdc, once the chains are stitched.

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

set scan_inputs  [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

# Chains of both clocks start and end on these ports, so each port is timed
# against both clocks. A fifth of the core period is left outside.
set scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]

set_input_delay  {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay  {*}$core_reference -min 0 $scan_inputs
set_input_delay  {*}$ring_reference -max $scan_budget -add_delay $scan_inputs
set_input_delay  {*}$ring_reference -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_output_delay {*}$ring_reference -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$ring_reference -min 0 -add_delay $scan_outputs
