# ===========================================================================
# views.tcl : LEF and Liberty of pht_top by corner
# ===========================================================================

proc read_top_lefs {} {
  global tech_lef cell_lefs platform_dir memory_masters abstract_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_lef $abstract_dir/pht_shard.lef
}

# The hub memories have a typical view only, which the constraints derate.
# The shards' views are written for each corner from the placed shard.
proc read_top_libs {corner} {
  global lib_dir memory_masters abstract_dir
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach master $memory_masters {
    read_liberty $lib_dir/$master.lib
  }
  read_liberty $abstract_dir/pht_shard_$corner.lib
}

# Both corners in one session, for repair after the clock tree. Each shard
# view was still written in a session of its own corner.
proc read_top_corner_libs {corners} {
  global lib_dir memory_masters abstract_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach master $memory_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    read_liberty -corner $corner $abstract_dir/pht_shard_$corner.lib
  }
}
