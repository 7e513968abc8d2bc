# Abstract of the placed level

source flow/common.tcl

# Time the view without port drivers, because the model would add the clock driver to every arc
set ::kf_view_without_drivers 1
open_stage 8_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/abstract.lef
write_timing_model -library_name ${top_module}_ss $build_dir/abstract.lib
