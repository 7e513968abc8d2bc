# Kalman engine, scan shift mode

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because the kit gives them a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold the scan enable high, because this mode shifts the chains
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_load 3 [all_outputs]
# Leave drivers off when a timing view is written, because the model would add the clock driver to every arc
if {![info exists ::kf_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets
# The top shifts every chain from its own ports, so each side of the engine gets 35% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
