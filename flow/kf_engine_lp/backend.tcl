# Power-recovery engine back-end settings

source flow/kf_engine_lanes2/backend.tcl

# Size only the cells of failing paths in the tree stage's setup repair
# With every cell sized together there, the routed engine held 33,236 cells of another threshold voltage
# against 29,144, and drew 1.2 mW more in the full-rate window.
set tree_setup_options {-few_cells}

# Repair slew and load after the routed repair
# Four of its hold buffers drove wires at up to 0.349 ns of slew at SS, against the limit of 0.32 ns.
set routed_design_repair 1
