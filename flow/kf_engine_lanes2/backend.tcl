# Two-lane engine back-end settings

source flow/kf_engine/backend.tcl

# Aim past the period, because setup read 1.8 ps short on extracted wires after a repair to 0 on
# global routes
set setup_margin 15

# Repair the routed layout on extracted wires, because two write data pins of a state regfile read 6.6 ps
# short of hold there after a repair to 10 ps on global routes, and a margin of 20 ps in the earlier
# repairs took 11,600 more cells
set routed_stage 10_repair
set routed_hold_margin 5
set routed_setup_margin 0
