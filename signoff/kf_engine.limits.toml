# Kalman engine partition, placed four times in kf_top
kind = "block"
kit = "asap7"

# ceiling: twice the 75,000-cell estimate
cells = 150000

# engine's share of the 3% static drop; kf_top takes 2.0
[limits]
ir_drop_pct = 1.0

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

# outline at the specification's 66% utilization: 13,216 um2 of cells and
# regfiles at RTL freeze need 20,020 um2 of core; a die of 20,300 um2 keeps
# the final utilization at 65.5% or more
[[goal]]
figure = "die_area_um2"
max = 20300
