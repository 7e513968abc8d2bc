# Shift hold repair under the kit update

source eco/common.tcl
set corners {ss ff}

# Time the shift constraints with scan enable and test mode held as the mode holds them
set sdc_file constraints/$level.shift.sdc
set free_test_controls 0
open_eco $build_dir/eco_repair.odb $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
read_snapshot $build_dir/frozen.snapshot

# Time the routed wires under the kit's rules, and price the new nets from the placement
estimate_parasitics -placement
extract_with_kit $build_dir/eco_repair.spef $corners
write_rows $build_dir/reports/eco_shift_before.rpt [timing_rows shift $corners]
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/eco_shift_before_hold_$corner.rpt
}

# Repair hold and removal
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells alone
legalize_changes
check_placement -verbose

save_eco eco_shift

# Reports
set rows [timing_rows shift $corners]
lappend rows {*}[report_changes $build_dir/reports/eco_shift_changes.rpt]
write_rows $build_dir/reports/eco_shift.rpt $rows
