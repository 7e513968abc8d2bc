# Arborvitae-KF top level with four kf_engine placements
kind = "block"
kit = "asap7"

# ceiling: twice the 30,000-cell estimate of the top's own logic
cells = 60000

# top's share of the 3% static drop; kf_engine takes 1.0
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 4.0

# core clock, 28 x 40.08 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8911
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite, asynchronous to the core clock
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7825
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# cluster streams from the adjacent clusterer
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 0.400]

# result stream to the serializers across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# sustained workload: cycles between consecutive events that the design keeps up with
[[goal]]
figure = "bench_event_cycles"
max = 1008

# one projection update per lane and cycle: 504 cycles with two lanes, 1,008 with one
[[goal]]
figure = "lane_event_cycles"
value = "bench_event_cycles * bench_update_lanes"
max = 1008

# outline at RTL freeze: four engines of at most 20,300 um2 at 2:1, the
# 10 um channel, the 51.8 um spine and the 90.7 um of side strips, as a
# 2:1 rectangle of 505.2 x 252.6 um
[[goal]]
figure = "die_area_um2"
max = 127700
