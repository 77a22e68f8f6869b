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
# (first site at x 23.52 um, y 26.13 um on the die of 727.434 by 181.86
# um). Each 16 um bump feeds every M9 strap of its net that lies wholly
# under it (VDD at 6.0 um + k x 10.8 um, VSS at 8.6 um + k x 10.8 um), at
# its centre and 6 um either side: two straps for every bump on this grid.
# The source lists below are generated by scripts/power/bump_sources.py.

# The drop analysis takes 4 mW for the free-frame memory, of which its
# Liberty gives 2.7 mW with the clock running.

[power]
mode = "func"
macro_mw.fakeram7_2048x39 = 1.3
# Generated by scripts/power/bump_sources.py; do not edit by hand.
sources.VDD = [
  ["M9", 16.8, 20.13], ["M9", 16.8, 26.13], ["M9", 16.8, 32.13],
  ["M9", 27.6, 20.13], ["M9", 27.6, 26.13], ["M9", 27.6, 32.13],
  ["M9", 81.6, 20.13], ["M9", 81.6, 26.13], ["M9", 81.6, 32.13],
  ["M9", 92.4, 20.13], ["M9", 92.4, 26.13], ["M9", 92.4, 32.13],
  ["M9", 146.4, 20.13], ["M9", 146.4, 26.13], ["M9", 146.4, 32.13],
  ["M9", 157.2, 20.13], ["M9", 157.2, 26.13], ["M9", 157.2, 32.13],
  ["M9", 211.2, 20.13], ["M9", 211.2, 26.13], ["M9", 211.2, 32.13],
  ["M9", 222.0, 20.13], ["M9", 222.0, 26.13], ["M9", 222.0, 32.13],
  ["M9", 276.0, 20.13], ["M9", 276.0, 26.13], ["M9", 276.0, 32.13],
  ["M9", 286.8, 20.13], ["M9", 286.8, 26.13], ["M9", 286.8, 32.13],
  ["M9", 340.8, 20.13], ["M9", 340.8, 26.13], ["M9", 340.8, 32.13],
  ["M9", 351.6, 20.13], ["M9", 351.6, 26.13], ["M9", 351.6, 32.13],
  ["M9", 405.6, 20.13], ["M9", 405.6, 26.13], ["M9", 405.6, 32.13],
  ["M9", 416.4, 20.13], ["M9", 416.4, 26.13], ["M9", 416.4, 32.13],
  ["M9", 470.4, 20.13], ["M9", 470.4, 26.13], ["M9", 470.4, 32.13],
  ["M9", 481.2, 20.13], ["M9", 481.2, 26.13], ["M9", 481.2, 32.13],
  ["M9", 535.2, 20.13], ["M9", 535.2, 26.13], ["M9", 535.2, 32.13],
  ["M9", 546.0, 20.13], ["M9", 546.0, 26.13], ["M9", 546.0, 32.13],
  ["M9", 600.0, 20.13], ["M9", 600.0, 26.13], ["M9", 600.0, 32.13],
  ["M9", 610.8, 20.13], ["M9", 610.8, 26.13], ["M9", 610.8, 32.13],
  ["M9", 664.8, 20.13], ["M9", 664.8, 26.13], ["M9", 664.8, 32.13],
  ["M9", 675.6, 20.13], ["M9", 675.6, 26.13], ["M9", 675.6, 32.13],
  ["M9", 49.2, 52.53], ["M9", 49.2, 58.53], ["M9", 49.2, 64.53],
  ["M9", 60.0, 52.53], ["M9", 60.0, 58.53], ["M9", 60.0, 64.53],
  ["M9", 114.0, 52.53], ["M9", 114.0, 58.53], ["M9", 114.0, 64.53],
  ["M9", 124.8, 52.53], ["M9", 124.8, 58.53], ["M9", 124.8, 64.53],
  ["M9", 178.8, 52.53], ["M9", 178.8, 58.53], ["M9", 178.8, 64.53],
  ["M9", 189.6, 52.53], ["M9", 189.6, 58.53], ["M9", 189.6, 64.53],
  ["M9", 243.6, 52.53], ["M9", 243.6, 58.53], ["M9", 243.6, 64.53],
  ["M9", 254.4, 52.53], ["M9", 254.4, 58.53], ["M9", 254.4, 64.53],
  ["M9", 308.4, 52.53], ["M9", 308.4, 58.53], ["M9", 308.4, 64.53],
  ["M9", 319.2, 52.53], ["M9", 319.2, 58.53], ["M9", 319.2, 64.53],
  ["M9", 373.2, 52.53], ["M9", 373.2, 58.53], ["M9", 373.2, 64.53],
  ["M9", 384.0, 52.53], ["M9", 384.0, 58.53], ["M9", 384.0, 64.53],
  ["M9", 438.0, 52.53], ["M9", 438.0, 58.53], ["M9", 438.0, 64.53],
  ["M9", 448.8, 52.53], ["M9", 448.8, 58.53], ["M9", 448.8, 64.53],
  ["M9", 502.8, 52.53], ["M9", 502.8, 58.53], ["M9", 502.8, 64.53],
  ["M9", 513.6, 52.53], ["M9", 513.6, 58.53], ["M9", 513.6, 64.53],
  ["M9", 567.6, 52.53], ["M9", 567.6, 58.53], ["M9", 567.6, 64.53],
  ["M9", 578.4, 52.53], ["M9", 578.4, 58.53], ["M9", 578.4, 64.53],
  ["M9", 632.4, 52.53], ["M9", 632.4, 58.53], ["M9", 632.4, 64.53],
  ["M9", 643.2, 52.53], ["M9", 643.2, 58.53], ["M9", 643.2, 64.53],
  ["M9", 697.2, 52.53], ["M9", 697.2, 58.53], ["M9", 697.2, 64.53],
  ["M9", 708.0, 52.53], ["M9", 708.0, 58.53], ["M9", 708.0, 64.53],
  ["M9", 16.8, 84.93], ["M9", 16.8, 90.93], ["M9", 16.8, 96.93],
  ["M9", 27.6, 84.93], ["M9", 27.6, 90.93], ["M9", 27.6, 96.93],
  ["M9", 81.6, 84.93], ["M9", 81.6, 90.93], ["M9", 81.6, 96.93],
  ["M9", 92.4, 84.93], ["M9", 92.4, 90.93], ["M9", 92.4, 96.93],
  ["M9", 146.4, 84.93], ["M9", 146.4, 90.93], ["M9", 146.4, 96.93],
  ["M9", 157.2, 84.93], ["M9", 157.2, 90.93], ["M9", 157.2, 96.93],
  ["M9", 211.2, 84.93], ["M9", 211.2, 90.93], ["M9", 211.2, 96.93],
  ["M9", 222.0, 84.93], ["M9", 222.0, 90.93], ["M9", 222.0, 96.93],
  ["M9", 276.0, 84.93], ["M9", 276.0, 90.93], ["M9", 276.0, 96.93],
  ["M9", 286.8, 84.93], ["M9", 286.8, 90.93], ["M9", 286.8, 96.93],
  ["M9", 340.8, 84.93], ["M9", 340.8, 90.93], ["M9", 340.8, 96.93],
  ["M9", 351.6, 84.93], ["M9", 351.6, 90.93], ["M9", 351.6, 96.93],
  ["M9", 405.6, 84.93], ["M9", 405.6, 90.93], ["M9", 405.6, 96.93],
  ["M9", 416.4, 84.93], ["M9", 416.4, 90.93], ["M9", 416.4, 96.93],
  ["M9", 470.4, 84.93], ["M9", 470.4, 90.93], ["M9", 470.4, 96.93],
  ["M9", 481.2, 84.93], ["M9", 481.2, 90.93], ["M9", 481.2, 96.93],
  ["M9", 535.2, 84.93], ["M9", 535.2, 90.93], ["M9", 535.2, 96.93],
  ["M9", 546.0, 84.93], ["M9", 546.0, 90.93], ["M9", 546.0, 96.93],
  ["M9", 600.0, 84.93], ["M9", 600.0, 90.93], ["M9", 600.0, 96.93],
  ["M9", 610.8, 84.93], ["M9", 610.8, 90.93], ["M9", 610.8, 96.93],
  ["M9", 664.8, 84.93], ["M9", 664.8, 90.93], ["M9", 664.8, 96.93],
  ["M9", 675.6, 84.93], ["M9", 675.6, 90.93], ["M9", 675.6, 96.93],
  ["M9", 49.2, 117.33], ["M9", 49.2, 123.33], ["M9", 49.2, 129.33],
  ["M9", 60.0, 117.33], ["M9", 60.0, 123.33], ["M9", 60.0, 129.33],
  ["M9", 114.0, 117.33], ["M9", 114.0, 123.33], ["M9", 114.0, 129.33],
  ["M9", 124.8, 117.33], ["M9", 124.8, 123.33], ["M9", 124.8, 129.33],
  ["M9", 178.8, 117.33], ["M9", 178.8, 123.33], ["M9", 178.8, 129.33],
  ["M9", 189.6, 117.33], ["M9", 189.6, 123.33], ["M9", 189.6, 129.33],
  ["M9", 243.6, 117.33], ["M9", 243.6, 123.33], ["M9", 243.6, 129.33],
  ["M9", 254.4, 117.33], ["M9", 254.4, 123.33], ["M9", 254.4, 129.33],
  ["M9", 308.4, 117.33], ["M9", 308.4, 123.33], ["M9", 308.4, 129.33],
  ["M9", 319.2, 117.33], ["M9", 319.2, 123.33], ["M9", 319.2, 129.33],
  ["M9", 373.2, 117.33], ["M9", 373.2, 123.33], ["M9", 373.2, 129.33],
  ["M9", 384.0, 117.33], ["M9", 384.0, 123.33], ["M9", 384.0, 129.33],
  ["M9", 438.0, 117.33], ["M9", 438.0, 123.33], ["M9", 438.0, 129.33],
  ["M9", 448.8, 117.33], ["M9", 448.8, 123.33], ["M9", 448.8, 129.33],
  ["M9", 502.8, 117.33], ["M9", 502.8, 123.33], ["M9", 502.8, 129.33],
  ["M9", 513.6, 117.33], ["M9", 513.6, 123.33], ["M9", 513.6, 129.33],
  ["M9", 567.6, 117.33], ["M9", 567.6, 123.33], ["M9", 567.6, 129.33],
  ["M9", 578.4, 117.33], ["M9", 578.4, 123.33], ["M9", 578.4, 129.33],
  ["M9", 632.4, 117.33], ["M9", 632.4, 123.33], ["M9", 632.4, 129.33],
  ["M9", 643.2, 117.33], ["M9", 643.2, 123.33], ["M9", 643.2, 129.33],
  ["M9", 697.2, 117.33], ["M9", 697.2, 123.33], ["M9", 697.2, 129.33],
  ["M9", 708.0, 117.33], ["M9", 708.0, 123.33], ["M9", 708.0, 129.33],
  ["M9", 16.8, 149.73], ["M9", 16.8, 155.73], ["M9", 16.8, 161.73],
  ["M9", 27.6, 149.73], ["M9", 27.6, 155.73], ["M9", 27.6, 161.73],
  ["M9", 81.6, 149.73], ["M9", 81.6, 155.73], ["M9", 81.6, 161.73],
  ["M9", 92.4, 149.73], ["M9", 92.4, 155.73], ["M9", 92.4, 161.73],
  ["M9", 146.4, 149.73], ["M9", 146.4, 155.73], ["M9", 146.4, 161.73],
  ["M9", 157.2, 149.73], ["M9", 157.2, 155.73], ["M9", 157.2, 161.73],
  ["M9", 211.2, 149.73], ["M9", 211.2, 155.73], ["M9", 211.2, 161.73],
  ["M9", 222.0, 149.73], ["M9", 222.0, 155.73], ["M9", 222.0, 161.73],
  ["M9", 276.0, 149.73], ["M9", 276.0, 155.73], ["M9", 276.0, 161.73],
  ["M9", 286.8, 149.73], ["M9", 286.8, 155.73], ["M9", 286.8, 161.73],
  ["M9", 340.8, 149.73], ["M9", 340.8, 155.73], ["M9", 340.8, 161.73],
  ["M9", 351.6, 149.73], ["M9", 351.6, 155.73], ["M9", 351.6, 161.73],
  ["M9", 405.6, 149.73], ["M9", 405.6, 155.73], ["M9", 405.6, 161.73],
  ["M9", 416.4, 149.73], ["M9", 416.4, 155.73], ["M9", 416.4, 161.73],
  ["M9", 470.4, 149.73], ["M9", 470.4, 155.73], ["M9", 470.4, 161.73],
  ["M9", 481.2, 149.73], ["M9", 481.2, 155.73], ["M9", 481.2, 161.73],
  ["M9", 535.2, 149.73], ["M9", 535.2, 155.73], ["M9", 535.2, 161.73],
  ["M9", 546.0, 149.73], ["M9", 546.0, 155.73], ["M9", 546.0, 161.73],
  ["M9", 600.0, 149.73], ["M9", 600.0, 155.73], ["M9", 600.0, 161.73],
  ["M9", 610.8, 149.73], ["M9", 610.8, 155.73], ["M9", 610.8, 161.73],
  ["M9", 664.8, 149.73], ["M9", 664.8, 155.73], ["M9", 664.8, 161.73],
  ["M9", 675.6, 149.73], ["M9", 675.6, 155.73], ["M9", 675.6, 161.73],
]
sources.VSS = [
  ["M9", 51.8, 20.13], ["M9", 51.8, 26.13], ["M9", 51.8, 32.13],
  ["M9", 62.6, 20.13], ["M9", 62.6, 26.13], ["M9", 62.6, 32.13],
  ["M9", 116.6, 20.13], ["M9", 116.6, 26.13], ["M9", 116.6, 32.13],
  ["M9", 127.4, 20.13], ["M9", 127.4, 26.13], ["M9", 127.4, 32.13],
  ["M9", 181.4, 20.13], ["M9", 181.4, 26.13], ["M9", 181.4, 32.13],
  ["M9", 192.2, 20.13], ["M9", 192.2, 26.13], ["M9", 192.2, 32.13],
  ["M9", 246.2, 20.13], ["M9", 246.2, 26.13], ["M9", 246.2, 32.13],
  ["M9", 257.0, 20.13], ["M9", 257.0, 26.13], ["M9", 257.0, 32.13],
  ["M9", 311.0, 20.13], ["M9", 311.0, 26.13], ["M9", 311.0, 32.13],
  ["M9", 321.8, 20.13], ["M9", 321.8, 26.13], ["M9", 321.8, 32.13],
  ["M9", 375.8, 20.13], ["M9", 375.8, 26.13], ["M9", 375.8, 32.13],
  ["M9", 386.6, 20.13], ["M9", 386.6, 26.13], ["M9", 386.6, 32.13],
  ["M9", 440.6, 20.13], ["M9", 440.6, 26.13], ["M9", 440.6, 32.13],
  ["M9", 451.4, 20.13], ["M9", 451.4, 26.13], ["M9", 451.4, 32.13],
  ["M9", 505.4, 20.13], ["M9", 505.4, 26.13], ["M9", 505.4, 32.13],
  ["M9", 516.2, 20.13], ["M9", 516.2, 26.13], ["M9", 516.2, 32.13],
  ["M9", 570.2, 20.13], ["M9", 570.2, 26.13], ["M9", 570.2, 32.13],
  ["M9", 581.0, 20.13], ["M9", 581.0, 26.13], ["M9", 581.0, 32.13],
  ["M9", 635.0, 20.13], ["M9", 635.0, 26.13], ["M9", 635.0, 32.13],
  ["M9", 645.8, 20.13], ["M9", 645.8, 26.13], ["M9", 645.8, 32.13],
  ["M9", 699.8, 20.13], ["M9", 699.8, 26.13], ["M9", 699.8, 32.13],
  ["M9", 710.6, 20.13], ["M9", 710.6, 26.13], ["M9", 710.6, 32.13],
  ["M9", 19.4, 52.53], ["M9", 19.4, 58.53], ["M9", 19.4, 64.53],
  ["M9", 30.2, 52.53], ["M9", 30.2, 58.53], ["M9", 30.2, 64.53],
  ["M9", 84.2, 52.53], ["M9", 84.2, 58.53], ["M9", 84.2, 64.53],
  ["M9", 95.0, 52.53], ["M9", 95.0, 58.53], ["M9", 95.0, 64.53],
  ["M9", 149.0, 52.53], ["M9", 149.0, 58.53], ["M9", 149.0, 64.53],
  ["M9", 159.8, 52.53], ["M9", 159.8, 58.53], ["M9", 159.8, 64.53],
  ["M9", 213.8, 52.53], ["M9", 213.8, 58.53], ["M9", 213.8, 64.53],
  ["M9", 224.6, 52.53], ["M9", 224.6, 58.53], ["M9", 224.6, 64.53],
  ["M9", 278.6, 52.53], ["M9", 278.6, 58.53], ["M9", 278.6, 64.53],
  ["M9", 289.4, 52.53], ["M9", 289.4, 58.53], ["M9", 289.4, 64.53],
  ["M9", 343.4, 52.53], ["M9", 343.4, 58.53], ["M9", 343.4, 64.53],
  ["M9", 354.2, 52.53], ["M9", 354.2, 58.53], ["M9", 354.2, 64.53],
  ["M9", 408.2, 52.53], ["M9", 408.2, 58.53], ["M9", 408.2, 64.53],
  ["M9", 419.0, 52.53], ["M9", 419.0, 58.53], ["M9", 419.0, 64.53],
  ["M9", 473.0, 52.53], ["M9", 473.0, 58.53], ["M9", 473.0, 64.53],
  ["M9", 483.8, 52.53], ["M9", 483.8, 58.53], ["M9", 483.8, 64.53],
  ["M9", 537.8, 52.53], ["M9", 537.8, 58.53], ["M9", 537.8, 64.53],
  ["M9", 548.6, 52.53], ["M9", 548.6, 58.53], ["M9", 548.6, 64.53],
  ["M9", 602.6, 52.53], ["M9", 602.6, 58.53], ["M9", 602.6, 64.53],
  ["M9", 613.4, 52.53], ["M9", 613.4, 58.53], ["M9", 613.4, 64.53],
  ["M9", 667.4, 52.53], ["M9", 667.4, 58.53], ["M9", 667.4, 64.53],
  ["M9", 678.2, 52.53], ["M9", 678.2, 58.53], ["M9", 678.2, 64.53],
  ["M9", 51.8, 84.93], ["M9", 51.8, 90.93], ["M9", 51.8, 96.93],
  ["M9", 62.6, 84.93], ["M9", 62.6, 90.93], ["M9", 62.6, 96.93],
  ["M9", 116.6, 84.93], ["M9", 116.6, 90.93], ["M9", 116.6, 96.93],
  ["M9", 127.4, 84.93], ["M9", 127.4, 90.93], ["M9", 127.4, 96.93],
  ["M9", 181.4, 84.93], ["M9", 181.4, 90.93], ["M9", 181.4, 96.93],
  ["M9", 192.2, 84.93], ["M9", 192.2, 90.93], ["M9", 192.2, 96.93],
  ["M9", 246.2, 84.93], ["M9", 246.2, 90.93], ["M9", 246.2, 96.93],
  ["M9", 257.0, 84.93], ["M9", 257.0, 90.93], ["M9", 257.0, 96.93],
  ["M9", 311.0, 84.93], ["M9", 311.0, 90.93], ["M9", 311.0, 96.93],
  ["M9", 321.8, 84.93], ["M9", 321.8, 90.93], ["M9", 321.8, 96.93],
  ["M9", 375.8, 84.93], ["M9", 375.8, 90.93], ["M9", 375.8, 96.93],
  ["M9", 386.6, 84.93], ["M9", 386.6, 90.93], ["M9", 386.6, 96.93],
  ["M9", 440.6, 84.93], ["M9", 440.6, 90.93], ["M9", 440.6, 96.93],
  ["M9", 451.4, 84.93], ["M9", 451.4, 90.93], ["M9", 451.4, 96.93],
  ["M9", 505.4, 84.93], ["M9", 505.4, 90.93], ["M9", 505.4, 96.93],
  ["M9", 516.2, 84.93], ["M9", 516.2, 90.93], ["M9", 516.2, 96.93],
  ["M9", 570.2, 84.93], ["M9", 570.2, 90.93], ["M9", 570.2, 96.93],
  ["M9", 581.0, 84.93], ["M9", 581.0, 90.93], ["M9", 581.0, 96.93],
  ["M9", 635.0, 84.93], ["M9", 635.0, 90.93], ["M9", 635.0, 96.93],
  ["M9", 645.8, 84.93], ["M9", 645.8, 90.93], ["M9", 645.8, 96.93],
  ["M9", 699.8, 84.93], ["M9", 699.8, 90.93], ["M9", 699.8, 96.93],
  ["M9", 710.6, 84.93], ["M9", 710.6, 90.93], ["M9", 710.6, 96.93],
  ["M9", 19.4, 117.33], ["M9", 19.4, 123.33], ["M9", 19.4, 129.33],
  ["M9", 30.2, 117.33], ["M9", 30.2, 123.33], ["M9", 30.2, 129.33],
  ["M9", 84.2, 117.33], ["M9", 84.2, 123.33], ["M9", 84.2, 129.33],
  ["M9", 95.0, 117.33], ["M9", 95.0, 123.33], ["M9", 95.0, 129.33],
  ["M9", 149.0, 117.33], ["M9", 149.0, 123.33], ["M9", 149.0, 129.33],
  ["M9", 159.8, 117.33], ["M9", 159.8, 123.33], ["M9", 159.8, 129.33],
  ["M9", 213.8, 117.33], ["M9", 213.8, 123.33], ["M9", 213.8, 129.33],
  ["M9", 224.6, 117.33], ["M9", 224.6, 123.33], ["M9", 224.6, 129.33],
  ["M9", 278.6, 117.33], ["M9", 278.6, 123.33], ["M9", 278.6, 129.33],
  ["M9", 289.4, 117.33], ["M9", 289.4, 123.33], ["M9", 289.4, 129.33],
  ["M9", 343.4, 117.33], ["M9", 343.4, 123.33], ["M9", 343.4, 129.33],
  ["M9", 354.2, 117.33], ["M9", 354.2, 123.33], ["M9", 354.2, 129.33],
  ["M9", 408.2, 117.33], ["M9", 408.2, 123.33], ["M9", 408.2, 129.33],
  ["M9", 419.0, 117.33], ["M9", 419.0, 123.33], ["M9", 419.0, 129.33],
  ["M9", 473.0, 117.33], ["M9", 473.0, 123.33], ["M9", 473.0, 129.33],
  ["M9", 483.8, 117.33], ["M9", 483.8, 123.33], ["M9", 483.8, 129.33],
  ["M9", 537.8, 117.33], ["M9", 537.8, 123.33], ["M9", 537.8, 129.33],
  ["M9", 548.6, 117.33], ["M9", 548.6, 123.33], ["M9", 548.6, 129.33],
  ["M9", 602.6, 117.33], ["M9", 602.6, 123.33], ["M9", 602.6, 129.33],
  ["M9", 613.4, 117.33], ["M9", 613.4, 123.33], ["M9", 613.4, 129.33],
  ["M9", 667.4, 117.33], ["M9", 667.4, 123.33], ["M9", 667.4, 129.33],
  ["M9", 678.2, 117.33], ["M9", 678.2, 123.33], ["M9", 678.2, 129.33],
  ["M9", 51.8, 149.73], ["M9", 51.8, 155.73], ["M9", 51.8, 161.73],
  ["M9", 62.6, 149.73], ["M9", 62.6, 155.73], ["M9", 62.6, 161.73],
  ["M9", 116.6, 149.73], ["M9", 116.6, 155.73], ["M9", 116.6, 161.73],
  ["M9", 127.4, 149.73], ["M9", 127.4, 155.73], ["M9", 127.4, 161.73],
  ["M9", 181.4, 149.73], ["M9", 181.4, 155.73], ["M9", 181.4, 161.73],
  ["M9", 192.2, 149.73], ["M9", 192.2, 155.73], ["M9", 192.2, 161.73],
  ["M9", 246.2, 149.73], ["M9", 246.2, 155.73], ["M9", 246.2, 161.73],
  ["M9", 257.0, 149.73], ["M9", 257.0, 155.73], ["M9", 257.0, 161.73],
  ["M9", 311.0, 149.73], ["M9", 311.0, 155.73], ["M9", 311.0, 161.73],
  ["M9", 321.8, 149.73], ["M9", 321.8, 155.73], ["M9", 321.8, 161.73],
  ["M9", 375.8, 149.73], ["M9", 375.8, 155.73], ["M9", 375.8, 161.73],
  ["M9", 386.6, 149.73], ["M9", 386.6, 155.73], ["M9", 386.6, 161.73],
  ["M9", 440.6, 149.73], ["M9", 440.6, 155.73], ["M9", 440.6, 161.73],
  ["M9", 451.4, 149.73], ["M9", 451.4, 155.73], ["M9", 451.4, 161.73],
  ["M9", 505.4, 149.73], ["M9", 505.4, 155.73], ["M9", 505.4, 161.73],
  ["M9", 516.2, 149.73], ["M9", 516.2, 155.73], ["M9", 516.2, 161.73],
  ["M9", 570.2, 149.73], ["M9", 570.2, 155.73], ["M9", 570.2, 161.73],
  ["M9", 581.0, 149.73], ["M9", 581.0, 155.73], ["M9", 581.0, 161.73],
  ["M9", 635.0, 149.73], ["M9", 635.0, 155.73], ["M9", 635.0, 161.73],
  ["M9", 645.8, 149.73], ["M9", 645.8, 155.73], ["M9", 645.8, 161.73],
  ["M9", 699.8, 149.73], ["M9", 699.8, 155.73], ["M9", 699.8, 161.73],
  ["M9", 710.6, 149.73], ["M9", 710.6, 155.73], ["M9", 710.6, 161.73],
]
