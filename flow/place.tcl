# Placement

source flow/common.tcl
open_stage 7_stitch
set_routing_layers -signal $signal_layers

# Place again with the chains in
global_placement -incremental -timing_driven -density $place_density -skip_io

# Move the listed registers to the middle of their data loads, ahead of the repairs and legalisation
# (load_centred_registers: name patterns, none for the releases). Loads are followed through inverters and
# buffers, which move with the register, and scan links are left out, since the chain follows the data.
proc data_load_centres {inst depth} {
  global passed_cells
  set centres {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set reader [$load getInst]
      if {![$load isInputSignal] || $reader eq $inst || [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      set inputs 0
      foreach pin [$reader getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1 && ![[$reader getMaster] isSequential] && $depth < 3} {
        lappend passed_cells $reader
        lappend centres {*}[data_load_centres $reader [expr {$depth + 1}]]
      } else {
        set box [$reader getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $centres
}
set block [ord::get_db_block]
foreach pattern $load_centred_registers {
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set ::passed_cells {}
    set centres [data_load_centres $inst 0]
    if {[llength $centres] == 0} {
      error "[$inst getName] has no data loads"
    }
    set from [$inst getLocation]
    $inst setLocation [expr {round([tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / double([llength $centres]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / double([llength $centres]))}]
    set to [$inst getLocation]
    foreach cell $::passed_cells {
      $cell setLocation {*}$to
    }
    puts [format "moved %s and %d inverters or buffers from %.1f %.1f to %.1f %.1f, the middle of %d loads" \
      [$inst getName] [llength $::passed_cells] [microns [lindex $from 0]] [microns [lindex $from 1]] \
      [microns [lindex $to 0]] [microns [lindex $to 1]] [llength $centres]]
    incr moved
  }
  if {$moved == 0} {
    error "no register matches $pattern"
  }
}

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports
keep_port_buffers
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

save_stage 8_place

# Reports
estimate_parasitics -placement
source flow/report.tcl
