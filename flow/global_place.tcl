# Global placement

source flow/common.tcl
open_stage 5_scan
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density -skip_io

save_stage 6_global
