# Hand-off views of the ECO

source eco/common.tcl
set free_test_controls 0
set view $::env(KF_VIEW)
file mkdir $build_dir/views

proc file_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

if {$view eq "abstract"} {
  # Write the abstract and the constraints as timed
  open_eco $build_dir/11_final.odb ss
  read_timing_after_tree
  set lef $build_dir/views/$top_module.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_sdc $build_dir/views/$top_module.sdc
  puts "wrote $lef and $top_module.sdc"

  # Compare the abstract with the frozen one
  # The engine's must be equal, because the top keeps the frozen abstract of the engine.
  set frozen_lef $frozen_dir/views/$top_module.lef
  if {[file_text $lef] eq [file_text $frozen_lef]} {
    puts "abstract equal to $frozen_lef"
  } elseif {$level eq "kf_engine"} {
    error "FAIL: $lef differs from $frozen_lef"
  } else {
    puts "abstract differs from $frozen_lef"
  }
} elseif {$view eq "shift"} {
  # Write the shift constraints as timed, in a session of their own
  set sdc_file constraints/$level.shift.sdc
  open_eco $build_dir/11_final.odb ss
  read_timing_after_tree
  write_sdc $build_dir/views/$top_module.shift.sdc
  puts "wrote $build_dir/views/$top_module.shift.sdc"
} else {
  # Time the view without port drivers, one corner a session, as the flow writes its views
  set ::kf_view_without_drivers 1
  open_eco $build_dir/11_final.odb $view
  read_timing_after_tree
  read_spef $build_dir/11_final.spef
  write_timing_model -library_name ${top_module}_$view $build_dir/views/${top_module}_$view.lib
  puts "wrote $build_dir/views/${top_module}_$view.lib"
}
