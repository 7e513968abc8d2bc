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

# Clock the distributor's counts of opened clusters one buffer late
# The count's next value comes from a compare of the stored layer word through 29 cells. On routed wires at
# SS its capture clock read 40 ps before the launch clock (with the early and late tree delays), and the
# routed repair left the path at +3.5 ps, under the 5.7 ps that the build must keep. The counts feed only
# their own next values, with 166 ps to spare at SS.
foreach half {0 1} {
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend late_clock_registers "u_dist.opened_count\\\[$half\\\]\\\[$bit\\\]\$_SDFF_PP0_" 1
  }
}

# Clock the distributor's next engines one buffer late, like the counts
# Each parity's next engine advances through the four words' openers on the same compare as the counts. With
# the squarer's channel relieved, the path into it read -26.4 ps at SS on routed wires, and it feeds only its
# own next value and the table's engine field, which lies a register further on.
foreach half {0 1} {
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend late_clock_registers "u_dist.turn\\\[$half\\\]\\\[$bit\\\]\$_SDFF_PP0_" 1
  }
}

# Repair hold in shift mode on routed wires, in a stage of its own after the routed repair
# The shift stage pads the paths from the AXI domain into the core domain, which only shift mode times, on
# placement estimates. On routed wires flat timing read the address path into the register block's access
# register at +2.5 ps at FF in shift mode, and at -12.4 ps once the distributor's counts were clocked late,
# against the 5.9 ps that the build must keep; the functional repairs never see it. The margin is that of
# the functional repair.
set routed_stage 10_shift
set routed_shift_hold_margin 9

# Clock the squared spacing's top four bits one more buffer late on routed wires
# The squarer's carry chain into them missed setup by 1.5 to 6.5 ps at SS after the routed repair, with the
# launching partial square clocked 50 ps after them. Their own paths into the spine keep over 600 ps at SS,
# and their inputs kept 23 to 41 ps of hold at FF.
for {set bit 28} {$bit < 32} {incr bit} {
  lappend routed_late_clock_registers "u_layer.par_spacing_sq\\\[$bit\\\]\$_DFF_P_" 1
}
