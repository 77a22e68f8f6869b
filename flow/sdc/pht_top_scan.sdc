# ===========================================================================
# pht_top_scan.sdc : scan port constraints of pht_top
# ===========================================================================

# Read after pht_top.sdc, once the chains are stitched.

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

# Both inputs are free only in the flow's own mode, where their 7,000 loads
# along the strip can't meet a fifth of a cycle and setup repair stalled on
# them. They change only between shift and capture on the 10 ns shift
# clock, so the flow bounds them at half the shift period instead.
if {[info exists sdc_mode] && $sdc_mode eq "flow"} {
  set_max_delay [expr {5 * [get_property [get_clocks clk] period]}] -from $scan_controls
}

# Each chain holds the flops of one clock, so each chain port is timed
# against that clock only. The clock is found by following the port's net
# through buffers to the first or last flop of the chain. In a netlist that
# keeps the shards' hierarchy (flat timing across both levels), that walk
# stops at a shard's pin, and the flop is found among the port's flat
# timing endpoints (or start points) instead: without that, the shards'
# ring_clk chain inputs were timed from clk too, and the shard's one-cycle
# bound from clk to its ring crossings failed them by 233 ps (flat timing of
# top run M). A port that reaches no flop, such as a shard's chain port on
# the shard's timing view in the flow, keeps both clocks.
proc chain_clock {net_name direction} {
  set clock [chain_clock_walk $net_name $direction]
  if {$clock eq ""} {
    set clock [chain_clock_flat $net_name $direction]
  }
  return $clock
}

proc chain_clock_flat {port_name direction} {
  set port [get_ports $port_name]
  if {$direction eq "in"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  set clocks {}
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin] != 1} {
      return ""
    }
    foreach clock [get_property $clock_pin clocks] {
      if {[get_full_name $clock] ni $clocks} {
        lappend clocks [get_full_name $clock]
      }
    }
  }
  return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}]
}

proc chain_clock_walk {net_name direction} {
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

# In the flow's own mode the chain inputs' minimum delay is taken 35 ps
# earlier, so that hold repair leaves that much more on them: sign-off of
# top run I found a hub chain input 9.5 ps short of hold at SS
# (scan_in[55]) after a flow repair to a 15 ps margin, and flat timing of
# top run M one 7.0 ps short at SS (scan_in[63]) after a repair to 20 ps,
# which the flow's final report read as 5.3 ps met.
if {[info exists sdc_mode] && $sdc_mode eq "flow"} {
  set scan_in_min -35
} else {
  set scan_in_min 0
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
    set_input_delay {*}$reference -min $scan_in_min -add_delay $port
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
