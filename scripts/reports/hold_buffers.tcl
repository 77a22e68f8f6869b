# ===========================================================================
# hold_buffers.tcl : hold buffers of a database by path class
# ===========================================================================

# Hold repair names its buffers hold*. Each is followed back through
# buffers to the cell or port that drives its path, and forward to the pins
# that the path ends on.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc path_start {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return none
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName]"
    }
    set net [signal_net $inst in]
  }
  return none
}

proc path_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [signal_net $inst out]
      if {$next ne "NULL"} {
        lappend ends {*}[path_ends $next]
      }
    } else {
      lappend ends "pin [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port [$bterm getName]"
  }
  return $ends
}

# Classes in the order in which they are tested
proc path_class {start ends block_master} {
  if {[regexp {^port (scan_en|test_mode)} $start] || [lsearch -regexp $ends {/SE }] >= 0} {
    return "test controls"
  }
  if {[regexp {^port scan_in} $start] || [lsearch -regexp $ends {/SI |scan_in}] >= 0} {
    return "chain to scan input"
  }
  if {[lsearch -regexp $ends { fakeram}] >= 0} {
    return "memory inputs"
  }
  if {[regexp " $block_master\$" $start] || [lsearch -regexp $ends " $block_master\$"] >= 0} {
    return "between the levels"
  }
  if {[regexp -nocase {reset|rst} $start]} {
    return "resets"
  }
  if {[regexp {^port } $start]} {
    return "other ports"
  }
  return "other registers"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set class [path_class [path_start [signal_net $inst in]] [path_ends [signal_net $inst out]] pht_shard]
  dict incr counts $class
  incr total
}

set report [open $::env(REPORT) w]
puts $report [format "%-24s %7s" class buffers]
foreach class {"chain to scan input" "between the levels" "memory inputs" "resets" "test controls" "other ports" "other registers"} {
  puts $report [format "%-24s %7d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts $report [format "%-24s %7d" total $total]
close $report
