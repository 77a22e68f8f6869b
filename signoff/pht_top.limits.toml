# pht_top: limits from the Holbeach-PHT requirements (sections 1 to 3)
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the top's own estimate of 16,000

# Core clock 1.0 GHz and ring 200 MHz in the functional and MBIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Port delays: host side 400 ps, memory side 450 ps, ring 2.0 ns
[[timing.port]]
name = ["host_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["mem_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port: driven by a mid-size buffer, loaded by a neighbouring block's pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Static IR drop: 2.5% per rail, 1.5% of it at the top
[limits]
ir_drop_pct = 1.5

# The top routes to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# Outline at RTL freeze: four shards at 52% utilization, the hub and the
# channels in a 4:1 strip (727.44 x 181.86 um)
[[goal]]
figure = "die_area_um2"
max = 132300

# One response per cycle in steady state (the workload run prints FIGURE ops_per_kcycle)
[[goal]]
figure = "bench_ops_per_kcycle"
min = 1000
