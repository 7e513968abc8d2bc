# Power-recovery top grid

source flow/kf_top_lanes2/grid.tcl
