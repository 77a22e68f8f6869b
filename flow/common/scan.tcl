# ===========================================================================
# scan.tcl : scan flop replacement and chain stitching by location
# ===========================================================================

# ASAP7 has no scan twin of DFFHQx4 and no scan flop with an asynchronous
# reset, so synthesis must map to DFFHQN and DFFLQN only. SDFH and SDFL have
# only QN, like the flops they replace, so every chain inverts at each stage.

# Flops of every pht_sync. Synthesis names the second stage after the
# module's output q, so it is found beside its first stage.
proc synchroniser_flops {block} {
  set prefixes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.first_stage([^A-Za-z0-9_]|$)} [$inst getName] -> prefix]} {
      lappend prefixes $prefix
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      set length [string length $prefix]
      if {[string equal -length [expr {$length + 1}] "$prefix." $name] &&
          [regexp {^(first_stage|second_stage|q)([^A-Za-z0-9_]|$)} [string range $name [expr {$length + 1}] end]]} {
        lappend flops $name
      }
    }
  }
  return [lsort -unique $flops]
}

proc replace_scan_flops {scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set synchronisers [synchroniser_flops $block]

  set replaced 0
  set excluded {}
  set unscannable {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
      continue
    }
    if {[$inst getName] in $synchronisers} {
      lappend excluded [$inst getName]
      continue
    }
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
      lappend unscannable "[$inst getName] $master_name"
      continue
    }

    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr replaced
  }
  global_connect

  if {[llength $unscannable] > 0} {
    error "sequential cells without a scan twin: [join $unscannable {, }]"
  }
  return [list $replaced $excluded]
}

# Port that a clock pin is reached from, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach driver_iterm [$driver getITerms] {
      if {[$driver_iterm isInputSignal] && [$driver_iterm getNet] ne "NULL"} {
        set pin [[$driver_iterm getMTerm] getName]
        if {$pin in {A CLK}} {
          set next [$driver_iterm getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# The RTL ties the scan outputs low and leaves the scan inputs open. Each
# scan port is given a buffer of its own, and the stitching later joins the
# buffers to the ends of a chain. This is done before any timing, because the
# timer does not follow ports that are disconnected.
proc prepare_scan_ports {scan_in scan_out count} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  for {set index 0} {$index < $count} {incr index} {
    set in_net [[$block findBTerm "$scan_in\[$index\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_$index"]
  }
  for {set index 0} {$index < $count} {incr index} {
    set port "$scan_out\[$index\]"
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    $bterm disconnect
    set net [odb::dbNet_create $block "scan_out_$index"]
    $bterm connect $net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $net

    # Remove the tie and buffers left without a load
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set next "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next
    }
  }
  global_connect
}

# Chains are cut from the flops of each clock in horizontal bands, and run
# east along the upper half of a band and back west along its lower half, so
# that both ends lie near the west edge where the scan pins are.
proc stitch_scan_chains {clocks chain_count chain_target scan_in report_file} {
  set block [ord::get_db_block]

  foreach clock $clocks {
    set domain_flops($clock) {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      error "scan flop [$inst getName] is clocked from '$clock', not from $clocks"
    }
    set box [$inst getBBox]
    lappend domain_flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Chains for each clock: enough for the target length, then one more at a
  # time to the clock with the longest chains
  set used 0
  foreach clock $clocks {
    set count [llength $domain_flops($clock)]
    set chains($clock) [expr {$count == 0 ? 0 : max(1, ($count + $chain_target - 1) / $chain_target)}]
    incr used $chains($clock)
  }
  if {$used > $chain_count} {
    error "$used chains of at most $chain_target flops are needed, $chain_count are available"
  }
  while {$used < $chain_count} {
    set longest ""
    set longest_length 0
    foreach clock $clocks {
      if {$chains($clock) == 0} {
        continue
      }
      set length [expr {double([llength $domain_flops($clock)]) / $chains($clock)}]
      if {$length > $longest_length} {
        set longest $clock
        set longest_length $length
      }
    }
    incr chains($longest)
    incr used
  }

  # Bands and chain order
  set chain_list {}
  foreach clock $clocks {
    set sorted [lsort -integer -index 2 $domain_flops($clock)]
    set count [llength $sorted]
    for {set band 0} {$band < $chains($clock)} {incr band} {
      set first [expr {$band * $count / $chains($clock)}]
      set last  [expr {($band + 1) * $count / $chains($clock) - 1}]
      set members [lrange $sorted $first $last]
      set half [expr {[llength $members] / 2}]
      set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
      set upper [lsort -integer -index 1 [lrange $members $half end]]
      set order [concat $upper $lower]
      set centre_y [lindex [lindex $members $half] 2]
      lappend chain_list [list $centre_y $clock $order]
    }
  }

  # Scan ports by height, chains by height
  set ports {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set pin_box [[lindex [[$block findBTerm "$scan_in\[$index\]"] getBPins] 0] getBBox]
    lappend ports [list $index [$pin_box yMin]]
  }
  set ports [lsort -integer -index 1 $ports]
  set chain_list [lsort -integer -index 0 $chain_list]

  set report [open $report_file w]
  puts $report [format "%-6s %-9s %7s  %s" chain clock flops "order from scan_in"]
  foreach chain $chain_list port $ports {
    lassign $chain centre_y clock order
    set index [lindex $port 0]
    set previous [[[$block findInst "scan_in_buffer_$index"] findITerm Y] getNet]
    set names {}
    foreach member $order {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      lappend names [$inst getName]
    }
    set buffer [$block findInst "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    puts $report [format "%-6d %-9s %7d  %s" $index $clock [llength $names] [join $names " "]]
  }
  close $report
}

# Scan inputs and ports that a net reaches through buffers and inverters only,
# as repair may have split a chain's nets
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

# Halves of a list of {pin x y}, split across the wider side, down to groups
# of at most size pins
proc bisect_pins {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_pins [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [bisect_pins [lrange $sorted $half end] $size]]
}

# The scan enable reaches every scan flop and clock gate. Repair strings it
# into a chain of buffers hundreds of picoseconds long, so it gets a tree:
# buffers below the port's own buffer are removed, and the loads are grouped
# by location, a buffer at the centre of each group, level by level.
proc build_buffer_tree {port buffer_cell group_size} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set port_loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==input"]
  if {[llength $port_loads] != 1} {
    error "$port drives [llength $port_loads] pins, expected its port buffer alone"
  }
  set port_buffer [get_cells -of_objects $port_loads]
  set root_pin [get_pins -of_objects $port_buffer -filter "direction==output"]

  # Buffers already below the port buffer
  set removed {}
  set frontier [list [get_nets -of_objects $root_pin]]
  while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
          lappend removed [get_full_name $cell]
          lappend next_frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
      }
    }
    set frontier $next_frontier
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }

  set root [get_nets -of_objects $root_pin]
  set items {}
  foreach pin [get_pins -of_objects $root -filter "direction==input"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend items [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set loads [llength $items]

  set level 0
  set inserted 0
  while {[llength $items] > $group_size} {
    set next_items {}
    set index 0
    foreach group [bisect_pins $items $group_size] {
      set pins [lmap item $group {lindex $item 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set name "${port}_tree_${level}_$index"
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name
      # insert_buffer appends a number to the name, so the new buffer is
      # found as the driver of its loads.
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
      set buffer_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      lappend next_items [list $buffer_input $x $y]
      incr index
      incr inserted
    }
    set items $next_items
    incr level
  }
  puts "$port: [llength $removed] buffers removed, $inserted inserted in $level levels for $loads loads"
}

# ---------------------------------------------------------------------------
# Chain order by clock leaf
# ---------------------------------------------------------------------------

# A link between registers on different leaves of the tree loses the common
# path credit below their branch point, and the short scan input path then
# misses hold. In top run P, hold repair put 5,406 of its 6,177 buffers on
# chain links: without them, links within one leaf had at least 20 ps of
# hold slack at the median and 8 of 1,458 were under 15 ps, against 3,899
# of 5,608 links between leaves. Once the tree is built, each chain keeps
# its registers but visits them leaf by leaf: leaves in nearest-neighbour
# order from the chain's scan input, and registers within a leaf likewise.
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    lassign $item name x y
  }
  return $order
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes buffers left without loads on a net that fed a scan input
proc remove_dangling_buffers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Reads the chains as placement stitched them and writes the new order in
# the same format.
proc restitch_by_clock_leaf {placed_file report_file} {
  set block [ord::get_db_block]
  set file [open $placed_file]
  set header [gets $file]
  set chains {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend chains $line
    }
  }
  close $file

  set report [open $report_file w]
  puts $report $header
  set links_before 0
  set links_after 0
  foreach line $chains {
    # Names hold backslashes, so the line is split, not read as a list.
    set fields [regexp -all -inline {\S+} $line]
    set index [lindex $fields 0]
    set clock [lindex $fields 1]
    set members {}
    foreach name [lrange $fields 3 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $index: no register $name"
      }
      lappend members $inst
    }
    set head [[[lindex $members 0] findITerm SI] getNet]
    set tail [[$block findInst "scan_out_buffer_$index"] findITerm A]

    # Registers by leaf net, and links between leaves before and after
    set leaves [dict create]
    set previous ""
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr links_before
      }
      set previous $leaf
      dict lappend leaves $leaf [list $inst {*}[instance_centre $inst]]
    }
    set groups {}
    dict for {leaf items} $leaves {
      set x 0.0
      set y 0.0
      foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      lappend groups [list $items [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
    }
    lassign [instance_centre [lindex $members 0]] x y
    set order {}
    foreach group [nearest_order $groups $x $y] {
      set items [nearest_order [lindex $group 0] $x $y]
      lassign [lindex $items end] last x y
      foreach item $items {
        lappend order [lindex $item 0]
      }
    }
    incr links_after [expr {[dict size $leaves] - 1}]

    # Links in the new order
    set old_nets {}
    foreach inst $members {
      lappend old_nets [[[$inst findITerm SI] getNet] getName]
    }
    set net $head
    foreach inst $order {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
    foreach name $old_nets {
      remove_dangling_buffers [$block findNet $name]
    }

    set names {}
    foreach inst $order {
      lappend names [$inst getName]
    }
    puts $report [format "%-6d %-9s %7d  %s" $index $clock [llength $names] [join $names " "]]
  }
  close $report
  puts "scan links between clock leaves: $links_before before, $links_after after"
}
