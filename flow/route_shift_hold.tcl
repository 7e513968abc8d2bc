# Hold repair of the routed layout in shift mode, for a level that asks for it
# Both shift clocks come from one tester source, so shift mode times the paths between the AXI and core
# domains, which the functional constraints leave to the crossing. The shift stage pads them on placement
# estimates, and the functional repairs on routed wires never see them.

source flow/backend.tcl
source flow/eco_route.tcl
if {![info exists routed_shift_hold_margin]} {
  error "FAIL: $level sets no routed_shift_hold_margin for a shift hold repair of its routed layout"
}
set corners {ss ff}
set sdc_file $shift_sdc_file
set free_test_controls 0
open_corners 10_repair $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires in shift mode
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/10_repair.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_repair.spef
}
foreach corner $corners {
  puts [format "before repair in shift mode at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Pad the ends that miss hold, then legalize the new cells and route their nets
set before [note_cells]
global_route -start_incremental
repair_timing -hold -hold_margin $routed_shift_hold_margin
lassign [route_changed_cells $before route_shift] changed touched violations checked wiring_faults
save_stage 10_shift

# Reports on extracted wires, in shift mode
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route_shift $corners [list "cells changed" $changed "nets routed again" $touched \
  "router violations" $violations "checked violations" $checked "wiring faults" $wiring_faults]
if {$violations > 0} {
  puts "FAIL: the router left $violations violations, listed in $build_dir/reports/route_shift_drc.rpt"
}
if {$checked > 0} {
  puts "FAIL: the check found $checked violations, listed in $build_dir/reports/route_shift_check.rpt"
}
if {$wiring_faults > 0} {
  puts "FAIL: the wiring has $wiring_faults opens or dead ends"
}
