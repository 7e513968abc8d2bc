# Power-recovery top macros and pins

source flow/kf_top_lanes2/macros_pins.tcl
