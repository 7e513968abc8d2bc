# Two-lane engine macros and pins

source flow/kf_engine/macros_pins.tcl
