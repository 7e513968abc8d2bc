# Power-recovery engine settings

source flow/kf_engine_lanes2/settings.tcl

# Outline
# The power build routed with 420 um2 fewer cells than the two-lane engine in release 1.1's outline (16,507
# against 16,927 um2), so its core is 29,380 um2 for 66%, 242.352 x 121.23 um on the site and row grid.
set fixed_outline {242.352 121.23}
if {[info exists ::env(KF_OUTLINE)] && $::env(KF_OUTLINE) ne ""} {
  set fixed_outline $::env(KF_OUTLINE)
}

# Scan
# The gated rows' flops are stitched group by group, because a link from a free register into a gated
# row is captured late and takes hold buffers. Stitched by place alone, the engine took 14,959 hold
# buffers and needed a core 3.3% larger than release 1.1's, whose outline it keeps with 3,200.
set scan_gate_groups 1
