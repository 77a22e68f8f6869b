# ===========================================================================
# routed_eco.tcl : buffer stages on a routed database
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Sign-off judges clock slew at the typical corner against 60 ps, and data
# slew against Liberty's 320 ps at every corner. The clock sink stage aims
# 2 ps inside and the slew stage 20 ps. A sink buffer adds about 50 ps of
# clock latency, which costs hold on the scan links into the register and
# setup on its paths out, so sinks that already pass are left alone. With a
# margin of 10 um round each new buffer, seven clock sink buffers on the
# trial shard run 14 database took 2,531 nets to route again, which had not
# finished in 50 minutes on four threads.
set clock_sink_slew    58
set clock_sink_buffer  BUFx4_ASAP7_75t_L
set load_slew_target   300
set load_buffer        BUFx4_ASAP7_75t_L
set eco_route_margin   2.0

# ---------------------------------------------------------------------------
# Finding the pins
# ---------------------------------------------------------------------------

# Register clock pins whose slew exceeds the limit. Blocks of the master
# named are left alone, because their clock pins root trees of their own.
proc far_clock_sinks {slew_limit skip_master} {
  set sinks {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] eq $skip_master} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slew_limit} {
      lappend sinks [list [$inst getName] [get_property $pin lib_pin_name] [format %.1f $slew]]
    }
  }
  return $sinks
}

# Data input pins over the slew target at any corner loaded, one group a
# net. A block's pins are left out: its views carry its own input loads.
proc slow_data_loads {slew_target skip_master} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $slew_target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq $skip_master} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend groups [$net getId] \
      [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slew]]
  }
  return [dict values $groups]
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------

proc start_eco_routing {} {
  global route_layers clock_layers layer_adjustments
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

proc find_iterm {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return [$inst findITerm $pin_name]
}

# One buffer for each group of loads of one net, at the group's centre, so
# that the driver sees one input in place of the group. Returns the nets
# whose loads changed and the new nets.
proc buffer_load_groups {block groups buffer_cell prefix {clock 0}} {
  set changed {}
  set new_nets {}
  set count 0
  foreach group $groups {
    set pins {}
    set x_sum 0.0
    set y_sum 0.0
    set group_net ""
    foreach load $group {
      lassign $load inst_name pin_name
      set iterm [find_iterm $block $inst_name $pin_name]
      set net [$iterm getNet]
      if {$group_net ne "" && $net ne $group_net} {
        error "$inst_name/$pin_name is not on [$group_net getName]"
      }
      set group_net $net
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x / 1000.0}]
      set y_sum [expr {$y_sum + $y / 1000.0}]
      lappend pins [get_pins "$inst_name/$pin_name"]
    }
    set location [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
    # insert_buffer adds a number to the names, so the new net is found
    # from a load.
    lassign [lindex $group 0] inst_name pin_name
    set new_net [[find_iterm $block $inst_name $pin_name] getNet]
    if {$new_net eq $group_net} {
      error "no buffer was inserted on [$group_net getName]"
    }
    if {$clock} {
      $new_net setSigType CLOCK
    }
    puts "[$new_net getName] from [$group_net getName] for [llength $group] loads at $location"
    lappend changed $group_net
    lappend new_nets $new_net
    incr count
  }
  return [list $changed $new_nets]
}

# Only the new buffers may move in legalisation.
proc legalize_new_cells {block prefix} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_buffer_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets with a pin within the margin (um) of each new buffer. The router
# rips up wires there while it repairs the new ones, and an untouched net
# without access points stopped it with DRT-1231 (top run P, a scan enable
# pin 29 um from the new buffer), so these are laid anew too. A box around
# all of a new net's loads took 3,925 nets of shard run 13 for one buffer,
# and their detailed route had not ended after 2 h 37 min, so the box is
# the buffer's own and a pin that still lacks access is left to the retry.
proc nets_near {block nets margin} {
  set dbu [$block getDbUnitsPerMicron]
  set pad [expr {round($margin * $dbu)}]
  set boxes {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
                            [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
      }
    }
  }
  set near [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set near [$net getId] $net
          }
        }
        break
      }
    }
  }
  return [dict values $near]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Routes the changed nets, the new ones and their neighbours again. A pin
# that the router still finds without an access point (DRT-1231) has its
# net's wire removed too, and the routing is repeated, at most three times.
proc finish_eco_routing {block changed_nets new_nets margin drc_file iterations} {
  set near [nets_near $block $new_nets $margin]
  puts "nets routed again: [llength $changed_nets] changed, [llength $new_nets] new, [llength $near] near them"
  destroy_wires [concat $changed_nets $near]
  global_route -end_incremental

  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    # The body runs in the scope of with_output_to_variable, so it gets its
    # values here, and an error comes back as its result.
    set log ""
    set result [with_output_to_variable log \
      [list detailed_route -droute_end_iter $iterations -output_drc $drc_file -verbose 1]]
    puts $log
    puts "detailed routing, attempt $attempt: $result"
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $blocked]} {
      break
    }
    global_route -start_incremental
    foreach {match pin_name} $blocked {
      set slash [string last / $pin_name]
      set iterm [find_iterm $block [string range $pin_name 0 [expr {$slash - 1}]] [string range $pin_name [expr {$slash + 1}] end]]
      puts "routing [[$iterm getNet] getName] again for $pin_name"
      destroy_wires [list [$iterm getNet]]
    }
    global_route -end_incremental
  }
  if {![design_is_routed]} {
    error "detailed routing left nets unrouted"
  }
}
