# pht_shard: limits from the Holbeach-PHT requirements (sections 2 and 3)
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the shard's estimate of 24,000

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

# Static IR drop: 2.5% per rail, 1.0% of it inside the shard
[limits]
ir_drop_pct = 1.0

# Shards route to M5
[routing]
top_layer = "M5"

# Outline at RTL freeze: the shard's content at 52% utilization
# (108.00 x 180.90 um)
[[goal]]
figure = "die_area_um2"
max = 19540
