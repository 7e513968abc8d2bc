# Power-recovery top back-end settings

source flow/kf_top_lanes2/backend.tcl

# Keep the core reset's buffers as placed through the repairs of the tree and global routing stages
# The repair cut the reset's 700 um wire to the result synchronizer into 40 buffers on the tree, against
# crosstalk from the clock wires beside it. The recovery path then missed by 550 ps there, and by 474 ps
# on global routes, and the repair resized 12,421 and 10,005 cells for it.
set held_reset_ports {rst_n}

# Clock the collector's finish flag two buffers late
# With one, its path of 24 cells kept only 0.7 ps at SS in the flow, on a clock 48 ps earlier than its
# launch registers'. Two made it the die's latest register while the engines ran early, but with their
# clock pins delayed the die's flat skew was 41.1 ps against 89.1 (run L06).
set late_clock_registers {{u_collect.out_finished$_DFF_P_} 2}

# Pad hold to 9 ps on extracted wires
# Flat timing read the AXI write data's input paths 1.3 ps worse than the flow, which left them at 5.8 ps
# at FF against the 5.9 ps that the build must keep.
set routed_hold_margin 9

# Clock the layer unit's squared spacing one buffer late
# Its 24-bit carry chain from the partial squares is the layer unit's longest path. With the squarer beside
# the west engines' spacing pins, the tree clocked a launching partial square 103 ps after the register it
# feeds 14 um away, and the path missed setup by 6.1 ps at SS in the flow (run P07). The squared spacing
# feeds only the spine's registers, with no logic between.
for {set bit 0} {$bit < 32} {incr bit} {
  lappend late_clock_registers "u_layer.par_spacing_sq\\\[$bit\\\]\$_DFF_P_" 1
}
