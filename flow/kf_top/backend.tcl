# Arborvitae-KF top back-end settings

# Macro views by corner, with the routed engine's own view of each corner
# The SRAMs have a typical view only, so every corner reads it.
set corner_macro_libs {}
foreach corner {ss tt ff} {
  dict set corner_macro_libs $corner [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_128x64.lib \
    $engine_dir/views/kf_engine_$corner.lib]
}
set sram_masters {fakeram7_*}
set sram_clock_pins {clk}

# Clock tree
set clock_layers M4-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set max_skew 30

# Tree balance
# The AXI tree is delayed to the core tree's insertion, in steps of about one buffer's delay at SS. The
# core tree reads about 10% faster routed than on placement estimates (447 against 495 ps at SS), while
# the delay chain is nearly all cell delay, so the chain aims at 90% of the estimate.
set balanced_clocks {axi_clk core_clk}
set balance_share 0.9
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 18.0
set delay_limit 40
# SRAM inputs on ASAP7 need about 50 ps of hold at every corner
set hold_margin 10
# Aim past the period, because setup read 15 to 30 ps worse on extracted wires than at global route
set setup_margin 40

# Routing
# Macros whose M4 supply rails start 0.024 um from their signal pins
set rail_pin_masters {fakeram7_128x64}
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Fill of each threshold voltage, since the rows take the implant of their neighbours
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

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
