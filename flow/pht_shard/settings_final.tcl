# ===========================================================================
# settings_final.tcl : pht_shard fill and extraction settings
# ===========================================================================

# Each threshold flavour needs fillers of its own implant.
set filler_cells        {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells      {TAPCELL* FILLER*}
set rcx_rules           $platform_dir/rcx_patterns.rules
