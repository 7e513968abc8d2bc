# Hold repair in shift mode

source flow/backend.tcl
set corners {ss ff}

# Time the shift constraints with the scan enable and test mode held as the mode holds them
# Both shift clocks come from one tester source, so the paths between them, and the reset inputs that
# test mode passes around the synchronizers, get hold checks that the functional mode leaves out.
set sdc_file constraints/$level.shift.sdc
set free_test_controls 0
open_corners 9_cts $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair hold and removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 9_shift

# Reports
estimate_parasitics -placement
report_stage shift $corners
