# Hand-off views

source flow/backend.tcl
set free_test_controls 0
set view $::env(KF_VIEW)
file mkdir $build_dir/views

if {$view eq "abstract"} {
  # Write the abstract and the constraints as timed
  open_corners 11_final ss
  read_timing_after_tree
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top_module.lef
  write_sdc $build_dir/views/$top_module.sdc
  puts "wrote $build_dir/views/$top_module.lef and $top_module.sdc"
} elseif {$view eq "shift"} {
  # Write the shift constraints as timed, in a session of their own
  set sdc_file $shift_sdc_file
  open_corners 11_final ss
  read_timing_after_tree
  write_sdc $build_dir/views/$top_module.shift.sdc
  puts "wrote $build_dir/views/$top_module.shift.sdc"
} else {
  # Time the view without port drivers, because the model would add the clock driver to every arc.
  # Each corner is written in a session of its own, because with several loaded every view gets the
  # slow clock-to-output.
  set ::kf_view_without_drivers 1
  open_corners 11_final $view
  read_timing_after_tree
  read_spef $build_dir/11_final.spef
  write_timing_model -library_name ${top_module}_$view $build_dir/views/${top_module}_$view.lib
  puts "wrote $build_dir/views/${top_module}_$view.lib"
}
