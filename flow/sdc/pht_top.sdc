# ===========================================================================
# pht_top.sdc : pht_top constraints in every mode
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

# The hub memories have a typical view only, so they take twice the derate.
# The shards carry slow and fast views of their own.
set hub_memories [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $hub_memories
set_timing_derate -late  1.10 -cell_delay $hub_memories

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

# Synthesis names each BIST select flop after one of its aliases, and maps
# it to a flop with either Q or QN. The shards' controllers are inside their
# own views.
if {$sdc_mode eq "func"} {
  foreach pin [get_pins {u_bist.u_free_bist.running$*/Q* u_bist.u_waiter_bist.running$*/Q*}] {
    set idle_level [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}]
    # The BIST controllers stay idle in functional use, so only the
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
# The flow's own mode leaves test_mode free, so the bypass into every flop
# would be held to the functional bound, which only shift uses and then at
# 10 ns (setup repair stalled on 1,571 such endpoints at the tree stage).
# There the bypass gets half a shift cycle, and the synchronisers and the
# shards' reset pins keep one core cycle.
if {$sdc_mode eq "flow"} {
  set_max_delay [expr {5 * $clk_period}] -ignore_clock_latency -from $raw_resets
  set_max_delay $clk_period -ignore_clock_latency -from $raw_resets \
    -to [concat [get_cells {u_core_reset.u_sync.* u_ring_reset.u_sync.*}] \
           [get_pins {u_shard*/rst_n u_shard*/ring_rst_n}]]
}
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
  u_ring_node.copy_drops*
  u_ring_node.copy_epoch*
}]

# The request toggle and the ring reset enter two-flop synchronisers, and
# the command is held until its toggle has crossed, so a bound of one core
# cycle replaces the timing between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Likewise for the acknowledge toggle, the core reset and the held status
# words in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# ===========================================================================
# Port budgets
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# ---------------------------------------------------------------------------
# Host link
# ---------------------------------------------------------------------------

set host_inputs  [get_ports {host_req_valid host_req_data* host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data*}]

set_input_delay  {*}$core_reference -max 400 $host_inputs
set_input_delay  {*}$core_reference -min 0   $host_inputs
set_output_delay {*}$core_reference -max 400 $host_outputs
set_output_delay {*}$core_reference -min 0   $host_outputs

# ---------------------------------------------------------------------------
# Memory controller
# ---------------------------------------------------------------------------

set memory_inputs  [get_ports {mem_fetch_ready mem_fill_valid mem_fill_frame* mem_fill_epoch*}]
set memory_outputs [get_ports {mem_fetch_valid mem_fetch_data*}]

set_input_delay  {*}$core_reference -max 450 $memory_inputs
set_input_delay  {*}$core_reference -min 0   $memory_inputs
set_output_delay {*}$core_reference -max 450 $memory_outputs
set_output_delay {*}$core_reference -min 0   $memory_outputs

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
