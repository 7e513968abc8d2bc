# Two-lane top back-end settings

source flow/kf_top/backend.tcl
