# Two-lane engine settings

source flow/kf_engine/settings.tcl
source flow/kit_update.tcl
set shift_sdc_file constraints/kf_engine.shift.sdc

# Outline
# The first placed two-lane engine held 15,692.5 um2 of cells and 1,451.3 um2 of regfiles, and its cells
# grew by 7.3% from placement to the final database (run L01), which gives 18,295 um2 and a core of
# 27,720 um2 at 66%. At 2:1 on the site and row grid that is 235.44 x 117.72 um.
set utilization 0.66
set fixed_outline {235.44 117.72}
if {[info exists ::env(KF_OUTLINE)] && $::env(KF_OUTLINE) ne ""} {
  set fixed_outline $::env(KF_OUTLINE)
}

# Repair
# The two-lane lanes miss the period by 228 ps, about a quarter of it, after synthesis, where the repair's
# default price of speed gives up early (-272 ps on the first placement). A higher price closes placement
# for 0.2% area.
set opt_config {-area_per_period 20}
