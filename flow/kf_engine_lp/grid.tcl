# Power-recovery engine grid

source flow/kf_engine_lanes2/grid.tcl
