# Kalman engine back-end settings

# Macro views by corner
# The regfiles have a typical view only, so every corner reads it.
set corner_macro_libs [dict create ss $macro_libs tt $macro_libs ff $macro_libs]
set sram_masters {fakeregfile_*}
set sram_clock_pins {rclk wclk}

# Clock tree
set clock_layers M4-M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set max_skew 30

# Tree balance
set balanced_clocks {}
set balance_share 1.0
# Keep hold margin in the block, because flat timing at the top reads its hold a few ps worse
set hold_margin 10
set setup_margin 0

# Routing
# Macros whose M4 supply rails start 0.024 um from their signal pins
set rail_pin_masters {fakeregfile_128x64}
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.2}
# Fill of each threshold voltage, since the rows take the implant of their neighbours
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Repair the routed layout on extracted wires, because two write data pins of a state regfile read 6.6 ps
# short of hold there after a repair to 10 ps on global routes, and a margin of 20 ps in the earlier
# repairs took 11,600 more cells
set routed_stage 10_repair
set routed_hold_margin 5
set routed_setup_margin 0
