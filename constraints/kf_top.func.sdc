# Arborvitae-KF top, functional mode

# Core clock
create_clock -name core_clk -period 891.1 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
create_clock -name axi_clk -period 1782.5 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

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

# Hold scan enable and test mode low, because this mode is the functional capture mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_load 3 [all_outputs]
# Leave drivers off when a timing view is written, because the model would add the clock driver to every arc
if {![info exists ::kf_view_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# Input streams
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports in*]
set_input_delay {*}$core_outside -min 0 [get_ports in*]

# Result stream
set_output_delay {*}$core_outside -max 450 [get_ports res_*]
set_output_delay {*}$core_outside -min 0 [get_ports res_*]

# Scan ports in capture mode
# The chains carry no data in this mode, so their ports keep most of the cycle for the wire to the south edge.
set_input_delay {*}$core_outside -max 100 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# AXI4-Lite
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Asynchronous resets
# Each reset is asserted asynchronously and released through a two-stage synchronizer, so only its wire
# length matters. Bound it to one core period and drop the hold check.
set_max_delay 891.1 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] -to [all_registers]
# The AXI valid and ready outputs are forced low by their own reset, so give that path one AXI cycle
set_max_delay 1782.5 -from [get_ports axi_rst_n] -to $axi_outputs
# Hold is meaningless on an asynchronous input that a synchronizer takes
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Clock domain crossing
# The AXI crossing passes toggles through two-stage synchronizers and holds the payload stable until the
# toggle is seen, and the resets cross through synchronizers too. Bound every path between the two clocks to
# one core period, so that the held data settles before the toggle that qualifies it.
set_max_delay 891.1 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_max_delay 891.1 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]
# Hold between the unrelated clocks has no meaning, because the synchronizers take the toggles at any phase
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
