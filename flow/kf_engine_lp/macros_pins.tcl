# Power-recovery engine macros and pins

source flow/kf_engine_lanes2/macros_pins.tcl
