# Functional repair under the kit update

source eco/common.tcl
set corners {ss ff}
open_eco $build_dir/eco_swap.odb $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
read_snapshot $build_dir/frozen.snapshot

# Take the fill out, so that new and resized cells find room
remove_fillers

# Time the routed wires under the kit's rules
# Nets that the repair adds or changes have no wires yet, so they are priced from the placement.
estimate_parasitics -placement
extract_with_kit $build_dir/eco_swap.spef $corners
write_rows $build_dir/reports/eco_repair_before.rpt [timing_rows func-free $corners]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/eco_repair_before_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/eco_repair_before_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/eco_repair_before_limits.rpt

# Repair slew and load with the test controls free, as the flow does, so that the scan enable tree is seen
repair_design

# Repair setup and hold with the test controls held, as sign-off times the mode
# Held controls select other arcs of some gates: one path of the top read 11 ps worse than with them free.
set free_test_controls 0
read_timing_after_tree
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells alone
legalize_changes
check_placement -verbose

save_eco eco_repair

# Reports
set rows [timing_rows func $corners]
lappend rows {*}[report_changes $build_dir/reports/eco_repair_changes.rpt]
write_rows $build_dir/reports/eco_repair.rpt $rows
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/eco_repair_limits.rpt
