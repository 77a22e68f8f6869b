# ===========================================================================
# droute.tcl : pht_shard detailed routing
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
source $flow_dir/pht_shard/settings.tcl
source $flow_dir/pht_shard/settings_route.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/7_groute.odb
if {![grt::have_routes]} {
  error "7_groute.odb holds no global routes"
}

set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter $detail_route_iterations \
  -output_drc $build_dir/8_droute_drc.rpt \
  -drc_report_iter_step 5 -verbose 1

if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}

write_db $build_dir/8_droute.odb
