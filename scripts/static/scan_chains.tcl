# ===========================================================================
# scan_chains.tcl : scan chains traced through the flat netlists
# ===========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set chain_limit 500

if {![read_flat_netlists slow]} {
  finish
}
set shards [shard_instances]

# ---------------------------------------------------------------------------
# Chain lists written by the scan stage
# ---------------------------------------------------------------------------

# Chains of a level by first flop: index, clock, length and order. The
# stage writes names as the database holds them, with escaped brackets.
proc read_chain_file {variable} {
  set path [input_file $variable]
  set chains [dict create]
  if {$path eq ""} {
    return $chains
  }
  set file [open $path]
  gets $file header
  if {![regexp {^chain\s+clock\s+flops\s+order} $header]} {
    verdict input/$variable 0 "$path does not start with the chain table heading"
  }
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> index clock length names]} {
      verdict input/$variable 0 "line not understood: [string range $line 0 60]"
      continue
    }
    set order [split [string map {\\ {}} [string trim $names]]]
    dict set chains [lindex $order 0] [list $index $clock $length $order]
  }
  close $file
  return $chains
}

set listed(hub) [read_chain_file TOP_CHAINS]
set listed(shard) [read_chain_file SHARD_CHAINS]

# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------

proc driver_of {pin} {
  set iterator [$pin connected_pin_iterator]
  set driver ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
    }
  }
  $iterator finish
  return $driver
}

proc is_repeater {instance} {
  set cell [$instance liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# Output pin, or with load set the first input pin, of a cell
proc cell_pin {instance {load 0}} {
  set iterator [$instance pin_iterator]
  set found ""
  while {[$iterator has_next] && $found eq ""} {
    set pin [$iterator next]
    if {($load ? [$pin is_load] : [$pin is_driver]) && ![$pin is_pwr_gnd]} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_port {pin} {
  global clock_memo
  set net [$pin net]
  if {$net eq "NULL"} {
    return none
  }
  if {[info exists clock_memo($net)]} {
    return $clock_memo($net)
  }
  set driver [driver_of $pin]
  set port none
  if {$driver ne "" && [$driver is_top_level_port]} {
    set port [get_full_name $driver]
  } elseif {$driver ne ""} {
    set instance [$driver instance]
    if {[is_repeater $instance]} {
      set port [clock_port [cell_pin $instance 1]]
    } elseif {[string match ICG* [get_name [$instance cell]]]} {
      set port [clock_port [$instance find_pin CLK]]
    }
  }
  set clock_memo($net) $port
  return $port
}

# Scan inputs and scan_out ports that a driver reaches through repeaters.
# Functional loads of a flop output are passed over.
proc scan_loads {driver} {
  set found {}
  set frontier [list $driver]
  set visited 0
  while {[llength $frontier] > 0 && $visited < 1000} {
    set next {}
    foreach pin $frontier {
      incr visited
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_top_level_port]} {
          if {[$other is_load] && [string match scan_out* [get_full_name $other]]} {
            lappend found $other
          }
        } elseif {[$other is_leaf] && [$other is_load]} {
          set instance [$other instance]
          if {[is_repeater $instance]} {
            lappend next [cell_pin $instance]
          } elseif {[get_property $other lib_pin_name] eq "SI"} {
            lappend found $other
          }
        }
      }
      $iterator finish
    }
    set frontier $next
  }
  return $found
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set ports [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set expected_ports [expr {4 * [dict size $listed(shard)] + [dict size $listed(hub)]}]
verdict scan/ports [expr {[llength $ports] == $expected_ports && [llength $shards] == 4}] \
  "[llength $ports] scan inputs, [dict size $listed(shard)] chains listed in each shard and [dict size $listed(hub)] in the hub"

set chained {}
set traced {}
array set used {}
foreach port $ports {
  regexp {\[(\d+)\]} $port -> index
  set driver [sta::get_port_pin_error port [get_ports $port]]
  set flops {}
  set clocks {}
  set ending ""
  set fault ""
  while {$fault eq "" && $ending eq ""} {
    set loads [scan_loads $driver]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if {[$load is_top_level_port]} {
      set ending [get_full_name $load]
      break
    }
    set flop [$load instance]
    set name [get_full_name $flop]
    if {[llength $flops] > 4 * $chain_limit || [info exists used($name)]} {
      set fault "loops back to $name"
      break
    }
    set used($name) 1
    lappend flops $name
    lappend clocks [clock_port [$flop find_pin CLK]]
    set driver [cell_pin $flop]
  }
  lappend chained {*}$flops

  # Partition from the instance path, and the level's own names
  set partitions [lsort -unique [lmap name $flops {expr {[string first / $name] < 0 ? "hub" : [lindex [split $name /] 0]}}]]
  set clocks [lsort -unique $clocks]
  set level [expr {[lindex $partitions 0] eq "hub" ? "hub" : "shard"}]
  set local [lmap name $flops {regsub {^u_shard\d+/} $name {}}]

  set listing [expr {[dict exists $listed($level) [lindex $local 0]] ? [dict get $listed($level) [lindex $local 0]] : ""}]
  set matches 0
  if {$listing ne ""} {
    lassign $listing listed_index listed_clock listed_length listed_order
    # The top joins chain k of the n-th shard to scan port n x 12 + k
    set first_port [expr {$level eq "hub" ? 0 : [lsearch $shards [lindex $partitions 0]] * [dict size $listed(shard)]}]
    set matches [expr {$listed_order eq $local && $listed_length == [llength $local] && $listed_clock eq [lindex $clocks 0]
                       && $listed_index == $index - $first_port}]
  }

  set good [expr {$fault eq "" && $ending eq "scan_out\[$index\]" && [llength $flops] > 0
                  && [llength $flops] <= $chain_limit && [llength $partitions] == 1 && [llength $clocks] == 1
                  && [lindex $clocks 0] ne "none" && $matches}]
  verdict chain/$index $good [format "%4d flops, %-8s %-9s to %-13s %s %s" \
    [llength $flops] [join $partitions ,] [join $clocks ,] $ending [expr {$matches ? "as listed" : "not as listed"}] $fault]
  lappend traced [list $index $port [expr {$ending eq "" ? "none" : $ending}] [llength $flops] \
    [join $clocks ,] [join $partitions ,]]
}

# Chains as traced, for the scan map check (CHAIN_TRACE names the file).
# The last line counts the chains, so that a session that stopped early
# leaves a file that the map check refuses.
if {[info exists ::env(CHAIN_TRACE)] && $::env(CHAIN_TRACE) ne ""} {
  set trace [open $::env(CHAIN_TRACE) w]
  puts $trace [join {chain scan_in scan_out flops clock partition} \t]
  foreach row $traced {
    puts $trace [join $row \t]
  }
  puts $trace "end\t[llength $traced]"
  close $trace
}

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
set unchained 0
foreach flop $scan_flops {
  if {![info exists used([get_full_name $flop])]} {
    incr unchained
  }
}
verdict scan/coverage [expr {$unchained == 0 && [llength $chained] == [llength $scan_flops]}] \
  "[llength $chained] of [llength $scan_flops] scan flops on a chain, $unchained on none"

finish
