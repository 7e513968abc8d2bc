# Power-recovery engine settings

source flow/kf_engine_lanes2/settings.tcl
