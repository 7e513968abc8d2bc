# Routing of the cells that a repair of a routed layout adds, resizes or moves

# Every cell's master and place, before a repair
proc note_cells {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# Legalize and route again what changed since note_cells, inside global_route -start_incremental
# The stage's reports are named after it. Returns the counts of changed cells, nets routed again, router
# violations, checked violations and wiring faults.
proc route_changed_cells {before stage} {
  global build_dir signal_layers
  set block [ord::get_db_block]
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
  global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  set drc_file $build_dir/reports/${stage}_drc.rpt
  file delete $drc_file
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  foreach obstruction $pin_column_blockages {
    odb::dbObstruction_destroy $obstruction
  }

  # Count the router's violations, then check the layout again without the blockages
  set violations [count_violations $drc_file]
  set check_file $build_dir/reports/${stage}_check.rpt
  file delete $check_file
  drt::check_drc -output_file $check_file
  set checked [count_violations $check_file]
  set wiring_faults [check_wiring]
  return [list [llength $changed] [dict size $touched] $violations $checked $wiring_faults]
}
