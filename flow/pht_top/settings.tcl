# ===========================================================================
# settings.tcl : pht_top floorplan, grid, scan and placement settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set shard_master        pht_shard
set memory_masters      {fakeram7_2048x39 fakeram7_256x32}
set abstract_dir        $::env(SHARD_ABSTRACT)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Macros go on a 0.432 um grid in x (sites of 0.054, M5 tracks of 0.048)
# and a 2.16 um grid in y (rows of 0.27, M4 tracks of 0.048).
set macro_step_x        0.432
set macro_step_y        2.16

# The shards stand 10 M4 tracks in from the north and south edges, and the
# strip is four times as long as it is high.
set aspect_ratio        4.0
set shard_margin        0.48
set channel_width       10.8
set east_strip_width    10.8
set row_halo_x          1.08
set row_halo_y          0.54
set tap_distance        25

# Free-frame memory 30 steps in from the west edge, waiter memories at
# three fifths of the hub
set free_frame_x_steps  30
set waiter_x_fraction   0.6
set memory_halo         1.0

# Ports on the north and south edges keep 5 um clear of the waiter
# memories and of shard 0.
set pin_clearance       5.0

# Each shard's chain ports take a zone this wide on the north and south
# edges, ending this far west of the shard (inside the channel).
set chain_zone_width    5.0
set chain_zone_margin   2.7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set m5_strap_width      0.120
set m5_strap_spacing    0.072
set m5_strap_pitch      5.4
set m5_strap_offset     0.3
# M6 and M7 straps: odd multiples of the layers' 32 nm minimum width (M6
# 19x, M7 17x), under the 0.64 um maximum width, a VDD and a VSS strap
# every 5.4 um each. With M6 at 0.288 um every 10.8 um, an own PSM test on
# the grid alone put the drop at shard 1's supply node at 22.7 mV; with
# these straps, 13.0 mV (design specification, section 15).
set m6_strap_width      0.608
set m6_strap_spacing    2.092
set m6_strap_offset     1.0
set m7_strap_width      0.544
set m7_strap_spacing    2.156
set m7_strap_offset     1.0
set upper_strap_pitch   5.4
set mesh_width          1.6
set mesh_spacing        3.8
set mesh_pitch          10.8
set mesh_offset         2.0
# The M9 straps pair up under the bump columns (constraints specification,
# section 5.2: 16 um bumps on a 32.4 um grid centred on the die, so every
# column centre lies at 1.917 um modulo the 10.8 um strap pitch). A VDD
# strap every 10.8 um from 6.0 um, each with a VSS strap 2.6 um east of it,
# puts two straps of each net within 7.2 um of every column centre, so that
# each bump lies wholly over two straps of its own net. With the M8 pattern
# (VSS at 2.0 and VDD at 7.4 um), a VDD bump covered two straps and a VSS
# bump one, and sign-off read 1.54% of VSS drop against 1.30% of VDD drop
# (top run M). pdngen centres the first net's strap on the offset, and
# takes the nets in the order given.
set m9_offset           6.0
set m9_spacing          1.0
set m9_nets             {VDD VSS}
set supply_pin_layer    M9
set shard_halo          0.5

# Drop estimate of the placement stage: one VDD and one VSS feed point
# every 50 um on M9, and the extraction rules' resistance on M8 and M9,
# which the platform leaves at zero
set bump_pitch          50
set bump_size           16
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# V6 cuts need 45 nm of spacing in the deck and V8 cuts a wider pitch than
# pdngen's default arrays.
set stack_cut_pitch     0.078
set mesh_cut_pitch      0.114
# V6 cuts between M6 and M7 straps need a wider pitch across the strap than
# pdngen's default array.
set m6_m7_cut_pitch     {0.34 0.08}
# Supply vias stay this far from an edge port's shape.
set port_via_clearance  0.2
# No M5 strap stands closer than this to the east or west die edge, whose
# ports are on M4.
set edge_strap_clearance 1.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# The hub's chain count comes from the package, so the two never disagree.
set package [open [file dirname $flow_dir]/rtl/pht_pkg.sv]
if {![regexp {HUB_SCAN_CHAINS\s*=\s*(\d+)} [read $package] -> hub_chains]} {
  error "HUB_SCAN_CHAINS is not in pht_pkg.sv"
}
close $package

set scan_chain_target   480
set scan_clocks         {clk ring_clk}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.6

# The shards' views carry no slew limit on their pins, so nets that cross
# the strip are cut by length instead, at the shortest length that the
# resizer finds free of extra delay. Repeaters that land over a shard are
# legalised into the next channel, at most half a shard away.
set max_wire_length     160
set max_displacement    {60 5}
set place_corner        slow
set slow_supply         0.63
set route_layers        {M2 M7}
