# ===========================================================================
# mode_sdc.tcl : constraints of one level and mode, written out resolved
# ===========================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/platform.tcl
set level    $::env(LEVEL)
set sdc_mode $::env(MODE)

# The port delays take the register nearest the mean clock arrival at both
# corners as reference, so both corners are loaded with their parasitics.
if {$level eq "pht_top"} {
  source $flow_dir/pht_top/settings.tcl
  source $flow_dir/pht_top/views.tcl
  read_top_corner_libs {slow fast}
} else {
  read_corner_libs {slow fast}
}
read_db $::env(LEVEL_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_SPEF)
}

set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC) {
  read_sdc $sdc
}

# The written file holds plain SDC, with the mode's branches taken and the
# reference registers named, so it reads without the sign-off package.
set resolved $::env(MODE_SDC)
write_sdc -no_timestamp $resolved.body
set body [open $resolved.body]
set text [read $body]
close $body
file delete $resolved.body
set target [open $resolved w]
puts $target "# $level in the $sdc_mode mode, from [join [lmap sdc $::env(LEVEL_SDC) {file tail $sdc}] { and }]"
puts $target "# on [file normalize $::env(LEVEL_DB)]"
puts -nonewline $target $text
close $target
