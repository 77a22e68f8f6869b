# ===========================================================================
# hold_eco_apply.tcl : delay buffers at the shards' pins, routed
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/common/routed_eco.tcl
source $flow_dir/pht_top/settings.tcl
source $flow_dir/pht_top/settings_route.tcl
source $flow_dir/pht_top/views.tcl
set build_dir $::env(BUILD_DIR)

read_top_corner_libs {slow}
read_db $build_dir/8_eco.odb
set block [ord::get_db_block]

# A BUFx2 of the slow flavour adds about 15 ps at the slow corner and 9 ps
# at the fast one with the short wire at the pin, and the margin is that of
# hold_eco.tcl.
set hold_buffer     BUFx2_ASAP7_75t_L
set hold_step_slow  15.0
set hold_step_fast  9.0
set hold_eco_margin 5

set pins [lsearch -all -inline -not [read_lines $build_dir/8_hold_pins.txt] {}]
set changed_nets {}
set new_nets {}
set count 0
if {[llength $pins]} {
  start_eco_routing
  foreach line $pins {
    lassign $line inst_name pin_name slow_slack fast_slack
    set steps [expr {max(int(ceil(($hold_eco_margin - $slow_slack) / $hold_step_slow)),
                         int(ceil(($hold_eco_margin - $fast_slack) / $hold_step_fast)), 1)}]
    set iterm [find_iterm $block $inst_name $pin_name]
    lappend changed_nets [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins "$inst_name/$pin_name"] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_buffer_$count -net_name eco_hold_net_$count
      lappend new_nets [[find_iterm $block $inst_name $pin_name] getNet]
      incr count
    }
    puts "$inst_name/$pin_name: slack $slow_slack ps slow, $fast_slack ps fast, $steps buffers"
  }
  legalize_new_cells $block eco_hold
  finish_eco_routing $block $changed_nets $new_nets $eco_route_margin $build_dir/8_hold_drc.rpt $detail_route_iterations
}
puts "hold buffers inserted: $count at [llength $pins] shard pins"
write_db $build_dir/8_hold.odb
