# Two-lane engine settings

source flow/kf_engine/settings.tcl
set shift_sdc_file constraints/kf_engine.shift.sdc

# Outline
# With its 32-word staging FIFO and 24-entry result buffer the engine routed with 18,362.4 um2 of cells and
# 1,451.3 um2 of regfiles in the earlier outline, which gives a core of 30,021 um2 at 66%. At 2:1 on the
# site and row grid that is 244.944 x 122.58 um.
set utilization 0.66
set fixed_outline {244.944 122.58}
if {[info exists ::env(KF_OUTLINE)] && $::env(KF_OUTLINE) ne ""} {
  set fixed_outline $::env(KF_OUTLINE)
}

# Repair
# The two-lane lanes miss the period by 228 ps, about a quarter of it, after synthesis, where the repair's
# default price of speed gives up early (-272 ps on the first placement). A higher price closes placement
# for 0.2% area.
set opt_config {-area_per_period 20}
