# Kalman engine, functional mode

# Core clock
create_clock -name core_clk -period 891.1 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Hold the scan enable low, because this mode is the functional capture mode
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_load 3 [all_outputs]
# Leave drivers off when a timing view is written, because the model would add the clock driver to every arc
if {![info exists ::kf_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Spine budgets
# The engine ports face spine registers of the top, so each side gets 35% of the period (312 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 312 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 312 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
