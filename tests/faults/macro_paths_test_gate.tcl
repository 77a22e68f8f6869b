# ===========================================================================
# macro_paths_test_gate.tcl : shard with test logic on its read paths
# ===========================================================================

# A test_mode gate after one read data bit of table memory b0w0, and ten
# buffers after every read data bit of b1w0, so that one memory fails the
# test cell rule and the other the slack requirement.
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/common/platform.tcl

foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Cells between a macro pin and its net, each fed by the one before
set added 0
proc insert_after {macro pin_name masters side_net} {
  global block db added
  set iterm [[$block findInst $macro] findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  $iterm disconnect
  set previous [odb::dbNet_create $block fault_net_[incr added]]
  $iterm connect $previous
  foreach master_name $masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] fault_cell_[incr added]]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    if {$side_net ne ""} {
      [$inst findITerm B] connect $side_net
    }
    set previous [odb::dbNet_create $block fault_net_[incr added]]
    [$inst findITerm Y] connect $previous
  }

  # The last cell drives the original loads
  set last [[lindex [$previous getITerms] 0] getInst]
  [$last findITerm Y] disconnect
  odb::dbNet_destroy $previous
  [$last findITerm Y] connect $net
}

set test_mode [[$block findBTerm test_mode] getNet]
insert_after u_table_b0w0.u_macro "rd_out\[5\]" {OR2x2_ASAP7_75t_R} $test_mode

set buffers [lrepeat 10 BUFx2_ASAP7_75t_R]
for {set bit 0} {$bit < 64} {incr bit} {
  insert_after u_table_b1w0.u_macro "rd_out\[$bit\]" $buffers ""
}

write_verilog $::env(NETLIST)
source $set_rc_tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
