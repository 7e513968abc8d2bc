# Incremental routing and final database

source eco/common.tcl
set corners {ss ff}

# Time the functional mode with the test controls held, as sign-off does
set free_test_controls 0
open_eco $build_dir/eco_shift.odb $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
read_snapshot $build_dir/frozen.snapshot
set block [ord::get_db_block]

# Keep vias off the pin columns of macros whose supply rails start beside their pins, as the flow routed them
set pin_column_reach 0.08
set pin_column_blockages {}
foreach inst [$block getInsts] {
  if {![string match $rail_pin_masters [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set reach [expr {round($pin_column_reach * [$block getDbUnitsPerMicron])}]
  set x1 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set x2 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  lappend pin_column_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    $x1 [tcl::mathfunc::min {*}$ys] $x2 [tcl::mathfunc::max {*}$ys]]
}
puts "blocked M5 over [llength $pin_column_blockages] pin columns"

# Drop the wires of every net whose terms changed, or whose cells were added, moved or given other pin shapes
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched [touched_nets]
set unwired 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "[llength $touched] nets to route again, $unwired of them had wires"

# Route them globally, then in detail
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_route_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file $build_dir/reports/eco_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# Drop the pin column blockages, which only steer the router
foreach obstruction $pin_column_blockages {
  odb::dbObstruction_destroy $obstruction
}

# Violations listed in a router report, which must exist even when empty
proc count_violations {report_file} {
  if {![file exists $report_file]} {
    error "FAIL: no violation report $report_file"
  }
  set report [open $report_file]
  set count [regexp -all -nocase -line {violation type} [read $report]]
  close $report
  return $count
}

# Count the router's violations, then check the layout again without the blockages
set violations [count_violations $drc_file]
set check_file $build_dir/reports/eco_route_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
set checked [count_violations $check_file]

# Fill the rows and join the new supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

save_eco 11_final
write_verilog -remove_cells $fill_cells $build_dir/11_final.v

# Extract the routed wires with the kit's rules
# Connection faults stop the extraction here, since every net of the ECO must be wired whole.
extract_parasitics -ext_model_file $kit_rules
write_spef $build_dir/11_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/11_final.spef
}

# Reports
set rows [timing_rows func $corners]
lappend rows "nets routed again" [llength $touched] "router violations" $violations "checked violations" $checked \
  "banned cells" [count_banned]
lappend rows {*}[report_changes $build_dir/reports/eco_changes.rpt]
write_rows $build_dir/reports/eco_route.rpt $rows
if {$violations > 0} {
  puts "FAIL: the router left $violations violations, listed in $drc_file"
}
if {$checked > 0} {
  puts "FAIL: the check found $checked violations, listed in $check_file"
}
