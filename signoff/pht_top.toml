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
# under it (VDD at 7.4 um + k x 10.8 um, VSS at 2.0 um + k x 10.8 um), at
# its centre and 6 um either side: two straps for a VDD bump and one for a
# VSS bump on this grid. The source lists below are generated by
# scripts/power/bump_sources.py.

# The drop analysis takes 4 mW for the free-frame memory, of which its
# Liberty gives 2.7 mW with the clock running.

[power]
mode = "func"
macro_mw.fakeram7_2048x39 = 1.3
# Generated by scripts/power/bump_sources.py; do not edit by hand.
sources.VDD = [
  ["M9", 18.2, 20.13], ["M9", 18.2, 26.13], ["M9", 18.2, 32.13],
  ["M9", 29.0, 20.13], ["M9", 29.0, 26.13], ["M9", 29.0, 32.13],
  ["M9", 83.0, 20.13], ["M9", 83.0, 26.13], ["M9", 83.0, 32.13],
  ["M9", 93.8, 20.13], ["M9", 93.8, 26.13], ["M9", 93.8, 32.13],
  ["M9", 147.8, 20.13], ["M9", 147.8, 26.13], ["M9", 147.8, 32.13],
  ["M9", 158.6, 20.13], ["M9", 158.6, 26.13], ["M9", 158.6, 32.13],
  ["M9", 212.6, 20.13], ["M9", 212.6, 26.13], ["M9", 212.6, 32.13],
  ["M9", 223.4, 20.13], ["M9", 223.4, 26.13], ["M9", 223.4, 32.13],
  ["M9", 277.4, 20.13], ["M9", 277.4, 26.13], ["M9", 277.4, 32.13],
  ["M9", 288.2, 20.13], ["M9", 288.2, 26.13], ["M9", 288.2, 32.13],
  ["M9", 342.2, 20.13], ["M9", 342.2, 26.13], ["M9", 342.2, 32.13],
  ["M9", 353.0, 20.13], ["M9", 353.0, 26.13], ["M9", 353.0, 32.13],
  ["M9", 407.0, 20.13], ["M9", 407.0, 26.13], ["M9", 407.0, 32.13],
  ["M9", 417.8, 20.13], ["M9", 417.8, 26.13], ["M9", 417.8, 32.13],
  ["M9", 471.8, 20.13], ["M9", 471.8, 26.13], ["M9", 471.8, 32.13],
  ["M9", 482.6, 20.13], ["M9", 482.6, 26.13], ["M9", 482.6, 32.13],
  ["M9", 536.6, 20.13], ["M9", 536.6, 26.13], ["M9", 536.6, 32.13],
  ["M9", 547.4, 20.13], ["M9", 547.4, 26.13], ["M9", 547.4, 32.13],
  ["M9", 601.4, 20.13], ["M9", 601.4, 26.13], ["M9", 601.4, 32.13],
  ["M9", 612.2, 20.13], ["M9", 612.2, 26.13], ["M9", 612.2, 32.13],
  ["M9", 666.2, 20.13], ["M9", 666.2, 26.13], ["M9", 666.2, 32.13],
  ["M9", 677.0, 20.13], ["M9", 677.0, 26.13], ["M9", 677.0, 32.13],
  ["M9", 50.6, 52.53], ["M9", 50.6, 58.53], ["M9", 50.6, 64.53],
  ["M9", 61.4, 52.53], ["M9", 61.4, 58.53], ["M9", 61.4, 64.53],
  ["M9", 115.4, 52.53], ["M9", 115.4, 58.53], ["M9", 115.4, 64.53],
  ["M9", 126.2, 52.53], ["M9", 126.2, 58.53], ["M9", 126.2, 64.53],
  ["M9", 180.2, 52.53], ["M9", 180.2, 58.53], ["M9", 180.2, 64.53],
  ["M9", 191.0, 52.53], ["M9", 191.0, 58.53], ["M9", 191.0, 64.53],
  ["M9", 245.0, 52.53], ["M9", 245.0, 58.53], ["M9", 245.0, 64.53],
  ["M9", 255.8, 52.53], ["M9", 255.8, 58.53], ["M9", 255.8, 64.53],
  ["M9", 309.8, 52.53], ["M9", 309.8, 58.53], ["M9", 309.8, 64.53],
  ["M9", 320.6, 52.53], ["M9", 320.6, 58.53], ["M9", 320.6, 64.53],
  ["M9", 374.6, 52.53], ["M9", 374.6, 58.53], ["M9", 374.6, 64.53],
  ["M9", 385.4, 52.53], ["M9", 385.4, 58.53], ["M9", 385.4, 64.53],
  ["M9", 439.4, 52.53], ["M9", 439.4, 58.53], ["M9", 439.4, 64.53],
  ["M9", 450.2, 52.53], ["M9", 450.2, 58.53], ["M9", 450.2, 64.53],
  ["M9", 504.2, 52.53], ["M9", 504.2, 58.53], ["M9", 504.2, 64.53],
  ["M9", 515.0, 52.53], ["M9", 515.0, 58.53], ["M9", 515.0, 64.53],
  ["M9", 569.0, 52.53], ["M9", 569.0, 58.53], ["M9", 569.0, 64.53],
  ["M9", 579.8, 52.53], ["M9", 579.8, 58.53], ["M9", 579.8, 64.53],
  ["M9", 633.8, 52.53], ["M9", 633.8, 58.53], ["M9", 633.8, 64.53],
  ["M9", 644.6, 52.53], ["M9", 644.6, 58.53], ["M9", 644.6, 64.53],
  ["M9", 698.6, 52.53], ["M9", 698.6, 58.53], ["M9", 698.6, 64.53],
  ["M9", 709.4, 52.53], ["M9", 709.4, 58.53], ["M9", 709.4, 64.53],
  ["M9", 18.2, 84.93], ["M9", 18.2, 90.93], ["M9", 18.2, 96.93],
  ["M9", 29.0, 84.93], ["M9", 29.0, 90.93], ["M9", 29.0, 96.93],
  ["M9", 83.0, 84.93], ["M9", 83.0, 90.93], ["M9", 83.0, 96.93],
  ["M9", 93.8, 84.93], ["M9", 93.8, 90.93], ["M9", 93.8, 96.93],
  ["M9", 147.8, 84.93], ["M9", 147.8, 90.93], ["M9", 147.8, 96.93],
  ["M9", 158.6, 84.93], ["M9", 158.6, 90.93], ["M9", 158.6, 96.93],
  ["M9", 212.6, 84.93], ["M9", 212.6, 90.93], ["M9", 212.6, 96.93],
  ["M9", 223.4, 84.93], ["M9", 223.4, 90.93], ["M9", 223.4, 96.93],
  ["M9", 277.4, 84.93], ["M9", 277.4, 90.93], ["M9", 277.4, 96.93],
  ["M9", 288.2, 84.93], ["M9", 288.2, 90.93], ["M9", 288.2, 96.93],
  ["M9", 342.2, 84.93], ["M9", 342.2, 90.93], ["M9", 342.2, 96.93],
  ["M9", 353.0, 84.93], ["M9", 353.0, 90.93], ["M9", 353.0, 96.93],
  ["M9", 407.0, 84.93], ["M9", 407.0, 90.93], ["M9", 407.0, 96.93],
  ["M9", 417.8, 84.93], ["M9", 417.8, 90.93], ["M9", 417.8, 96.93],
  ["M9", 471.8, 84.93], ["M9", 471.8, 90.93], ["M9", 471.8, 96.93],
  ["M9", 482.6, 84.93], ["M9", 482.6, 90.93], ["M9", 482.6, 96.93],
  ["M9", 536.6, 84.93], ["M9", 536.6, 90.93], ["M9", 536.6, 96.93],
  ["M9", 547.4, 84.93], ["M9", 547.4, 90.93], ["M9", 547.4, 96.93],
  ["M9", 601.4, 84.93], ["M9", 601.4, 90.93], ["M9", 601.4, 96.93],
  ["M9", 612.2, 84.93], ["M9", 612.2, 90.93], ["M9", 612.2, 96.93],
  ["M9", 666.2, 84.93], ["M9", 666.2, 90.93], ["M9", 666.2, 96.93],
  ["M9", 677.0, 84.93], ["M9", 677.0, 90.93], ["M9", 677.0, 96.93],
  ["M9", 50.6, 117.33], ["M9", 50.6, 123.33], ["M9", 50.6, 129.33],
  ["M9", 61.4, 117.33], ["M9", 61.4, 123.33], ["M9", 61.4, 129.33],
  ["M9", 115.4, 117.33], ["M9", 115.4, 123.33], ["M9", 115.4, 129.33],
  ["M9", 126.2, 117.33], ["M9", 126.2, 123.33], ["M9", 126.2, 129.33],
  ["M9", 180.2, 117.33], ["M9", 180.2, 123.33], ["M9", 180.2, 129.33],
  ["M9", 191.0, 117.33], ["M9", 191.0, 123.33], ["M9", 191.0, 129.33],
  ["M9", 245.0, 117.33], ["M9", 245.0, 123.33], ["M9", 245.0, 129.33],
  ["M9", 255.8, 117.33], ["M9", 255.8, 123.33], ["M9", 255.8, 129.33],
  ["M9", 309.8, 117.33], ["M9", 309.8, 123.33], ["M9", 309.8, 129.33],
  ["M9", 320.6, 117.33], ["M9", 320.6, 123.33], ["M9", 320.6, 129.33],
  ["M9", 374.6, 117.33], ["M9", 374.6, 123.33], ["M9", 374.6, 129.33],
  ["M9", 385.4, 117.33], ["M9", 385.4, 123.33], ["M9", 385.4, 129.33],
  ["M9", 439.4, 117.33], ["M9", 439.4, 123.33], ["M9", 439.4, 129.33],
  ["M9", 450.2, 117.33], ["M9", 450.2, 123.33], ["M9", 450.2, 129.33],
  ["M9", 504.2, 117.33], ["M9", 504.2, 123.33], ["M9", 504.2, 129.33],
  ["M9", 515.0, 117.33], ["M9", 515.0, 123.33], ["M9", 515.0, 129.33],
  ["M9", 569.0, 117.33], ["M9", 569.0, 123.33], ["M9", 569.0, 129.33],
  ["M9", 579.8, 117.33], ["M9", 579.8, 123.33], ["M9", 579.8, 129.33],
  ["M9", 633.8, 117.33], ["M9", 633.8, 123.33], ["M9", 633.8, 129.33],
  ["M9", 644.6, 117.33], ["M9", 644.6, 123.33], ["M9", 644.6, 129.33],
  ["M9", 698.6, 117.33], ["M9", 698.6, 123.33], ["M9", 698.6, 129.33],
  ["M9", 709.4, 117.33], ["M9", 709.4, 123.33], ["M9", 709.4, 129.33],
  ["M9", 18.2, 149.73], ["M9", 18.2, 155.73], ["M9", 18.2, 161.73],
  ["M9", 29.0, 149.73], ["M9", 29.0, 155.73], ["M9", 29.0, 161.73],
  ["M9", 83.0, 149.73], ["M9", 83.0, 155.73], ["M9", 83.0, 161.73],
  ["M9", 93.8, 149.73], ["M9", 93.8, 155.73], ["M9", 93.8, 161.73],
  ["M9", 147.8, 149.73], ["M9", 147.8, 155.73], ["M9", 147.8, 161.73],
  ["M9", 158.6, 149.73], ["M9", 158.6, 155.73], ["M9", 158.6, 161.73],
  ["M9", 212.6, 149.73], ["M9", 212.6, 155.73], ["M9", 212.6, 161.73],
  ["M9", 223.4, 149.73], ["M9", 223.4, 155.73], ["M9", 223.4, 161.73],
  ["M9", 277.4, 149.73], ["M9", 277.4, 155.73], ["M9", 277.4, 161.73],
  ["M9", 288.2, 149.73], ["M9", 288.2, 155.73], ["M9", 288.2, 161.73],
  ["M9", 342.2, 149.73], ["M9", 342.2, 155.73], ["M9", 342.2, 161.73],
  ["M9", 353.0, 149.73], ["M9", 353.0, 155.73], ["M9", 353.0, 161.73],
  ["M9", 407.0, 149.73], ["M9", 407.0, 155.73], ["M9", 407.0, 161.73],
  ["M9", 417.8, 149.73], ["M9", 417.8, 155.73], ["M9", 417.8, 161.73],
  ["M9", 471.8, 149.73], ["M9", 471.8, 155.73], ["M9", 471.8, 161.73],
  ["M9", 482.6, 149.73], ["M9", 482.6, 155.73], ["M9", 482.6, 161.73],
  ["M9", 536.6, 149.73], ["M9", 536.6, 155.73], ["M9", 536.6, 161.73],
  ["M9", 547.4, 149.73], ["M9", 547.4, 155.73], ["M9", 547.4, 161.73],
  ["M9", 601.4, 149.73], ["M9", 601.4, 155.73], ["M9", 601.4, 161.73],
  ["M9", 612.2, 149.73], ["M9", 612.2, 155.73], ["M9", 612.2, 161.73],
  ["M9", 666.2, 149.73], ["M9", 666.2, 155.73], ["M9", 666.2, 161.73],
  ["M9", 677.0, 149.73], ["M9", 677.0, 155.73], ["M9", 677.0, 161.73],
]
sources.VSS = [
  ["M9", 56.0, 20.13], ["M9", 56.0, 26.13], ["M9", 56.0, 32.13],
  ["M9", 120.8, 20.13], ["M9", 120.8, 26.13], ["M9", 120.8, 32.13],
  ["M9", 185.6, 20.13], ["M9", 185.6, 26.13], ["M9", 185.6, 32.13],
  ["M9", 250.4, 20.13], ["M9", 250.4, 26.13], ["M9", 250.4, 32.13],
  ["M9", 315.2, 20.13], ["M9", 315.2, 26.13], ["M9", 315.2, 32.13],
  ["M9", 380.0, 20.13], ["M9", 380.0, 26.13], ["M9", 380.0, 32.13],
  ["M9", 444.8, 20.13], ["M9", 444.8, 26.13], ["M9", 444.8, 32.13],
  ["M9", 509.6, 20.13], ["M9", 509.6, 26.13], ["M9", 509.6, 32.13],
  ["M9", 574.4, 20.13], ["M9", 574.4, 26.13], ["M9", 574.4, 32.13],
  ["M9", 639.2, 20.13], ["M9", 639.2, 26.13], ["M9", 639.2, 32.13],
  ["M9", 704.0, 20.13], ["M9", 704.0, 26.13], ["M9", 704.0, 32.13],
  ["M9", 23.6, 52.53], ["M9", 23.6, 58.53], ["M9", 23.6, 64.53],
  ["M9", 88.4, 52.53], ["M9", 88.4, 58.53], ["M9", 88.4, 64.53],
  ["M9", 153.2, 52.53], ["M9", 153.2, 58.53], ["M9", 153.2, 64.53],
  ["M9", 218.0, 52.53], ["M9", 218.0, 58.53], ["M9", 218.0, 64.53],
  ["M9", 282.8, 52.53], ["M9", 282.8, 58.53], ["M9", 282.8, 64.53],
  ["M9", 347.6, 52.53], ["M9", 347.6, 58.53], ["M9", 347.6, 64.53],
  ["M9", 412.4, 52.53], ["M9", 412.4, 58.53], ["M9", 412.4, 64.53],
  ["M9", 477.2, 52.53], ["M9", 477.2, 58.53], ["M9", 477.2, 64.53],
  ["M9", 542.0, 52.53], ["M9", 542.0, 58.53], ["M9", 542.0, 64.53],
  ["M9", 606.8, 52.53], ["M9", 606.8, 58.53], ["M9", 606.8, 64.53],
  ["M9", 671.6, 52.53], ["M9", 671.6, 58.53], ["M9", 671.6, 64.53],
  ["M9", 56.0, 84.93], ["M9", 56.0, 90.93], ["M9", 56.0, 96.93],
  ["M9", 120.8, 84.93], ["M9", 120.8, 90.93], ["M9", 120.8, 96.93],
  ["M9", 185.6, 84.93], ["M9", 185.6, 90.93], ["M9", 185.6, 96.93],
  ["M9", 250.4, 84.93], ["M9", 250.4, 90.93], ["M9", 250.4, 96.93],
  ["M9", 315.2, 84.93], ["M9", 315.2, 90.93], ["M9", 315.2, 96.93],
  ["M9", 380.0, 84.93], ["M9", 380.0, 90.93], ["M9", 380.0, 96.93],
  ["M9", 444.8, 84.93], ["M9", 444.8, 90.93], ["M9", 444.8, 96.93],
  ["M9", 509.6, 84.93], ["M9", 509.6, 90.93], ["M9", 509.6, 96.93],
  ["M9", 574.4, 84.93], ["M9", 574.4, 90.93], ["M9", 574.4, 96.93],
  ["M9", 639.2, 84.93], ["M9", 639.2, 90.93], ["M9", 639.2, 96.93],
  ["M9", 704.0, 84.93], ["M9", 704.0, 90.93], ["M9", 704.0, 96.93],
  ["M9", 23.6, 117.33], ["M9", 23.6, 123.33], ["M9", 23.6, 129.33],
  ["M9", 88.4, 117.33], ["M9", 88.4, 123.33], ["M9", 88.4, 129.33],
  ["M9", 153.2, 117.33], ["M9", 153.2, 123.33], ["M9", 153.2, 129.33],
  ["M9", 218.0, 117.33], ["M9", 218.0, 123.33], ["M9", 218.0, 129.33],
  ["M9", 282.8, 117.33], ["M9", 282.8, 123.33], ["M9", 282.8, 129.33],
  ["M9", 347.6, 117.33], ["M9", 347.6, 123.33], ["M9", 347.6, 129.33],
  ["M9", 412.4, 117.33], ["M9", 412.4, 123.33], ["M9", 412.4, 129.33],
  ["M9", 477.2, 117.33], ["M9", 477.2, 123.33], ["M9", 477.2, 129.33],
  ["M9", 542.0, 117.33], ["M9", 542.0, 123.33], ["M9", 542.0, 129.33],
  ["M9", 606.8, 117.33], ["M9", 606.8, 123.33], ["M9", 606.8, 129.33],
  ["M9", 671.6, 117.33], ["M9", 671.6, 123.33], ["M9", 671.6, 129.33],
  ["M9", 56.0, 149.73], ["M9", 56.0, 155.73], ["M9", 56.0, 161.73],
  ["M9", 120.8, 149.73], ["M9", 120.8, 155.73], ["M9", 120.8, 161.73],
  ["M9", 185.6, 149.73], ["M9", 185.6, 155.73], ["M9", 185.6, 161.73],
  ["M9", 250.4, 149.73], ["M9", 250.4, 155.73], ["M9", 250.4, 161.73],
  ["M9", 315.2, 149.73], ["M9", 315.2, 155.73], ["M9", 315.2, 161.73],
  ["M9", 380.0, 149.73], ["M9", 380.0, 155.73], ["M9", 380.0, 161.73],
  ["M9", 444.8, 149.73], ["M9", 444.8, 155.73], ["M9", 444.8, 161.73],
  ["M9", 509.6, 149.73], ["M9", 509.6, 155.73], ["M9", 509.6, 161.73],
  ["M9", 574.4, 149.73], ["M9", 574.4, 155.73], ["M9", 574.4, 161.73],
  ["M9", 639.2, 149.73], ["M9", 639.2, 155.73], ["M9", 639.2, 161.73],
  ["M9", 704.0, 149.73], ["M9", 704.0, 155.73], ["M9", 704.0, 161.73],
]
