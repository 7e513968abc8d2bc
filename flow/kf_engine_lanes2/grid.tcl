# Two-lane engine grid

source flow/kf_engine/grid.tcl
