# Power-recovery top back-end settings

source flow/kf_top_lanes2/backend.tcl
