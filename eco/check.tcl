# Timing of the final database in one mode

source eco/common.tcl
set corners {ss ff}
set mode $::env(KF_MODE)

# Time the mode as sign-off does, with the test controls held at the mode's values
set sdc_file constraints/$level.$mode.sdc
set free_test_controls 0
open_eco $build_dir/11_final.odb $corners
read_timing_after_tree
foreach corner $corners {
  read_spef -corner $corner $build_dir/11_final.spef
}

# Write the figures and the worst paths
set limits_file $build_dir/reports/eco_${mode}_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_file
set limits [open $limits_file]
set limit_lines [regexp -all -line {\(VIOLATED\)} [read $limits]]
close $limits
set rows [timing_rows $mode $corners]
lappend rows "limit violations" $limit_lines "banned cells" [count_banned]
write_rows $build_dir/reports/eco_${mode}_summary.rpt $rows
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/eco_${mode}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/eco_${mode}_hold_$corner.rpt
}

# Fail on a miss
set misses 0
foreach corner $corners {
  foreach side {max min} {
    if {[sta::worst_slack -$side -corner $corner] < 0} {
      puts "FAIL: $mode misses [expr {$side eq "max" ? "setup" : "hold"}] at $corner"
      incr misses
    }
  }
}
if {$limit_lines > 0} {
  puts "FAIL: $limit_lines slew, load or fanout violations, listed in $limits_file"
  incr misses
}
if {[count_banned] > 0} {
  puts "FAIL: banned cells are left"
  incr misses
}
if {$misses > 0} {
  error "FAIL: $mode timing of $level"
}
