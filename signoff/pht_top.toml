# ===========================================================================
# pht_top.toml : sign-off configuration of pht_top
# ===========================================================================

include  = "signoff/pht_top.limits.toml"
design   = "designs/pht_top.json"
patience = 3

# Build folders, which -D can point at another build
[vars]
build       = "build/pht_top"
shard_views = "build/pht_top/shard_abstract"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/pht_top.sdc", "flow/sdc/pht_top_scan.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/pht_top.sdc", "flow/sdc/pht_top_scan.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/pht_top.sdc", "flow/sdc/pht_top_scan.sdc"]
vars = { sdc_mode = "mbist" }

# ===========================================================================
# Port budgets
# ===========================================================================

# The functional budgets stay in place during shift, against the 10 ns clocks.
[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mem_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports keep a fifth of the core clock's period outside, in every mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "pht_shard"
lef   = "$shard_views/pht_shard.lef"
gds   = "build/pht_shard/final.gds"
lib   = { slow = "$shard_views/pht_shard_slow.lib", typical = "$shard_views/pht_shard_typical.lib", fast = "$shard_views/pht_shard_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the hub's flops after floorplan and its chains are stitched after global placement"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request*", "u_ring_node.acknowledge*"]
reason = "toggle handshake of the hub's ring node, one two-flop synchroniser in each direction"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command_*", "u_ring_node.held_*"]
reason = "command and status words held stable while the request or acknowledge toggle crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_sync.q*", "u_ring_reset.u_sync.q*"]
reason = "each synchronised reset is synchronised again into the other domain of the ring node"

# Each shard synchronises both raw resets itself, and its own run checks
# those synchronisers.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_shard*.rst_n", "u_shard*.ring_rst_n"]
reason = "raw resets into the shards' reset synchronisers, checked at the shard's level"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "raw resets, asynchronous to both clocks, enter their own two-flop synchronisers"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset.u_sync.first_stage", "u_ring_reset.u_sync.first_stage"]
modes  = ["mbist"]
reason = "BIST runs with test_mode low, so the raw resets still enter only their synchronisers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets steady through shift"

# ===========================================================================
# Power
# ===========================================================================

# The block is fed from bumps on a 32.4 um square grid (three M9 strap
# pitches), VDD and VSS alternating in a checkerboard, so that each rail's
# bumps are 45.8 um apart. The grid of 22 by 5 sites is centred on the die
# (first site at x 13.80 um, y 23.70 um). Each 16 um bump feeds every M9
# strap of its net that lies wholly under it (VDD at 7.4 um + k x 10.8 um,
# VSS at 2.0 um + k x 10.8 um), at its centre and 6 um either side: two
# straps for a VDD bump and one for a VSS bump on this grid. The source
# lists below are generated by scripts/power/bump_sources.py.

# The drop analysis takes 4 mW for the free-frame memory, of which its
# Liberty gives 2.7 mW with the clock running.

[power]
mode = "func"
macro_mw.fakeram7_2048x39 = 1.3
sources.VDD = [
  ["M9", 7.4, 17.70], ["M9", 7.4, 23.70], ["M9", 7.4, 29.70],
  ["M9", 18.2, 17.70], ["M9", 18.2, 23.70], ["M9", 18.2, 29.70],
  ["M9", 72.2, 17.70], ["M9", 72.2, 23.70], ["M9", 72.2, 29.70],
  ["M9", 83.0, 17.70], ["M9", 83.0, 23.70], ["M9", 83.0, 29.70],
  ["M9", 137.0, 17.70], ["M9", 137.0, 23.70], ["M9", 137.0, 29.70],
  ["M9", 147.8, 17.70], ["M9", 147.8, 23.70], ["M9", 147.8, 29.70],
  ["M9", 201.8, 17.70], ["M9", 201.8, 23.70], ["M9", 201.8, 29.70],
  ["M9", 212.6, 17.70], ["M9", 212.6, 23.70], ["M9", 212.6, 29.70],
  ["M9", 266.6, 17.70], ["M9", 266.6, 23.70], ["M9", 266.6, 29.70],
  ["M9", 277.4, 17.70], ["M9", 277.4, 23.70], ["M9", 277.4, 29.70],
  ["M9", 331.4, 17.70], ["M9", 331.4, 23.70], ["M9", 331.4, 29.70],
  ["M9", 342.2, 17.70], ["M9", 342.2, 23.70], ["M9", 342.2, 29.70],
  ["M9", 396.2, 17.70], ["M9", 396.2, 23.70], ["M9", 396.2, 29.70],
  ["M9", 407.0, 17.70], ["M9", 407.0, 23.70], ["M9", 407.0, 29.70],
  ["M9", 461.0, 17.70], ["M9", 461.0, 23.70], ["M9", 461.0, 29.70],
  ["M9", 471.8, 17.70], ["M9", 471.8, 23.70], ["M9", 471.8, 29.70],
  ["M9", 525.8, 17.70], ["M9", 525.8, 23.70], ["M9", 525.8, 29.70],
  ["M9", 536.6, 17.70], ["M9", 536.6, 23.70], ["M9", 536.6, 29.70],
  ["M9", 590.6, 17.70], ["M9", 590.6, 23.70], ["M9", 590.6, 29.70],
  ["M9", 601.4, 17.70], ["M9", 601.4, 23.70], ["M9", 601.4, 29.70],
  ["M9", 655.4, 17.70], ["M9", 655.4, 23.70], ["M9", 655.4, 29.70],
  ["M9", 666.2, 17.70], ["M9", 666.2, 23.70], ["M9", 666.2, 29.70],
  ["M9", 39.8, 50.10], ["M9", 39.8, 56.10], ["M9", 39.8, 62.10],
  ["M9", 50.6, 50.10], ["M9", 50.6, 56.10], ["M9", 50.6, 62.10],
  ["M9", 104.6, 50.10], ["M9", 104.6, 56.10], ["M9", 104.6, 62.10],
  ["M9", 115.4, 50.10], ["M9", 115.4, 56.10], ["M9", 115.4, 62.10],
  ["M9", 169.4, 50.10], ["M9", 169.4, 56.10], ["M9", 169.4, 62.10],
  ["M9", 180.2, 50.10], ["M9", 180.2, 56.10], ["M9", 180.2, 62.10],
  ["M9", 234.2, 50.10], ["M9", 234.2, 56.10], ["M9", 234.2, 62.10],
  ["M9", 245.0, 50.10], ["M9", 245.0, 56.10], ["M9", 245.0, 62.10],
  ["M9", 299.0, 50.10], ["M9", 299.0, 56.10], ["M9", 299.0, 62.10],
  ["M9", 309.8, 50.10], ["M9", 309.8, 56.10], ["M9", 309.8, 62.10],
  ["M9", 363.8, 50.10], ["M9", 363.8, 56.10], ["M9", 363.8, 62.10],
  ["M9", 374.6, 50.10], ["M9", 374.6, 56.10], ["M9", 374.6, 62.10],
  ["M9", 428.6, 50.10], ["M9", 428.6, 56.10], ["M9", 428.6, 62.10],
  ["M9", 439.4, 50.10], ["M9", 439.4, 56.10], ["M9", 439.4, 62.10],
  ["M9", 493.4, 50.10], ["M9", 493.4, 56.10], ["M9", 493.4, 62.10],
  ["M9", 504.2, 50.10], ["M9", 504.2, 56.10], ["M9", 504.2, 62.10],
  ["M9", 558.2, 50.10], ["M9", 558.2, 56.10], ["M9", 558.2, 62.10],
  ["M9", 569.0, 50.10], ["M9", 569.0, 56.10], ["M9", 569.0, 62.10],
  ["M9", 623.0, 50.10], ["M9", 623.0, 56.10], ["M9", 623.0, 62.10],
  ["M9", 633.8, 50.10], ["M9", 633.8, 56.10], ["M9", 633.8, 62.10],
  ["M9", 687.8, 50.10], ["M9", 687.8, 56.10], ["M9", 687.8, 62.10],
  ["M9", 698.6, 50.10], ["M9", 698.6, 56.10], ["M9", 698.6, 62.10],
  ["M9", 7.4, 82.50], ["M9", 7.4, 88.50], ["M9", 7.4, 94.50],
  ["M9", 18.2, 82.50], ["M9", 18.2, 88.50], ["M9", 18.2, 94.50],
  ["M9", 72.2, 82.50], ["M9", 72.2, 88.50], ["M9", 72.2, 94.50],
  ["M9", 83.0, 82.50], ["M9", 83.0, 88.50], ["M9", 83.0, 94.50],
  ["M9", 137.0, 82.50], ["M9", 137.0, 88.50], ["M9", 137.0, 94.50],
  ["M9", 147.8, 82.50], ["M9", 147.8, 88.50], ["M9", 147.8, 94.50],
  ["M9", 201.8, 82.50], ["M9", 201.8, 88.50], ["M9", 201.8, 94.50],
  ["M9", 212.6, 82.50], ["M9", 212.6, 88.50], ["M9", 212.6, 94.50],
  ["M9", 266.6, 82.50], ["M9", 266.6, 88.50], ["M9", 266.6, 94.50],
  ["M9", 277.4, 82.50], ["M9", 277.4, 88.50], ["M9", 277.4, 94.50],
  ["M9", 331.4, 82.50], ["M9", 331.4, 88.50], ["M9", 331.4, 94.50],
  ["M9", 342.2, 82.50], ["M9", 342.2, 88.50], ["M9", 342.2, 94.50],
  ["M9", 396.2, 82.50], ["M9", 396.2, 88.50], ["M9", 396.2, 94.50],
  ["M9", 407.0, 82.50], ["M9", 407.0, 88.50], ["M9", 407.0, 94.50],
  ["M9", 461.0, 82.50], ["M9", 461.0, 88.50], ["M9", 461.0, 94.50],
  ["M9", 471.8, 82.50], ["M9", 471.8, 88.50], ["M9", 471.8, 94.50],
  ["M9", 525.8, 82.50], ["M9", 525.8, 88.50], ["M9", 525.8, 94.50],
  ["M9", 536.6, 82.50], ["M9", 536.6, 88.50], ["M9", 536.6, 94.50],
  ["M9", 590.6, 82.50], ["M9", 590.6, 88.50], ["M9", 590.6, 94.50],
  ["M9", 601.4, 82.50], ["M9", 601.4, 88.50], ["M9", 601.4, 94.50],
  ["M9", 655.4, 82.50], ["M9", 655.4, 88.50], ["M9", 655.4, 94.50],
  ["M9", 666.2, 82.50], ["M9", 666.2, 88.50], ["M9", 666.2, 94.50],
  ["M9", 39.8, 114.90], ["M9", 39.8, 120.90], ["M9", 39.8, 126.90],
  ["M9", 50.6, 114.90], ["M9", 50.6, 120.90], ["M9", 50.6, 126.90],
  ["M9", 104.6, 114.90], ["M9", 104.6, 120.90], ["M9", 104.6, 126.90],
  ["M9", 115.4, 114.90], ["M9", 115.4, 120.90], ["M9", 115.4, 126.90],
  ["M9", 169.4, 114.90], ["M9", 169.4, 120.90], ["M9", 169.4, 126.90],
  ["M9", 180.2, 114.90], ["M9", 180.2, 120.90], ["M9", 180.2, 126.90],
  ["M9", 234.2, 114.90], ["M9", 234.2, 120.90], ["M9", 234.2, 126.90],
  ["M9", 245.0, 114.90], ["M9", 245.0, 120.90], ["M9", 245.0, 126.90],
  ["M9", 299.0, 114.90], ["M9", 299.0, 120.90], ["M9", 299.0, 126.90],
  ["M9", 309.8, 114.90], ["M9", 309.8, 120.90], ["M9", 309.8, 126.90],
  ["M9", 363.8, 114.90], ["M9", 363.8, 120.90], ["M9", 363.8, 126.90],
  ["M9", 374.6, 114.90], ["M9", 374.6, 120.90], ["M9", 374.6, 126.90],
  ["M9", 428.6, 114.90], ["M9", 428.6, 120.90], ["M9", 428.6, 126.90],
  ["M9", 439.4, 114.90], ["M9", 439.4, 120.90], ["M9", 439.4, 126.90],
  ["M9", 493.4, 114.90], ["M9", 493.4, 120.90], ["M9", 493.4, 126.90],
  ["M9", 504.2, 114.90], ["M9", 504.2, 120.90], ["M9", 504.2, 126.90],
  ["M9", 558.2, 114.90], ["M9", 558.2, 120.90], ["M9", 558.2, 126.90],
  ["M9", 569.0, 114.90], ["M9", 569.0, 120.90], ["M9", 569.0, 126.90],
  ["M9", 623.0, 114.90], ["M9", 623.0, 120.90], ["M9", 623.0, 126.90],
  ["M9", 633.8, 114.90], ["M9", 633.8, 120.90], ["M9", 633.8, 126.90],
  ["M9", 687.8, 114.90], ["M9", 687.8, 120.90], ["M9", 687.8, 126.90],
  ["M9", 698.6, 114.90], ["M9", 698.6, 120.90], ["M9", 698.6, 126.90],
  ["M9", 7.4, 147.30], ["M9", 7.4, 153.30], ["M9", 7.4, 159.30],
  ["M9", 18.2, 147.30], ["M9", 18.2, 153.30], ["M9", 18.2, 159.30],
  ["M9", 72.2, 147.30], ["M9", 72.2, 153.30], ["M9", 72.2, 159.30],
  ["M9", 83.0, 147.30], ["M9", 83.0, 153.30], ["M9", 83.0, 159.30],
  ["M9", 137.0, 147.30], ["M9", 137.0, 153.30], ["M9", 137.0, 159.30],
  ["M9", 147.8, 147.30], ["M9", 147.8, 153.30], ["M9", 147.8, 159.30],
  ["M9", 201.8, 147.30], ["M9", 201.8, 153.30], ["M9", 201.8, 159.30],
  ["M9", 212.6, 147.30], ["M9", 212.6, 153.30], ["M9", 212.6, 159.30],
  ["M9", 266.6, 147.30], ["M9", 266.6, 153.30], ["M9", 266.6, 159.30],
  ["M9", 277.4, 147.30], ["M9", 277.4, 153.30], ["M9", 277.4, 159.30],
  ["M9", 331.4, 147.30], ["M9", 331.4, 153.30], ["M9", 331.4, 159.30],
  ["M9", 342.2, 147.30], ["M9", 342.2, 153.30], ["M9", 342.2, 159.30],
  ["M9", 396.2, 147.30], ["M9", 396.2, 153.30], ["M9", 396.2, 159.30],
  ["M9", 407.0, 147.30], ["M9", 407.0, 153.30], ["M9", 407.0, 159.30],
  ["M9", 461.0, 147.30], ["M9", 461.0, 153.30], ["M9", 461.0, 159.30],
  ["M9", 471.8, 147.30], ["M9", 471.8, 153.30], ["M9", 471.8, 159.30],
  ["M9", 525.8, 147.30], ["M9", 525.8, 153.30], ["M9", 525.8, 159.30],
  ["M9", 536.6, 147.30], ["M9", 536.6, 153.30], ["M9", 536.6, 159.30],
  ["M9", 590.6, 147.30], ["M9", 590.6, 153.30], ["M9", 590.6, 159.30],
  ["M9", 601.4, 147.30], ["M9", 601.4, 153.30], ["M9", 601.4, 159.30],
  ["M9", 655.4, 147.30], ["M9", 655.4, 153.30], ["M9", 655.4, 159.30],
  ["M9", 666.2, 147.30], ["M9", 666.2, 153.30], ["M9", 666.2, 159.30],
]
sources.VSS = [
  ["M9", 45.2, 17.70], ["M9", 45.2, 23.70], ["M9", 45.2, 29.70],
  ["M9", 110.0, 17.70], ["M9", 110.0, 23.70], ["M9", 110.0, 29.70],
  ["M9", 174.8, 17.70], ["M9", 174.8, 23.70], ["M9", 174.8, 29.70],
  ["M9", 239.6, 17.70], ["M9", 239.6, 23.70], ["M9", 239.6, 29.70],
  ["M9", 304.4, 17.70], ["M9", 304.4, 23.70], ["M9", 304.4, 29.70],
  ["M9", 369.2, 17.70], ["M9", 369.2, 23.70], ["M9", 369.2, 29.70],
  ["M9", 434.0, 17.70], ["M9", 434.0, 23.70], ["M9", 434.0, 29.70],
  ["M9", 498.8, 17.70], ["M9", 498.8, 23.70], ["M9", 498.8, 29.70],
  ["M9", 563.6, 17.70], ["M9", 563.6, 23.70], ["M9", 563.6, 29.70],
  ["M9", 628.4, 17.70], ["M9", 628.4, 23.70], ["M9", 628.4, 29.70],
  ["M9", 693.2, 17.70], ["M9", 693.2, 23.70], ["M9", 693.2, 29.70],
  ["M9", 12.8, 50.10], ["M9", 12.8, 56.10], ["M9", 12.8, 62.10],
  ["M9", 77.6, 50.10], ["M9", 77.6, 56.10], ["M9", 77.6, 62.10],
  ["M9", 142.4, 50.10], ["M9", 142.4, 56.10], ["M9", 142.4, 62.10],
  ["M9", 207.2, 50.10], ["M9", 207.2, 56.10], ["M9", 207.2, 62.10],
  ["M9", 272.0, 50.10], ["M9", 272.0, 56.10], ["M9", 272.0, 62.10],
  ["M9", 336.8, 50.10], ["M9", 336.8, 56.10], ["M9", 336.8, 62.10],
  ["M9", 401.6, 50.10], ["M9", 401.6, 56.10], ["M9", 401.6, 62.10],
  ["M9", 466.4, 50.10], ["M9", 466.4, 56.10], ["M9", 466.4, 62.10],
  ["M9", 531.2, 50.10], ["M9", 531.2, 56.10], ["M9", 531.2, 62.10],
  ["M9", 596.0, 50.10], ["M9", 596.0, 56.10], ["M9", 596.0, 62.10],
  ["M9", 660.8, 50.10], ["M9", 660.8, 56.10], ["M9", 660.8, 62.10],
  ["M9", 45.2, 82.50], ["M9", 45.2, 88.50], ["M9", 45.2, 94.50],
  ["M9", 110.0, 82.50], ["M9", 110.0, 88.50], ["M9", 110.0, 94.50],
  ["M9", 174.8, 82.50], ["M9", 174.8, 88.50], ["M9", 174.8, 94.50],
  ["M9", 239.6, 82.50], ["M9", 239.6, 88.50], ["M9", 239.6, 94.50],
  ["M9", 304.4, 82.50], ["M9", 304.4, 88.50], ["M9", 304.4, 94.50],
  ["M9", 369.2, 82.50], ["M9", 369.2, 88.50], ["M9", 369.2, 94.50],
  ["M9", 434.0, 82.50], ["M9", 434.0, 88.50], ["M9", 434.0, 94.50],
  ["M9", 498.8, 82.50], ["M9", 498.8, 88.50], ["M9", 498.8, 94.50],
  ["M9", 563.6, 82.50], ["M9", 563.6, 88.50], ["M9", 563.6, 94.50],
  ["M9", 628.4, 82.50], ["M9", 628.4, 88.50], ["M9", 628.4, 94.50],
  ["M9", 693.2, 82.50], ["M9", 693.2, 88.50], ["M9", 693.2, 94.50],
  ["M9", 12.8, 114.90], ["M9", 12.8, 120.90], ["M9", 12.8, 126.90],
  ["M9", 77.6, 114.90], ["M9", 77.6, 120.90], ["M9", 77.6, 126.90],
  ["M9", 142.4, 114.90], ["M9", 142.4, 120.90], ["M9", 142.4, 126.90],
  ["M9", 207.2, 114.90], ["M9", 207.2, 120.90], ["M9", 207.2, 126.90],
  ["M9", 272.0, 114.90], ["M9", 272.0, 120.90], ["M9", 272.0, 126.90],
  ["M9", 336.8, 114.90], ["M9", 336.8, 120.90], ["M9", 336.8, 126.90],
  ["M9", 401.6, 114.90], ["M9", 401.6, 120.90], ["M9", 401.6, 126.90],
  ["M9", 466.4, 114.90], ["M9", 466.4, 120.90], ["M9", 466.4, 126.90],
  ["M9", 531.2, 114.90], ["M9", 531.2, 120.90], ["M9", 531.2, 126.90],
  ["M9", 596.0, 114.90], ["M9", 596.0, 120.90], ["M9", 596.0, 126.90],
  ["M9", 660.8, 114.90], ["M9", 660.8, 120.90], ["M9", 660.8, 126.90],
  ["M9", 45.2, 147.30], ["M9", 45.2, 153.30], ["M9", 45.2, 159.30],
  ["M9", 110.0, 147.30], ["M9", 110.0, 153.30], ["M9", 110.0, 159.30],
  ["M9", 174.8, 147.30], ["M9", 174.8, 153.30], ["M9", 174.8, 159.30],
  ["M9", 239.6, 147.30], ["M9", 239.6, 153.30], ["M9", 239.6, 159.30],
  ["M9", 304.4, 147.30], ["M9", 304.4, 153.30], ["M9", 304.4, 159.30],
  ["M9", 369.2, 147.30], ["M9", 369.2, 153.30], ["M9", 369.2, 159.30],
  ["M9", 434.0, 147.30], ["M9", 434.0, 153.30], ["M9", 434.0, 159.30],
  ["M9", 498.8, 147.30], ["M9", 498.8, 153.30], ["M9", 498.8, 159.30],
  ["M9", 563.6, 147.30], ["M9", 563.6, 153.30], ["M9", 563.6, 159.30],
  ["M9", 628.4, 147.30], ["M9", 628.4, 153.30], ["M9", 628.4, 159.30],
  ["M9", 693.2, 147.30], ["M9", 693.2, 153.30], ["M9", 693.2, 159.30],
]
