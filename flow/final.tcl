# Final database

source flow/backend.tcl
set corners {ss ff}
open_corners $routed_stage $corners
read_timing_after_tree

# Fill the rows and join the new supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 11_final
write_verilog -remove_cells $fill_cells $build_dir/11_final.v

# Extract the routed wires
# Keep the parasitics of a layout with router shorts, so that its views can still be written. The route
# stage counts and fails those shorts.
extract_parasitics -ext_model_file $rc_rules -allow_connection_faults
write_spef $build_dir/11_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/11_final.spef
}

report_stage final $corners
