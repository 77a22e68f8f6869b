# ===========================================================================
# scan_chains_crossed.tcl : shard netlist with two chains crossed over
# ===========================================================================

# The scan inputs of the tenth flops of the last core-clock chain and of the
# ring-clock chain are exchanged, so each chain continues in the other's
# clock domain.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set file [open $::env(CHAINS)]
gets $file
set chains {}
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s+(.*)$} $line -> index clock names]} {
    lappend chains [list $index $clock [split [string trim $names] " "]]
  }
}
close $file

set core_chain [lindex [lsearch -all -inline -index 1 $chains clk] end]
set ring_chain [lindex [lsearch -all -inline -index 1 $chains ring_clk] 0]
set first [$block findInst [lindex $core_chain 2 10]]
set second [$block findInst [lindex $ring_chain 2 10]]

set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts "crossed [$first getName] and [$second getName]"

write_verilog $::env(NETLIST)
