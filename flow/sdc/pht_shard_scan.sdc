# ===========================================================================
# pht_shard_scan.sdc : scan port constraints of pht_shard
# ===========================================================================

# Read after pht_shard.sdc, once the chains are stitched.

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

set scan_controls [get_ports {scan_en test_mode}]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]
set scan_budget   [expr {0.2 * [get_property [get_clocks clk] period]}]

# scan_en and test_mode reach the flops of both clocks and are driven
# against the core clock. A fifth of the core period is left outside.
set_input_delay  {*}$core_reference -max $scan_budget $scan_controls
set_input_delay  {*}$core_reference -min 0 $scan_controls

# Chains of both clocks start and end on the chain ports, so each port is
# timed against both clocks.
set_input_delay  {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay  {*}$core_reference -min 0 $scan_inputs
set_input_delay  {*}$ring_reference -max $scan_budget -add_delay $scan_inputs
set_input_delay  {*}$ring_reference -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
set_output_delay {*}$ring_reference -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$ring_reference -min 0 -add_delay $scan_outputs

# Each chain holds the flops of one clock only, so no path runs from a
# chain port timed against one clock to a flop of the other.
set_false_path -from [get_clocks ring_clk] -through $scan_inputs -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $scan_inputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks clk] -through $scan_outputs -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through $scan_outputs -to [get_clocks clk]
