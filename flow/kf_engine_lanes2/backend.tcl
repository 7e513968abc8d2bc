# Two-lane engine back-end settings

source flow/kf_engine/backend.tcl

# Aim past the period, because setup read 1.8 ps short on extracted wires after a repair to 0 on
# global routes
set setup_margin 15
