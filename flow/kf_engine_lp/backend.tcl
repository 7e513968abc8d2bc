# Power-recovery engine back-end settings

source flow/kf_engine_lanes2/backend.tcl

# Size only the cells of failing paths in the tree stage's setup repair
# With every cell sized together there, the routed engine held 33,236 cells of another threshold voltage
# against 29,144, and drew 1.2 mW more in the full-rate window.
set tree_setup_options {-few_cells}

# Repair slew and load after the routed repair
# Four of its hold buffers drove wires at up to 0.349 ns of slew at SS, against the limit of 0.32 ns.
set routed_design_repair 1

# Keep the SLVT share at 34%
# The routed engine held 35.1% SLVT cells against the limit of 35%. Cells with 100 ps of setup slack or more
# at SS are taken back to LVT.
set slvt_share_limit 0.34
set slvt_swap_slack 100

# Aim the repairs 30 ps past the period, and the routed repair 10 ps
# With the packed delay rows and status slots, the lanes' gain stages (gain_carry to gain1_innovation_low)
# came out of the tree repair at +0.4 ps after routing with the margin of 15 ps.
set setup_margin 30
set routed_setup_margin 10
