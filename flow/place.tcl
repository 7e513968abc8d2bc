# Placement

source flow/common.tcl
open_stage 7_stitch
set_routing_layers -signal $signal_layers

# Place again with the chains in
global_placement -incremental -timing_driven -density $place_density -skip_io

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports
keep_port_buffers
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

save_stage 8_place

# Reports
estimate_parasitics -placement
source flow/report.tcl
