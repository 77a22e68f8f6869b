# ===========================================================================
# flat_timing.tcl : setup and hold across both levels, one session
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode   $::env(MODE)
set corner $::env(CORNER)
set ideal_clocks [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set where  $mode/$corner

if {$ideal_clocks} {
  note "development inputs with placement parasitics and ideal clocks, not sign-off figures"
}

# ---------------------------------------------------------------------------
# Design, parasitics and constraints
# ---------------------------------------------------------------------------

if {![read_flat_netlists $corner]} {
  finish
}
set shards [shard_instances]
if {![read_flat_parasitics $shards] || ![read_flat_constraints $mode $shards $ideal_clocks]} {
  finish
}
check_margins $::env(LIMITS_FILES)

set ideal {}
foreach clock [get_clocks *] {
  if {![$clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
if {!$ideal_clocks} {
  verdict clocks/$where [expr {[llength $ideal] == 0 && [llength [get_clocks *]] > 0}] \
    "[llength [get_clocks *]] clocks, not propagated: $ideal"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    verdict $check/$where 0 "no path is timed"
    continue
  }
  set wns [sta::time_sta_ui $worst]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set endpoints {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  verdict $check/$where [expr {$wns >= 0.0}] \
    [format "WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" $wns $tns [llength [lsort -unique $endpoints]]]

  detail "Worst $check endpoints, $where" {
    report_checks -path_delay $side -group_path_count 20 -format end -digits 1
  }
  detail "Worst $check paths, $where" {
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap input_pin} -digits 1
  }
}

finish
