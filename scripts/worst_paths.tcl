# Worst paths of a timed design

# Find the worst path of each kind of check
proc kind_of {end side} {
  set role [$end check_role]
  foreach kind {recovery removal} {
    if {[string match *$kind* $role]} {
      return $kind
    }
  }
  return [expr {$side eq "max" ? "setup" : "hold"}]
}

set worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set kind [kind_of $end $side]
    set slack [get_property $end slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
}

# Check the search against the timer's worst slack
foreach {side kinds} {max {setup recovery} min {hold removal}} {
  set found {}
  foreach kind $kinds {
    if {[dict exists $worst $kind]} {
      lappend found [lindex [dict get $worst $kind] 0]
    }
  }
  set timer [sta::worst_slack -$side]
  if {[llength $found] && abs([tcl::mathfunc::min {*}$found] - $timer) > 0.05} {
    error "worst $side slack $timer ps was not among the paths searched"
  }
}

# List the five worst hold and removal endpoints
set ends [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach end $ends {
  lappend rows [list [get_property $end slack] [kind_of $end min] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
set listed [open $out_dir/hold_paths.tsv w]
puts $listed "slack_ps\tkind\tstartpoint\tendpoint"
foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
  puts $listed [format "%.1f\t%s\t%s\t%s" {*}$row]
}
close $listed

# Write the worst paths
set summary [open $out_dir/slack.tsv w]
puts $summary "kind\tslack_ps\tstartpoint\tendpoint"
foreach kind {setup hold recovery removal} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slack from to
    puts $summary [format "%s\t%.1f\t%s\t%s" $kind $slack $from $to]
    puts [format "worst %s slack %.1f ps from %s to %s" $kind $slack $from $to]
  } else {
    puts "no $kind check in mode $mode"
  }
}
close $summary

report_checks -path_delay max -group_path_count 1 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $out_dir/hold.rpt
