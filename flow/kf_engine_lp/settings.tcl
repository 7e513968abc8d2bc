# Power-recovery engine settings

source flow/kf_engine_lanes2/settings.tcl

# Outline
# The first routed engine of this build held 17,441 um2 of cells and 1,451 um2 of regfiles, 68.2% of release
# 1.1's core, because the gated delay rows add their multiplexers. At 66% that is 28,625 um2, and at 2:1 on
# the M5 track and row grids 238.896 x 119.88 um.
set fixed_outline {238.896 119.88}
if {[info exists ::env(KF_OUTLINE)] && $::env(KF_OUTLINE) ne ""} {
  set fixed_outline $::env(KF_OUTLINE)
}
