# Two-lane top macros and pins

source flow/kf_top/macros_pins.tcl
