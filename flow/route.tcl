# Routing

source flow/backend.tcl
set corners {ss ff}
open_corners 9_shift $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep vias off the pin columns of macros whose supply rails start beside their pins
set block [ord::get_db_block]
set pin_column_blockages [block_pin_columns]

# Route globally
# Overflow stops the stage, because the route is only accepted without it.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_holding_resets
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Repair antennas where the technology has rules
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers > 0} {
  repair_antennas -ratio_margin 30
} else {
  puts "no antenna rules in the technology, antenna repair skipped"
}

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file $build_dir/reports/route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# Drop the pin column blockages, which only steer the router
foreach obstruction $pin_column_blockages {
  odb::dbObstruction_destroy $obstruction
}

# Count the router's violations, then check the routed layout again without the blockages
set violations [count_violations $drc_file]
set check_file $build_dir/reports/route_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
set checked [count_violations $check_file]
set wiring_faults [check_wiring]
save_stage 10_route

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route $corners [list "global overflow" 0 "router violations" $violations \
  "checked violations" $checked "wiring faults" $wiring_faults]
if {$violations > 0} {
  puts "FAIL: the router left $violations violations, listed in $drc_file"
}
if {$checked > 0} {
  puts "FAIL: the check found $checked violations, listed in $check_file"
}
if {$wiring_faults > 0} {
  puts "FAIL: the wiring has $wiring_faults opens or dead ends"
}
