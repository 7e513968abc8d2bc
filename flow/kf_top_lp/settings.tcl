# Power-recovery top settings

source flow/kf_top_lanes2/settings.tcl

# Place the power-recovery engine
# The two-lane settings point the engine's macro views at the two-lane engine, so they are pointed at this
# build's engine again here.
set engine_level kf_engine_lp
set lanes2_engine_dir $engine_dir
set engine_dir [file dirname $build_dir]/$engine_level
set macro_lefs [string map [list $lanes2_engine_dir $engine_dir] $macro_lefs]
set macro_libs [string map [list $lanes2_engine_dir $engine_dir] $macro_libs]

# Scan
# The gated rows' flops are stitched group by group, because a link from a free register into a gated
# row is captured late and takes hold buffers. Stitched by place alone, this top took 8,538 hold buffers
# on scan inputs, against 1,572 in release 1.1's.
set scan_gate_groups 1

# Place two registers that carry data across the die beside the logic that they feed
# The collector keeps a copy of the register block's timeout beside its timers, so that the wire from the
# register block ends on a register, but the placer put the copy beside the register block, 370 um from
# the timers, and the compare into the remaining masks missed setup by 8.9 ps at SS in the flow. The layer
# unit's row register, beside the table in the corner whose clock comes 76 ps late, then missed by 5.5 ps
# into the squarer, over 150 um (run P07). Each is moved to the middle of its loads after placement, ahead
# of the repairs.
set load_centred_registers [list {^u_collect\.timeout_held\\?\[} {^u_layer\.row_word0\\?\[}]

# Spread the top's cells
# With the distributor's engines in turn, the repairs on global routes buffered the register block's wires
# to the barycenter units through the squarer's channel, which then held 618 of the 644 congestion marks of
# the global route. The squarer's carry chain detoured there and missed setup by 84.7 ps at SS. At a density
# of 0.60 the channel holds 119 of 357.
set place_density 0.60
