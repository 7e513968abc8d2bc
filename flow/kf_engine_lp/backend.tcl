# Power-recovery engine back-end settings

source flow/kf_engine_lanes2/backend.tcl
