# Two-lane top settings

set engine_level kf_engine_lanes2
source flow/kf_top/settings.tcl
set shift_sdc_file constraints/kf_top.shift.sdc
