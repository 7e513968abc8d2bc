# Kalman engine with two update lanes, placed four times in kf_top_lanes2
kind = "block"
kit = "asap7"

# ceiling: twice the 75,000-cell estimate
cells = 150000

# engine's share of the 3% static drop; kf_top_lanes2 takes 1.8. Two lanes
# raise the engine's current density by 5 to 40%, and its grid shares M1 to
# M6 with signals, while the top's M8 and M9 carry supply alone, so the
# engine's share is raised from release 1.0's 1.0%
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

# core clock, 28 x 40.08 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8911
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# sustained workload: an event every 504 cycles, as they arrive
[[goal]]
figure = "bench_event_cycles"
max = 504

[[goal]]
figure = "bench_update_lanes"
min = 2

# outline at 66% utilization: the one-lane engine's routed cells (11,668 um2)
# scaled by the two-lane synthesis ratio of 1.47, with taps and the six
# regfiles, give about 19,050 um2 and 28,900 um2 of core; the die may take 6%
# more for the estimate's error
[[goal]]
figure = "die_area_um2"
max = 30800
