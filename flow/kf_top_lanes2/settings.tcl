# Two-lane top settings

set engine_level kf_engine_lanes2
source flow/kf_top/settings.tcl
source flow/kit_update.tcl
set shift_sdc_file constraints/kf_top.shift.sdc

# Repair
# On the updated kit the barycenter units' reciprocal missed by 164 ps after the placement's repair, which
# stopped early at the default price of speed; the engine's price closes it.
set opt_config {-area_per_period 20}
