# ===========================================================================
# pht_shard.sdc : pht_shard constraints in every mode
# ===========================================================================

# Sign-off sets sdc_mode to func, mbist or shift. Without it the flow gets
# the functional clocks with scan_en, test_mode and the BIST select free, so
# that one set of repairs covers every mode.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ===========================================================================
# Clocks
# ===========================================================================

if {$sdc_mode eq "shift"} {
  set clk_period      10000
  set ring_clk_period 10000
} else {
  set clk_period      1000
  set ring_clk_period 5000
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ===========================================================================
# Derates
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ===========================================================================
# Test controls
# ===========================================================================

if {$sdc_mode in {func mbist}} {
  # Scan is off outside shift, so scan flops take D and clock gates follow
  # their enables.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronisers stay in the reset paths and the BIST
  # multiplexers follow their select.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift holds every scan flop on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds test_mode high through shift, which bypasses the reset
  # synchronisers and forces the BIST multiplexers to the functional side.
  set_case_analysis 1 [get_ports test_mode]
}

# Synthesis names the BIST select flop after its alias running, and maps it
# to a flop with either Q or QN.
if {$sdc_mode eq "func"} {
  foreach pin [get_pins {u_mbist.running$*/Q*}] {
    set idle_level [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}]
    # The BIST controller stays idle in functional use, so only the
    # functional side of the memory input multiplexers is timed.
    set_case_analysis $idle_level $pin
  }
}

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===========================================================================
# Resets
# ===========================================================================

set raw_resets [get_ports {rst_n ring_rst_n}]

# Both resets are asynchronous to both clocks. They reach the first stages
# of the reset synchronisers, or every flop through the test_mode bypass,
# and are bounded to one core cycle.
# In shift the tester holds both resets steady, and the bound is one shift
# cycle.
set_max_delay $clk_period -ignore_clock_latency -from $raw_resets
# No hold relation exists with an asynchronous edge.
set_false_path -hold -from $raw_resets

# ===========================================================================
# Ring node crossings
# ===========================================================================

set ring_to_core [get_cells {
  u_ring_node.u_request_sync.first_stage$*
  u_ring_node.u_ring_reset_sync.first_stage$*
  u_ring_node.cmd_valid$*
  u_ring_node.cmd_address*
  u_ring_node.cmd_data*
}]
set core_to_ring [get_cells {
  u_ring_node.u_acknowledge_sync.first_stage$*
  u_ring_node.u_core_reset_sync.first_stage$*
  u_ring_node.copy_bist*
}]

# The request toggle and the ring reset enter two-flop synchronisers, and
# the command is held until its toggle has crossed, so a bound of one core
# cycle replaces the timing between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Likewise for the acknowledge toggle, the core reset and the held status
# word in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# ===========================================================================
# Port budgets
# ===========================================================================

# Each budget holds for the shard's worst position: shard 3 for the request
# bus, shard 0 for the lanes that it passes on.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# ---------------------------------------------------------------------------
# Request bus
# ---------------------------------------------------------------------------

set bus_inputs  [get_ports {bus_in_req* bus_in_side* bus_in_ctrl*}]
set bus_outputs [get_ports {bus_out_req* bus_out_side* bus_out_ctrl*}]

# The bus reaches shard 0 no earlier than 30 ps after the reference (top run
# P at the fast corner: 46 ps from the hub's issue register). With a minimum
# of 0, hold repair put a delay cell on each bus input ahead of the split to
# the feedthrough, which then missed setup (shard run 15: 35 ps on
# bus_in_req[62], -19.6 ps to bus_out_req[62]).
set_input_delay  {*}$core_reference -max 570 $bus_inputs
set_input_delay  {*}$core_reference -min 30  $bus_inputs
set_output_delay {*}$core_reference -max 250 $bus_outputs
set_output_delay {*}$core_reference -min 0   $bus_outputs

# ---------------------------------------------------------------------------
# Response lanes
# ---------------------------------------------------------------------------

# Lane 0 of rsp_out comes from the shard's own lane register, and lanes 1
# to 3 carry rsp_in through buffers.
set lane_width   [expr {[llength [get_ports rsp_out*]] / 4}]
set own_lane     {}
set passed_lanes {}
for {set bit 0} {$bit < 4 * $lane_width} {incr bit} {
  if {$bit < $lane_width} {
    lappend own_lane "rsp_out\[$bit\]"
  } else {
    lappend passed_lanes "rsp_out\[$bit\]"
  }
}
set lane_inputs [get_ports rsp_in*]

set_input_delay  {*}$core_reference -max 580 $lane_inputs
set_input_delay  {*}$core_reference -min 0   $lane_inputs
set_output_delay {*}$core_reference -max 750 [get_ports $own_lane]
set_output_delay {*}$core_reference -min 0   [get_ports $own_lane]
set_output_delay {*}$core_reference -max 210 [get_ports $passed_lanes]
set_output_delay {*}$core_reference -min 0   [get_ports $passed_lanes]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Each raw reset is given its own clock so that the timer counts its paths
# as constrained. The bound of the resets section takes their place. That
# bound is the delay from the port, so the input delay takes no register's
# clock arrival as its reference: with one, flat timing added the hub's
# mean clock arrival (597.6 ps on top run K) to the reset's path, which
# neither clock times.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# ---------------------------------------------------------------------------
# Register ring
# ---------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay  {*}$ring_reference -max 2000 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 2000 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ===========================================================================
# Memory read paths in the flow's own mode
# ===========================================================================

# Every table memory's read path keeps 40 ps of setup slack, measured flat
# across the top (Holbeach-PHT requirements, exit criteria), where the shard
# flow otherwise repairs to zero. In the flow's own mode the registers that
# capture read data take 50 ps of setup uncertainty beyond the clock's 30:
# the 40 ps, and 10 ps for the difference between the shard alone and flat
# timing. Sign-off's modes time these paths with the clock's uncertainty
# alone, and the margin is checked by check-macro-paths.
if {$sdc_mode eq "flow"} {
  set read_margin 50
  set read_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] \
                   -filter "direction == output"]
  set read_clock_pins {}
  foreach cell [get_fanout -from $read_pins -endpoints_only -flat -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        lappend read_clock_pins $pin
      }
    }
  }
  if {![llength $read_clock_pins]} {
    error "no register captures the table memories' read data"
  }
  set_clock_uncertainty -setup [expr {30 + $read_margin}] $read_clock_pins
}
