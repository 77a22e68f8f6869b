# ===========================================================================
# unit_hierarchy.tcl : keep each RTL unit as its own module
# ===========================================================================

# Sourced by the ORFS canonicalize step through SYNTH_CANONICALIZE_TCL. The
# flow's synth -flatten then stops at every instance of the top, so each unit
# is mapped on its own while everything below a unit is flattened as usual.
# Macros and the shard are Liberty black boxes and are left alone.
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M A:blackbox %d
