# Two-lane top back-end settings

source flow/kf_top/backend.tcl

# Repair the routed layout on extracted wires
# The collector's finish flag read 13.6 ps short there after a repair to 40 ps past the period on global
# routes, on a path of 24 cells whose capture register is clocked 73 ps before its launch.
set routed_stage 10_repair
set routed_hold_margin 0
set routed_setup_margin 10

# Clock the collector's finish flag two buffers late
# Its capture path of 24 cells missed by 13.6 ps on routed wires with its clock 73 ps before that of its
# launch registers, while the paths that it launches kept 210 ps and its hold 70 ps.
set late_clock_registers {{u_collect.out_finished$_DFF_P_} 2}
