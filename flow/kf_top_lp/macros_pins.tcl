# Power-recovery top macros and pins

source flow/kf_top_lanes2/macros_pins.tcl

# Register regions
# Each region holds the named registers inside a box of the spine channel (an inclusive region: other
# cells may share it). The scan swap keeps each swapped flop in its region.
proc register_region {name box registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "region %s from %.3f %.3f to %.3f %.3f holds %d registers" $name {*}$box [llength $registers]]
}

# The register that drives a pin, through at most three inverters or buffers
proc driving_register {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [driving_register $input [expr {$depth + 1}]]
        }
      }
    }
  }
  return NULL
}

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

# Spacing squarer
# The layer unit squares the table's spacing field, and the spine carries the square and the spacing to
# the spacing pins of every engine. Anywhere between the west and the east engines' pins costs the spine
# the same wire. Placed at the east engines' pins, the squarer's inputs ran 400 um from the table's output
# registers, and that path missed setup by 118 ps on the tree at SS (run P07). Its registers and the
# spine's spacing bits are held in the channel under the west engines' spacing pins, nearest the table,
# where the placer had put them in run P04.
set spacing_margin 8.0
set spacing_pins {}
set spacing_registers [registers_matching {^u_layer\.(square_(low|middle|high)|par_spacing|par_spacing_sq)\\?\[}]
foreach iterm [[$block findInst u_engine0] getITerms] {
  if {[string match par_spacing* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    lappend spacing_pins [microns [$box xMin]] [microns [$box xMax]]
    set register [driving_register $iterm 0]
    if {$register eq "NULL" || ![string match u_par_spine.* [$register getName]]} {
      error "no spine register drives u_engine0/[[$iterm getMTerm] getName]"
    }
    if {$register ni $spacing_registers} {
      lappend spacing_registers $register
    }
  }
}
register_region spacing_square [list [expr {[tcl::mathfunc::min {*}$spacing_pins] - $spacing_margin}] \
  $engine_height [expr {[tcl::mathfunc::max {*}$spacing_pins] + $spacing_margin}] $north_row] $spacing_registers
