# Late kit ECO set-up

source flow/backend.tcl

# Frozen build and updated kit
set frozen_dir [file dirname $build_dir]/$level
if {[info exists ::env(KF_FROZEN)] && $::env(KF_FROZEN) ne ""} {
  set frozen_dir $::env(KF_FROZEN)
}
set kit_dir $::env(KF_KIT)
set kit_rules $kit_dir/rcx_patterns.rules
foreach path [list $kit_dir/lib $kit_dir/setRC.tcl $kit_rules $frozen_dir/11_final.odb] {
  if {![file exists $path]} {
    error "FAIL: $path is missing"
  }
}
puts "frozen build $frozen_dir, kit $kit_dir"

# Cells that the kit update bans
set banned_cells {
  *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  XOR2x1_ASAP7_75t_* XNOR2x1_ASAP7_75t_*
}

# Repair margins
# Setup keeps 5 ps for the nets that are routed again after the repair: a top repaired to 0 lost 0.6 ps
# there. The flow's larger margin stands for the step from global routes to extracted wires, which an ECO
# has behind it. Hold aims at 0, because the level's 10 ps padded about 1,000 ends of the engine that met
# hold, and at 0 the repair still pads the ends that meet it narrowly.
set eco_setup_margin 5
set eco_hold_margin 0

# Take the engine's timing views from its ECO
# The abstract stays the frozen one, because the ECO keeps the engine's outline, pins and grid.
if {[info exists engine_dir]} {
  set engine_eco_dir [file dirname $build_dir]/kf_engine_eco
  dict for {corner libs} $corner_macro_libs {
    set eco_libs [lmap lib $libs {string map [list $engine_dir/views/ $engine_eco_dir/views/] $lib}]
    foreach lib $eco_libs {
      if {![file exists $lib]} {
        error "FAIL: $lib is missing"
      }
    }
    dict set corner_macro_libs $corner $eco_libs
  }
}

# Kit Liberty file of an installed one, compressed or not
proc kit_liberty {name} {
  global kit_dir
  set stem [string map {.lib.gz .lib} $name]
  foreach candidate [list $kit_dir/lib/$stem $kit_dir/lib/$stem.gz] {
    if {[file exists $candidate]} {
      return $candidate
    }
  }
  return {}
}

# Library views of one corner from the kit
# The macros keep their installed views unless the kit carries them.
proc read_corner_libraries {corner} {
  global corner_suffix corner_macro_libs
  set suffix [dict get $corner_suffix $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_${suffix}_nldm_220122.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                        AO_${vt}_${suffix}_nldm_211120.lib.gz OA_${vt}_${suffix}_nldm_211120.lib.gz \
                        SEQ_${vt}_${suffix}_nldm_220123.lib] {
      set lib [kit_liberty asap7sc7p5t_$group]
      if {$lib eq {}} {
        error "FAIL: the kit has no asap7sc7p5t_$group"
      }
      read_liberty -corner $corner $lib
    }
  }
  foreach lib [dict get $corner_macro_libs $corner] {
    set kit_lib [kit_liberty [file tail $lib]]
    if {$kit_lib ne {}} {
      set lib $kit_lib
    }
    read_liberty -corner $corner $lib
  }
}

# Constraints and the kit's wire values
proc read_timing {} {
  global sdc_file kit_dir banned_cells
  read_sdc $sdc_file
  free_test_controls
  source $kit_dir/setRC.tcl
  source flow/dont_use.tcl
  set_dont_use $dont_use_cells
  set_dont_use $banned_cells
}

# Open a database with a timing corner for each name given
proc open_eco {path corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner
  }
  read_db $path
  read_timing
  puts "read $path"
}

# Extract the routed wires with the kit's rules and give every corner the result
proc extract_with_kit {spef corners} {
  global kit_rules
  extract_parasitics -ext_model_file $kit_rules -allow_connection_faults
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc save_eco {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "checkpoint $build_dir/$name.odb"
}

# Fill, taps and macros are left out of the cell counts
proc counted_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc banned_master {name} {
  foreach pattern $::banned_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc count_banned {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[banned_master [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Placement and terms of the frozen build
# Each later step compares the design against these to tell changed cells and the nets to route again.
proc write_snapshot {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [counted_cell $inst]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [list net [$net getName] [net_terms $net]]
  }
  close $out
  puts "wrote $path"
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  lsort $terms
}

proc read_snapshot {path} {
  global frozen_insts frozen_nets
  set frozen_insts [dict create]
  set frozen_nets [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set frozen_insts [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set frozen_nets [lindex $line 1] [lindex $line 2]
    }
  }
  close $in
  puts "read $path: [dict size $frozen_insts] instances, [dict size $frozen_nets] nets"
}

# Kind of change of an instance against the frozen build: same, resized, moved, resized_moved or added
proc change_of {inst} {
  global frozen_insts
  set name [$inst getName]
  if {![dict exists $frozen_insts $name]} {
    return added
  }
  lassign [dict get $frozen_insts $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  set resized [expr {[[$inst getMaster] getName] ne $master}]
  set moved [expr {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient}]
  if {$resized && $moved} {
    return resized_moved
  }
  if {$resized} {
    return resized
  }
  if {$moved} {
    return moved
  }
  return same
}

# Count the changes against the frozen build, and list the changed cells in a report
# A cell that is resized and moved counts as both, as sign-off counts it.
proc report_changes {path} {
  global frozen_insts
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set changed 0
  set present [dict create]
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![counted_cell $inst]} {
      continue
    }
    dict set present [$inst getName] 1
    set kind [change_of $inst]
    if {$kind eq "same"} {
      continue
    }
    incr changed
    foreach part [split [string map {resized_moved resized,moved} $kind] ,] {
      dict incr counts $part
    }
    puts $out [list $kind [$inst getName] [[$inst getMaster] getName]]
  }
  set frozen_cells 0
  dict for {name fields} $frozen_insts {
    if {[lindex $fields 4]} {
      incr frozen_cells
      if {![dict exists $present $name]} {
        dict incr counts removed
        incr changed
        puts $out [list removed $name [lindex $fields 0]]
      }
    }
  }
  close $out
  set changes [tcl::mathop::+ {*}[dict values $counts]]
  set rows [list "frozen cells" $frozen_cells]
  dict for {kind count} $counts {
    lappend rows "$kind cells" $count
  }
  lappend rows "changed cells" $changed "changes" $changes \
    "changes share (%)" [format %.2f [expr {100.0 * $changes / $frozen_cells}]]
  return $rows
}

# Whether two masters have the same outline and pin shapes, as the threshold voltages of one cell have
proc same_pins {name other_name} {
  set master [[ord::get_db] findMaster $name]
  set other [[ord::get_db] findMaster $other_name]
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set other_mterm [$other findMTerm [$mterm getName]]
    if {$other_mterm eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other_mterm getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

# Nets whose terms changed, or whose cells were added, moved or given other pin shapes
proc touched_nets {} {
  global frozen_nets frozen_insts
  set changed_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [change_of $inst]
    if {$kind eq "resized" && [same_pins [lindex [dict get $frozen_insts [$inst getName]] 0] \
                                        [[$inst getMaster] getName]]} {
      set kind same
    }
    if {$kind ne "same"} {
      dict set changed_insts [$inst getName] 1
    }
  }
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set hit [expr {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_terms $net]}]
    if {!$hit} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend touched $net
    }
  }
  return $touched
}

# Hold every unchanged cell while the new and resized ones are legalized
# A cell that a repair moved without resizing goes back to its frozen place first, so that only new and
# resized cells move.
proc legalize_changes {} {
  global frozen_insts
  set held {}
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set kind [change_of $inst]
    if {$kind eq "moved"} {
      lassign [dict get $frozen_insts [$inst getName]] master x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
      set kind same
    }
    if {$kind eq "same"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "holding [llength $held] cells, $restored of them put back"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Timing figures of the loaded mode, as name and value pairs
proc timing_rows {mode corners} {
  set rows {}
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      lappend rows "$mode $check WNS $corner (ps)" [format %.1f [sta::worst_slack -$side -corner $corner]]
      lappend rows "$mode $check TNS $corner (ps)" [format %.1f [sta::total_negative_slack -$side -corner $corner]]
    }
  }
  return $rows
}

proc write_rows {path rows} {
  set out [open $path w]
  foreach {name value} $rows {
    puts [format "%-28s %s" $name $value]
    puts $out [format "%-28s %s" $name $value]
  }
  close $out
}
