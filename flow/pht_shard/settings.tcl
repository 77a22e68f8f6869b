# ===========================================================================
# settings.tcl : pht_shard floorplan, grid, scan and placement settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Core of 1960 sites by 662 rows, 1.08 um in from the die on every side:
# the outline for 52% utilization that the design specification derives in
# its section on the measured outline (sizes and margins).
set die_width           108.00
set die_height          180.90
set core_margin         1.08
set utilization_target  52.0
set utilization_margin  3.0

set macro_master        fakeram_256x64
set macro_halo          2.0
set tap_distance        25

# Bank 0 along the north edge, bank 1 along the south edge, word 0 to 3 from
# west to east. Even words face east and odd words face west, so each pair
# shares one pin channel. South memories are flipped so that the read data
# pins, in the lower half of the memory, sit next to the middle band.
array set macro_orientation {
  0,0 MY    0,1 R0    0,2 MY    0,3 R0
  1,0 R180  1,1 MX    1,2 R180  1,3 MX
}

# Signal pins on M4 in the middle band, three M4 tracks apart
set pin_layer           M4
set pin_track_step      3
set pin_length          0.240
set pin_width           0.024
set pin_band_centre     90.45

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width          0.018
set rail_pitch          0.54
set m3_strap_width      0.090
set m3_strap_spacing    0.126
set m3_strap_pitch      10.80
set m3_strap_offset     5.40
# The M5 straps are the shard's supply pins, from which the top's sign-off
# drop analysis draws the shard's current at each pin's centre; 9 times
# M5's 24 nm minimum width (an odd multiple, as the rules ask of wide
# lines), where 0.120 um left the top 1.1 mV over its share (top run K).
set m5_strap_width      0.216
set m5_strap_spacing    0.072
set m5_strap_pitch      2.976
set m5_strap_offset     1.488
set supply_pin_layer    M5
set top_layer           M5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chain_count    12
set scan_chain_target   480
set scan_chain_limit    500
set scan_clocks         {clk ring_clk}
set scan_enable_group   24

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# A local density of 0.45 spreads the logic of the middle band into the
# channels between the memory pairs, which the global router needs.
set place_density       0.45
# Lane and bus feedthroughs cross the whole shard, so long nets get
# repeaters before routing detours can stretch them. A limit of 50 um
# strung seven repeaters along the passed lanes of shard run 15, which then
# missed their 150 ps by 30 ps at global route; a straight 108 um wire needs
# one.
set max_wire_length     80
set place_corner        slow
set slvt_limit          28.0
set route_layers        {M2 M5}
