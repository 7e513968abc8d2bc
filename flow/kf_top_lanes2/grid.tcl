# Two-lane top grid

source flow/kf_top/grid.tcl
