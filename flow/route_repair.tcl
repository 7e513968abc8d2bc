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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair the ends that miss on routed wires
# New and resized cells take their wires from the placement until they are routed.
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup {*}$routed_setup_options -setup_margin $routed_setup_margin

# Repair slew and load behind the new cells where a level asks for it
if {$routed_design_repair} {
  repair_design
}

# Legalize the new and resized cells alone, with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
puts "[llength $changed] cells added, resized or moved"

# Route the nets of changed cells again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets to route again"
set pin_column_blockages [block_pin_columns]
global_route -end_incremental -congestion_report_file $build_dir/reports/route_repair_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file $build_dir/reports/route_repair_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
foreach obstruction $pin_column_blockages {
  odb::dbObstruction_destroy $obstruction
}

# Count the router's violations, then check the layout again without the blockages
set violations [count_violations $drc_file]
set check_file $build_dir/reports/route_repair_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
set checked [count_violations $check_file]
set wiring_faults [check_wiring]
save_stage 10_repair

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route_repair $corners [list "cells changed" [llength $changed] "nets routed again" \
  [dict size $touched] "router violations" $violations "checked violations" $checked "wiring faults" $wiring_faults]
if {$violations > 0} {
  puts "FAIL: the router left $violations violations, listed in $drc_file"
}
if {$checked > 0} {
  puts "FAIL: the check found $checked violations, listed in $check_file"
}
if {$wiring_faults > 0} {
  puts "FAIL: the wiring has $wiring_faults opens or dead ends"
}
