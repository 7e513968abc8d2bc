# Repair of the routed layout

source flow/backend.tcl
set corners {ss ff}
open_corners 10_route $corners
read_timing_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time the routed wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/10_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/10_route.spef
}
foreach corner $corners {
  puts [format "before repair at %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# Note every cell's master and place
source flow/eco_route.tcl
set before [note_cells]

# Repair the ends that miss on routed wires
# New and resized cells take their wires from the placement until they are routed.
global_route -start_incremental

# Delay the clocks of the registers that a level lists, by whole buffers beside each clock pin, ahead of the
# repairs, so that hold repair sees the new skew
# A level lists a register whose capture path misses setup on routed wires while its own launch paths and
# its hold have time to spare.
if {![info exists routed_late_clock_registers]} {
  set routed_late_clock_registers {}
}
foreach {register count} $routed_late_clock_registers {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "FAIL: no instance $register"
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -load_pins [list $register/CLK] -buffer_cell $delay_buffer -buffer_name routed_late_clock \
      -net_name routed_late_clock -location [list [microns $x] [microns $y]]
  }
  puts "delayed the clock of $register by $count buffers on routed wires"
}
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup {*}$routed_setup_options -setup_margin $routed_setup_margin

# Repair slew and load behind the new cells where a level asks for it
if {$routed_design_repair} {
  repair_design
}

# Legalize the new and resized cells alone, with every other cell locked, and route their nets again
lassign [route_changed_cells $before route_repair] changed touched violations checked wiring_faults
set drc_file $build_dir/reports/route_repair_drc.rpt
set check_file $build_dir/reports/route_repair_check.rpt

# Take SLVT cells with ample setup slack back to LVT, those with the most first, until the level's share is met
# The flavors share footprint and pins, so the routes stay as they are.
proc worst_output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {$slvt_share_limit ne ""} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
  set standard 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr standard
    if {![string match *_SL $master]} {
      continue
    }
    incr slvt
    if {[$inst isDoNotTouch]} {
      continue
    }
    lappend candidates [list [worst_output_slack $inst] $inst [string range $master 0 end-2]L]
  }
  set excess [expr {$slvt - int(floor($slvt_share_limit * $standard))}]
  set ample 0
  foreach candidate $candidates {
    if {[lindex $candidate 0] >= $slvt_swap_slack} {
      incr ample
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} {
      break
    }
    lassign $candidate worst inst lvt_name
    set lvt [[ord::get_db] findMaster $lvt_name]
    if {$lvt eq "NULL" || $worst < $slvt_swap_slack} {
      continue
    }
    # Read the slack again, because the swaps before this one slow the paths that they share with it
    if {[worst_output_slack $inst] < $slvt_swap_slack} {
      continue
    }
    $inst swapMaster $lvt
    incr swapped
  }
  puts [format "took %d of %d SLVT cells to LVT (%d with %g ps of setup slack or more), %.1f%% of %d cells SLVT" \
    $swapped $slvt $ample $slvt_swap_slack [expr {100.0 * ($slvt - $swapped) / $standard}] $standard]
}
save_stage 10_repair

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route_repair $corners [list "cells changed" $changed "nets routed again" \
  $touched "router violations" $violations "checked violations" $checked "wiring faults" $wiring_faults]
if {$violations > 0} {
  puts "FAIL: the router left $violations violations, listed in $drc_file"
}
if {$checked > 0} {
  puts "FAIL: the check found $checked violations, listed in $check_file"
}
if {$wiring_faults > 0} {
  puts "FAIL: the wiring has $wiring_faults opens or dead ends"
}
