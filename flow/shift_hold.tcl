# Hold repair in shift mode

source flow/backend.tcl
set corners {ss ff}

# Time the shift constraints with the scan enable and test mode held as the mode holds them
# Both shift clocks come from one tester source, so the paths between them, and the reset inputs that
# test mode passes around the synchronizers, get hold checks that the functional mode leaves out.
set sdc_file $shift_sdc_file
set free_test_controls 0
open_corners 9_cts $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair hold and removal
# The new cells are kept, because the functional repairs that follow see no need for them.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "kept $kept cells of the shift repair"
detailed_placement
check_placement -verbose

save_stage 9_shift

# Reports
estimate_parasitics -placement
report_stage shift $corners
