# Power-recovery engine back-end settings

source flow/kf_engine_lanes2/backend.tcl

# Size only the cells of failing paths in the tree stage's setup repair
# With every cell sized together there, the routed engine held 33,236 cells of another threshold voltage
# against 29,144, and drew 1.2 mW more in the full-rate window.
set tree_setup_options {-few_cells}
