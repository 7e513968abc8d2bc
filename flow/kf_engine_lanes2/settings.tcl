# Two-lane engine settings

source flow/kf_engine/settings.tcl
source flow/kit_update.tcl
set shift_sdc_file constraints/kf_engine.shift.sdc

# Outline
# Width and height in um once the outline is fixed; empty derives it from the netlist
set fixed_outline {}
if {[info exists ::env(KF_OUTLINE)] && $::env(KF_OUTLINE) ne ""} {
  set fixed_outline $::env(KF_OUTLINE)
}

# Repair
# The two-lane lanes miss the period by about 30% after synthesis, where the repair's default price of
# speed gives up early (-272 ps on the first placement). A higher price closes placement for 0.2% area.
set opt_config {-area_per_period 20}
