# Clock tree

source flow/backend.tcl
set corners {ss ff}
open_corners 8_place $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Price clock wires as M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Detach the SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers,
# so they are hung on the register tree once it stands.
set detached {}
foreach inst [$block getInsts] {
  if {![string match $sram_masters [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "detached [expr {[llength $detached] / 2}] SRAM clock pins"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $max_skew -no_inverters

# Loads of a net that lie outside the tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Nets of the tree below a root net, through its buffers alone
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        set below [$output getNet]
        if {$below ne "NULL"} {
          lappend nets $below
          lappend pending $below
        }
      }
    }
  }
  return $nets
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Hang each SRAM on the net above the leaf whose registers lie nearest to it, through a buffer of its own
# A leaf buffer can't take the SRAM's pin load on top of its registers, and the extra buffer puts the SRAM
# at about the registers' latency.
set sram_pins {}
foreach {iterm root_name} $detached {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm $root_name
}
dict for {inst_name pins} $sram_pins {
  lassign $pins iterm root_name
  lassign [iterm_location $iterm] pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach net [tree_nets [$block findNet $root_name]] {
    foreach sink [tree_sinks $net] {
      lassign [iterm_location $sink] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  set driver [$best_net getFirstOutput]
  set upper_net $best_net
  if {$driver ne "NULL"} {
    set upper_net [[[$driver getInst] findITerm A] getNet]
  }
  set load_pins {}
  foreach {iterm root_name} $pins {
    $iterm connect $upper_net
    lappend load_pins $inst_name/[[$iterm getMTerm] getName]
  }
  insert_buffer -load_pins $load_pins -buffer_cell $clock_root_buffer \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name sram_clkbuf -net_name sram_clknet
  puts [format "%s on %s through a buffer, %.1f um from the nearest register of %s" $inst_name \
    [$upper_net getName] [microns $best_distance] [$best_net getName]]
}

# Buffer a clock that got no tree
# The tree builder leaves a clock of ten registers or fewer as one net, which sign-off takes for no tree.
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set net [$block findNet [get_property [get_nets -of_objects $port] name]]
    set sinks [tree_sinks $net]
    if {[llength $sinks] > 0 && [llength $sinks] == [llength [$net getITerms]]} {
      set name [get_property $clock name]
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${name}_root \
        -net_name ${name}_root
      puts "buffered $name with [llength $sinks] sinks"
    }
  }
}

# Delay each listed clock's tree to the insertion of the clock that it is balanced to
# In shift mode both clocks come from one tester source, so every path between their domains is timed
# with the difference of the two trees, and hold repair would put a chain of buffers in front of each
# crossing register, where it stays on the register's functional paths.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {clock reference} $balanced_clocks {
  set port [get_property [get_clocks $clock] sources]
  set port_box [[$block findBTerm [get_full_name $port]] getBBox]
  set port_x [$port_box xCenter]
  set port_y [$port_box yCenter]
  set target [expr {$balance_share * [mean_clock_arrival $reference ss]}]
  set added 0
  while {[set arrival [mean_clock_arrival $clock ss]] < $target - $delay_step / 2} {
    if {$added == $delay_limit} {
      error [format "%s still reaches its registers %.1f ps before %s after %d buffers" $clock \
        [expr {$target - $arrival}] $reference $added]
    }
    set net [get_property [get_nets -of_objects $port] name]
    insert_buffer -net $net -buffer_cell $delay_buffer -buffer_name ${clock}_delay -net_name ${clock}_delay \
      -location [list [microns $port_x] [microns $port_y]]
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s delayed by %d buffers to %.1f ps, %s at %.1f ps" $clock $added $arrival $reference $target]
}

# Delay the clocks of listed registers and macro clock pins by whole buffers
# A register is listed when its capture path runs long while its own launch paths have time to spare. A
# hardened block is listed when the tree, which aims its clock pin at the block's latest register, leaves
# the block's registers well ahead of the rest of the die on average.
set late_pins {}
foreach {register count} $late_clock_registers {
  lappend late_pins $register/CLK $count
}
lappend late_pins {*}$late_clock_pins
foreach {pin count} $late_pins {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    error "FAIL: no instance for $pin"
  }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL"} {
    error "FAIL: no pin $pin"
  }
  lassign [iterm_location $iterm] x y
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_buffer -buffer_name late_clock \
      -net_name late_clock -location [list [microns $x] [microns $y]]
  }
  puts "delayed the clock of $pin by $count buffers"
}

# Repair against the port budgets of the built tree
read_timing_after_tree
estimate_parasitics -placement
repair_design_holding_resets
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$tree_setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 9_cts

# Reports
estimate_parasitics -placement
report_stage cts $corners
