# Back-end stage set-up

source flow/common.tcl

# Repair options that a level may add to
set tree_setup_options {}
set held_reset_ports {}
set routed_design_repair 0
set slvt_share_limit {}
set slvt_swap_slack 200
source flow/$level/backend.tcl

set corner_suffix {ss SS tt TT ff FF}

# Library views of one corner
proc read_corner_libraries {corner} {
  global std_lib_dir corner_suffix corner_macro_libs
  set suffix [dict get $corner_suffix $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_${suffix}_nldm_220122.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                        AO_${vt}_${suffix}_nldm_211120.lib.gz OA_${vt}_${suffix}_nldm_211120.lib.gz \
                        SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty -corner $corner $std_lib_dir/asap7sc7p5t_$group
    }
  }
  foreach lib [dict get $corner_macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Open a checkpoint with a timing corner for each name given
proc open_corners {name corners} {
  global build_dir
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner
  }
  read_db $build_dir/$name.odb
  read_timing
}

# Read the constraints again with the clocks propagated
# The port budgets then count from the mean arrival of the built tree.
proc read_timing_after_tree {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  free_test_controls
}

# Area of the cells, the macros and the fill
proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells $cell_area $macro_area $fill_area $core_area]
}

# Write the summary of a stage, with any extra figures given as name and value pairs
proc report_stage {stage corners {extra {}}} {
  global build_dir
  lassign [area_figures] cells cell_area macro_area fill_area core_area
  set rows {}
  foreach corner $corners {
    lappend rows "setup WNS $corner (ps)" [format %.1f [sta::worst_slack -max -corner $corner]]
    lappend rows "setup TNS $corner (ps)" [format %.1f [sta::total_negative_slack -max -corner $corner]]
    lappend rows "hold WNS $corner (ps)" [format %.1f [sta::worst_slack -min -corner $corner]]
    lappend rows "hold TNS $corner (ps)" [format %.1f [sta::total_negative_slack -min -corner $corner]]
  }
  lappend rows "cells with taps" $cells "cell area (um2)" [format %.1f $cell_area] \
    "macro area (um2)" [format %.1f $macro_area] "fill area (um2)" [format %.1f $fill_area] \
    "core area (um2)" [format %.1f $core_area] \
    "utilization (%)" [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  lappend rows {*}$extra

  set summary_file $build_dir/reports/${stage}_summary.rpt
  set summary [open $summary_file w]
  foreach {name value} $rows {
    puts [format "%-24s %s" $name $value]
    puts $summary [format "%-24s %s" $name $value]
  }
  close $summary

  # Append the clock figures and write the worst paths
  report_clock_skew >> $summary_file
  report_clock_skew -hold >> $summary_file
  report_clock_latency >> $summary_file
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $build_dir/reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $build_dir/reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/${stage}_limits.rpt
}

# Block M5 over the pin columns of macros whose supply rails start beside their pins
# A via onto such a pin needs an M4 patch for its minimum area, and the patch reaches the rail. Blocking
# M5 over the pin column makes the router reach those pins along M4 from outside the macro.
proc block_pin_columns {} {
  global rail_pin_masters
  set block [ord::get_db_block]
  set pin_column_reach 0.08
  set pin_column_blockages {}
  foreach inst [$block getInsts] {
    if {![string match $rail_pin_masters [[$inst getMaster] getName]]} {
      continue
    }
    set column {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$column eq {}} {
        set column $edges
      } else {
        lassign $column x1 y1 x2 y2
        set column [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
          [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
      }
    }
    set reach [expr {round($pin_column_reach * [$block getDbUnitsPerMicron])}]
    lassign $column x1 y1 x2 y2
    lappend pin_column_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
      [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] $y2]
    puts [format "M5 blocked over the pin column of %s from %.3f to %.3f" [$inst getName] \
      [microns [expr {$x1 - $reach}]] [microns [expr {$x2 + $reach}]]]
  }
  return $pin_column_blockages
}

# Violations listed in a router report, which must exist even when empty
proc count_violations {report_file} {
  if {![file exists $report_file]} {
    error "FAIL: no violation report $report_file"
  }
  set count 0
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# Keep the buffering of the listed reset ports while the repair buffers slew, load and crosstalk
# The repair would cut their long wires again where other wires run beside them, against crosstalk that no
# limit asks for, and each cut adds a buffer's delay to the port's recovery path.
proc repair_design_holding_resets {} {
  set block [ord::get_db_block]
  set held {}
  foreach port $::held_reset_ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend held [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set below [[$inst findITerm Y] getNet]
          if {$below ne "NULL"} {
            lappend pending $below
          }
        }
      }
    }
  }
  if {[llength $held]} {
    set_dont_touch [get_nets $held]
    puts "held [llength $held] nets of $::held_reset_ports"
  }
  repair_design
  if {[llength $held]} {
    unset_dont_touch [get_nets $held]
  }
}
