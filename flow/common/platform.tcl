# ===========================================================================
# platform.tcl : ASAP7 views and libraries for the own stages
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_flavours  {L R SL}

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]

# ---------------------------------------------------------------------------
# Liberty by corner
# ---------------------------------------------------------------------------

# The kit's libraries time some arcs from output pins, which the timer skips.
suppress_message STA 1212

# SS 0.63 V 100 C is the slow corner, FF 0.77 V 0 C the fast one.
array set corner_code {slow SS typical TT fast FF}
proc corner_libs {corner} {
  global lib_dir vt_flavours corner_code
  set code $corner_code($corner)
  set libs {}
  foreach vt $vt_flavours {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_${issue}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  # The table memories have a typical view only.
  lappend libs $lib_dir/fakeram_256x64.lib
  return $libs
}

set tap_master      TAPCELL_ASAP7_75t_L
set place_site      asap7sc7p5t
set make_tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set set_rc_tcl      $platform_dir/setRC.tcl
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Electrical repair aims 10% inside the Liberty limits: sign-off of run 09
# (shard) and run I (top) found pins at and over the 0.32 ns slew limit
# after a repair that had no margin.
set repair_slew_margin 10
set repair_cap_margin  10

# Placement splits nets of more loads than this into buffered trees.
# Routing stretched two wider nets over the slew limit that global route
# had estimated inside it: a 68-load select net in shard run 13 and a
# 103-load one in top run P, both slow only in their far clusters.
set repair_max_fanout  50

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Repair after the clock tree sees setup at the slow corner and hold at the
# fast one in the same session.
proc read_corner_libs {corners {extra_libs {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $extra_libs] {
      read_liberty -corner $corner $lib
    }
  }
}
