# Two-lane engine back-end settings

source flow/kf_engine/backend.tcl
