# Placement reports

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Count cells and their area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [open $build_dir/reports/place_summary.rpt w]
foreach {name value} [list \
  "setup WNS (ps)" [format %.1f [sta::worst_slack -max]] \
  "setup TNS (ps)" [format %.1f [sta::total_negative_slack -max]] \
  "cells with taps" $cells \
  "cell area (um2)" [format %.1f $cell_area] \
  "macro area (um2)" [format %.1f $macro_area] \
  "core area (um2)" [format %.1f $core_area] \
  "utilization (%)" [format %.1f $utilization]] {
  puts [format "%-18s %s" $name $value]
  puts $summary [format "%-18s %s" $name $value]
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $build_dir/reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_limits.rpt
report_design_area
