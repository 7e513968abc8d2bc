# Power-recovery top back-end settings

source flow/kf_top_lanes2/backend.tcl

# Keep the core reset's buffers as placed through the repairs of the tree and global routing stages
# The repair cut the reset's 700 um wire to the result synchronizer into 40 buffers on the tree, against
# crosstalk from the clock wires beside it. The recovery path then missed by 550 ps there, and by 474 ps
# on global routes, and the repair resized 12,421 and 10,005 cells for it.
set held_reset_ports {rst_n}
