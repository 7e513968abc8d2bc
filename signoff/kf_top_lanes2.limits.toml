# Arborvitae-KF top level with four two-lane kf_engine placements
kind = "block"
kit = "asap7"

# ceiling: twice the 30,000-cell estimate of the top's own logic
cells = 60000

# top's share of the 3% static drop; kf_engine_lanes2 takes 1.2
[limits]
ir_drop_pct = 1.8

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

# sustained workload: an event every 504 cycles, as they arrive
[[goal]]
figure = "bench_event_cycles"
max = 504

# one projection update per lane and cycle: 504 cycles with two lanes
[[goal]]
figure = "lane_event_cycles"
value = "bench_event_cycles * bench_update_lanes"
max = 1008

[[goal]]
figure = "bench_update_lanes"
min = 2

# outline: four engines of at most 30,800 um2 at 2:1, the 10 um channel, a
# spine of about 47.5 um and 84.4 um of side strips make a 2:1 rectangle of
# about 591 x 296 um, and the placement grid may round it up
[[goal]]
figure = "die_area_um2"
max = 177000

# two-lane engines in every placement: release 1.0's one-lane levels hold
# 312,659 cells in all and its engines 83,706 um2 of macro area with the
# SRAMs, while four two-lane engines of about 91,000 cells and 28,000 to
# 30,800 um2 each give about 436,000 cells and 115,000 um2
[[goal]]
figure = "all_levels_cells"
min = 380000

[[goal]]
figure = "macro_area_um2"
min = 100000
