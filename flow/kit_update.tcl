# Updated kit

# Take the Liberty, wire values and extraction rules of the late kit update, and bar its banned cells
# The kit's Liberty marks them dont_use already, and the list keeps them out of repair even so.
set kit_dir $::env(KF_KIT)
foreach path [list $kit_dir/lib $kit_dir/setRC.tcl $kit_dir/rcx_patterns.rules] {
  if {![file exists $path]} {
    error "FAIL: $path is missing, run make kit first"
  }
}
set std_lib_dir $kit_dir/lib
set rc_setup $kit_dir/setRC.tcl
set rc_rules $kit_dir/rcx_patterns.rules
set extra_dont_use {
  *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  XOR2x1_ASAP7_75t_* XNOR2x1_ASAP7_75t_*
}
