# Power-recovery engine settings

source flow/kf_engine_lanes2/settings.tcl

# Scan
# The gated rows' flops are stitched group by group, because a link from a free register into a gated
# row is captured late and takes hold buffers. Stitched by place alone, the engine took 14,959 hold
# buffers and needed a core 3.3% larger than release 1.1's, whose outline it keeps with 3,200.
set scan_gate_groups 1
