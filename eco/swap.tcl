# Banned cell swap

source eco/common.tcl
open_eco $frozen_dir/11_final.odb ss
set block [ord::get_db_block]
set db [ord::get_db]
set banned_before [count_banned]
puts "banned cells in the frozen build: $banned_before"

# Record the frozen placement and nets
write_snapshot $build_dir/frozen.snapshot

# Functions of the output pins of a library cell, by pin name
proc output_functions {cell_name} {
  set functions {}
  foreach pin [get_lib_pins -quiet */$cell_name/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend functions [get_property $pin name] [get_property $pin function]
    }
  }
  return [lsort -stride 2 $functions]
}

# Allowed cell of the same function for a banned one, or empty
# Flops and clock gates keep their stem and go to LVT, else RVT, as the flow keeps them LVT. XOR2x1 and XNOR2x1
# take another size of the same threshold voltage that the flow allows, one that fits the old footprint first.
proc replacement_of {master} {
  global db
  set name [$master getName]
  set functions [output_functions $name]
  if {[regexp {^(XN?OR2)x1_ASAP7_75t_(L|R|SL)$} $name -> stem vt]} {
    set candidates {}
    foreach cell [get_lib_cells -quiet */${stem}*_ASAP7_75t_$vt] {
      set cell_name [get_property $cell name]
      set other [$db findMaster $cell_name]
      if {$other eq "NULL" || [banned_master $cell_name] || [get_property $cell dont_use]} {
        continue
      }
      set fits [expr {[$other getWidth] <= [$master getWidth]}]
      lappend candidates [list $fits [$other getWidth] $cell_name]
    }
    set candidates [lsort -integer -decreasing -index 1 $candidates]
    set candidates [lsort -integer -decreasing -index 0 $candidates]
  } else {
    regsub {_ASAP7_75t_SL$} $name {} stem
    set candidates [list [list 1 0 ${stem}_ASAP7_75t_L] [list 1 0 ${stem}_ASAP7_75t_R]]
  }
  foreach candidate $candidates {
    set cell_name [lindex $candidate 2]
    if {[$db findMaster $cell_name] ne "NULL" && ![banned_master $cell_name] &&
        [output_functions $cell_name] eq $functions} {
      return $cell_name
    }
  }
  return {}
}

# Kind of a banned cell, for the counts
proc banned_kind {name} {
  if {[string match ICG* $name]} {
    return "SLVT clock gates"
  }
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    return "SLVT flops"
  }
  regexp {^(XN?OR2x1)_ASAP7_75t_(L|R|SL)$} $name -> stem vt
  return "$stem $vt"
}

# Swap each banned cell in place
set kinds [dict create "SLVT flops" 0 "SLVT clock gates" 0]
foreach stem {XOR2x1 XNOR2x1} {
  foreach vt {L R SL} {
    dict set kinds "$stem $vt" 0
  }
}
set replacements [dict create]
set wider {}
set swap_log [open $build_dir/reports/eco_swaps.rpt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![banned_master $name]} {
    continue
  }
  if {![dict exists $replacements $name]} {
    set replacement [replacement_of $master]
    if {$replacement eq {}} {
      error "FAIL: no allowed cell of the function of $name"
    }
    dict set replacements $name $replacement
    puts "$name goes to $replacement"
  }
  # Keep the lower left corner, which a mirrored cell would otherwise shift by the change of width
  set new_master [$db findMaster [dict get $replacements $name]]
  lassign [$inst getLocation] x y
  if {![$inst swapMaster $new_master]} {
    error "FAIL: $name of [$inst getName] could not be swapped"
  }
  $inst setLocation $x $y
  dict incr kinds [banned_kind $name]
  if {[$new_master getWidth] > [$master getWidth]} {
    lappend wider $inst
  }
  puts $swap_log [list [$inst getName] $name [$new_master getName]]
}
close $swap_log

# Legalize the cells that grew, with every other cell held and the fill taken out
if {[llength $wider] > 0} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $wider} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set rows [list "banned cells before" $banned_before]
dict for {kind count} $kinds {
  lappend rows "$kind swapped" $count
}
lappend rows "wider cells legalized" [llength $wider] "banned cells left" [count_banned]
write_rows $build_dir/reports/eco_swap.rpt $rows
if {[count_banned] > 0} {
  error "FAIL: banned cells are left"
}

save_eco eco_swap
