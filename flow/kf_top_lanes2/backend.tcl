# Two-lane top back-end settings

source flow/kf_top/backend.tcl

# Repair the routed layout on extracted wires
# The collector's finish flag read 13.6 ps short there after a repair to 40 ps past the period on global
# routes, on a path of 24 cells whose capture register is clocked 73 ps before its launch.
set routed_stage 10_repair
set routed_hold_margin 0
set routed_setup_margin 10

# Clock the collector's finish flag one buffer late
# Its capture path of 24 cells missed by 13.6 ps on routed wires with its clock 73 ps before that of its
# launch registers. Two buffers met it with 39 ps to spare at sign-off, but made the flag the die's latest
# register, 29 ps after the next, and took the flat skew past its limit.
set late_clock_registers {{u_collect.out_finished$_DFF_P_} 1}

# Clock the engines one buffer late
# The tree balances each engine by the late insertion that its view gives, that of its latest register, so
# on routed wires at SS the engines' registers ran 14 to 28 ps ahead of the top's on average (457 and 472
# against 486 ps). The die's mean clock arrival, against which the ports are timed, then lay 17 ps before
# the top's.
set late_clock_pins {u_engine0/clk 1 u_engine1/clk 1 u_engine2/clk 1 u_engine3/clk 1}
