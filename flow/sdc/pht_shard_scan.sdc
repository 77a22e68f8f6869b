# ===========================================================================
# pht_shard_scan.sdc : scan port constraints of pht_shard
# ===========================================================================

# Read after pht_shard.sdc, once the chains are stitched.

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

set scan_controls [get_ports {scan_en test_mode}]
set scan_budget   [expr {0.2 * [get_property [get_clocks clk] period]}]

# scan_en and test_mode reach the flops of both clocks, so they are timed
# against both. A fifth of the core period is left outside.
set_input_delay  {*}$core_reference -max $scan_budget $scan_controls
set_input_delay  {*}$core_reference -min 0 $scan_controls
set_input_delay  {*}$ring_reference -max $scan_budget -add_delay $scan_controls
set_input_delay  {*}$ring_reference -min 0 -add_delay $scan_controls
# Each reference times the flops of its own clock. Hold from one clock's
# reference to the other clock's flops has no meaning, as between the two
# clocks elsewhere. In the flow's own mode, where both inputs are free, it
# read -108 ps at every scan enable pin (clk's tree is 250 ps later than
# ring_clk's). The sign-off modes hold both inputs constant, so the
# exception is set in the flow's mode only.
if {[info exists sdc_mode] && $sdc_mode eq "flow"} {
  set_false_path -hold -from [get_clocks ring_clk] -through $scan_controls -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -through $scan_controls -to [get_clocks ring_clk]
}

# Each chain holds the flops of one clock, so each chain port is timed
# against that clock only. The clock is found by following the port's net
# through buffers to the first or last flop of the chain. A port that
# reaches no flop, such as a shard's chain port at the top, keeps both.
proc chain_clock {net_name direction} {
  set net [get_nets -quiet $net_name]
  for {set step 0} {$step < 16 && [llength $net] == 1} {incr step} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_direction [get_property $pin direction]
      if {($direction eq "in" && $pin_direction ne "input") || ($direction eq "out" && $pin_direction ne "output")} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin] == 1} {
        return [get_full_name [get_property $clock_pin clocks]]
      }
      set other [expr {$direction eq "in" ? "output" : "input"}]
      set through [get_pins -quiet -of_objects $cell -filter "direction==$other"]
      if {[llength $through] == 1} {
        set next [get_nets -quiet -of_objects $through]
      }
    }
    set net $next
  }
  return ""
}

foreach port [get_ports scan_in*] {
  switch [chain_clock [get_full_name $port] in] {
    clk      { set references [list $core_reference] }
    ring_clk { set references [list $ring_reference] }
    default  { set references [list $core_reference $ring_reference] }
  }
  set add {}
  foreach reference $references {
    set_input_delay {*}$reference -max $scan_budget {*}$add $port
    set_input_delay {*}$reference -min 0 -add_delay $port
    set add -add_delay
  }
}

foreach port [get_ports scan_out*] {
  switch [chain_clock [get_full_name $port] out] {
    clk      { set references [list $core_reference] }
    ring_clk { set references [list $ring_reference] }
    default  { set references [list $core_reference $ring_reference] }
  }
  set add {}
  foreach reference $references {
    set_output_delay {*}$reference -max $scan_budget {*}$add $port
    set_output_delay {*}$reference -min 0 -add_delay $port
    set add -add_delay
  }
}
