# ===========================================================================
# pht_shard.toml : sign-off configuration of pht_shard
# ===========================================================================

include = "signoff/pht_shard.limits.toml"
design  = "designs/pht_shard.json"

# Build folder, which -D can point at another build
[vars]
build = "build/pht_shard"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/pht_shard.sdc", "flow/sdc/pht_shard_scan.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/pht_shard.sdc", "flow/sdc/pht_shard_scan.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/pht_shard.sdc", "flow/sdc/pht_shard_scan.sdc"]
vars = { sdc_mode = "mbist" }

# ===========================================================================
# Port budgets
# ===========================================================================

# The shard's own budgets, for its worst position in the strip (shard 3 on
# the request bus, shard 0 on the lanes). The derivation is in the
# constraints document, section 3.

[[timing.port]]
name = ["bus_in_*"]
input_ns = [0.03, 0.57]

[[timing.port]]
name = ["bus_out_*"]
output_ns = [0.0, 0.25]

# Lane 0 of rsp_out is the shard's own lane register
[[timing.port]]
name = [
  "rsp_out[0]", "rsp_out[1]", "rsp_out[2]", "rsp_out[3]", "rsp_out[4]",
  "rsp_out[5]", "rsp_out[6]", "rsp_out[7]", "rsp_out[8]", "rsp_out[9]",
  "rsp_out[10]", "rsp_out[11]", "rsp_out[12]", "rsp_out[13]", "rsp_out[14]",
  "rsp_out[15]", "rsp_out[16]", "rsp_out[17]", "rsp_out[18]", "rsp_out[19]",
  "rsp_out[20]", "rsp_out[21]", "rsp_out[22]", "rsp_out[23]", "rsp_out[24]",
  "rsp_out[25]", "rsp_out[26]", "rsp_out[27]", "rsp_out[28]", "rsp_out[29]",
  "rsp_out[30]", "rsp_out[31]", "rsp_out[32]", "rsp_out[33]", "rsp_out[34]",
  "rsp_out[35]", "rsp_out[36]", "rsp_out[37]", "rsp_out[38]", "rsp_out[39]",
  "rsp_out[40]", "rsp_out[41]", "rsp_out[42]", "rsp_out[43]", "rsp_out[44]",
  "rsp_out[45]", "rsp_out[46]", "rsp_out[47]", "rsp_out[48]", "rsp_out[49]",
  "rsp_out[50]", "rsp_out[51]", "rsp_out[52]", "rsp_out[53]", "rsp_out[54]",
  "rsp_out[55]", "rsp_out[56]", "rsp_out[57]", "rsp_out[58]", "rsp_out[59]",
  "rsp_out[60]", "rsp_out[61]", "rsp_out[62]", "rsp_out[63]", "rsp_out[64]",
  "rsp_out[65]", "rsp_out[66]", "rsp_out[67]", "rsp_out[68]", "rsp_out[69]",
  "rsp_out[70]", "rsp_out[71]", "rsp_out[72]", "rsp_out[73]", "rsp_out[74]",
  "rsp_out[75]", "rsp_out[76]", "rsp_out[77]", "rsp_out[78]", "rsp_out[79]",
  "rsp_out[80]", "rsp_out[81]", "rsp_out[82]", "rsp_out[83]", "rsp_out[84]",
  "rsp_out[85]", "rsp_out[86]", "rsp_out[87]", "rsp_out[88]", "rsp_out[89]",
  "rsp_out[90]", "rsp_out[91]", "rsp_out[92]", "rsp_out[93]", "rsp_out[94]",
  "rsp_out[95]", "rsp_out[96]", "rsp_out[97]", "rsp_out[98]", "rsp_out[99]",
]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["rsp_in*"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["rsp_out*"]
output_ns = [0.0, 0.21]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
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

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ===========================================================================
# Macros
# ===========================================================================

# The table memories, and the hub's memories that the top's bench needs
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
# Function
# ===========================================================================

# The shard's own bench drives the latch table up to its last entry, which
# the top's ports never reach
[[extra_bench]]
top      = "pht_shard_tb"
files    = ["tb/macros/fakeram_256x64.sv", "tb/pht_shard_tb.sv"]
plusargs = ["+test=latch +seed=1", "+test=clear +seed=2", "+test=ladder +seed=3"]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after floorplan and the chains are stitched after global placement"

# ===========================================================================
# Structure
# ===========================================================================

# Each shard passes the one-hot select on shifted down by one bit, so the
# top bit that it drives is always 0.
[[allow]]
what   = "constant_output"
names  = ["bus_out_req[83]", "bus_out_side[30]"]
reason = "top bit of the shifted one-hot shard select, which no shard further east can need"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request*", "u_ring_node.acknowledge*"]
reason = "toggle handshake of the ring node, one two-flop synchroniser in each direction"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command_*", "u_ring_node.held_*"]
reason = "command and status words held stable while the request or acknowledge toggle crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_sync.q*", "u_ring_reset.u_sync.q*"]
reason = "each synchronised reset is synchronised again into the other domain of the ring node"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "raw resets, asynchronous to both clocks, enter their own two-flop synchronisers"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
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

# The shard is fed over its M5 supply pins, which the top's grid reaches
# through stacked vias, so no source points are given.
[power]
mode = "func"
