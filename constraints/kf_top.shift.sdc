# Arborvitae-KF top, scan shift mode

# Shift clocks
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
create_clock -name scan_axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_axi_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_axi_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because the kit gives them a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Hold scan enable and test mode high, because this mode shifts the chains with the synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_load 3 [all_outputs]
# Leave drivers off when a timing view is written, because the model would add the clock driver to every arc
if {![info exists ::kf_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# Scan ports
# The tester drives both shift clocks from one source, so the chains and every other port are timed against
# them with 30% of the shift period on each side.
set scan_outside [at_mean_arrival scan_clk]
set core_inputs [get_ports {in* scan_in* rst_n}]
set_input_delay {*}$scan_outside -max 3000 $core_inputs
set_input_delay {*}$scan_outside -min 0 $core_inputs
set_output_delay {*}$scan_outside -max 3000 [get_ports {res_* scan_out*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {res_* scan_out*}]

# AXI ports
set axi_outside [at_mean_arrival scan_axi_clk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
